module riser_pre #(
    parameter MERGE_ENGINES = 4
) (
    input          clk,
    input          rst_n,
    input          gw_clk,
    input          gw_rst_n,
    input          bbo_valid,
    output         bbo_ready,
    input  [63:0]  bbo_data,
    input          exe_valid,
    output         exe_ready,
    input  [63:0]  exe_data,
    input          ord_valid,
    output         ord_ready,
    input  [63:0]  ord_data,
    output         delta_valid,
    input          delta_ready,
    output [255:0] delta_data,
    input          scan_en,
    input          scan_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam N = MERGE_ENGINES;

    // main clock reset
    // The readies of the clk ports fall as rst_n is asserted. Every flop sees the reset only through
    // flops of clk, so that no edge captures a reset that changes within its setup window.
    wire clk_rst_n;
    wire clk_reset_n;

    reset_sync u_reset_sync_clk (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (clk_rst_n)
    );

    reset_clocked u_reset_clocked_clk (
        .clk       (clk),
        .rst_n_in  (clk_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (clk_reset_n)
    );

    // initialization
    wire shift_init_done;
    wire level_init_done;
    wire xbar_init_done;
    wire delta_init_done;
    reg  engine_ready;

    always @(posedge clk) begin
        if (!clk_reset_n)
            engine_ready <= 1'b0;
        else
            engine_ready <= shift_init_done & level_init_done & xbar_init_done & delta_init_done;
    end

    // port readies and valids
    wire shift_bbo_ready;
    wire updater_exe_ready;
    wire emitter_delta_valid;

    assign bbo_ready = shift_bbo_ready & clk_rst_n;
    assign exe_ready = updater_exe_ready & clk_rst_n;
    assign delta_valid = emitter_delta_valid & clk_rst_n;

    // scan chains are stitched after placement
    assign scan_out = 16'h0000;


    // input fifo
    wire        in_fifo_we;
    wire [5:0]  in_fifo_waddr;
    wire [63:0] in_fifo_wdata;
    wire        in_fifo_re;
    wire [5:0]  in_fifo_raddr;
    wire [63:0] in_fifo_rdata;
    wire [6:0]  wptr_gray;
    wire [6:0]  rptr_gray;
    wire        gw_running;
    wire        clk_up;

    regfile_64x64 u_in_fifo (
        .wclk  (gw_clk),
        .we    (in_fifo_we),
        .waddr (in_fifo_waddr),
        .wdata (in_fifo_wdata),
        .rclk  (clk),
        .re    (in_fifo_re),
        .raddr (in_fifo_raddr),
        .rdata (in_fifo_rdata)
    );

    gw_port u_gw_port (
        .gw_clk     (gw_clk),
        .gw_rst_n   (gw_rst_n),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .ord_valid  (ord_valid),
        .ord_ready  (ord_ready),
        .ord_data   (ord_data),
        .fifo_we    (in_fifo_we),
        .fifo_waddr (in_fifo_waddr),
        .fifo_wdata (in_fifo_wdata),
        .wptr_gray  (wptr_gray),
        .gw_running (gw_running),
        .rptr_gray  (rptr_gray),
        .clk_up     (clk_up)
    );


    // class keys and reference bitmaps
    wire         key_ce;
    wire         key_we;
    wire [7:0]   key_addr;
    wire [63:0]  key_wdata;
    wire [63:0]  key_rdata;
    wire         bm0_ce;
    wire         bm0_we;
    wire [5:0]   bm0_addr;
    wire [255:0] bm0_wdata;
    wire [255:0] bm0_rdata;
    wire         bm1_ce;
    wire         bm1_we;
    wire [5:0]   bm1_addr;
    wire [255:0] bm1_wdata;
    wire [255:0] bm1_rdata;

    sram_256x64 u_class_key (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_we),
        .addr  (key_addr),
        .wdata (key_wdata),
        .rdata (key_rdata)
    );

    sram_64x256 u_ref_bitmap_0 (
        .clk   (clk),
        .ce    (bm0_ce),
        .we    (bm0_we),
        .addr  (bm0_addr),
        .wdata (bm0_wdata),
        .rdata (bm0_rdata)
    );

    sram_64x256 u_ref_bitmap_1 (
        .clk   (clk),
        .ce    (bm1_ce),
        .we    (bm1_we),
        .addr  (bm1_addr),
        .wdata (bm1_wdata),
        .rdata (bm1_rdata)
    );


    // class state and level heads
    wire         st_ce;
    wire         st_we;
    wire [7:0]   st_addr_m;
    wire [63:0]  st_wdata;
    wire [63:0]  st_rdata;
    wire [3:0]   lv_ce;
    wire [3:0]   lv_we;
    wire [31:0]  lv_addr;
    wire [255:0] lv_wdata;
    wire [255:0] lv_rdata;

    sram_256x64 u_class_state (
        .clk   (clk),
        .ce    (st_ce),
        .we    (st_we),
        .addr  (st_addr_m),
        .wdata (st_wdata),
        .rdata (st_rdata)
    );


    sram_256x64 u_level_bank_0 (
        .clk   (clk),
        .ce    (lv_ce[0]),
        .we    (lv_we[0]),
        .addr  (lv_addr[7:0]),
        .wdata (lv_wdata[63:0]),
        .rdata (lv_rdata[63:0])
    );


    sram_256x64 u_level_bank_1 (
        .clk   (clk),
        .ce    (lv_ce[1]),
        .we    (lv_we[1]),
        .addr  (lv_addr[15:8]),
        .wdata (lv_wdata[127:64]),
        .rdata (lv_rdata[127:64])
    );


    sram_256x64 u_level_bank_2 (
        .clk   (clk),
        .ce    (lv_ce[2]),
        .we    (lv_we[2]),
        .addr  (lv_addr[23:16]),
        .wdata (lv_wdata[191:128]),
        .rdata (lv_rdata[191:128])
    );


    sram_256x64 u_level_bank_3 (
        .clk   (clk),
        .ce    (lv_ce[3]),
        .we    (lv_we[3]),
        .addr  (lv_addr[31:24]),
        .wdata (lv_wdata[255:192]),
        .rdata (lv_rdata[255:192])
    );


    // order banks
    wire [7:0]   bank_ce;
    wire [7:0]   bank_we;
    wire [63:0]  bank_addr;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;


    sram_256x64 u_order_bank_0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[63:0])
    );


    sram_256x64 u_order_bank_1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[127:64])
    );


    sram_256x64 u_order_bank_2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[191:128])
    );


    sram_256x64 u_order_bank_3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[255:192])
    );


    sram_256x64 u_order_bank_4 (
        .clk   (clk),
        .ce    (bank_ce[4]),
        .we    (bank_we[4]),
        .addr  (bank_addr[39:32]),
        .wdata (bank_wdata[319:256]),
        .rdata (bank_rdata[319:256])
    );


    sram_256x64 u_order_bank_5 (
        .clk   (clk),
        .ce    (bank_ce[5]),
        .we    (bank_we[5]),
        .addr  (bank_addr[47:40]),
        .wdata (bank_wdata[383:320]),
        .rdata (bank_rdata[383:320])
    );


    sram_256x64 u_order_bank_6 (
        .clk   (clk),
        .ce    (bank_ce[6]),
        .we    (bank_we[6]),
        .addr  (bank_addr[55:48]),
        .wdata (bank_wdata[447:384]),
        .rdata (bank_rdata[447:384])
    );


    sram_256x64 u_order_bank_7 (
        .clk   (clk),
        .ce    (bank_ce[7]),
        .we    (bank_we[7]),
        .addr  (bank_addr[63:56]),
        .wdata (bank_wdata[511:448]),
        .rdata (bank_rdata[511:448])
    );


    // delta fifo lanes
    wire [3:0]   df_we;
    wire [23:0]  df_waddr;
    wire [255:0] df_wdata;
    wire [3:0]   df_re;
    wire [23:0]  df_raddr;
    wire [255:0] df_rdata;


    regfile_64x64 u_delta_fifo_0 (
        .wclk  (clk),
        .we    (df_we[0]),
        .waddr (df_waddr[5:0]),
        .wdata (df_wdata[63:0]),
        .rclk  (clk),
        .re    (df_re[0]),
        .raddr (df_raddr[5:0]),
        .rdata (df_rdata[63:0])
    );


    regfile_64x64 u_delta_fifo_1 (
        .wclk  (clk),
        .we    (df_we[1]),
        .waddr (df_waddr[11:6]),
        .wdata (df_wdata[127:64]),
        .rclk  (clk),
        .re    (df_re[1]),
        .raddr (df_raddr[11:6]),
        .rdata (df_rdata[127:64])
    );


    regfile_64x64 u_delta_fifo_2 (
        .wclk  (clk),
        .we    (df_we[2]),
        .waddr (df_waddr[17:12]),
        .wdata (df_wdata[191:128]),
        .rclk  (clk),
        .re    (df_re[2]),
        .raddr (df_raddr[17:12]),
        .rdata (df_rdata[191:128])
    );


    regfile_64x64 u_delta_fifo_3 (
        .wclk  (clk),
        .we    (df_we[3]),
        .waddr (df_waddr[23:18]),
        .wdata (df_wdata[255:192]),
        .rclk  (clk),
        .re    (df_re[3]),
        .raddr (df_raddr[23:18]),
        .rdata (df_rdata[255:192])
    );


    // ingress side ports, locks and configuration
    wire         ing_key_req;
    wire         ing_key_we;
    wire [7:0]   ing_key_addr;
    wire [63:0]  ing_key_wdata;
    wire         ing_key_gnt;
    wire         ing_bm_req;
    wire         ing_bm_we;
    wire         ing_bm_side;
    wire [5:0]   ing_bm_addr;
    wire [255:0] ing_bm_wdata;
    wire         ing_bm_gnt;
    wire [255:0] ing_bm_rdata;
    wire         ing_lock_req;
    wire [3:0]   ing_lock_inst;
    wire         ing_lock_gnt;
    wire [255:0] ref_bid;
    wire [255:0] ref_offer;
    wire [15:0]  ref_bid_valid;
    wire [15:0]  ref_offer_valid;
    wire [511:0] win_base;
    wire [47:0]  tick_shift;
    wire         cfg_valid;
    wire         cfg_item;
    wire [3:0]   cfg_inst;
    wire         cfg_side;
    wire [15:0]  cfg_value;
    wire         cfg_ready;
    wire         new_class_valid;
    wire [7:0]   new_class;
    wire [2:0]   new_class_code;
    wire [8:0]   new_class_threshold;
    reg          ing_bm_side_q;

    // the bitmap read data of the macro that ingress was granted
    always @(posedge clk) begin
        if (ing_bm_gnt)
            ing_bm_side_q <= ing_bm_side;
    end

    assign ing_bm_rdata = ing_bm_side_q ? bm1_rdata : bm0_rdata;

    // requests to the level updater
    wire         req_valid;
    wire [1:0]   req_kind;
    wire [7:0]   req_class;
    wire         req_new_class;
    wire [3:0]   req_inst;
    wire         req_side;
    wire [10:0]  req_record;
    wire [15:0]  req_tag;
    wire [31:0]  req_stamp;
    wire [12:0]  req_qty;
    wire [15:0]  req_price;
    wire         req_in_book;
    wire [4:0]   req_slot;
    wire [127:0] req_delta;
    wire         req_ready;
    wire         req_done;
    wire [255:0] class_idle_empty;
    wire         release_valid;
    wire [7:0]   release_class;

    ingress u_ingress (
        .clk              (clk),
        .rst_n            (clk_reset_n),
        .scan_en          (scan_en),
        .gw_rst_n         (gw_rst_n),
        .engine_ready     (engine_ready),
        .fifo_re          (in_fifo_re),
        .fifo_raddr       (in_fifo_raddr),
        .fifo_rdata       (in_fifo_rdata),
        .wptr_gray        (wptr_gray),
        .gw_running       (gw_running),
        .rptr_gray        (rptr_gray),
        .clk_up           (clk_up),
        .key_req          (ing_key_req),
        .key_we           (ing_key_we),
        .key_addr         (ing_key_addr),
        .key_wdata        (ing_key_wdata),
        .key_gnt          (ing_key_gnt),
        .key_rdata        (key_rdata),
        .bm_req           (ing_bm_req),
        .bm_we            (ing_bm_we),
        .bm_side          (ing_bm_side),
        .bm_addr          (ing_bm_addr),
        .bm_wdata         (ing_bm_wdata),
        .bm_gnt           (ing_bm_gnt),
        .bm_rdata         (ing_bm_rdata),
        .lock_req         (ing_lock_req),
        .lock_inst        (ing_lock_inst),
        .lock_gnt         (ing_lock_gnt),
        .ref_bid          (ref_bid),
        .ref_offer        (ref_offer),
        .ref_bid_valid    (ref_bid_valid),
        .ref_offer_valid  (ref_offer_valid),
        .win_base         (win_base),
        .tick_shift       (tick_shift),
        .cfg_valid        (cfg_valid),
        .cfg_item         (cfg_item),
        .cfg_inst         (cfg_inst),
        .cfg_side         (cfg_side),
        .cfg_value        (cfg_value),
        .cfg_ready        (cfg_ready),
        .new_class_valid  (new_class_valid),
        .new_class        (new_class),
        .new_class_code   (new_class_code),
        .new_class_threshold (new_class_threshold),
        .req_valid        (req_valid),
        .req_kind         (req_kind),
        .req_class        (req_class),
        .req_new_class    (req_new_class),
        .req_inst         (req_inst),
        .req_side         (req_side),
        .req_record       (req_record),
        .req_tag          (req_tag),
        .req_stamp        (req_stamp),
        .req_qty          (req_qty),
        .req_price        (req_price),
        .req_in_book      (req_in_book),
        .req_slot         (req_slot),
        .req_delta        (req_delta),
        .req_ready        (req_ready),
        .req_done         (req_done),
        .class_idle_empty (class_idle_empty),
        .release_valid    (release_valid),
        .release_class    (release_class)
    );


    // class shift
    wire         xlock_req;
    wire [3:0]   xlock_inst;
    wire         xlock_gnt;
    wire         st_req;
    wire         st_yield;
    wire         writeback_hold;
    wire [3:0]   writeback_hold_inst;
    wire [7:0]   st_addr;
    wire         mv_valid;
    wire [7:0]   mv_class;
    wire [3:0]   mv_inst;
    wire         mv_side;
    wire         mv_old_in;
    wire [15:0]  mv_old_price;
    wire         mv_new_in;
    wire [15:0]  mv_new_price;
    wire [4:0]   mv_new_slot;
    wire [11:0]  mv_count;
    wire [23:0]  mv_qty;
    wire [15:0]  burst_busy;
    wire         delta_space;

    class_shift u_class_shift (
        .clk             (clk),
        .rst_n           (clk_reset_n),
        .scan_en         (scan_en),
        .engine_ready    (engine_ready),
        .init_done       (shift_init_done),
        .bbo_valid       (bbo_valid),
        .bbo_ready       (shift_bbo_ready),
        .bbo_data        (bbo_data),
        .key_ce          (key_ce),
        .key_we          (key_we),
        .key_addr        (key_addr),
        .key_wdata       (key_wdata),
        .key_rdata       (key_rdata),
        .bm0_ce          (bm0_ce),
        .bm0_we          (bm0_we),
        .bm0_addr        (bm0_addr),
        .bm0_wdata       (bm0_wdata),
        .bm0_rdata       (bm0_rdata),
        .bm1_ce          (bm1_ce),
        .bm1_we          (bm1_we),
        .bm1_addr        (bm1_addr),
        .bm1_wdata       (bm1_wdata),
        .bm1_rdata       (bm1_rdata),
        .ing_key_req     (ing_key_req),
        .ing_key_we      (ing_key_we),
        .ing_key_addr    (ing_key_addr),
        .ing_key_wdata   (ing_key_wdata),
        .ing_key_gnt     (ing_key_gnt),
        .ing_bm_req      (ing_bm_req),
        .ing_bm_we       (ing_bm_we),
        .ing_bm_side     (ing_bm_side),
        .ing_bm_addr     (ing_bm_addr),
        .ing_bm_wdata    (ing_bm_wdata),
        .ing_bm_gnt      (ing_bm_gnt),
        .ing_lock_req    (ing_lock_req),
        .ing_lock_inst   (ing_lock_inst),
        .ing_lock_gnt    (ing_lock_gnt),
        .cfg_valid       (cfg_valid),
        .cfg_item        (cfg_item),
        .cfg_inst        (cfg_inst),
        .cfg_side        (cfg_side),
        .cfg_value       (cfg_value),
        .cfg_ready       (cfg_ready),
        .new_class_valid (new_class_valid),
        .new_class       (new_class),
        .new_class_code  (new_class_code),
        .new_class_threshold (new_class_threshold),
        .ref_bid         (ref_bid),
        .ref_offer       (ref_offer),
        .ref_bid_valid   (ref_bid_valid),
        .ref_offer_valid (ref_offer_valid),
        .win_base        (win_base),
        .tick_shift      (tick_shift),
        .xlock_req       (xlock_req),
        .xlock_inst      (xlock_inst),
        .xlock_gnt       (xlock_gnt),
        .st_req          (st_req),
        .st_yield        (st_yield),
        .writeback_hold  (writeback_hold),
        .writeback_hold_inst (writeback_hold_inst),
        .st_addr         (st_addr),
        .st_rdata        (st_rdata),
        .mv_valid        (mv_valid),
        .mv_class        (mv_class),
        .mv_inst         (mv_inst),
        .mv_side         (mv_side),
        .mv_old_in       (mv_old_in),
        .mv_old_price    (mv_old_price),
        .mv_new_in       (mv_new_in),
        .mv_new_price    (mv_new_price),
        .mv_new_slot     (mv_new_slot),
        .mv_count        (mv_count),
        .mv_qty          (mv_qty),
        .burst_busy      (burst_busy),
        .delta_space     (delta_space)
    );


    // list jobs
    wire [N-1:0]    job_valid;
    wire [N-1:0]    job_ready;
    wire [2*N-1:0]  job_kind;
    wire [8*N-1:0]  job_class;
    wire [11*N-1:0] job_record;
    wire [32*N-1:0] job_stamp;
    wire [13*N-1:0] job_qty;
    wire [58*N-1:0] job_src;
    wire [N-1:0]    job_src_parked;
    wire [58*N-1:0] job_dst;
    wire [N-1:0]    job_dst_parked;
    wire [N-1:0]    done_valid;
    wire [N-1:0]    done_ready;
    wire [58*N-1:0] done_src;
    wire [58*N-1:0] done_dst;
    wire [N-1:0]    done_found;
    wire [13*N-1:0] done_qty;
    wire [12*N-1:0] done_count;
    wire [24*N-1:0] done_total;
    wire [N-1:0]    ev_valid;
    wire [N-1:0]    ev_ready;
    wire [8*N-1:0]  ev_class;
    wire [11*N-1:0] ev_record;
    wire [13*N-1:0] ev_fill;
    wire [13*N-1:0] ev_left;
    wire [32*N-1:0] ev_stamp;
    wire [N-1:0]    pop_valid;
    wire [11*N-1:0] pop_next;
    wire [N-1:0]    push_req;
    wire [11*N-1:0] push_record;
    wire [N-1:0]    push_gnt;
    wire [11*N-1:0] push_head;
    wire [N-1:0]    push_done;
    wire [N-1:0]    ob_req;
    wire [N-1:0]    ob_we;
    wire [11*N-1:0] ob_record;
    wire [64*N-1:0] ob_wdata;
    wire [N-1:0]    ob_gnt;
    wire [64*N-1:0] ob_rdata;
    wire            beat_valid;
    wire [255:0]    beat_data;

    level_updater #(
        .MERGE_ENGINES (N)
    ) u_level_updater (
        .clk              (clk),
        .rst_n            (clk_reset_n),
        .scan_en          (scan_en),
        .engine_ready     (engine_ready),
        .init_done        (level_init_done),
        .exe_valid        (exe_valid),
        .exe_ready        (updater_exe_ready),
        .exe_data         (exe_data),
        .xlock_req        (xlock_req),
        .xlock_inst       (xlock_inst),
        .xlock_gnt        (xlock_gnt),
        .win_base         (win_base),
        .tick_shift       (tick_shift),
        .st_ce            (st_ce),
        .st_we            (st_we),
        .st_addr_m        (st_addr_m),
        .st_wdata         (st_wdata),
        .st_rdata         (st_rdata),
        .st_req           (st_req),
        .st_yield         (st_yield),
        .writeback_hold   (writeback_hold),
        .writeback_hold_inst (writeback_hold_inst),
        .st_addr          (st_addr),
        .lv0_ce          (lv_ce[0]),
        .lv0_we          (lv_we[0]),
        .lv0_addr        (lv_addr[7:0]),
        .lv0_wdata       (lv_wdata[63:0]),
        .lv0_rdata       (lv_rdata[63:0]),
        .lv1_ce          (lv_ce[1]),
        .lv1_we          (lv_we[1]),
        .lv1_addr        (lv_addr[15:8]),
        .lv1_wdata       (lv_wdata[127:64]),
        .lv1_rdata       (lv_rdata[127:64]),
        .lv2_ce          (lv_ce[2]),
        .lv2_we          (lv_we[2]),
        .lv2_addr        (lv_addr[23:16]),
        .lv2_wdata       (lv_wdata[191:128]),
        .lv2_rdata       (lv_rdata[191:128]),
        .lv3_ce          (lv_ce[3]),
        .lv3_we          (lv_we[3]),
        .lv3_addr        (lv_addr[31:24]),
        .lv3_wdata       (lv_wdata[255:192]),
        .lv3_rdata       (lv_rdata[255:192]),
        .mv_valid         (mv_valid),
        .mv_class         (mv_class),
        .mv_inst          (mv_inst),
        .mv_side          (mv_side),
        .mv_old_in        (mv_old_in),
        .mv_old_price     (mv_old_price),
        .mv_new_in        (mv_new_in),
        .mv_new_price     (mv_new_price),
        .mv_new_slot      (mv_new_slot),
        .mv_count         (mv_count),
        .mv_qty           (mv_qty),
        .burst_busy       (burst_busy),
        .req_valid        (req_valid),
        .req_kind         (req_kind),
        .req_class        (req_class),
        .req_new_class    (req_new_class),
        .req_inst         (req_inst),
        .req_side         (req_side),
        .req_record       (req_record),
        .req_tag          (req_tag),
        .req_stamp        (req_stamp),
        .req_qty          (req_qty),
        .req_price        (req_price),
        .req_in_book      (req_in_book),
        .req_slot         (req_slot),
        .req_delta        (req_delta),
        .req_ready        (req_ready),
        .req_done         (req_done),
        .class_idle_empty (class_idle_empty),
        .release_valid    (release_valid),
        .release_class    (release_class),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_kind         (job_kind),
        .job_class        (job_class),
        .job_record       (job_record),
        .job_stamp        (job_stamp),
        .job_qty          (job_qty),
        .job_src          (job_src),
        .job_src_parked   (job_src_parked),
        .job_dst          (job_dst),
        .job_dst_parked   (job_dst_parked),
        .done_valid       (done_valid),
        .done_ready       (done_ready),
        .done_src         (done_src),
        .done_dst         (done_dst),
        .done_found       (done_found),
        .done_qty         (done_qty),
        .done_count       (done_count),
        .done_total       (done_total),
        .ev_valid         (ev_valid),
        .ev_ready         (ev_ready),
        .ev_class         (ev_class),
        .ev_record        (ev_record),
        .ev_fill          (ev_fill),
        .ev_left          (ev_left),
        .ev_stamp         (ev_stamp),
        .pop_valid        (pop_valid),
        .pop_next         (pop_next),
        .push_req         (push_req),
        .push_record      (push_record),
        .push_gnt         (push_gnt),
        .push_head        (push_head),
        .push_done        (push_done),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .delta_space      (delta_space)
    );

    genvar engine;

    generate
        for (engine = 0; engine < N; engine = engine + 1) begin : g_engine
            merge_engine u_merge_engine (
                .clk            (clk),
                .rst_n          (clk_reset_n),
                .scan_en        (scan_en),
                .job_valid      (job_valid[engine]),
                .job_ready      (job_ready[engine]),
                .job_kind       (job_kind[2*engine+1:2*engine]),
                .job_class      (job_class[8*engine+7:8*engine]),
                .job_record     (job_record[11*engine+10:11*engine]),
                .job_stamp      (job_stamp[32*engine+31:32*engine]),
                .job_qty        (job_qty[13*engine+12:13*engine]),
                .job_src        (job_src[58*engine+57:58*engine]),
                .job_src_parked (job_src_parked[engine]),
                .job_dst        (job_dst[58*engine+57:58*engine]),
                .job_dst_parked (job_dst_parked[engine]),
                .done_valid     (done_valid[engine]),
                .done_ready     (done_ready[engine]),
                .done_src       (done_src[58*engine+57:58*engine]),
                .done_dst       (done_dst[58*engine+57:58*engine]),
                .done_found     (done_found[engine]),
                .done_qty       (done_qty[13*engine+12:13*engine]),
                .done_count     (done_count[12*engine+11:12*engine]),
                .done_total     (done_total[24*engine+23:24*engine]),
                .ev_valid       (ev_valid[engine]),
                .ev_ready       (ev_ready[engine]),
                .ev_class       (ev_class[8*engine+7:8*engine]),
                .ev_record      (ev_record[11*engine+10:11*engine]),
                .ev_fill        (ev_fill[13*engine+12:13*engine]),
                .ev_left        (ev_left[13*engine+12:13*engine]),
                .ev_stamp       (ev_stamp[32*engine+31:32*engine]),
                .pop_valid      (pop_valid[engine]),
                .pop_next       (pop_next[11*engine+10:11*engine]),
                .push_req       (push_req[engine]),
                .push_record    (push_record[11*engine+10:11*engine]),
                .push_gnt       (push_gnt[engine]),
                .push_head      (push_head[11*engine+10:11*engine]),
                .push_done      (push_done[engine]),
                .ob_req         (ob_req[engine]),
                .ob_we          (ob_we[engine]),
                .ob_record      (ob_record[11*engine+10:11*engine]),
                .ob_wdata       (ob_wdata[64*engine+63:64*engine]),
                .ob_gnt         (ob_gnt[engine]),
                .ob_rdata       (ob_rdata[64*engine+63:64*engine])
            );
        end
    endgenerate

    order_xbar #(
        .MERGE_ENGINES (N)
    ) u_order_xbar (
        .clk        (clk),
        .rst_n      (clk_reset_n),
        .scan_en    (scan_en),
        .init_done  (xbar_init_done),
        .ob_req     (ob_req),
        .ob_we      (ob_we),
        .ob_record  (ob_record),
        .ob_wdata   (ob_wdata),
        .ob_gnt     (ob_gnt),
        .ob_rdata   (ob_rdata),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_rdata (bank_rdata)
    );

    delta_emitter u_delta_emitter (
        .clk         (clk),
        .rst_n       (clk_reset_n),
        .scan_en     (scan_en),
        .init_done   (delta_init_done),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .delta_space (delta_space),
        .delta_valid (emitter_delta_valid),
        .delta_ready (delta_ready),
        .delta_data  (delta_data),
        .df0_we      (df_we[0]),
        .df0_waddr   (df_waddr[5:0]),
        .df0_wdata   (df_wdata[63:0]),
        .df0_re      (df_re[0]),
        .df0_raddr   (df_raddr[5:0]),
        .df0_rdata   (df_rdata[63:0]),
        .df1_we      (df_we[1]),
        .df1_waddr   (df_waddr[11:6]),
        .df1_wdata   (df_wdata[127:64]),
        .df1_re      (df_re[1]),
        .df1_raddr   (df_raddr[11:6]),
        .df1_rdata   (df_rdata[127:64]),
        .df2_we      (df_we[2]),
        .df2_waddr   (df_waddr[17:12]),
        .df2_wdata   (df_wdata[191:128]),
        .df2_re      (df_re[2]),
        .df2_raddr   (df_raddr[17:12]),
        .df2_rdata   (df_rdata[191:128]),
        .df3_we      (df_we[3]),
        .df3_waddr   (df_waddr[23:18]),
        .df3_wdata   (df_wdata[255:192]),
        .df3_re      (df_re[3]),
        .df3_raddr   (df_raddr[23:18]),
        .df3_rdata   (df_rdata[255:192])
    );

endmodule

module bitmap_unit (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          engine_ready,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    input          key_gnt,
    input  [63:0]  key_rdata,
    input          lock_gnt,
    input  [255:0] ref_bid,
    input  [255:0] ref_offer,
    input  [15:0]  ref_bid_valid,
    input  [15:0]  ref_offer_valid,
    input  [511:0] win_base,
    input  [47:0]  tick_shift,
    input          cfg_ready,
    input          req_ready,
    input          req_done,
    input  [255:0] class_idle_empty,
    input  [1:0]   issue,
    input  [11:0]  issue_addr,
    output         bm0_ce,
    output         bm0_we,
    output [5:0]   bm0_addr,
    output [255:0] bm0_wdata,
    input  [255:0] bm0_rdata,
    output         bm1_ce,
    output         bm1_we,
    output [5:0]   bm1_addr,
    output [255:0] bm1_wdata,
    input  [255:0] bm1_rdata,
    output [1:0]   shift_valid,
    output [511:0] shift_words,
    output [374:0] observed
);

    // initialization of class shift
    reg       init_done;

    reg       init_busy;
    reg [7:0] init_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (init_busy) begin
            init_count <= init_count + 8'd1;
            if (&init_count) begin
                init_busy <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    wire init_bitmap = init_busy & ~|init_count[7:6];

    // bitmap reads of class shift
    // issue and issue_addr are free, which covers every order in which class shift reads.
    reg  [1:0]  read_valid;
    reg  [11:0] read_addr;
    reg  [1:0]  return_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 2'd0;
            return_valid <= 2'd0;
        end else begin
            read_valid <= issue;
            return_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_addr <= issue_addr;
    end

    // class shift uses a returned word only in the cycle that return_valid marks
    assign shift_valid = return_valid;
    assign shift_words = {bm1_rdata & {256{return_valid[1]}}, bm0_rdata & {256{return_valid[0]}}};

    // ingress
    wire         ing_bm_req;
    wire         ing_bm_we;
    wire         ing_bm_side;
    wire [5:0]   ing_bm_addr;
    wire [255:0] ing_bm_wdata;
    wire         ing_bm_gnt;
    wire [255:0] ing_bm_rdata;
    reg          ing_bm_side_q;

    // the bitmap read data of the macro that ingress was granted
    always @(posedge clk) begin
        if (ing_bm_gnt)
            ing_bm_side_q <= ing_bm_side;
    end

    assign ing_bm_rdata = ing_bm_side_q ? bm1_rdata : bm0_rdata;

    wire         fifo_re;
    wire [5:0]   fifo_raddr;
    wire [6:0]   rptr_gray;
    wire         clk_up;
    wire         key_req;
    wire         key_we;
    wire [7:0]   key_addr;
    wire [63:0]  key_wdata;
    wire         lock_req;
    wire [3:0]   lock_inst;
    wire         cfg_valid;
    wire         cfg_item;
    wire [3:0]   cfg_inst;
    wire         cfg_side;
    wire [15:0]  cfg_value;
    wire         new_class_valid;
    wire [7:0]   new_class;
    wire [2:0]   new_class_code;
    wire [8:0]   new_class_threshold;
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
    wire         release_valid;
    wire [7:0]   release_class;

    ingress u_ingress (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .gw_rst_n         (gw_rst_n),
        .engine_ready     (engine_ready),
        .fifo_re          (fifo_re),
        .fifo_raddr       (fifo_raddr),
        .fifo_rdata       (fifo_rdata),
        .wptr_gray        (wptr_gray),
        .gw_running       (gw_running),
        .rptr_gray        (rptr_gray),
        .clk_up           (clk_up),
        .key_req          (key_req),
        .key_we           (key_we),
        .key_addr         (key_addr),
        .key_wdata        (key_wdata),
        .key_gnt          (key_gnt),
        .key_rdata        (key_rdata),
        .bm_req           (ing_bm_req),
        .bm_we            (ing_bm_we),
        .bm_side          (ing_bm_side),
        .bm_addr          (ing_bm_addr),
        .bm_wdata         (ing_bm_wdata),
        .bm_gnt           (ing_bm_gnt),
        .bm_rdata         (ing_bm_rdata),
        .lock_req         (lock_req),
        .lock_inst        (lock_inst),
        .lock_gnt         (lock_gnt),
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

    // bitmap ports of class shift
    wire ing_buy = ing_bm_req & ~ing_bm_side;
    wire ing_sell = ing_bm_req & ing_bm_side;

    assign bm0_ce = read_valid[0] | (init_busy ? init_bitmap : ing_buy);
    assign bm0_we = ~read_valid[0] & (init_busy | ing_bm_we);
    assign bm0_addr = read_valid[0] ? read_addr[5:0] : (init_busy ? init_count[5:0] : ing_bm_addr);
    assign bm0_wdata = ing_bm_wdata & {256{~init_busy}};

    assign bm1_ce = read_valid[1] | (init_busy ? init_bitmap : ing_sell);
    assign bm1_we = ~read_valid[1] & (init_busy | ing_bm_we);
    assign bm1_addr = read_valid[1] ? read_addr[11:6] : (init_busy ? init_count[5:0] : ing_bm_addr);
    assign bm1_wdata = ing_bm_wdata & {256{~init_busy}};

    assign ing_bm_gnt = ing_bm_req & ~init_busy & ~(ing_bm_side ? read_valid[1] : read_valid[0]);

    // outputs of ingress beside the bitmap port
    assign observed = {
        fifo_re, fifo_raddr, rptr_gray, clk_up,
        key_req, key_we, key_addr, key_wdata,
        lock_req, lock_inst,
        cfg_valid, cfg_item, cfg_inst, cfg_side, cfg_value,
        new_class_valid, new_class, new_class_code, new_class_threshold,
        req_valid, req_kind, req_class, req_new_class, req_inst, req_side, req_record, req_tag,
        req_stamp, req_qty, req_price, req_in_book, req_slot, req_delta,
        release_valid, release_class
    };

endmodule

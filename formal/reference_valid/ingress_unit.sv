module ingress_unit (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          ready_start,
    input          lookup_request,
    input  [7:0]   lookup_class,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    input          bm_gnt,
    input  [255:0] bm_rdata,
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
    output         key_ce,
    output         key_we,
    output [7:0]   key_addr,
    output [63:0]  key_wdata,
    input  [63:0]  key_rdata,
    output [639:0] observed
);

    // initialization of class shift
    reg       init_done;
    reg       engine_ready;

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

    // the other units finish at a free time, and engine_ready then stays high until the reset
    always @(posedge clk) begin
        if (!rst_n)
            engine_ready <= 1'b0;
        else
            engine_ready <= engine_ready | (init_done & ready_start);
    end

    // class key port
    // Lookups of class shift come at free times once its initialization is over. It makes none
    // while it initializes.
    wire         lookup_valid = lookup_request & ~init_busy;
    wire         ing_key_req;
    wire         ing_key_we;
    wire [7:0]   ing_key_addr;
    wire [63:0]  ing_key_wdata;
    wire         ing_key_gnt;

    assign key_ce = lookup_valid | init_busy | ing_key_req;
    assign key_we = ~lookup_valid & (init_busy | ing_key_we);
    assign key_addr = lookup_valid ? lookup_class : (init_busy ? init_count : ing_key_addr);
    assign key_wdata = ing_key_wdata & {64{~init_busy}};
    assign ing_key_gnt = ing_key_req & ~lookup_valid & ~init_busy;

    // ingress
    wire         fifo_re;
    wire [5:0]   fifo_raddr;
    wire [6:0]   rptr_gray;
    wire         clk_up;
    wire         bm_req;
    wire         bm_we;
    wire         bm_side;
    wire [5:0]   bm_addr;
    wire [255:0] bm_wdata;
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
        .key_req          (ing_key_req),
        .key_we           (ing_key_we),
        .key_addr         (ing_key_addr),
        .key_wdata        (ing_key_wdata),
        .key_gnt          (ing_key_gnt),
        .key_rdata        (key_rdata),
        .bm_req           (bm_req),
        .bm_we            (bm_we),
        .bm_side          (bm_side),
        .bm_addr          (bm_addr),
        .bm_wdata         (bm_wdata),
        .bm_gnt           (bm_gnt),
        .bm_rdata         (bm_rdata),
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

    assign observed = {
        fifo_re, fifo_raddr, rptr_gray, clk_up,
        ing_key_req, ing_key_we, ing_key_addr, ing_key_wdata,
        bm_req, bm_we, bm_side, bm_addr, bm_wdata,
        lock_req, lock_inst,
        cfg_valid, cfg_item, cfg_inst, cfg_side, cfg_value,
        new_class_valid, new_class, new_class_code, new_class_threshold,
        req_valid, req_kind, req_class, req_new_class, req_inst, req_side, req_record, req_tag,
        req_stamp, req_qty, req_price, req_in_book, req_slot, req_delta,
        release_valid, release_class
    };

endmodule

#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh MUTANT DIR
#   MUTANT: ingress_reference_valid, delta_fifo_write or ingress_bitmap_request, which must prove
#   equivalent (exit 0), or the controls ingress_sell_market, delta_fifo_write_unbounded and
#   ingress_bitmap_request_late, which must not (exit 1)
set -euo pipefail

mutant=$1
root=$(pwd)
mkdir -p "$2"
work=$(realpath "$2")
threads=${THREADS:-4}
budget=${BUDGET_S:-3600}

kit=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=(
  "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
  "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
)

rm -rf "$work/sources" "$work/golden" "$work/mutant" "$work/proof"
mkdir -p "$work/sources" "$work/golden" "$work/proof/in"

# memory models
# Two-state forms of the project's macro models: a read, and a write, give the old word in the
# next cycle, held until the next access.
cat > "$work/sources/sram_256x64_model.v" <<'EOF'
module sram_256x64_model (
    input             clk,
    input             ce,
    input             we,
    input      [7:0]  addr,
    input      [63:0] wdata,
    output reg [63:0] rdata
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce) begin
            rdata <= mem[addr];
            if (we)
                mem[addr] <= wdata;
        end
    end

endmodule
EOF
cat > "$work/sources/regfile_64x64_model.v" <<'EOF'
module regfile_64x64_model (
    input             wclk,
    input             we,
    input      [5:0]  waddr,
    input      [63:0] wdata,
    input             rclk,
    input             re,
    input      [5:0]  raddr,
    output reg [63:0] rdata
);

    reg [63:0] mem [0:63];

    always @(posedge wclk) begin
        if (we)
            mem[waddr] <= wdata;
    end

    always @(posedge rclk) begin
        if (re)
            rdata <= mem[raddr];
    end

endmodule
EOF

cat > "$work/sources/sram_64x256_model.v" <<'EOF'
module sram_64x256_model (
    input              clk,
    input              ce,
    input              we,
    input      [5:0]   addr,
    input      [255:0] wdata,
    output reg [255:0] rdata
);

    reg [255:0] mem [0:63];

    always @(posedge clk) begin
        if (ce) begin
            rdata <= mem[addr];
            if (we)
                mem[addr] <= wdata;
        end
    end

endmodule
EOF

# ingress with the class key memory
# The key port and the initialization are those of class shift, which clears every key before
# engine_ready can rise and makes no read of its own during that time. Every other input is free.
cat > "$work/sources/ingress_proof.v" <<'EOF'
module ingress_proof (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          ready_start,
    input          lookup_request,
    input  [7:0]   lookup_class,

    output         fifo_re,
    output [5:0]   fifo_raddr,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    output [6:0]   rptr_gray,
    output         clk_up,

    output [63:0]  key_rdata,

    output         bm_req,
    output         bm_we,
    output         bm_side,
    output [5:0]   bm_addr,
    output [255:0] bm_wdata,
    input          bm_gnt,
    input  [255:0] bm_rdata,

    output         lock_req,
    output [3:0]   lock_inst,
    input          lock_gnt,

    input  [255:0] ref_bid,
    input  [255:0] ref_offer,
    input  [15:0]  ref_bid_valid,
    input  [15:0]  ref_offer_valid,
    input  [511:0] win_base,
    input  [47:0]  tick_shift,

    output         cfg_valid,
    output         cfg_item,
    output [3:0]   cfg_inst,
    output         cfg_side,
    output [15:0]  cfg_value,
    input          cfg_ready,

    output         new_class_valid,
    output [7:0]   new_class,
    output [2:0]   new_class_code,
    output [8:0]   new_class_threshold,

    output         req_valid,
    output [1:0]   req_kind,
    output [7:0]   req_class,
    output         req_new_class,
    output [3:0]   req_inst,
    output         req_side,
    output [10:0]  req_record,
    output [15:0]  req_tag,
    output [31:0]  req_stamp,
    output [12:0]  req_qty,
    output [15:0]  req_price,
    output         req_in_book,
    output [4:0]   req_slot,
    output [127:0] req_delta,
    input          req_ready,
    input          req_done,

    input  [255:0] class_idle_empty,
    output         release_valid,
    output [7:0]   release_class
);

    // initialization of class shift
    reg       init_busy;
    reg [7:0] init_count;
    reg       init_done;
    reg       engine_ready;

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
    wire         lookup_valid = lookup_request & ~init_busy;
    wire         ing_key_req;
    wire         ing_key_we;
    wire [7:0]   ing_key_addr;
    wire [63:0]  ing_key_wdata;
    wire         ing_key_gnt;
    wire         key_ce;
    wire         key_we;
    wire [7:0]   key_addr;
    wire [63:0]  key_wdata;

    assign key_ce = lookup_valid | init_busy | ing_key_req;
    assign key_we = ~lookup_valid & (init_busy | ing_key_we);
    assign key_addr = lookup_valid ? lookup_class : (init_busy ? init_count : ing_key_addr);
    assign key_wdata = ing_key_wdata & {64{~init_busy}};
    assign ing_key_gnt = ing_key_req & ~lookup_valid & ~init_busy;

    sram_256x64_model u_class_key (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_we),
        .addr  (key_addr),
        .wdata (key_wdata),
        .rdata (key_rdata)
    );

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

endmodule
EOF

# delta emitter with its four register files
# The senders are bounded as the specification states. Class shift takes a class only while
# delta_space is high, and its move reaches the beat register six edges later, or never if the
# class does not move. The level updater places an event delta only while delta_space is high.
cat > "$work/sources/delta_proof.v" <<'EOF'
module delta_proof (
    input          clk,
    input          rst_n,
    input          take_request,
    input          move_request,
    input  [123:0] move_fields,
    input          event_request,
    input  [127:0] event_fields,
    output         init_done,
    output         delta_space,
    output         delta_valid,
    input          delta_ready,
    output [255:0] delta_data
);

    // senders
    reg  [4:0]   taken;
    reg          beat_valid;
    reg  [255:0] beat_data;

    wire take_now = take_request & delta_space;
    wire move_now = taken[4] & move_request;
    wire event_now = event_request & delta_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 5'd0;
            beat_valid <= 1'b0;
        end else begin
            taken <= {taken[3:0], take_now};
            beat_valid <= move_now | event_now;
        end
        beat_data[127:0] <= move_now ? {4'd1, move_fields} : 128'd0;
        beat_data[255:128] <= event_now ? (event_fields | (128'd1 << 125)) : 128'd0;
    end

    // delta fifo lanes
    wire [3:0]   df_we;
    wire [23:0]  df_waddr;
    wire [255:0] df_wdata;
    wire [3:0]   df_re;
    wire [23:0]  df_raddr;
    wire [255:0] df_rdata;

    regfile_64x64_model u_delta_fifo_0 (
        .wclk  (clk),
        .we    (df_we[0]),
        .waddr (df_waddr[5:0]),
        .wdata (df_wdata[63:0]),
        .rclk  (clk),
        .re    (df_re[0]),
        .raddr (df_raddr[5:0]),
        .rdata (df_rdata[63:0])
    );

    regfile_64x64_model u_delta_fifo_1 (
        .wclk  (clk),
        .we    (df_we[1]),
        .waddr (df_waddr[11:6]),
        .wdata (df_wdata[127:64]),
        .rclk  (clk),
        .re    (df_re[1]),
        .raddr (df_raddr[11:6]),
        .rdata (df_rdata[127:64])
    );

    regfile_64x64_model u_delta_fifo_2 (
        .wclk  (clk),
        .we    (df_we[2]),
        .waddr (df_waddr[17:12]),
        .wdata (df_wdata[191:128]),
        .rclk  (clk),
        .re    (df_re[2]),
        .raddr (df_raddr[17:12]),
        .rdata (df_rdata[191:128])
    );

    regfile_64x64_model u_delta_fifo_3 (
        .wclk  (clk),
        .we    (df_we[3]),
        .waddr (df_waddr[23:18]),
        .wdata (df_wdata[255:192]),
        .rclk  (clk),
        .re    (df_re[3]),
        .raddr (df_raddr[23:18]),
        .rdata (df_rdata[255:192])
    );

    delta_emitter u_delta_emitter (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .init_done   (init_done),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .delta_space (delta_space),
        .delta_valid (delta_valid),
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
EOF

# ingress with the reference bitmaps
# The bitmap ports, the initialization and the read pipeline are those of class shift, and the
# side register of the read data is that of riser_pre. Class shift may read in any cycle (issue
# is free), and takes a returned word only in the cycle that return_valid marks. The class key
# port and every other input are free.
cat > "$work/sources/bitmap_proof.v" <<'EOF'
module bitmap_proof (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          engine_ready,
    input  [1:0]   issue,
    input  [11:0]  issue_addr,

    output         fifo_re,
    output [5:0]   fifo_raddr,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    output [6:0]   rptr_gray,
    output         clk_up,

    output         key_req,
    output         key_we,
    output [7:0]   key_addr,
    output [63:0]  key_wdata,
    input          key_gnt,
    input  [63:0]  key_rdata,

    output         ing_bm_we,
    output         ing_bm_side,
    output [5:0]   ing_bm_addr,
    output [255:0] ing_bm_wdata,

    output         lock_req,
    output [3:0]   lock_inst,
    input          lock_gnt,

    input  [255:0] ref_bid,
    input  [255:0] ref_offer,
    input  [15:0]  ref_bid_valid,
    input  [15:0]  ref_offer_valid,
    input  [511:0] win_base,
    input  [47:0]  tick_shift,

    output         cfg_valid,
    output         cfg_item,
    output [3:0]   cfg_inst,
    output         cfg_side,
    output [15:0]  cfg_value,
    input          cfg_ready,

    output         new_class_valid,
    output [7:0]   new_class,
    output [2:0]   new_class_code,
    output [8:0]   new_class_threshold,

    output         req_valid,
    output [1:0]   req_kind,
    output [7:0]   req_class,
    output         req_new_class,
    output [3:0]   req_inst,
    output         req_side,
    output [10:0]  req_record,
    output [15:0]  req_tag,
    output [31:0]  req_stamp,
    output [12:0]  req_qty,
    output [15:0]  req_price,
    output         req_in_book,
    output [4:0]   req_slot,
    output [127:0] req_delta,
    input          req_ready,
    input          req_done,

    input  [255:0] class_idle_empty,
    output         release_valid,
    output [7:0]   release_class,

    output [1:0]   shift_valid,
    output [511:0] shift_words,
    output [1:0]   bitmap_write,
    output [11:0]  bitmap_write_addr,
    output [511:0] bitmap_write_data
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

    // bitmap macros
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

    sram_64x256_model u_ref_bitmap_0 (
        .clk   (clk),
        .ce    (bm0_ce),
        .we    (bm0_we),
        .addr  (bm0_addr),
        .wdata (bm0_wdata),
        .rdata (bm0_rdata)
    );

    sram_64x256_model u_ref_bitmap_1 (
        .clk   (clk),
        .ce    (bm1_ce),
        .we    (bm1_we),
        .addr  (bm1_addr),
        .wdata (bm1_wdata),
        .rdata (bm1_rdata)
    );

    assign shift_valid = return_valid;
    assign shift_words = {bm1_rdata & {256{return_valid[1]}}, bm0_rdata & {256{return_valid[0]}}};

    assign bitmap_write = {bm1_ce & bm1_we, bm0_ce & bm0_we};
    assign bitmap_write_addr = {bm1_addr & {6{bitmap_write[1]}}, bm0_addr & {6{bitmap_write[0]}}};
    assign bitmap_write_data = {bm1_wdata & {256{bitmap_write[1]}}, bm0_wdata & {256{bitmap_write[0]}}};

    // ingress
    wire         ing_bm_req;
    wire         ing_bm_gnt;
    wire [255:0] ing_bm_rdata;
    reg          ing_bm_side_q;

    always @(posedge clk) begin
        if (ing_bm_gnt)
            ing_bm_side_q <= ing_bm_side;
    end

    assign ing_bm_rdata = ing_bm_side_q ? bm1_rdata : bm0_rdata;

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

endmodule
EOF

# The lines that the proofs copy from the RTL must still stand there word for word.
copied() {
  local line count=0
  while IFS= read -r line; do
    grep -qxF -- "$line" "$root/rtl/$1" || { echo "rtl/$1 no longer has: $line" >&2; exit 2; }
    count=$((count + 1))
  done
  [ $count -gt 0 ] || { echo "no line of the harness is checked against rtl/$1" >&2; exit 2; }
}
grep '^    assign key_\|^    assign ing_key_gnt' "$work/sources/ingress_proof.v" | copied class_shift.v
grep -A3 '^    regfile_64x64_model u_delta_fifo_' "$work/sources/delta_proof.v" | grep -v '^--$' \
  | sed 's/regfile_64x64_model/regfile_64x64/' | copied riser_pre.v
grep -A17 '^    reg       init_busy;$' "$work/sources/bitmap_proof.v" | copied class_shift.v
grep -E '^    reg  \[(1|11):0\] +(read_valid|read_addr|return_valid);$|^            (read_valid|return_valid) <= |^        read_addr <= issue_addr;$' \
  "$work/sources/bitmap_proof.v" | copied class_shift.v
grep -E '^    wire ing_(buy|sell) = |^    assign (bm[01]_|ing_bm_gnt)' "$work/sources/bitmap_proof.v" | copied class_shift.v
grep -E '^    reg +ing_bm_side_q;$|^        if \(ing_bm_gnt\)$|^            ing_bm_side_q <= |^    assign ing_bm_rdata = |^        \.bm_' \
  "$work/sources/bitmap_proof.v" | copied riser_pre.v
grep -A6 '^    sram_64x256_model u_ref_bitmap_' "$work/sources/bitmap_proof.v" | grep -v '^--$' \
  | sed 's/sram_64x256_model/sram_64x256/' | copied riser_pre.v

# the case
# A mutant is one change in the mutant copy, matched exactly once. A control may also change
# both copies, with pairs of old and new text in both_changes.
both_changes=()
case $mutant in
  ingress_reference_valid|ingress_sell_market)
    top=ingress_proof
    sources=(ingress_proof.v sram_256x64_model.v)
    units=(ingress in_fifo_read sync_2ff peg_price peg_midpoint peg_unclamped peg_level peg_state clock_gate)
    mutation_file=peg_price.v
    if [ "$mutant" = ingress_reference_valid ]; then
      mutation_old="            default: begin\n                reference_value = 17'd0;\n                reference_valid = 1'b0;"
      mutation_new="            default: begin\n                reference_value = 17'd0;\n                reference_valid = bid_valid;"
    else
      mutation_old="            3'b000,\n            3'b101: begin\n                reference_value = {1'b0, bid};\n                reference_valid = bid_valid;\n            end"
      mutation_new="            3'b000: begin\n                reference_value = {1'b0, bid};\n                reference_valid = bid_valid;\n            end\n            3'b101: begin\n                reference_value = {1'b0, bid};\n                reference_valid = 1'b1;\n            end"
    fi
    ;;
  delta_fifo_write|delta_fifo_write_unbounded)
    top=delta_proof
    sources=(delta_proof.v regfile_64x64_model.v)
    units=(delta_emitter clock_gate)
    mutation_file=delta_proof.v
    mutation_old="    regfile_64x64_model u_delta_fifo_0 (\n        .wclk  (clk),\n        .we    (df_we[0]),"
    mutation_new="    regfile_64x64_model u_delta_fifo_0 (\n        .wclk  (clk),\n        .we    (1'b1),"
    if [ "$mutant" = delta_fifo_write_unbounded ]; then
      both_file=delta_proof.v
      both_changes=("    wire take_now = take_request & delta_space;" "    wire take_now = take_request;")
    fi
    ;;
  ingress_bitmap_request|ingress_bitmap_request_late)
    top=bitmap_proof
    sources=(bitmap_proof.v sram_64x256_model.v)
    units=(ingress in_fifo_read sync_2ff peg_price peg_midpoint peg_unclamped peg_level peg_state clock_gate)
    mutation_file=ingress.v
    mutation_old="    assign bm_req = state == S_BITMAP_READ || state == S_BITMAP_WRITE || state == S_TICK_READ;"
    mutation_new="    assign bm_req = 1'b1 || state == S_BITMAP_WRITE || state == S_TICK_READ;"

    # The control takes each returned word a cycle late, after an extra read of the mutant may
    # have replaced it. Initialization starts at word 254, so that no word is cleared and the
    # difference comes soon after the reset.
    if [ "$mutant" = ingress_bitmap_request_late ]; then
      both_file=bitmap_proof.v
      both_changes=(
        "    assign shift_valid = return_valid;\n    assign shift_words = {bm1_rdata & {256{return_valid[1]}}, bm0_rdata & {256{return_valid[0]}}};"
        "    reg [1:0] late_valid;\n\n    always @(posedge clk)\n        late_valid <= return_valid & {2{rst_n}};\n\n    assign shift_valid = late_valid;\n    assign shift_words = {bm1_rdata & {256{late_valid[1]}}, bm0_rdata & {256{late_valid[0]}}};"
        "            init_count <= 8'd0;"
        "            init_count <= 8'd254;"
      )
    fi
    ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 2
    ;;
esac

substitute() {
  python3 - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1], sys.argv[2].replace('\\n', '\n'), sys.argv[3].replace('\\n', '\n')
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f'{path}: the text to change is found {text.count(old)} times')
open(path, 'w').write(text.replace(old, new))
EOF
}

for source in "${sources[@]}"; do cp "$work/sources/$source" "$work/golden/"; done
for unit in "${units[@]}"; do cp "$root/rtl/$unit.v" "$work/golden/"; done
for ((index = 0; index < ${#both_changes[@]}; index += 2)); do
  substitute "$work/golden/$both_file" "${both_changes[index]}" "${both_changes[index + 1]}"
done
cp -r "$work/golden" "$work/mutant"
substitute "$work/mutant/$mutation_file" "$mutation_old" "$mutation_new"
diff -r "$work/golden" "$work/mutant" > "$work/mutation.diff" || true

# golden: the RTL as the reference that synthesis writes
cd "$work/proof"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_args[@]}" --findings in/findings.txt -o in/golden.v "$work"/golden/*.v \
  > reference.log 2>&1 || { tail -20 reference.log; exit 5; }

# candidate: the mutated RTL, synthesized with its registers kept
cat > synth.tcl <<EOF
read_liberty ${libs[*]}
set_thread_count $threads
set_memory_limit 20000
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top $(ls "$work"/mutant/*.v | tr '\n' ' ')
synthesize -effort 0 -stages in/stages
write_netlist in/mutant.v
EOF
gatesyn synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 5; }

# job
# The claim is equality of every output in every cycle after a reset of rst_n, for any inputs.
quoted() {
  local out="" item
  for item in "$@"; do out+="${out:+, }'$item'"; done
  printf '[%s]' "$out"
}
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
coarse_cells: true
golden_x: dont_care
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# only exit 0 is a proof, and 2 can hide a real difference
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict:' run.log || tail -20 run.log
exit $status

`timescale 1ns/1ps

module macro_clock_count #(
    parameter string MACRO = "",
    parameter string PIN = ""
) (
    input clock,
    input enable
);

    longint rises = 0;
    longint falls = 0;
    longint enabled = 0;
    longint unknown = 0;
    longint toggles = 0;
    logic   last = 1'bx;

    // The enable is read as the edge finds it, before the flops of this edge update, which is the
    // value that the macro model and a clock gate in front of the pin both act on. Its changes are
    // counted from edge to edge, so that zero-delay glitches between edges add none.
    always @(posedge clock) begin
        rises++;
        if (enable === 1'b1)
            enabled++;
        else if (enable !== 1'b0)
            unknown++;
        if ((enable === 1'b0 || enable === 1'b1) && (last === 1'b0 || last === 1'b1) && enable !== last)
            toggles++;
        last = enable;
    end

    always @(negedge clock)
        falls++;

    final
        $display("MACRO_PIN %s %s rises %0d falls %0d enabled %0d unknown %0d toggles %0d",
                 MACRO, PIN, rises, falls, enabled, unknown, toggles);

endmodule

module macro_enables;

    final
        $display("MACRO_WINDOW_NS %0.3f", $realtime);

    macro_clock_count #(.MACRO("u_class_key"), .PIN("clk")) u_class_key_clk (
        .clock  (riser_pre_tb.dut.u_class_key.u_macro.clk),
        .enable (riser_pre_tb.dut.u_class_key.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_class_state"), .PIN("clk")) u_class_state_clk (
        .clock  (riser_pre_tb.dut.u_class_state.u_macro.clk),
        .enable (riser_pre_tb.dut.u_class_state.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_level_bank_0"), .PIN("clk")) u_level_bank_0_clk (
        .clock  (riser_pre_tb.dut.u_level_bank_0.u_macro.clk),
        .enable (riser_pre_tb.dut.u_level_bank_0.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_level_bank_1"), .PIN("clk")) u_level_bank_1_clk (
        .clock  (riser_pre_tb.dut.u_level_bank_1.u_macro.clk),
        .enable (riser_pre_tb.dut.u_level_bank_1.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_level_bank_2"), .PIN("clk")) u_level_bank_2_clk (
        .clock  (riser_pre_tb.dut.u_level_bank_2.u_macro.clk),
        .enable (riser_pre_tb.dut.u_level_bank_2.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_level_bank_3"), .PIN("clk")) u_level_bank_3_clk (
        .clock  (riser_pre_tb.dut.u_level_bank_3.u_macro.clk),
        .enable (riser_pre_tb.dut.u_level_bank_3.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_0"), .PIN("clk")) u_order_bank_0_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_0.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_0.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_1"), .PIN("clk")) u_order_bank_1_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_1.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_1.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_2"), .PIN("clk")) u_order_bank_2_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_2.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_2.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_3"), .PIN("clk")) u_order_bank_3_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_3.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_3.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_4"), .PIN("clk")) u_order_bank_4_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_4.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_4.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_5"), .PIN("clk")) u_order_bank_5_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_5.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_5.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_6"), .PIN("clk")) u_order_bank_6_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_6.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_6.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_order_bank_7"), .PIN("clk")) u_order_bank_7_clk (
        .clock  (riser_pre_tb.dut.u_order_bank_7.u_macro.clk),
        .enable (riser_pre_tb.dut.u_order_bank_7.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_ref_bitmap_0"), .PIN("clk")) u_ref_bitmap_0_clk (
        .clock  (riser_pre_tb.dut.u_ref_bitmap_0.u_macro.clk),
        .enable (riser_pre_tb.dut.u_ref_bitmap_0.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_ref_bitmap_1"), .PIN("clk")) u_ref_bitmap_1_clk (
        .clock  (riser_pre_tb.dut.u_ref_bitmap_1.u_macro.clk),
        .enable (riser_pre_tb.dut.u_ref_bitmap_1.u_macro.ce_in)
    );

    macro_clock_count #(.MACRO("u_in_fifo"), .PIN("wclk")) u_in_fifo_wclk (
        .clock  (riser_pre_tb.dut.u_in_fifo.u_macro.wclk),
        .enable (riser_pre_tb.dut.u_in_fifo.u_macro.wen_in)
    );

    macro_clock_count #(.MACRO("u_in_fifo"), .PIN("rclk")) u_in_fifo_rclk (
        .clock  (riser_pre_tb.dut.u_in_fifo.u_macro.rclk),
        .enable (riser_pre_tb.dut.u_in_fifo.u_macro.ren_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_0"), .PIN("wclk")) u_delta_fifo_0_wclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_0.u_macro.wclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_0.u_macro.wen_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_0"), .PIN("rclk")) u_delta_fifo_0_rclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_0.u_macro.rclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_0.u_macro.ren_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_1"), .PIN("wclk")) u_delta_fifo_1_wclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_1.u_macro.wclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_1.u_macro.wen_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_1"), .PIN("rclk")) u_delta_fifo_1_rclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_1.u_macro.rclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_1.u_macro.ren_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_2"), .PIN("wclk")) u_delta_fifo_2_wclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_2.u_macro.wclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_2.u_macro.wen_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_2"), .PIN("rclk")) u_delta_fifo_2_rclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_2.u_macro.rclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_2.u_macro.ren_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_3"), .PIN("wclk")) u_delta_fifo_3_wclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_3.u_macro.wclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_3.u_macro.wen_in)
    );

    macro_clock_count #(.MACRO("u_delta_fifo_3"), .PIN("rclk")) u_delta_fifo_3_rclk (
        .clock  (riser_pre_tb.dut.u_delta_fifo_3.u_macro.rclk),
        .enable (riser_pre_tb.dut.u_delta_fifo_3.u_macro.ren_in)
    );

endmodule

bind riser_pre_tb macro_enables u_macro_enables ();

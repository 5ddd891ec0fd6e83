`timescale 1ns/1ps

// Macro clocks of the D stepping (Riser-PRE specification, Plan of the D stepping): each of the 26
// macro clock pins is clocked only in the cycles where the pin's own access enable is high (ce_in of
// a 256x64 or 64x256 macro, wen_in for a register file's write clock, ren_in for its read clock),
// and on every edge while scan_en is high. The bench holds scan_en low in every run, so each rise of
// a macro clock pin must find the pin's enable high, read as the edge finds it, which is the value
// that the macro model acts on. This monitor reaches inside the design, which a bench of the
// sign-off may not, so it runs only in make macro-clocks-d (scripts/macro_clocks_d.py).

module macro_clock_gate_check #(
    parameter string PIN = ""
) (
    input clock,
    input enable
);

    longint rises = 0;
    longint enabled = 0;
    longint failures = 0;

    // Reset has acted once rst_n has been low at a rise of clk and then high at a later one; edges
    // before that find the flops and the gate latches at their start.
    bit reset_seen = 0;
    bit judged = 0;

    always @(posedge riser_pre_tb.clk) begin
        if (riser_pre_tb.rst_n === 1'b0)
            reset_seen = 1;
        else if (reset_seen)
            judged = 1;
    end

    always @(posedge clock) begin
        if (judged) begin
            rises++;
            if (enable === 1'b1)
                enabled++;
            else if (riser_pre_tb.scan_en === 1'b0) begin
                failures++;
                if (failures <= 3)
                    $display("MACRO CLOCK FAIL cycle %0d: %m: %s rose with its enable at %b while scan_en is low",
                             riser_pre_tb.cycle, PIN, enable);
            end
        end
    end

    final
        $display("MACRO CLOCK %m %s rises %0d enabled %0d failures %0d", PIN, rises, enabled, failures);

endmodule

bind fakeram7_64x256 macro_clock_gate_check #(.PIN("clk")) u_clock_gate_check (
    .clock  (clk),
    .enable (ce_in)
);

bind fakeram_256x64 macro_clock_gate_check #(.PIN("clk")) u_clock_gate_check (
    .clock  (clk),
    .enable (ce_in)
);

bind fakeregfile_64x64 macro_clock_gate_check #(.PIN("wclk")) u_write_clock_gate_check (
    .clock  (wclk),
    .enable (wen_in)
);

bind fakeregfile_64x64 macro_clock_gate_check #(.PIN("rclk")) u_read_clock_gate_check (
    .clock  (rclk),
    .enable (ren_in)
);

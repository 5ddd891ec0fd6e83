module peg_unclamped (
    input  [16:0] reference_value,
    input  [7:0]  offset,
    input  [2:0]  tick_shift,
    output [18:0] unclamped
);

    wire [18:0] step = {{11{offset[7]}}, offset} << tick_shift;

    assign unclamped = {2'b00, reference_value} + step;

endmodule

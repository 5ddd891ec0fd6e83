module peg_midpoint (
    input  [15:0] bid,
    input  [15:0] offer,
    input  [2:0]  tick_shift,
    output [15:0] mid_down,
    output [16:0] mid_up
);

    wire [16:0] sum = {1'b0, bid} + {1'b0, offer};

    // low bits of the sum that lie below one tick of the midpoint
    wire [15:0] below_tick = ~(16'hffff << tick_shift);
    wire [16:0] below_pair = {below_tick, 1'b1};

    assign mid_down = sum[16:1] & ~below_tick;

    wire        remainder = |(sum & below_pair);
    wire [16:0] tick = {16'd0, remainder} << tick_shift;

    assign mid_up = {1'b0, mid_down} + tick;

endmodule

module peg_level (
    input         side,
    input  [18:0] unclamped,
    input         reference_valid,
    input  [15:0] cap,
    input  [15:0] base,
    input  [2:0]  tick_shift,
    output [15:0] price,
    output        in_book,
    output [4:0]  slot,
    output        at_cap
);

    wire signed [18:0] value = unclamped;
    wire signed [18:0] limit = $signed({3'b000, cap});

    // buy classes are capped from above, sell classes from below
    wire beyond = side ? (value <= limit) : (value >= limit);
    wire [18:0] capped = beyond ? {3'b000, cap} : unclamped;

    reg [15:0] clamped;

    always @* begin
        if (capped[18])
            clamped = 16'd0;
        else if (|capped[17:16])
            clamped = 16'hffff;
        else
            clamped = capped[15:0];
    end

    wire signed [16:0] distance = $signed({1'b0, clamped}) - $signed({1'b0, base});
    wire signed [16:0] level = distance >>> tick_shift;

    assign price = reference_valid ? clamped : 16'd0;
    assign at_cap = reference_valid & beyond;
    assign in_book = reference_valid & ~level[16] & ~|level[15:5];
    assign slot = level[4:0];

endmodule

module peg_price (
    input         side,
    input  [1:0]  reference,
    input  [7:0]  offset,
    input  [15:0] cap,
    input  [15:0] bid,
    input  [15:0] offer,
    input         bid_valid,
    input         offer_valid,
    input  [15:0] base,
    input  [2:0]  tick_shift,
    output        priced,
    output [15:0] price,
    output        in_book,
    output [4:0]  slot,
    output        at_cap,
    output [2:0]  move_code,
    output [8:0]  move_threshold
);

    wire [15:0] mid_down;
    wire [16:0] mid_up;

    peg_midpoint u_midpoint (
        .bid        (bid),
        .offer      (offer),
        .tick_shift (tick_shift),
        .mid_down   (mid_down),
        .mid_up     (mid_up)
    );

    // primary and market swap between the sides
    reg [16:0] reference_value;
    reg        reference_valid;

    always @* begin
        case ({side, reference})
            3'b000,
            3'b101: begin
                reference_value = {1'b0, bid};
                reference_valid = bid_valid;
            end
            3'b001,
            3'b100: begin
                reference_value = {1'b0, offer};
                reference_valid = offer_valid;
            end
            3'b010: begin
                reference_value = {1'b0, mid_down};
                reference_valid = bid_valid & offer_valid;
            end
            3'b110: begin
                reference_value = mid_up;
                reference_valid = bid_valid & offer_valid;
            end
            default: begin
                reference_value = 17'd0;
                reference_valid = 1'b0;
            end
        endcase
    end

    wire [18:0] unclamped;

    peg_unclamped u_unclamped (
        .reference_value (reference_value),
        .offset          (offset),
        .tick_shift      (tick_shift),
        .unclamped       (unclamped)
    );

    peg_level u_level (
        .side            (side),
        .unclamped       (unclamped),
        .reference_valid (reference_valid),
        .cap             (cap),
        .base            (base),
        .tick_shift      (tick_shift),
        .price           (price),
        .in_book         (in_book),
        .slot            (slot),
        .at_cap          (at_cap)
    );

    peg_state u_state (
        .side       (side),
        .unclamped  (unclamped),
        .in_book    (in_book),
        .at_cap     (at_cap),
        .cap        (cap),
        .base       (base),
        .tick_shift (tick_shift),
        .offset     (offset),
        .code       (move_code),
        .threshold  (move_threshold)
    );

    assign priced = reference_valid;

endmodule

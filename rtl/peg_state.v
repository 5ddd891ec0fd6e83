module peg_state (
    input         side,
    input  [18:0] unclamped,
    input         in_book,
    input         at_cap,
    input  [15:0] cap,
    input  [15:0] base,
    input  [2:0]  tick_shift,
    input  [7:0]  offset,
    output [2:0]  code,
    output [8:0]  threshold
);

    // levels of the cap and of the two ends of the price range
    wire signed [16:0] cap_distance = $signed({1'b0, cap}) - $signed({1'b0, base});
    wire signed [16:0] zero_distance = -$signed({1'b0, base});
    wire signed [16:0] top_distance = $signed({1'b0, ~base});
    wire signed [16:0] cap_level = cap_distance >>> tick_shift;
    wire signed [16:0] zero_level = zero_distance >>> tick_shift;
    wire signed [16:0] top_level = top_distance >>> tick_shift;

    // a buy class lies between price 0 and its cap, a sell class between its cap and 65535
    wire signed [16:0] low_level = side ? cap_level : zero_level;
    wire signed [16:0] high_level = side ? top_level : cap_level;

    wire signed [18:0] price_value = unclamped;
    wire low_pinned = side ? at_cap : (price_value <= 19'sd0);
    wire high_pinned = side ? (price_value >= 19'sd65535) : at_cap;
    wire fixed_price = side ? (&cap) : ~|cap;

    // 65535 is a whole tick only for a tick of one, and otherwise lies above the last level
    wire signed [16:0] high_limit = high_level + {16'd0, side & |tick_shift};

    wire low_below = low_level[16];
    wire low_above = ~low_level[16] & |low_level[15:5];
    wire high_below = high_level[16];
    wire high_above = ~high_level[16] & |high_level[15:5];

    wire [8:0] negative_offset = -{offset[7], offset};
    wire [8:0] low_threshold = {4'd0, low_level[4:0]} + 9'd1 + negative_offset;
    wire [8:0] high_threshold = high_limit[8:0] + negative_offset;

    reg [2:0] state_code;
    reg [8:0] state_threshold;

    always @* begin
        state_threshold = negative_offset;
        if (!in_book) begin
            if (high_below | low_above)
                state_code = 3'd0;
            else
                case ({low_below, high_above})
                    2'b11: state_code = 3'd1;
                    2'b10: state_code = 3'd2;
                    2'b01: state_code = 3'd3;
                    default: state_code = 3'd7;
                endcase
        end else if (fixed_price) begin
            state_code = 3'd6;
            state_threshold = 9'h100;
        end else if (low_pinned) begin
            state_code = 3'd5;
            state_threshold = low_threshold;
        end else if (high_pinned) begin
            state_code = 3'd6;
            state_threshold = high_threshold;
        end else begin
            state_code = 3'd4;
        end
    end

    assign code = state_code;
    assign threshold = state_threshold;

endmodule

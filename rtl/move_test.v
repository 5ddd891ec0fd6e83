module move_test (
    input  [2:0] code,
    input  [8:0] threshold,
    input  [3:0] level_high,
    input  [3:0] level_high_less,
    input        level_has_less,
    input  [4:0] level_low,
    input        reference_valid,
    output       moves
);

    // the level and the threshold compare in two parts, split at 32 levels
    wire [3:0] threshold_high = {~threshold[8], threshold[7:5]};
    wire [4:0] threshold_low = threshold[4:0];
    wire       high_above = level_high > threshold_high;
    wire       high_equal = level_high == threshold_high;
    wire       high_next = level_has_less & (level_high_less == threshold_high);
    wire       low_at_least = level_low >= threshold_low;
    wire       at_least = high_above | (high_equal & low_at_least);
    wire       below_top = ~high_above | (high_next & ~low_at_least);

    reg result;

    always @* begin
        case (code)
            3'd1: result = reference_valid & at_least & below_top;
            3'd2: result = reference_valid & at_least;
            3'd3: result = reference_valid & below_top;
            3'd4: result = 1'b1;
            3'd5: result = ~reference_valid | at_least;
            3'd6: result = ~reference_valid | ~at_least;
            3'd7: result = reference_valid;
            default: result = 1'b0;
        endcase
    end

    assign moves = result;

endmodule

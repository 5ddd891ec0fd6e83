module find_first_set (
    input  [255:0] bits,
    output         found,
    output         more,
    output [7:0]   index,
    output [255:0] rest
);

    wire [15:0]  group_any;
    wire [15:0]  group_more;
    wire [63:0]  group_index;
    wire [255:0] group_rest;

    genvar group;

    // sixteen groups of sixteen bits
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            wire [15:0] local_bits = bits[16 * group +: 16];
            wire [15:0] local_rest = local_bits & (local_bits - 16'd1);
            wire [15:0] local_first = local_bits & ~local_rest;

            assign group_any[group] = |local_bits;
            assign group_more[group] = |local_rest;
            assign group_rest[16 * group +: 16] = local_rest;
            assign group_index[4 * group + 0] = |(local_first & 16'haaaa);
            assign group_index[4 * group + 1] = |(local_first & 16'hcccc);
            assign group_index[4 * group + 2] = |(local_first & 16'hf0f0);
            assign group_index[4 * group + 3] = |(local_first & 16'hff00);
        end
    endgenerate

    wire [15:0] other_groups = group_any & (group_any - 16'd1);
    wire [15:0] first_group = group_any & ~other_groups;

    reg [3:0]   local_index;
    reg         local_more;
    reg [255:0] rest_bits;
    integer     slice;

    always @* begin
        local_index = 4'd0;
        local_more = 1'b0;
        for (slice = 0; slice < 16; slice = slice + 1) begin
            local_index = local_index | (group_index[4 * slice +: 4] & {4{first_group[slice]}});
            local_more = local_more | (group_more[slice] & first_group[slice]);
            rest_bits[16 * slice +: 16] = first_group[slice] ? group_rest[16 * slice +: 16] : bits[16 * slice +: 16];
        end
    end

    assign found = |group_any;
    assign more = local_more | (|other_groups);
    assign index[3:0] = local_index;
    assign index[4] = |(first_group & 16'haaaa);
    assign index[5] = |(first_group & 16'hcccc);
    assign index[6] = |(first_group & 16'hf0f0);
    assign index[7] = |(first_group & 16'hff00);
    assign rest = rest_bits;

endmodule

module relink_state (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              move_valid,
    input      [7:0]   move_class,
    input      [5:0]   move_target,

    input              start_valid,
    input      [7:0]   start_class,
    input              start_job,
    input              start_relink,
    input              create_valid,
    input      [3:0]   create_inst,
    input              create_side,
    input      [5:0]   create_list,

    input              finish_valid,
    input      [7:0]   finish_class,
    input              finish_relink,
    input      [3:0]   finish_inst,
    input              finish_side,
    input      [5:0]   finish_target,

    input              buffer_set_valid,
    input      [7:0]   buffer_set_class,
    input              retire_valid,
    input      [7:0]   retire_class,
    input              retire_zero,

    input              release_valid,
    input      [7:0]   release_class,

    input      [7:0]   read_class,
    output reg         read_live,
    output reg [3:0]   read_inst,
    output reg         read_side,
    output reg [5:0]   read_cur,
    output reg [5:0]   read_tgt,
    output reg         read_pending,
    output reg         read_inflight,
    output reg         read_buffered,

    output reg         found_valid,
    output reg [7:0]   found_class,

    input      [3:0]   busy_inst,
    input              busy_favour,
    output             inst_busy,

    output     [255:0] class_idle_empty
);

    // one-hot class selects
    wire [255:0] move_hit    = {255'd0, move_valid} << move_class;
    wire [255:0] start_hit   = {255'd0, start_valid} << start_class;
    wire [255:0] create_hit  = {255'd0, create_valid} << start_class;
    wire [255:0] finish_hit  = {255'd0, finish_valid} << finish_class;
    wire [255:0] set_hit     = {255'd0, buffer_set_valid} << buffer_set_class;
    wire [255:0] retire_hit  = {255'd0, retire_valid} << retire_class;
    wire [255:0] release_hit = {255'd0, release_valid} << release_class;

    // status bits
    reg [255:0] live;
    reg [255:0] pending;
    reg [255:0] inflight;
    reg [255:0] zero;
    reg [255:0] buffered;

    // a move always sets pending, even back to the current list, because the dispatcher clears a pending bit whose target equals its list
    always @(posedge clk) begin
        if (!rst_n) begin
            live     <= 256'd0;
            pending  <= 256'd0;
            inflight <= 256'd0;
            zero     <= {256{1'b1}};
            buffered <= 256'd0;
        end else begin
            live     <= create_hit | (live & ~release_hit);
            pending  <= move_hit | (pending & ~(start_hit & {256{start_relink}}) & ~create_hit);
            inflight <= (start_hit & {256{start_job}}) | (inflight & ~finish_hit);
            zero     <= create_hit | (retire_hit & {256{retire_zero}}) | (zero & ~retire_hit);
            buffered <= set_hit | (buffered & ~retire_hit);
        end
    end

    assign class_idle_empty = live & zero & ~pending & ~inflight & ~buffered;

    // list fields per class: inst[16:13], side[12], cur[11:6], tgt[5:0]
    // each class row has its own gate and loads a shared bus, so a class creation must not meet a relink completion in one cycle
    wire [255:0]      list_write = create_hit | (finish_hit & {256{finish_relink}});
    wire [10:0]       list_bus   = !rst_n ? 11'd0 : (create_valid ? {create_inst, create_side, create_list} : {finish_inst, finish_side, finish_target});
    wire [5:0]        target_bus = !rst_n ? 6'd0 : move_target;
    wire [17*256-1:0] class_fields;

    genvar row;
    generate
        for (row = 0; row < 256; row = row + 1) begin : class_row
            wire        list_clock;
            wire        target_clock;
            reg  [10:0] list;
            reg  [5:0]  target;

            clock_gate u_list_gate (
                .clk         (clk),
                .enable      (list_write[row] | !rst_n),
                .test_enable (scan_en),
                .gclk        (list_clock)
            );

            clock_gate u_target_gate (
                .clk         (clk),
                .enable      (move_hit[row] | !rst_n),
                .test_enable (scan_en),
                .gclk        (target_clock)
            );

            always @(posedge list_clock)
                list <= list_bus;

            always @(posedge target_clock)
                target <= target_bus;

            assign class_fields[17*row +: 17] = {list, target};
        end
    endgenerate

    // read port
    wire [16:0] read_fields = class_fields[17*read_class +: 17];

    always @(posedge clk) begin
        read_live     <= live[read_class];
        read_inst     <= read_fields[16:13];
        read_side     <= read_fields[12];
        read_cur      <= read_fields[11:6];
        read_tgt      <= read_fields[5:0];
        read_pending  <= pending[read_class];
        read_inflight <= inflight[read_class];
        read_buffered <= buffered[read_class];
    end

    // round robin pending scan
    function [3:0] first_set;
        input [15:0] bits;
        integer index;
        begin
            first_set = 4'd0;
            for (index = 15; index >= 0; index = index - 1)
                if (bits[index])
                    first_set = index[3:0];
        end
    endfunction

    // An execution that waits for the relinks of its instrument has them scanned first. The choice of
    // set lags one cycle, so an empty favoured set costs one idle scan cycle and never a wrong class.
    reg  [255:0] favour_match;
    reg          favour_any;
    wire [255:0] waiting  = pending & ~inflight;
    wire [255:0] eligible = favour_any ? waiting & favour_match : waiting;
    reg  [7:0]   scan_pointer;
    wire [15:0]  group_any;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : scan_group
            assign group_any[group] = |eligible[16*group +: 16];
        end
    endgenerate

    wire [3:0]  pointer_group = scan_pointer[7:4];
    wire [15:0] head_bits     = eligible[16*pointer_group +: 16] & (16'hffff << scan_pointer[3:0]);
    wire        head_any      = |head_bits;
    wire [15:0] later_groups  = group_any & (16'hfffe << pointer_group);
    wire [3:0]  chosen_group  = head_any ? pointer_group : ((|later_groups) ? first_set(later_groups) : first_set(group_any));
    wire [15:0] chosen_bits   = head_any ? head_bits : eligible[16*chosen_group +: 16];
    wire [7:0]  chosen_class  = {chosen_group, first_set(chosen_bits)};

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_pointer <= 8'd0;
            found_valid  <= 1'b0;
            found_class  <= 8'd0;
        end else begin
            found_valid <= |group_any;
            found_class <= chosen_class;
            if (|group_any)
                scan_pointer <= chosen_class + 8'd1;
        end
    end

    // relinks of one instrument
    reg     [255:0] inst_match;
    integer         index;

    always @(*) begin
        for (index = 0; index < 256; index = index + 1)
            inst_match[index] = class_fields[17*index+13 +: 4] == busy_inst;
    end

    assign inst_busy = |((pending | inflight) & inst_match);

    always @(posedge clk) begin
        if (!rst_n) begin
            favour_match <= 256'd0;
            favour_any   <= 1'b0;
        end else begin
            favour_match <= inst_match & {256{busy_favour}};
            favour_any   <= |(waiting & favour_match);
        end
    end

endmodule

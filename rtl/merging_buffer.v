module merging_buffer (
    input             clk,
    input             rst_n,
    input             scan_en,

    input      [7:0]  move_input_class,
    output     [11:0] move_count,
    output     [23:0] move_quantity,

    input             change_load,
    input      [7:0]  change_load_class,
    input             change_held,
    input             change_apply,
    input      [7:0]  change_class,
    input      [3:0]  change_inst,
    input      [1:0]  change_count,
    input      [13:0] change_quantity,
    input             change_parked,
    input      [10:0] change_head,
    input      [10:0] change_tail,
    output            change_room,
    output            full,

    input      [15:0] burst_busy,
    output            writeback_valid,
    output            writeback_write,
    output     [7:0]  writeback_class,
    output     [63:0] writeback_data,
    input             writeback_done,
    output            hold,
    output     [3:0]  hold_inst,
    input      [57:0] st_rdata,
    output            retire_valid,
    output     [7:0]  retire_class,
    output            retire_zero
);

    // entry fields: key {inst, class}, totals {quantity, count} as changes modulo the field width, list {tail, head, parked}
    reg  [15:0]      valid;
    wire [12*16-1:0] entry_key;
    wire [36*16-1:0] entry_totals;
    wire [23*16-1:0] entry_list;

    reg     [15:0] move_hit;
    reg     [15:0] change_hit;
    reg     [15:0] move_compare;
    reg     [15:0] load_compare;
    reg     [15:0] writeback_candidate;
    reg     [15:0] busy_delayed;
    integer        entry;

    always @(*) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            move_compare[entry]        = valid[entry] && entry_key[12*entry +: 8] == move_input_class;
            load_compare[entry]        = valid[entry] && entry_key[12*entry +: 8] == change_load_class;
            writeback_candidate[entry] = valid[entry] && (full || (!burst_busy[entry_key[12*entry+8 +: 4]] && !busy_delayed[entry_key[12*entry+8 +: 4]]));
        end
    end

    // one-hot selections
    function [11:0] select_key;
        input [15:0]      hit;
        input [12*16-1:0] data;
        integer index;
        begin
            select_key = 12'd0;
            for (index = 0; index < 16; index = index + 1)
                select_key = select_key | (data[12*index +: 12] & {12{hit[index]}});
        end
    endfunction

    function [35:0] select_totals;
        input [15:0]      hit;
        input [36*16-1:0] data;
        integer index;
        begin
            select_totals = 36'd0;
            for (index = 0; index < 16; index = index + 1)
                select_totals = select_totals | (data[36*index +: 36] & {36{hit[index]}});
        end
    endfunction

    function [22:0] select_list;
        input [15:0]      hit;
        input [23*16-1:0] data;
        integer index;
        begin
            select_list = 23'd0;
            for (index = 0; index < 16; index = index + 1)
                select_list = select_list | (data[23*index +: 23] & {23{hit[index]}});
        end
    endfunction

    function [15:0] lowest;
        input [15:0] bits;
        integer index;
        begin
            lowest = 16'd0;
            for (index = 15; index >= 0; index = index - 1)
                if (bits[index])
                    lowest = 16'd1 << index;
        end
    endfunction

    // lookups
    wire [35:0] move_totals = select_totals(move_hit, entry_totals);

    assign move_count    = move_totals[11:0];
    assign move_quantity = move_totals[35:12];

    // change merge
    wire [35:0] change_totals   = select_totals(change_hit, entry_totals);
    wire [22:0] change_list     = select_list(change_hit, entry_list);
    wire        change_hit_any  = |change_hit;
    wire [15:0] allocate        = change_hit_any ? 16'd0 : lowest(~valid);
    wire [15:0] change_enable   = {16{change_apply}} & (change_hit | allocate);
    wire [11:0] merged_count    = change_totals[11:0] + {{10{change_count[1]}}, change_count};
    wire [23:0] merged_quantity = change_totals[35:12] + {{10{change_quantity[13]}}, change_quantity};
    wire [22:0] merged_list     = change_parked ? {change_tail, change_head, 1'b1} : change_list;

    assign change_room = change_hit_any || !(&valid);
    assign full        = &valid;

    // write-back state
    localparam WRITEBACK_IDLE    = 3'd0;
    localparam WRITEBACK_READ    = 3'd1;
    localparam WRITEBACK_CAPTURE = 3'd2;
    localparam WRITEBACK_PREPARE = 3'd3;
    localparam WRITEBACK_WRITE   = 3'd4;

    reg [2:0]  writeback_state;
    reg [15:0] writeback_select;
    reg [3:0]  writeback_pointer;
    reg [7:0]  writeback_class_q;
    reg [3:0]  writeback_inst;
    reg        writeback_held;

    wire [35:0] writeback_totals = select_totals(writeback_select, entry_totals);
    wire [22:0] writeback_list   = select_list(writeback_select, entry_list);
    // no write lands during a burst of the instrument or the cycle after it, because its moves carry the count read before the write
    wire writeback_blocked = (change_held && change_class == writeback_class_q) || burst_busy[writeback_inst] || busy_delayed[writeback_inst];
    wire writeback_hit     = |(change_enable & writeback_select);
    wire writeback_retire  = writeback_state == WRITEBACK_WRITE && writeback_done;

    // entries
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : entry_slot
            wire        slot_clock;
            reg  [11:0] slot_key;
            reg  [35:0] slot_totals;
            reg  [22:0] slot_list;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (change_enable[slot] | !rst_n),
                .test_enable (scan_en),
                .gclk        (slot_clock)
            );

            always @(posedge slot_clock) begin
                if (!rst_n) begin
                    slot_key    <= 12'd0;
                    slot_totals <= 36'd0;
                    slot_list   <= 23'd0;
                end else begin
                    slot_key    <= {change_inst, change_class};
                    slot_totals <= {merged_quantity, merged_count};
                    slot_list   <= merged_list;
                end
            end

            assign entry_key[12*slot +: 12]    = slot_key;
            assign entry_totals[36*slot +: 36] = slot_totals;
            assign entry_list[23*slot +: 23]   = slot_list;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid        <= 16'd0;
            busy_delayed <= 16'd0;
        end else begin
            valid        <= (valid | change_enable) & ~({16{writeback_retire}} & writeback_select);
            busy_delayed <= burst_busy;
        end
    end

    // hits are found a cycle ahead
    // a move hit needs no correction, because its class gets no count change and no write-back during the burst
    wire [15:0] load_hit = (load_compare & ~({16{writeback_retire}} & writeback_select)) | ((change_apply && change_load_class == change_class) ? change_enable : 16'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            move_hit   <= 16'd0;
            change_hit <= 16'd0;
        end else begin
            move_hit <= move_compare;
            if (change_load)
                change_hit <= load_hit;
        end
    end

    // round robin over entries ready for write-back
    wire [15:0] writeback_upper    = writeback_candidate & (16'hffff << writeback_pointer);
    wire [15:0] writeback_pick     = (|writeback_upper) ? lowest(writeback_upper) : lowest(writeback_candidate);
    wire [11:0] writeback_pick_key = select_key(writeback_pick, entry_key);

    function [3:0] index_of;
        input [15:0] onehot;
        integer index;
        begin
            index_of = 4'd0;
            for (index = 0; index < 16; index = index + 1)
                if (onehot[index])
                    index_of = index[3:0];
        end
    endfunction

    wire writeback_start = writeback_state == WRITEBACK_IDLE && (|writeback_candidate);
    wire select_clock;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (writeback_start | !rst_n),
        .test_enable (scan_en),
        .gclk        (select_clock)
    );

    always @(posedge select_clock) begin
        if (!rst_n) begin
            writeback_select  <= 16'd0;
            writeback_pointer <= 4'd0;
            writeback_class_q <= 8'd0;
            writeback_inst    <= 4'd0;
            writeback_held    <= 1'b0;
        end else begin
            writeback_select  <= writeback_pick;
            writeback_pointer <= index_of(writeback_pick) + 4'd1;
            writeback_class_q <= writeback_pick_key[7:0];
            writeback_inst    <= writeback_pick_key[11:8];
            writeback_held    <= full;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            writeback_state <= WRITEBACK_IDLE;
        end else begin
            case (writeback_state)
                WRITEBACK_IDLE: begin
                    if (writeback_start)
                        writeback_state <= WRITEBACK_READ;
                end
                WRITEBACK_READ: begin
                    if (writeback_done)
                        writeback_state <= WRITEBACK_CAPTURE;
                end
                WRITEBACK_CAPTURE: begin
                    writeback_state <= WRITEBACK_PREPARE;
                end
                WRITEBACK_PREPARE: begin
                    if (!writeback_hit)
                        writeback_state <= WRITEBACK_WRITE;
                end
                WRITEBACK_WRITE: begin
                    if (writeback_done)
                        writeback_state <= WRITEBACK_IDLE;
                    else if ((burst_busy[writeback_inst] || busy_delayed[writeback_inst]) && !writeback_held)
                        writeback_state <= WRITEBACK_IDLE;
                    else if (writeback_hit)
                        writeback_state <= WRITEBACK_PREPARE;
                end
                default: begin
                    writeback_state <= WRITEBACK_IDLE;
                end
            endcase
        end
    end

    // class state word: count[11:0], quantity[35:12], head[46:36], tail[57:47]
    wire        memory_clock;
    wire        word_clock;
    reg  [57:0] memory_word;
    reg  [57:0] writeback_word;

    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      ((writeback_state == WRITEBACK_CAPTURE) | !rst_n),
        .test_enable (scan_en),
        .gclk        (memory_clock)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((writeback_state == WRITEBACK_PREPARE) | !rst_n),
        .test_enable (scan_en),
        .gclk        (word_clock)
    );

    always @(posedge memory_clock) begin
        if (!rst_n)
            memory_word <= 58'd0;
        else
            memory_word <= st_rdata;
    end

    always @(posedge word_clock) begin
        if (!rst_n) begin
            writeback_word <= 58'd0;
        end else begin
            writeback_word[11:0]  <= memory_word[11:0] + writeback_totals[11:0];
            writeback_word[35:12] <= memory_word[35:12] + writeback_totals[35:12];
            writeback_word[57:36] <= writeback_list[0] ? writeback_list[22:1] : memory_word[57:36];
        end
    end

    // A write-back started while every entry is in use keeps its entry and holds the bursts of its
    // instrument back until it is written, because an entry must come free for the event stage.
    assign hold      = writeback_held && writeback_state != WRITEBACK_IDLE;
    assign hold_inst = writeback_inst;

    assign writeback_valid = (writeback_state == WRITEBACK_READ) || (writeback_state == WRITEBACK_WRITE && !writeback_blocked);
    assign writeback_write = writeback_state == WRITEBACK_WRITE;
    assign writeback_class = writeback_class_q;
    assign writeback_data  = {6'd0, writeback_word};
    assign retire_valid    = writeback_retire;
    assign retire_class    = writeback_class_q;
    assign retire_zero     = writeback_word[11:0] == 12'd0;

endmodule

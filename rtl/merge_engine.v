module merge_engine (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         job_valid,
    output        job_ready,
    input  [1:0]  job_kind,
    input  [7:0]  job_class,
    input  [10:0] job_record,
    input  [31:0] job_stamp,
    input  [12:0] job_qty,
    input  [57:0] job_src,
    input         job_src_parked,
    input  [57:0] job_dst,
    input         job_dst_parked,

    output        done_valid,
    input         done_ready,
    output [57:0] done_src,
    output [57:0] done_dst,
    output        done_found,
    output [12:0] done_qty,
    output [11:0] done_count,
    output [23:0] done_total,

    output        ev_valid,
    input         ev_ready,
    output [7:0]  ev_class,
    output [10:0] ev_record,
    output [12:0] ev_fill,
    output [12:0] ev_left,
    output [31:0] ev_stamp,

    output        pop_valid,
    output [10:0] pop_next,

    output        push_req,
    output [10:0] push_record,
    input         push_gnt,
    input  [10:0] push_head,
    output        push_done,

    output        ob_req,
    output        ob_we,
    output [10:0] ob_record,
    output [63:0] ob_wdata,
    input         ob_gnt,
    input  [63:0] ob_rdata
);

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] ISSUE  = 4'd1;
    localparam [3:0] DATA   = 4'd2;
    localparam [3:0] PLACE  = 4'd3;
    localparam [3:0] FINISH = 4'd4;
    localparam [3:0] EVENT  = 4'd5;
    localparam [3:0] PUSH   = 4'd6;
    localparam [3:0] DRAIN  = 4'd7;
    localparam [3:0] DONE   = 4'd8;

    localparam [1:0] APPEND  = 2'd0;
    localparam [1:0] CANCEL  = 2'd1;
    localparam [1:0] CONSUME = 2'd2;
    localparam [1:0] RELINK  = 2'd3;

    // where a written word takes its low 53 bits
    localparam [2:0] FROM_ZERO   = 3'd0;
    localparam [2:0] FROM_KEPT   = 3'd1;
    localparam [2:0] FROM_MERGED = 3'd2;
    localparam [2:0] FROM_MOVING = 3'd3;
    localparam [2:0] FROM_LEFT   = 3'd4;
    localparam [2:0] FROM_TARGET = 3'd5;

    // control
    reg  [3:0]  state;
    reg         write_valid;
    reg         kept_update;
    reg         merged_update;
    reg         merged_from_target;
    reg         moving_fresh;
    reg         pop_pulse;
    reg         push_pulse;

    // job
    reg  [1:0]  current_kind;
    reg  [7:0]  current_class;
    reg  [10:0] current_record;
    reg         source_parked;

    // walk
    reg  [10:0] read_address;
    reg         read_target;
    reg  [10:0] source_next;
    reg  [11:0] source_left;
    reg  [10:0] target_next;
    reg  [11:0] target_left;
    reg         target_valid;
    reg         merged_valid;
    reg         merged_moving;
    reg         kept_valid;
    reg         kept_stale;
    reg         last_moving;
    reg         moving_adjacent;
    reg  [12:0] remaining;

    // list descriptors
    reg  [10:0] source_head;
    reg  [10:0] source_tail;
    reg  [11:0] source_count;
    reg  [23:0] source_total;
    reg  [10:0] target_head;
    reg  [10:0] target_tail;
    reg  [11:0] target_count;
    reg  [23:0] target_total;
    reg  [11:0] moved_count;
    reg  [23:0] moved_total;
    reg         found;

    // held records
    reg  [10:0] moving_record;
    reg  [63:0] moving_word;
    reg  [10:0] target_record;
    reg  [52:0] target_word;
    reg  [10:0] merged_record;
    reg  [52:0] merged_word;
    reg  [10:0] kept_record;
    reg  [52:0] kept_word;

    // pending write
    reg  [10:0] write_record;
    reg  [10:0] write_next;
    reg  [2:0]  write_source;

    // read word
    wire [10:0] word_next = ob_rdata[63:53];
    wire [7:0]  word_class = ob_rdata[52:45];
    wire [31:0] word_stamp = ob_rdata[31:0];

    // step qualifiers
    wire accept = job_valid & (state == IDLE);
    wire in_data = (state == DATA);
    wire source_data = in_data & !read_target;
    wire target_data = in_data & read_target;
    wire kind_append = (current_kind == APPEND);
    wire kind_cancel = (current_kind == CANCEL);
    wire kind_consume = (current_kind == CONSUME);
    wire kind_relink = (current_kind == RELINK);
    wire tail_ready = !write_valid & !merged_update;
    wire place_ready = (state == PLACE) & tail_ready;
    wire finish_ready = (state == FINISH) & tail_ready;
    wire consume_accept = (state == EVENT) & ev_ready;
    wire push_ready = (state == PUSH) & !write_valid;
    wire push_accept = push_ready & push_gnt;

    // stamp order, modulo 2^32
    wire [31:0] moving_stamp = read_target ? moving_word[31:0] : word_stamp;
    wire [31:0] target_stamp = read_target ? word_stamp : target_word[31:0];
    wire [31:0] stamp_gap = target_stamp - moving_stamp;
    wire        moving_first = !stamp_gap[31] & (stamp_gap != 32'd0);

    // relink decisions
    wire relink_source = source_data & kind_relink;
    wire relink_target = target_data & kind_relink;
    wire is_moving = source_parked | (word_class == current_class);
    wire keep_fresh = relink_source & !is_moving;
    wire found_fresh = relink_source & is_moving;
    wire place_fresh_moving = found_fresh & (target_valid ? moving_first : (target_left == 12'd0));
    wire place_held_target = found_fresh & target_valid & !moving_first;
    wire place_fresh_target = relink_target & !moving_first;
    wire place_held_moving = (relink_target & moving_first) | place_ready;
    wire place_moving = place_fresh_moving | place_held_moving;
    wire place_target = place_fresh_target | place_held_target;
    wire place_any = place_moving | place_target;
    wire place_fresh = place_fresh_moving | place_fresh_target;
    wire place_at_end = (place_fresh_moving & !target_valid) | place_ready;
    wire moving_joins = place_fresh_moving ? last_moving : moving_adjacent;

    wire [10:0] placed_record = place_fresh ? read_address : (place_held_target ? target_record : moving_record);

    // other kinds
    wire append_source = source_data & kind_append;
    wire append_target = target_data & kind_append;
    wire cancel_match = source_data & kind_cancel & (read_address == current_record);
    wire cancel_found = cancel_match & (word_class == current_class);
    wire kept_load = (source_data & kind_cancel & !cancel_match) | keep_fresh;

    // fill of the held record
    wire [12:0] moving_quantity = moving_word[44:32];
    wire [12:0] fill_quantity = (moving_quantity < remaining) ? moving_quantity : remaining;
    wire [12:0] left_quantity = moving_quantity - fill_quantity;

    // order port
    // a pending write goes before the next read, so no read data arrives while a held record still feeds a write
    wire issue_read = (state == ISSUE) & !write_valid;
    wire read_granted = ob_gnt & issue_read;
    wire write_granted = ob_gnt & write_valid;
    wire holder_free = !write_valid | write_granted;

    reg  [52:0] write_low;

    always @(*) begin
        case (write_source)
            FROM_KEPT: write_low = kept_word;
            FROM_MERGED: write_low = merged_word;
            FROM_MOVING: write_low = moving_word[52:0];
            FROM_LEFT: write_low = {moving_word[52:45], left_quantity, moving_word[31:0]};
            FROM_TARGET: write_low = target_word;
            default: write_low = 53'd0;
        endcase
    end

    assign ob_req = issue_read | write_valid;
    assign ob_we = write_valid;
    assign ob_record = write_valid ? write_record : read_address;
    assign ob_wdata = {write_next, write_low};

    // written records
    reg         produce;
    reg  [10:0] produce_record;
    reg  [10:0] produce_next;
    reg  [2:0]  produce_source;

    always @(*) begin
        produce = 1'b0;
        produce_record = merged_record;
        produce_next = placed_record;
        produce_source = FROM_MERGED;
        if (keep_fresh) begin
            produce = kept_valid & kept_stale;
            produce_record = kept_record;
            produce_next = read_address;
            produce_source = FROM_KEPT;
        end else if (place_any) begin
            produce = merged_valid & (place_moving ? !(merged_moving & moving_joins) : merged_moving);
        end else if (finish_ready) begin
            produce = merged_valid & merged_moving & target_valid;
            produce_next = target_record;
        end else if (append_source) begin
            produce = 1'b1;
            produce_record = read_address;
            produce_next = 11'd0;
            produce_source = FROM_MOVING;
        end else if (append_target) begin
            produce = 1'b1;
            produce_record = read_address;
            produce_next = current_record;
            produce_source = FROM_TARGET;
        end else if (cancel_found) begin
            produce = kept_valid & (source_left != 12'd1);
            produce_record = kept_record;
            produce_next = word_next;
            produce_source = FROM_KEPT;
        end else if (consume_accept) begin
            produce = (left_quantity != 13'd0);
            produce_record = moving_record;
            produce_next = moving_word[63:53];
            produce_source = FROM_LEFT;
        end else if (push_accept) begin
            produce = 1'b1;
            produce_record = moving_record;
            produce_next = push_head;
            produce_source = FROM_ZERO;
        end
    end

    // next step
    reg  [3:0]  state_next;
    reg  [10:0] address_next;
    reg         read_target_next;

    always @(*) begin
        state_next = state;
        address_next = read_address;
        read_target_next = read_target;
        case (state)
            IDLE: begin
                if (job_valid) begin
                    read_target_next = 1'b0;
                    if (job_kind == APPEND) begin
                        address_next = job_record;
                        state_next = ISSUE;
                    end else if ((job_src[33:22] == 12'd0) | ((job_kind == CONSUME) & (job_qty == 13'd0))) begin
                        state_next = DRAIN;
                    end else begin
                        address_next = job_src[10:0];
                        state_next = ISSUE;
                    end
                end
            end
            ISSUE: begin
                if (read_granted) begin
                    state_next = DATA;
                end
            end
            DATA: begin
                case (current_kind)
                    APPEND: begin
                        if (!read_target & (source_count != 12'd0)) begin
                            address_next = source_tail;
                            read_target_next = 1'b1;
                            state_next = ISSUE;
                        end else begin
                            state_next = DRAIN;
                        end
                    end
                    CANCEL: begin
                        if (cancel_found) begin
                            state_next = PUSH;
                        end else if (cancel_match | (source_left == 12'd1)) begin
                            state_next = DRAIN;
                        end else begin
                            address_next = word_next;
                            state_next = ISSUE;
                        end
                    end
                    CONSUME: begin
                        state_next = EVENT;
                    end
                    default: begin
                        if (read_target) begin
                            if (moving_first) begin
                                if (source_left != 12'd0) begin
                                    address_next = source_next;
                                    read_target_next = 1'b0;
                                    state_next = ISSUE;
                                end else begin
                                    state_next = FINISH;
                                end
                            end else if (target_left != 12'd1) begin
                                address_next = word_next;
                                state_next = ISSUE;
                            end else begin
                                state_next = PLACE;
                            end
                        end else if (!is_moving | place_fresh_moving) begin
                            if (source_left != 12'd1) begin
                                address_next = word_next;
                                state_next = ISSUE;
                            end else begin
                                state_next = FINISH;
                            end
                        end else if (target_left != 12'd0) begin
                            address_next = target_next;
                            read_target_next = 1'b1;
                            state_next = ISSUE;
                        end else begin
                            state_next = PLACE;
                        end
                    end
                endcase
            end
            PLACE: begin
                if (tail_ready) begin
                    if (source_left != 12'd0) begin
                        address_next = source_next;
                        read_target_next = 1'b0;
                        state_next = ISSUE;
                    end else begin
                        state_next = FINISH;
                    end
                end
            end
            FINISH: begin
                if (tail_ready) begin
                    state_next = DRAIN;
                end
            end
            EVENT: begin
                if (ev_ready) begin
                    state_next = (left_quantity == 13'd0) ? PUSH : DRAIN;
                end
            end
            PUSH: begin
                if (push_accept) begin
                    if (kind_consume & (remaining != 13'd0) & (source_count != 12'd0)) begin
                        address_next = source_head;
                        state_next = ISSUE;
                    end else begin
                        state_next = DRAIN;
                    end
                end
            end
            DRAIN: begin
                if (!write_valid) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (done_ready) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // control registers
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            write_valid <= 1'b0;
            kept_update <= 1'b0;
            merged_update <= 1'b0;
            merged_from_target <= 1'b0;
            moving_fresh <= 1'b0;
            pop_pulse <= 1'b0;
            push_pulse <= 1'b0;
        end else begin
            state <= state_next;
            write_valid <= produce | (write_valid & !write_granted);
            kept_update <= kept_load | (kept_update & !holder_free);
            if (place_any) begin
                merged_update <= 1'b1;
                merged_from_target <= place_target;
            end else if (holder_free) begin
                merged_update <= 1'b0;
            end
            moving_fresh <= found_fresh | cancel_found;
            pop_pulse <= append_source;
            push_pulse <= write_granted & (write_source == FROM_ZERO);
        end
    end

    // job registers
    wire job_clock;

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (accept | !rst_n),
        .test_enable (scan_en),
        .gclk        (job_clock)
    );

    always @(posedge job_clock) begin
        if (!rst_n) begin
            current_kind <= APPEND;
            current_class <= 8'd0;
            current_record <= 11'd0;
            source_parked <= 1'b0;
        end else begin
            current_kind <= job_kind;
            current_class <= job_class;
            current_record <= job_record;
            source_parked <= job_src_parked;
        end
    end

    // walk registers
    wire walk_clock;
    wire walk_enable = accept | in_data | (state == PLACE) | (state == EVENT) | (state == PUSH);

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_enable | !rst_n),
        .test_enable (scan_en),
        .gclk        (walk_clock)
    );

    always @(posedge walk_clock) begin
        if (!rst_n) begin
            read_address <= 11'd0;
            read_target <= 1'b0;
            source_next <= 11'd0;
            source_left <= 12'd0;
            target_next <= 11'd0;
            target_left <= 12'd0;
            target_valid <= 1'b0;
            merged_valid <= 1'b0;
            merged_moving <= 1'b0;
            kept_valid <= 1'b0;
            kept_stale <= 1'b0;
            last_moving <= 1'b0;
            moving_adjacent <= 1'b0;
            remaining <= 13'd0;
        end else begin
            read_address <= address_next;
            read_target <= read_target_next;
            if (accept) begin
                source_left <= job_src[33:22];
                target_next <= job_dst[10:0];
                target_left <= job_dst_parked ? 12'd0 : job_dst[33:22];
                target_valid <= 1'b0;
                merged_valid <= 1'b0;
                merged_moving <= 1'b0;
                kept_valid <= 1'b0;
                kept_stale <= 1'b0;
                last_moving <= 1'b0;
                moving_adjacent <= 1'b0;
                remaining <= job_qty;
            end
            if (source_data) begin
                source_next <= word_next;
                source_left <= source_left - 12'd1;
            end
            if (target_data) begin
                target_next <= word_next;
                target_left <= target_left - 12'd1;
            end
            if (kept_load) begin
                kept_valid <= 1'b1;
            end
            if (keep_fresh) begin
                kept_stale <= 1'b0;
                last_moving <= 1'b0;
            end
            if (found_fresh) begin
                kept_stale <= 1'b1;
                last_moving <= 1'b1;
                moving_adjacent <= last_moving;
            end
            if (place_held_target) begin
                target_valid <= 1'b0;
            end
            if (relink_target) begin
                target_valid <= moving_first;
            end
            if (place_any) begin
                merged_valid <= 1'b1;
                merged_moving <= place_moving;
            end
            if (consume_accept & (left_quantity == 13'd0)) begin
                remaining <= remaining - fill_quantity;
            end
        end
    end

    // list descriptors
    wire        list_clock;
    wire        list_enable = accept | in_data | moving_fresh | (state == EVENT) | (state == PLACE);
    wire        count_down = moving_fresh | (consume_accept & (left_quantity == 13'd0));
    wire        total_down = moving_fresh | consume_accept;
    wire [12:0] account_quantity = (state == EVENT) ? fill_quantity : moving_quantity;
    wire        source_head_load = (keep_fresh & !kept_valid) | (append_source & (source_count == 12'd0)) | (cancel_found & !kept_valid) | (consume_accept & (left_quantity == 13'd0));
    wire        source_tail_load = keep_fresh | append_source | (cancel_found & kept_valid & (source_left == 12'd1));

    reg  [10:0] source_head_value;
    reg  [10:0] source_tail_value;

    always @(*) begin
        source_head_value = read_address;
        if (cancel_found) begin
            source_head_value = word_next;
        end else if (consume_accept) begin
            source_head_value = moving_word[63:53];
        end
        source_tail_value = read_address;
        if (cancel_found) begin
            source_tail_value = kept_record;
        end
    end

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_enable | !rst_n),
        .test_enable (scan_en),
        .gclk        (list_clock)
    );

    always @(posedge list_clock) begin
        if (!rst_n) begin
            source_head <= 11'd0;
            source_tail <= 11'd0;
            source_count <= 12'd0;
            source_total <= 24'd0;
            target_head <= 11'd0;
            target_tail <= 11'd0;
            target_count <= 12'd0;
            target_total <= 24'd0;
            moved_count <= 12'd0;
            moved_total <= 24'd0;
            found <= 1'b0;
        end else if (accept) begin
            source_head <= job_src[10:0];
            source_tail <= job_src[21:11];
            source_count <= job_src[33:22];
            source_total <= job_src[57:34];
            target_head <= job_dst[10:0];
            target_tail <= job_dst[21:11];
            target_count <= job_dst_parked ? 12'd0 : job_dst[33:22];
            target_total <= job_dst_parked ? 24'd0 : job_dst[57:34];
            moved_count <= 12'd0;
            moved_total <= 24'd0;
            found <= 1'b0;
        end else begin
            if (source_head_load) begin
                source_head <= source_head_value;
            end
            if (source_tail_load) begin
                source_tail <= source_tail_value;
            end
            if (count_down) begin
                source_count <= source_count - 12'd1;
                moved_count <= moved_count + 12'd1;
            end
            if (total_down) begin
                source_total <= source_total - {11'd0, account_quantity};
                moved_total <= moved_total + {11'd0, account_quantity};
            end
            if (append_source) begin
                source_count <= source_count + 12'd1;
                source_total <= source_total + {11'd0, account_quantity};
            end
            if (moving_fresh) begin
                target_count <= target_count + 12'd1;
                target_total <= target_total + {11'd0, account_quantity};
            end
            if (place_moving & !merged_valid) begin
                target_head <= placed_record;
            end
            if (place_at_end) begin
                target_tail <= placed_record;
            end
            if (cancel_found) begin
                found <= 1'b1;
            end
        end
    end

    // held records
    wire moving_clock;
    wire target_clock;
    wire merged_clock;
    wire kept_clock;

    clock_gate u_moving_gate (
        .clk         (clk),
        .enable      (accept | (source_data & !kind_append) | !rst_n),
        .test_enable (scan_en),
        .gclk        (moving_clock)
    );

    always @(posedge moving_clock) begin
        if (!rst_n) begin
            moving_record <= 11'd0;
            moving_word <= 64'd0;
        end else if (accept) begin
            moving_record <= job_record;
            moving_word <= {11'd0, job_class, job_qty, job_stamp};
        end else begin
            moving_record <= read_address;
            moving_word <= ob_rdata;
        end
    end

    clock_gate u_target_gate (
        .clk         (clk),
        .enable      (target_data | !rst_n),
        .test_enable (scan_en),
        .gclk        (target_clock)
    );

    always @(posedge target_clock) begin
        if (!rst_n) begin
            target_record <= 11'd0;
            target_word <= 53'd0;
        end else begin
            target_record <= read_address;
            target_word <= ob_rdata[52:0];
        end
    end

    // a placed or kept record is copied from the register that caught it once no pending write needs the old copy
    clock_gate u_merged_gate (
        .clk         (clk),
        .enable      ((merged_update & holder_free) | !rst_n),
        .test_enable (scan_en),
        .gclk        (merged_clock)
    );

    always @(posedge merged_clock) begin
        if (!rst_n) begin
            merged_record <= 11'd0;
            merged_word <= 53'd0;
        end else if (merged_from_target) begin
            merged_record <= target_record;
            merged_word <= target_word;
        end else begin
            merged_record <= moving_record;
            merged_word <= moving_word[52:0];
        end
    end

    clock_gate u_kept_gate (
        .clk         (clk),
        .enable      ((kept_update & holder_free) | !rst_n),
        .test_enable (scan_en),
        .gclk        (kept_clock)
    );

    always @(posedge kept_clock) begin
        if (!rst_n) begin
            kept_record <= 11'd0;
            kept_word <= 53'd0;
        end else begin
            kept_record <= moving_record;
            kept_word <= moving_word[52:0];
        end
    end

    // pending write registers
    wire write_clock;
    wire write_enable = in_data | (state == PLACE) | (state == FINISH) | (state == EVENT) | (state == PUSH);

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable | !rst_n),
        .test_enable (scan_en),
        .gclk        (write_clock)
    );

    always @(posedge write_clock) begin
        if (!rst_n) begin
            write_record <= 11'd0;
            write_next <= 11'd0;
            write_source <= FROM_ZERO;
        end else if (produce) begin
            write_record <= produce_record;
            write_next <= produce_next;
            write_source <= produce_source;
        end
    end

    // ports
    assign job_ready = (state == IDLE);

    assign done_valid = (state == DONE);
    assign done_src = {source_total, source_count, source_tail, source_head};
    assign done_dst = {target_total, target_count, target_tail, target_head};
    assign done_found = found;
    assign done_qty = moved_total[12:0];
    assign done_count = moved_count;
    assign done_total = moved_total;

    assign ev_valid = (state == EVENT);
    assign ev_class = moving_word[52:45];
    assign ev_record = moving_record;
    assign ev_fill = fill_quantity;
    assign ev_left = left_quantity;
    assign ev_stamp = moving_word[31:0];

    assign pop_valid = pop_pulse;
    assign pop_next = source_next;

    assign push_req = push_ready;
    assign push_record = moving_record;
    assign push_done = push_pulse;

endmodule

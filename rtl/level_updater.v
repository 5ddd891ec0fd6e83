module level_updater #(
    parameter MERGE_ENGINES = 8
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    input                          engine_ready,
    output reg                     init_done,

    input                          exe_valid,
    output                         exe_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]                  exe_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output                         xlock_req,
    output [3:0]                   xlock_inst,
    input                          xlock_gnt,
    input  [511:0]                 win_base,
    input  [47:0]                  tick_shift,

    output                         st_ce,
    output                         st_we,
    output [7:0]                   st_addr_m,
    output [63:0]                  st_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]                  st_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input                          st_req,
    input  [7:0]                   st_addr,
    output                         st_yield,
    output                         writeback_hold,
    output [3:0]                   writeback_hold_inst,

    output                         lv0_ce,
    output                         lv0_we,
    output [7:0]                   lv0_addr,
    output [63:0]                  lv0_wdata,
    input  [63:0]                  lv0_rdata,
    output                         lv1_ce,
    output                         lv1_we,
    output [7:0]                   lv1_addr,
    output [63:0]                  lv1_wdata,
    input  [63:0]                  lv1_rdata,
    output                         lv2_ce,
    output                         lv2_we,
    output [7:0]                   lv2_addr,
    output [63:0]                  lv2_wdata,
    input  [63:0]                  lv2_rdata,
    output                         lv3_ce,
    output                         lv3_we,
    output [7:0]                   lv3_addr,
    output [63:0]                  lv3_wdata,
    input  [63:0]                  lv3_rdata,

    input                          mv_valid,
    input  [7:0]                   mv_class,
    input  [3:0]                   mv_inst,
    input                          mv_side,
    input                          mv_old_in,
    input  [15:0]                  mv_old_price,
    input                          mv_new_in,
    input  [15:0]                  mv_new_price,
    input  [4:0]                   mv_new_slot,
    input  [11:0]                  mv_count,
    input  [23:0]                  mv_qty,
    input  [15:0]                  burst_busy,

    input                          req_valid,
    input  [1:0]                   req_kind,
    input  [7:0]                   req_class,
    input                          req_new_class,
    input  [3:0]                   req_inst,
    input                          req_side,
    input  [10:0]                  req_record,
    input  [15:0]                  req_tag,
    input  [31:0]                  req_stamp,
    input  [12:0]                  req_qty,
    input  [15:0]                  req_price,
    input                          req_in_book,
    input  [4:0]                   req_slot,
    input  [127:0]                 req_delta,
    output                         req_ready,
    output reg                     req_done,
    output [255:0]                 class_idle_empty,
    input                          release_valid,
    input  [7:0]                   release_class,

    output [MERGE_ENGINES-1:0]     job_valid,
    input  [MERGE_ENGINES-1:0]     job_ready,
    output [2*MERGE_ENGINES-1:0]   job_kind,
    output [8*MERGE_ENGINES-1:0]   job_class,
    output [11*MERGE_ENGINES-1:0]  job_record,
    output [32*MERGE_ENGINES-1:0]  job_stamp,
    output [13*MERGE_ENGINES-1:0]  job_qty,
    output [58*MERGE_ENGINES-1:0]  job_src,
    output [MERGE_ENGINES-1:0]     job_src_parked,
    output [58*MERGE_ENGINES-1:0]  job_dst,
    output [MERGE_ENGINES-1:0]     job_dst_parked,

    input  [MERGE_ENGINES-1:0]     done_valid,
    output [MERGE_ENGINES-1:0]     done_ready,
    input  [58*MERGE_ENGINES-1:0]  done_src,
    input  [58*MERGE_ENGINES-1:0]  done_dst,
    input  [MERGE_ENGINES-1:0]     done_found,
    input  [13*MERGE_ENGINES-1:0]  done_qty,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [12*MERGE_ENGINES-1:0]  done_count,
    input  [24*MERGE_ENGINES-1:0]  done_total,
    /* verilator lint_on UNUSEDSIGNAL */

    input  [MERGE_ENGINES-1:0]     ev_valid,
    output [MERGE_ENGINES-1:0]     ev_ready,
    input  [8*MERGE_ENGINES-1:0]   ev_class,
    input  [11*MERGE_ENGINES-1:0]  ev_record,
    input  [13*MERGE_ENGINES-1:0]  ev_fill,
    input  [13*MERGE_ENGINES-1:0]  ev_left,
    input  [32*MERGE_ENGINES-1:0]  ev_stamp,

    input  [MERGE_ENGINES-1:0]     pop_valid,
    input  [11*MERGE_ENGINES-1:0]  pop_next,
    input  [MERGE_ENGINES-1:0]     push_req,
    input  [11*MERGE_ENGINES-1:0]  push_record,
    output [MERGE_ENGINES-1:0]     push_gnt,
    output [11*MERGE_ENGINES-1:0]  push_head,
    input  [MERGE_ENGINES-1:0]     push_done,

    output reg                     beat_valid,
    output reg [255:0]             beat_data,
    input                          delta_space
);

    localparam APPEND  = 2'd0;
    localparam CANCEL  = 2'd1;
    localparam CONSUME = 2'd2;
    localparam RELINK  = 2'd3;

    localparam ENGINE_BITS = MERGE_ENGINES > 4 ? 3 : (MERGE_ENGINES > 2 ? 2 : 1);

    // engine helpers
    function [MERGE_ENGINES-1:0] pick_after;
        input [MERGE_ENGINES-1:0] request;
        input [ENGINE_BITS-1:0]   last;
        reg [MERGE_ENGINES-1:0] later;
        begin
            later = request & ({MERGE_ENGINES{1'b1}} << last << 1);
            if (|later)
                pick_after = later & (~later + 1'b1);
            else
                pick_after = request & (~request + 1'b1);
        end
    endfunction

    function [ENGINE_BITS-1:0] index_of;
        input [MERGE_ENGINES-1:0] onehot;
        integer engine;
        begin
            index_of = {ENGINE_BITS{1'b0}};
            for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1)
                if (onehot[engine])
                    index_of = engine[ENGINE_BITS-1:0];
        end
    endfunction

    function [ENGINE_BITS-1:0] lowest_index;
        input [MERGE_ENGINES-1:0] bits;
        integer engine;
        begin
            lowest_index = {ENGINE_BITS{1'b0}};
            for (engine = MERGE_ENGINES - 1; engine >= 0; engine = engine - 1)
                if (bits[engine])
                    lowest_index = engine[ENGINE_BITS-1:0];
        end
    endfunction

    // engine record fields: kind[1:0], class[9:2], inst[13:10], src level[14], src id[24:15], dst level[25], dst id[35:26]
    function list_locked;
        input [9:0]                  list;
        input [MERGE_ENGINES-1:0]    busy;
        input [36*MERGE_ENGINES-1:0] records;
        integer engine;
        begin
            list_locked = 1'b0;
            for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin
                if (busy[engine] && records[36*engine+14] && records[36*engine+15 +: 10] == list)
                    list_locked = 1'b1;
                if (busy[engine] && records[36*engine+25] && records[36*engine+26 +: 10] == list)
                    list_locked = 1'b1;
            end
        end
    endfunction

    // initialization
    reg       init_active;
    reg [7:0] init_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_active  <= 1'b1;
            init_address <= 8'd0;
            init_done    <= 1'b0;
        end else if (init_active && !st_req) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
                init_active <= 1'b0;
                init_done   <= 1'b1;
            end
        end
    end

    // move register
    reg         move_valid;
    reg  [7:0]  move_class;
    reg  [3:0]  move_inst;
    reg         move_side;
    reg         move_old_in;
    reg  [15:0] move_old_price;
    reg         move_new_in;
    reg  [15:0] move_new_price;
    reg  [4:0]  move_new_slot;
    reg  [11:0] move_count;
    reg  [23:0] move_quantity;
    wire        move_clock;

    clock_gate u_move_gate (
        .clk         (clk),
        .enable      (mv_valid | !rst_n),
        .test_enable (scan_en),
        .gclk        (move_clock)
    );

    always @(posedge clk) begin
        if (!rst_n)
            move_valid <= 1'b0;
        else
            move_valid <= mv_valid;
    end

    always @(posedge move_clock) begin
        if (!rst_n) begin
            move_class     <= 8'd0;
            move_inst      <= 4'd0;
            move_side      <= 1'b0;
            move_old_in    <= 1'b0;
            move_old_price <= 16'd0;
            move_new_in    <= 1'b0;
            move_new_price <= 16'd0;
            move_new_slot  <= 5'd0;
            move_count     <= 12'd0;
            move_quantity  <= 24'd0;
        end else begin
            move_class     <= mv_class;
            move_inst      <= mv_inst;
            move_side      <= mv_side;
            move_old_in    <= mv_old_in;
            move_old_price <= mv_old_price;
            move_new_in    <= mv_new_in;
            move_new_price <= mv_new_price;
            move_new_slot  <= mv_new_slot;
            move_count     <= mv_count;
            move_quantity  <= mv_qty;
        end
    end

    // move delta with the buffered class change added
    wire [5:0]   move_target         = {move_new_in, move_new_in ? move_new_slot : 5'd0};
    wire         move_emit           = move_valid && (move_old_in != move_new_in || move_old_price != move_new_price);
    wire [11:0]  forward_count;
    wire [23:0]  forward_quantity;
    wire [11:0]  move_count_total    = move_count + forward_count;
    wire [23:0]  move_quantity_total = move_quantity + forward_quantity;
    wire [127:0] move_delta          = {4'd1, move_inst, move_side, move_class, move_old_in, move_old_price, move_new_in, move_new_price, move_count_total, move_quantity_total, 41'd0};

    // request register
    localparam REQUEST_EMPTY = 3'd0;
    localparam REQUEST_LOAD  = 3'd1;
    localparam REQUEST_CHECK = 3'd2;
    localparam REQUEST_READY = 3'd3;
    localparam REQUEST_RUN   = 3'd4;
    localparam REQUEST_EVENT = 3'd5;
    localparam REQUEST_APPLY = 3'd6;

    reg  [2:0]   request_state;
    reg  [2:0]   request_state_next;
    reg          request_ready;
    reg  [1:0]   request_kind;
    reg  [7:0]   request_class;
    reg          request_new;
    reg  [3:0]   request_inst;
    reg  [15:0]  request_tag;
    reg  [31:0]  request_stamp;
    reg  [12:0]  request_qty;
    reg  [15:0]  request_price;
    reg          request_in_book;
    reg  [4:0]   request_slot;
    reg  [127:0] request_delta;
    reg  [10:0]  request_record;
    reg          request_side;
    reg  [3:0]   request_reason;
    wire         request_take = req_valid && request_ready;
    wire         request_clock;
    wire         request_note_clock;

    assign req_ready = request_ready;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_take | !rst_n),
        .test_enable (scan_en),
        .gclk        (request_clock)
    );

    always @(posedge request_clock) begin
        if (!rst_n) begin
            request_kind    <= 2'd0;
            request_class   <= 8'd0;
            request_new     <= 1'b0;
            request_inst    <= 4'd0;
            request_tag     <= 16'd0;
            request_stamp   <= 32'd0;
            request_qty     <= 13'd0;
            request_price   <= 16'd0;
            request_in_book <= 1'b0;
            request_slot    <= 5'd0;
            request_delta   <= 128'd0;
        end else begin
            request_kind    <= req_kind;
            request_class   <= req_class;
            request_new     <= req_new_class;
            request_inst    <= req_inst;
            request_tag     <= req_tag;
            request_stamp   <= req_stamp;
            request_qty     <= req_qty;
            request_price   <= req_price;
            request_in_book <= req_in_book;
            request_slot    <= req_slot;
            request_delta   <= req_delta;
        end
    end

    // execution register
    localparam EXECUTION_EMPTY  = 4'd0;
    localparam EXECUTION_CHECK  = 4'd1;
    localparam EXECUTION_LOCK   = 4'd2;
    localparam EXECUTION_WAIT   = 4'd3;
    localparam EXECUTION_SLOT   = 4'd4;
    localparam EXECUTION_WINDOW = 4'd5;
    localparam EXECUTION_READY  = 4'd6;
    localparam EXECUTION_RUN    = 4'd7;
    localparam EXECUTION_EVENT  = 4'd8;
    localparam EXECUTION_APPLY  = 4'd9;

    reg  [3:0]             execution_state;
    reg  [3:0]             execution_state_next;
    reg                    execution_ready;
    reg                    execution_locked;
    reg                    execution_busy;
    reg  [15:0]            execution_price;
    reg  [12:0]            execution_qty;
    reg                    execution_side;
    reg  [3:0]             execution_inst;
    reg  [16:0]            execution_difference;
    reg  [2:0]             execution_shift;
    reg  [4:0]             execution_slot;
    reg  [15:0]            execution_level_price;
    reg  [3:0]             execution_reason;
    reg  [ENGINE_BITS-1:0] execution_engine;
    wire                   execution_take = exe_valid && exe_ready;
    wire                   execution_clock;
    wire                   window_clock;

    assign exe_ready  = execution_ready & rst_n;
    assign xlock_req  = execution_locked;
    assign xlock_inst = execution_inst;

    clock_gate u_execution_gate (
        .clk         (clk),
        .enable      (execution_take | !rst_n),
        .test_enable (scan_en),
        .gclk        (execution_clock)
    );

    always @(posedge execution_clock) begin
        if (!rst_n) begin
            execution_price <= 16'd0;
            execution_qty   <= 13'd0;
            execution_side  <= 1'b0;
            execution_inst  <= 4'd0;
        end else begin
            execution_price <= exe_data[15:0];
            execution_qty   <= exe_data[28:16];
            execution_side  <= exe_data[32];
            execution_inst  <= exe_data[39:36];
        end
    end

    // level of the execution
    wire [15:0] execution_base      = win_base[16*{execution_inst, execution_side} +: 16];
    wire [2:0]  execution_tick      = tick_shift[3*execution_inst +: 3];
    wire [16:0] execution_scaled    = $signed(execution_difference) >>> execution_shift;
    wire        execution_in_window = execution_scaled[16:5] == 12'd0;
    wire [15:0] execution_remainder = execution_difference[15:0] & ~(16'hffff << execution_shift);

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((execution_state == EXECUTION_SLOT) | (execution_state == EXECUTION_WINDOW) | (execution_state == EXECUTION_CHECK) | !rst_n),
        .test_enable (scan_en),
        .gclk        (window_clock)
    );

    always @(posedge window_clock) begin
        if (!rst_n) begin
            execution_difference  <= 17'd0;
            execution_shift       <= 3'd0;
            execution_slot        <= 5'd0;
            execution_level_price <= 16'd0;
            execution_reason      <= 4'd0;
        end else if (execution_state == EXECUTION_CHECK) begin
            execution_reason <= 4'd2;
        end else if (execution_state == EXECUTION_SLOT) begin
            execution_difference <= {1'b0, execution_price} - {1'b0, execution_base};
            execution_shift      <= execution_tick;
        end else begin
            execution_slot        <= execution_scaled[4:0];
            execution_level_price <= execution_price - execution_remainder;
            execution_reason      <= 4'd7;
        end
    end

    // per-class relink state
    wire       request_hold = request_state == REQUEST_LOAD || request_state == REQUEST_CHECK || request_state == REQUEST_READY;
    wire       found_valid;
    wire [7:0] found_class;
    wire [7:0] read_class   = request_hold ? request_class : found_class;
    wire       read_live;
    wire [3:0] read_inst;
    wire       read_side;
    wire [5:0] read_cur;
    wire [5:0] read_tgt;
    wire       read_pending;
    wire       read_inflight;
    wire       read_buffered;
    wire       inst_busy;

    wire       start_valid;
    wire [7:0] start_class;
    wire       start_job;
    wire       start_relink;
    wire       create_valid;
    wire [5:0] create_list = {request_in_book, request_in_book ? request_slot : 5'd0};
    wire       finish_now;
    wire       finish_class_valid;
    wire [7:0] finish_class;
    wire       finish_relink;
    wire [3:0] finish_inst;
    wire       finish_side;
    wire [5:0] finish_target;
    wire       buffer_set;
    wire [7:0] event_class;
    wire       retire_valid;
    wire [7:0] retire_class;
    wire       retire_zero;

    relink_state u_relink_state (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .move_valid       (move_valid),
        .move_class       (move_class),
        .move_target      (move_target),
        .start_valid      (start_valid),
        .start_class      (start_class),
        .start_job        (start_job),
        .start_relink     (start_relink),
        .create_valid     (create_valid),
        .create_inst      (request_inst),
        .create_side      (request_side),
        .create_list      (create_list),
        .finish_valid     (finish_class_valid),
        .finish_class     (finish_class),
        .finish_relink    (finish_relink),
        .finish_inst      (finish_inst),
        .finish_side      (finish_side),
        .finish_target    (finish_target),
        .buffer_set_valid (buffer_set),
        .buffer_set_class (event_class),
        .retire_valid     (retire_valid),
        .retire_class     (retire_class),
        .retire_zero      (retire_zero),
        .release_valid    (release_valid),
        .release_class    (release_class),
        .read_class       (read_class),
        .read_live        (read_live),
        .read_inst        (read_inst),
        .read_side        (read_side),
        .read_cur         (read_cur),
        .read_tgt         (read_tgt),
        .read_pending     (read_pending),
        .read_inflight    (read_inflight),
        .read_buffered    (read_buffered),
        .found_valid      (found_valid),
        .found_class      (found_class),
        .busy_inst        (execution_inst),
        .busy_favour      (execution_state == EXECUTION_WAIT),
        .inst_busy        (inst_busy),
        .class_idle_empty (class_idle_empty)
    );

    // snapshot stage of the read port
    reg       snapshot_request;
    reg       snapshot_candidate;
    reg [7:0] snapshot_class;
    reg       snapshot_stale;

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_request   <= 1'b0;
            snapshot_candidate <= 1'b0;
            snapshot_class     <= 8'd0;
            snapshot_stale     <= 1'b0;
        end else begin
            snapshot_request   <= request_hold;
            snapshot_candidate <= !request_hold && found_valid;
            snapshot_class     <= read_class;
            snapshot_stale     <= move_valid && move_class == read_class;
        end
    end

    // the move register and the move input are counted too, because their pending bits are not set yet
    always @(posedge clk) begin
        if (!rst_n)
            execution_busy <= 1'b1;
        else
            execution_busy <= inst_busy || (move_valid && move_inst == execution_inst) || (mv_valid && mv_inst == execution_inst);
    end

    // engines and list locks
    reg  [MERGE_ENGINES-1:0]    engine_busy;
    wire [36*MERGE_ENGINES-1:0] engine_record;
    wire [MERGE_ENGINES-1:0]    engine_idle      = ~engine_busy & job_ready;
    wire                        engine_available = |engine_idle;
    wire [ENGINE_BITS-1:0]      idle_engine      = lowest_index(engine_idle);

    // free list
    localparam FREE_IDLE = 2'd0;
    localparam FREE_POP  = 2'd1;
    localparam FREE_PUSH = 2'd2;

    reg  [1:0]             free_state;
    reg  [ENGINE_BITS-1:0] free_engine;
    reg  [ENGINE_BITS-1:0] push_last;
    reg  [10:0]            free_head;
    reg  [11:0]            free_count;
    reg  [10:0]            free_record;
    wire                   free_list_idle = free_state == FREE_IDLE && !(|push_req);

    // dispatch decision
    reg        fetch_valid;
    wire       job_slot          = !fetch_valid && engine_available;
    wire [5:0] request_list      = request_new ? create_list : read_cur;
    wire [3:0] request_list_inst = request_new ? request_inst : read_inst;
    wire       request_list_side = request_new ? request_side : read_side;
    wire [9:0] request_level     = {request_list_inst, request_list_side, request_list[4:0]};
    wire       request_active    = request_state == REQUEST_READY && snapshot_request;
    wire       request_add       = request_kind == APPEND;
    // a job on a parked list waits until the class change is written back, so the class state word is its descriptor
    wire request_class_free  = request_new || (!read_inflight && (read_cur[5] || !read_buffered));
    wire request_list_free   = !(request_list[5] && list_locked(request_level, engine_busy, engine_record));
    wire request_create_free = !(request_add && request_new && finish_class_valid && finish_relink);
    wire request_reject      = request_active && request_add && free_list_idle && free_count == 12'd0 && request_create_free;
    wire request_go          = request_active && request_class_free && request_list_free && job_slot && request_create_free && (!request_add || (free_list_idle && free_count != 12'd0));

    wire [9:0] execution_level = {execution_inst, execution_side, execution_slot};
    wire       execution_go    = execution_state == EXECUTION_READY && !list_locked(execution_level, engine_busy, engine_record) && job_slot && !request_go;

    wire [9:0] relink_source = {read_inst, read_side, read_cur[4:0]};
    wire [9:0] relink_dest   = {read_inst, read_side, read_tgt[4:0]};
    // a move that lands while the snapshot is taken voids it
    // a dispatch that lands then needs no check, because the descriptor stage is still busy
    wire relink_ready = snapshot_candidate && read_pending && !read_inflight && !snapshot_stale;
    wire relink_null  = relink_ready && read_tgt == read_cur;
    wire relink_clear = !(read_cur[5] && list_locked(relink_source, engine_busy, engine_record)) && !(read_tgt[5] && list_locked(relink_dest, engine_busy, engine_record));
    wire relink_go    = relink_ready && !relink_null && relink_clear && (read_cur[5] || !read_buffered) && job_slot && !execution_go;

    wire       dispatch           = request_go || execution_go || relink_go;
    wire [1:0] dispatch_kind      = request_go ? request_kind : (execution_go ? CONSUME : RELINK);
    wire [3:0] dispatch_inst      = request_go ? request_list_inst : (execution_go ? execution_inst : read_inst);
    wire       dispatch_src_level = request_go ? request_list[5] : (execution_go || read_cur[5]);
    wire [9:0] dispatch_src_id    = request_go ? request_level : (execution_go ? execution_level : relink_source);
    wire       dispatch_dst_level = relink_go && read_tgt[5];
    wire       dispatch_park_read = request_go ? (!request_list[5] && !request_new) : (relink_go && !read_cur[5]);

    assign start_valid  = request_go || request_reject || relink_go || relink_null;
    assign start_class  = request_active ? request_class : snapshot_class;
    assign start_job    = request_go || relink_go;
    assign start_relink = relink_go || relink_null;
    assign create_valid = (request_go || request_reject) && request_add && request_new;

    wire [MERGE_ENGINES-1:0] dispatch_to = {{(MERGE_ENGINES-1){1'b0}}, dispatch} << idle_engine;

    genvar engine;
    generate
        for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin : engine_slot
            wire        record_clock;
            reg  [35:0] record;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (dispatch_to[engine] | !rst_n),
                .test_enable (scan_en),
                .gclk        (record_clock)
            );

            always @(posedge record_clock) begin
                if (!rst_n)
                    record <= 36'd0;
                else
                    record <= {relink_dest, dispatch_dst_level, dispatch_src_id, dispatch_src_level, dispatch_inst, start_class, dispatch_kind};
            end

            assign engine_record[36*engine +: 36] = record;
        end
    endgenerate

    // descriptor reads
    reg                    fetch_src_read;
    reg                    fetch_dst_read;
    reg                    fetch_park_read;
    reg                    fetch_src_none;
    reg                    fetch_dst_none;
    reg  [1:0]             fetch_kind;
    reg  [7:0]             fetch_class;
    reg  [ENGINE_BITS-1:0] fetch_engine;
    reg  [9:0]             fetch_src_id;
    reg  [9:0]             fetch_dst_id;
    reg                    fetch_src_parked;
    reg                    fetch_dst_parked;
    wire                   dispatch_clock;

    clock_gate u_dispatch_gate (
        .clk         (clk),
        .enable      (dispatch | !rst_n),
        .test_enable (scan_en),
        .gclk        (dispatch_clock)
    );

    always @(posedge dispatch_clock) begin
        if (!rst_n) begin
            fetch_kind       <= 2'd0;
            fetch_class      <= 8'd0;
            fetch_engine     <= {ENGINE_BITS{1'b0}};
            fetch_src_id     <= 10'd0;
            fetch_dst_id     <= 10'd0;
            fetch_src_parked <= 1'b0;
            fetch_dst_parked <= 1'b0;
            fetch_src_none   <= 1'b0;
            fetch_dst_none   <= 1'b0;
        end else begin
            fetch_kind       <= dispatch_kind;
            fetch_class      <= start_class;
            fetch_engine     <= idle_engine;
            fetch_src_id     <= dispatch_src_id;
            fetch_dst_id     <= relink_dest;
            fetch_src_parked <= !dispatch_src_level;
            fetch_dst_parked <= relink_go && !read_tgt[5];
            fetch_src_none   <= !dispatch_src_level && !dispatch_park_read;
            fetch_dst_none   <= !dispatch_dst_level;
        end
    end

    // completion writes
    localparam COMPLETION_IDLE  = 2'd0;
    localparam COMPLETION_WRITE = 2'd1;
    localparam COMPLETION_EVENT = 2'd2;
    localparam COMPLETION_APPLY = 2'd3;

    reg  [1:0]             completion_state;
    reg  [ENGINE_BITS-1:0] completion_engine;
    reg  [ENGINE_BITS-1:0] done_last;
    reg  [35:0]            completion_record;
    reg  [57:0]            completion_src_descriptor;
    reg  [57:0]            completion_dst_descriptor;
    reg                    completion_found;
    reg  [12:0]            completion_qty;
    reg                    completion_src_write;
    reg                    completion_dst_write;
    wire [1:0]             completion_kind      = completion_record[1:0];
    wire [7:0]             completion_class     = completion_record[9:2];
    wire [3:0]             completion_inst      = completion_record[13:10];
    wire                   completion_src_level = completion_record[14];
    wire [9:0]             completion_src_id    = completion_record[24:15];
    wire                   completion_dst_level = completion_record[25];
    wire [9:0]             completion_dst_id    = completion_record[35:26];
    wire                   completion_event     = completion_kind != RELINK || !completion_dst_level;
    wire                   write_src_now        = completion_state == COMPLETION_WRITE && completion_src_write;
    wire                   write_dst_now        = completion_state == COMPLETION_WRITE && completion_dst_write && !(completion_src_write && completion_src_id[1:0] == completion_dst_id[1:0]);
    wire                   writes_last          = completion_state == COMPLETION_WRITE && (!completion_dst_write || write_dst_now);
    wire [3:0]             write_select         = ({3'd0, write_src_now} << completion_src_id[1:0]) | ({3'd0, write_dst_now} << completion_dst_id[1:0]);

    // read issue, after the completion writes on each bank
    reg                      present_valid;
    reg  [ENGINE_BITS-1:0]   present_engine;
    reg  [MERGE_ENGINES-1:0] job_pending;
    wire                     job_port_free   = !present_valid && !(|(job_pending & ~job_ready));
    wire [1:0]               src_bank        = fetch_src_id[1:0];
    wire [1:0]               dst_bank        = fetch_dst_id[1:0];
    wire                     src_read_now    = fetch_valid && fetch_src_read && !write_select[src_bank] && job_port_free;
    wire                     dst_read_now    = fetch_valid && fetch_dst_read && !write_select[dst_bank] && !(fetch_src_read && src_bank == dst_bank) && job_port_free;
    wire                     parked_read_now = fetch_valid && fetch_park_read && !st_req && job_port_free;
    wire                     fetch_finish    = fetch_valid && job_port_free && (!fetch_src_read || src_read_now) && (!fetch_dst_read || dst_read_now) && (!fetch_park_read || parked_read_now);
    wire [3:0]               read_select     = ({3'd0, src_read_now} << src_bank) | ({3'd0, dst_read_now} << dst_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid     <= 1'b0;
            fetch_src_read  <= 1'b0;
            fetch_dst_read  <= 1'b0;
            fetch_park_read <= 1'b0;
        end else if (dispatch) begin
            fetch_valid     <= 1'b1;
            fetch_src_read  <= dispatch_src_level;
            fetch_dst_read  <= dispatch_dst_level;
            fetch_park_read <= dispatch_park_read;
        end else begin
            fetch_valid     <= fetch_valid && !fetch_finish;
            fetch_src_read  <= fetch_src_read && !src_read_now;
            fetch_dst_read  <= fetch_dst_read && !dst_read_now;
            fetch_park_read <= fetch_park_read && !parked_read_now;
        end
    end

    // descriptor capture
    reg          src_captured;
    reg          dst_captured;
    reg          parked_captured;
    reg  [1:0]   src_captured_bank;
    reg  [1:0]   dst_captured_bank;
    wire [255:0] level_rdata          = {lv3_rdata, lv2_rdata, lv1_rdata, lv0_rdata};
    wire [57:0]  src_level_descriptor = level_rdata[64*src_captured_bank +: 58];
    wire [57:0]  dst_level_descriptor = level_rdata[64*dst_captured_bank +: 58];
    // class state word as a list descriptor
    wire [57:0] parked_descriptor = {st_rdata[35:0], st_rdata[57:36]};

    always @(posedge clk) begin
        if (!rst_n) begin
            src_captured      <= 1'b0;
            dst_captured      <= 1'b0;
            parked_captured   <= 1'b0;
            src_captured_bank <= 2'd0;
            dst_captured_bank <= 2'd0;
        end else begin
            src_captured      <= src_read_now;
            dst_captured      <= dst_read_now;
            parked_captured   <= parked_read_now;
            src_captured_bank <= src_bank;
            dst_captured_bank <= dst_bank;
        end
    end

    // job registers, shared by every engine port
    reg  [1:0]  job_kind_q;
    reg  [7:0]  job_class_q;
    reg  [10:0] job_record_q;
    reg  [31:0] job_stamp_q;
    reg  [12:0] job_qty_q;
    reg         job_src_parked_q;
    reg         job_dst_parked_q;
    reg  [57:0] job_src_q;
    reg  [57:0] job_dst_q;
    wire        job_clock;
    wire        job_src_clock;
    wire        job_dst_clock;
    wire        src_load = src_captured || parked_captured || (fetch_finish && fetch_src_none);
    wire        dst_load = dst_captured || (fetch_finish && fetch_dst_none);

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (fetch_finish | !rst_n),
        .test_enable (scan_en),
        .gclk        (job_clock)
    );

    clock_gate u_job_src_gate (
        .clk         (clk),
        .enable      (src_load | !rst_n),
        .test_enable (scan_en),
        .gclk        (job_src_clock)
    );

    clock_gate u_job_dst_gate (
        .clk         (clk),
        .enable      (dst_load | !rst_n),
        .test_enable (scan_en),
        .gclk        (job_dst_clock)
    );

    always @(posedge job_clock) begin
        if (!rst_n) begin
            job_kind_q       <= 2'd0;
            job_class_q      <= 8'd0;
            job_record_q     <= 11'd0;
            job_stamp_q      <= 32'd0;
            job_qty_q        <= 13'd0;
            job_src_parked_q <= 1'b0;
            job_dst_parked_q <= 1'b0;
        end else begin
            job_kind_q       <= fetch_kind;
            job_class_q      <= fetch_class;
            job_record_q     <= request_record;
            job_stamp_q      <= request_stamp;
            job_qty_q        <= fetch_kind == CONSUME ? execution_qty : request_qty;
            job_src_parked_q <= fetch_src_parked;
            job_dst_parked_q <= fetch_dst_parked;
        end
    end

    // a list that needs no read starts empty
    always @(posedge job_src_clock) begin
        if (!rst_n)
            job_src_q <= 58'd0;
        else if (parked_captured)
            job_src_q <= parked_descriptor;
        else if (src_captured)
            job_src_q <= src_level_descriptor;
        else
            job_src_q <= 58'd0;
    end

    always @(posedge job_dst_clock) begin
        if (!rst_n)
            job_dst_q <= 58'd0;
        else if (dst_captured)
            job_dst_q <= dst_level_descriptor;
        else
            job_dst_q <= 58'd0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            present_valid  <= 1'b0;
            present_engine <= {ENGINE_BITS{1'b0}};
            job_pending    <= {MERGE_ENGINES{1'b0}};
        end else begin
            present_valid  <= fetch_finish;
            present_engine <= fetch_engine;
            job_pending    <= (job_pending & ~job_ready) | ({{(MERGE_ENGINES-1){1'b0}}, present_valid} << present_engine);
        end
    end

    assign job_valid      = job_pending;
    assign job_kind       = {MERGE_ENGINES{job_kind_q}};
    assign job_class      = {MERGE_ENGINES{job_class_q}};
    assign job_record     = {MERGE_ENGINES{job_record_q}};
    assign job_stamp      = {MERGE_ENGINES{job_stamp_q}};
    assign job_qty        = {MERGE_ENGINES{job_qty_q}};
    assign job_src        = {MERGE_ENGINES{job_src_q}};
    assign job_src_parked = {MERGE_ENGINES{job_src_parked_q}};
    assign job_dst        = {MERGE_ENGINES{job_dst_q}};
    assign job_dst_parked = {MERGE_ENGINES{job_dst_parked_q}};

    // free list, one pop or push at a time
    wire [MERGE_ENGINES-1:0] push_pick    = pick_after(push_req, push_last);
    wire                     push_grant   = free_state == FREE_IDLE && (|push_req);
    wire [ENGINE_BITS-1:0]   push_index   = index_of(push_pick);
    wire                     pop_now      = free_state == FREE_POP && pop_valid[free_engine];
    wire                     push_now     = free_state == FREE_PUSH && push_done[free_engine];
    wire                     add_dispatch = request_go && request_add;
    wire                     free_clock;

    assign push_gnt  = push_grant ? push_pick : {MERGE_ENGINES{1'b0}};
    assign push_head = {MERGE_ENGINES{free_head}};

    always @(posedge clk) begin
        if (!rst_n) begin
            free_state  <= FREE_IDLE;
            free_engine <= {ENGINE_BITS{1'b0}};
            push_last   <= {ENGINE_BITS{1'b0}};
        end else if (add_dispatch) begin
            free_state  <= FREE_POP;
            free_engine <= idle_engine;
        end else if (push_grant) begin
            free_state  <= FREE_PUSH;
            free_engine <= push_index;
            push_last   <= push_index;
        end else if (pop_now || push_now) begin
            free_state <= FREE_IDLE;
        end
    end

    clock_gate u_free_gate (
        .clk         (clk),
        .enable      (add_dispatch | push_grant | pop_now | push_now | !rst_n),
        .test_enable (scan_en),
        .gclk        (free_clock)
    );

    always @(posedge free_clock) begin
        if (!rst_n) begin
            free_head   <= 11'd0;
            free_count  <= 12'd2048;
            free_record <= 11'd0;
        end else if (add_dispatch) begin
            free_count <= free_count - 12'd1;
        end else if (push_grant) begin
            free_record <= push_record[11*push_index +: 11];
        end else if (pop_now) begin
            free_head <= pop_next[11*free_engine +: 11];
        end else begin
            free_head  <= free_record;
            free_count <= free_count + 12'd1;
        end
    end

    // completion stage
    wire    [MERGE_ENGINES-1:0] done_pick  = pick_after(done_valid, done_last);
    wire                        done_take  = completion_state == COMPLETION_IDLE && (|done_valid);
    wire    [ENGINE_BITS-1:0]   done_index = index_of(done_pick);
    reg     [35:0]              done_record;
    reg     [57:0]              done_src_pick;
    reg     [57:0]              done_dst_pick;
    reg                         done_found_pick;
    reg     [12:0]              done_qty_pick;
    integer                     done_engine;

    // completion fields selected by the one-hot grant
    always @(*) begin
        done_record     = 36'd0;
        done_src_pick   = 58'd0;
        done_dst_pick   = 58'd0;
        done_found_pick = 1'b0;
        done_qty_pick   = 13'd0;
        for (done_engine = 0; done_engine < MERGE_ENGINES; done_engine = done_engine + 1) begin
            done_record     = done_record | (engine_record[36*done_engine +: 36] & {36{done_pick[done_engine]}});
            done_src_pick   = done_src_pick | (done_src[58*done_engine +: 58] & {58{done_pick[done_engine]}});
            done_dst_pick   = done_dst_pick | (done_dst[58*done_engine +: 58] & {58{done_pick[done_engine]}});
            done_found_pick = done_found_pick | (done_found[done_engine] & done_pick[done_engine]);
            done_qty_pick   = done_qty_pick | (done_qty[13*done_engine +: 13] & {13{done_pick[done_engine]}});
        end
    end
    wire completion_clock;
    wire event_take_completion;
    wire event_apply;
    reg  event_finish;

    assign done_ready = done_take ? done_pick : {MERGE_ENGINES{1'b0}};

    clock_gate u_completion_gate (
        .clk         (clk),
        .enable      (done_take | !rst_n),
        .test_enable (scan_en),
        .gclk        (completion_clock)
    );

    always @(posedge completion_clock) begin
        if (!rst_n) begin
            completion_engine         <= {ENGINE_BITS{1'b0}};
            completion_record         <= 36'd0;
            completion_src_descriptor <= 58'd0;
            completion_dst_descriptor <= 58'd0;
            completion_found          <= 1'b0;
            completion_qty            <= 13'd0;
        end else begin
            completion_engine         <= done_index;
            completion_record         <= done_record;
            completion_src_descriptor <= done_src_pick;
            completion_dst_descriptor <= done_dst_pick;
            completion_found          <= done_found_pick;
            completion_qty            <= done_qty_pick;
        end
    end

    // a cancel that found nothing leaves its list as it was
    always @(posedge clk) begin
        if (!rst_n) begin
            completion_state     <= COMPLETION_IDLE;
            done_last            <= {ENGINE_BITS{1'b0}};
            completion_src_write <= 1'b0;
            completion_dst_write <= 1'b0;
        end else begin
            case (completion_state)
                COMPLETION_IDLE: begin
                    if (done_take) begin
                        completion_state     <= COMPLETION_WRITE;
                        done_last            <= done_index;
                        completion_src_write <= done_record[14] && (done_record[1:0] != CANCEL || done_found_pick);
                        completion_dst_write <= done_record[25];
                    end
                end
                COMPLETION_WRITE: begin
                    completion_src_write <= 1'b0;
                    completion_dst_write <= completion_dst_write && !write_dst_now;
                    if (writes_last)
                        completion_state <= completion_event ? COMPLETION_EVENT : COMPLETION_IDLE;
                end
                COMPLETION_EVENT: begin
                    if (event_take_completion)
                        completion_state <= COMPLETION_APPLY;
                end
                default: begin
                    if (event_apply && event_finish)
                        completion_state <= COMPLETION_IDLE;
                end
            endcase
        end
    end

    assign finish_now         = (writes_last && !completion_event) || (event_apply && event_finish);
    assign finish_class_valid = finish_now && completion_kind != CONSUME;
    assign finish_class       = completion_class;
    assign finish_relink      = completion_kind == RELINK;
    assign finish_target      = {completion_dst_level, completion_dst_level ? completion_dst_id[4:0] : 5'd0};
    assign finish_inst        = completion_inst;
    assign finish_side        = completion_src_level ? completion_src_id[5] : completion_dst_id[5];

    always @(posedge clk) begin
        if (!rst_n)
            engine_busy <= {MERGE_ENGINES{1'b0}};
        else
            engine_busy <= (engine_busy | dispatch_to) & ~({{(MERGE_ENGINES-1){1'b0}}, finish_now} << completion_engine);
    end

    // event stage: one event delta a beat, with its class change
    reg          event_valid;
    reg          event_has_delta;
    reg  [127:0] event_delta;
    reg          event_has_change;
    reg  [7:0]   event_class_q;
    reg  [3:0]   event_inst;
    reg  [1:0]   event_count;
    reg  [13:0]  event_quantity;
    reg          event_parked;
    reg  [10:0]  event_head;
    reg  [10:0]  event_tail;
    reg          event_request_done;
    reg          event_execution_done;
    wire         change_room;
    wire         buffer_full;
    wire         event_free           = !event_valid || event_apply;
    wire         fill_waiting         = execution_state == EXECUTION_RUN && ev_valid[execution_engine];
    wire         event_take_fill      = event_free && completion_state != COMPLETION_EVENT && fill_waiting;
    wire         event_take_request   = event_free && completion_state != COMPLETION_EVENT && !fill_waiting && request_state == REQUEST_EVENT;
    wire         event_take_execution = event_free && completion_state != COMPLETION_EVENT && !fill_waiting && request_state != REQUEST_EVENT && execution_state == EXECUTION_EVENT;
    wire         event_load           = event_take_completion || event_take_fill || event_take_request || event_take_execution;
    wire         event_clock;

    assign event_take_completion = event_free && completion_state == COMPLETION_EVENT;
    assign event_apply           = event_valid && (!event_has_delta || delta_space) && (!event_has_change || change_room);
    assign event_class           = event_class_q;
    assign buffer_set            = event_apply && event_has_change;
    assign ev_ready              = {{(MERGE_ENGINES-1){1'b0}}, event_take_fill} << execution_engine;

    // delta formats
    wire [12:0]  fill_amount         = ev_fill[13*execution_engine +: 13];
    wire [12:0]  fill_left           = ev_left[13*execution_engine +: 13];
    wire [7:0]   fill_class          = ev_class[8*execution_engine +: 8];
    wire [127:0] fill_delta          = {4'd4, execution_inst, execution_side, fill_class, ev_record[11*execution_engine +: 11], fill_amount, fill_left, execution_level_price, ev_stamp[32*execution_engine +: 32], 26'd0};
    wire [127:0] add_delta           = {4'd2, request_inst, request_side, request_class, request_record, request_tag, request_in_book, request_price, request_qty, request_stamp, 22'd0};
    wire [127:0] cancel_delta        = {4'd3, request_inst, request_side, request_class, request_record, request_tag, request_in_book, request_price, completion_qty, 54'd0};
    wire [127:0] gateway_reject      = {4'd6, request_inst, request_add && request_side, 8'd0, request_reason, 1'b0, 6'd0, request_tag, 84'd0};
    wire [127:0] missing_reject      = {4'd6, request_inst, 1'b0, 8'd0, 4'd6, 1'b0, 6'd0, request_tag, 84'd0};
    wire [127:0] exec_delta          = {4'd5, execution_inst, execution_side, 8'd0, execution_price, completion_qty, execution_qty - completion_qty, 69'd0};
    wire [127:0] exec_reject         = {4'd6, execution_inst, execution_side, 8'd0, execution_reason, 1'b1, 6'd0, 16'd0, execution_price, execution_qty, 55'd0};
    wire [127:0] completion_delta    = completion_kind == APPEND ? add_delta : (completion_kind == CONSUME ? exec_delta : (completion_found ? cancel_delta : missing_reject));
    wire [127:0] request_event_delta = request_reason == 4'd0 ? request_delta : gateway_reject;
    wire [7:0]   event_load_class    = event_take_fill ? fill_class : completion_class;

    // class changes: count in two-bit two's complement, quantity in 14 bits
    wire        completion_change   = (completion_kind == APPEND) || (completion_kind == CANCEL && completion_found) || completion_kind == RELINK;
    wire [1:0]  completion_count    = completion_kind == APPEND ? 2'b01 : (completion_kind == CANCEL ? 2'b11 : 2'b00);
    wire [13:0] completion_quantity = completion_kind == APPEND ? {1'b0, request_qty} : (completion_kind == CANCEL ? -{1'b0, completion_qty} : 14'd0);
    wire [21:0] completion_list     = completion_kind == RELINK ? completion_dst_descriptor[21:0] : completion_src_descriptor[21:0];
    wire        completion_parked   = completion_kind == RELINK || !completion_src_level;

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_load | !rst_n),
        .test_enable (scan_en),
        .gclk        (event_clock)
    );

    always @(posedge clk) begin
        if (!rst_n)
            event_valid <= 1'b0;
        else
            event_valid <= event_load || (event_valid && !event_apply);
    end

    always @(posedge event_clock) begin
        if (!rst_n) begin
            event_has_delta      <= 1'b0;
            event_delta          <= 128'd0;
            event_has_change     <= 1'b0;
            event_class_q        <= 8'd0;
            event_inst           <= 4'd0;
            event_count          <= 2'd0;
            event_quantity       <= 14'd0;
            event_parked         <= 1'b0;
            event_head           <= 11'd0;
            event_tail           <= 11'd0;
            event_finish         <= 1'b0;
            event_request_done   <= 1'b0;
            event_execution_done <= 1'b0;
        end else if (event_take_completion) begin
            event_has_delta      <= completion_kind != RELINK;
            event_delta          <= completion_delta;
            event_has_change     <= completion_change;
            event_class_q        <= completion_class;
            event_inst           <= completion_inst;
            event_count          <= completion_count;
            event_quantity       <= completion_quantity;
            event_parked         <= completion_parked;
            event_head           <= completion_list[10:0];
            event_tail           <= completion_list[21:11];
            event_finish         <= 1'b1;
            event_request_done   <= completion_kind == APPEND || completion_kind == CANCEL;
            event_execution_done <= completion_kind == CONSUME;
        end else if (event_take_fill) begin
            event_has_delta      <= 1'b1;
            event_delta          <= fill_delta;
            event_has_change     <= 1'b1;
            event_class_q        <= fill_class;
            event_inst           <= execution_inst;
            event_count          <= fill_left == 13'd0 ? 2'b11 : 2'b00;
            event_quantity       <= -{1'b0, fill_amount};
            event_parked         <= 1'b0;
            event_finish         <= 1'b0;
            event_request_done   <= 1'b0;
            event_execution_done <= 1'b0;
        end else if (event_take_request) begin
            event_has_delta      <= 1'b1;
            event_delta          <= request_event_delta;
            event_has_change     <= 1'b0;
            event_finish         <= 1'b0;
            event_request_done   <= 1'b1;
            event_execution_done <= 1'b0;
        end else begin
            event_has_delta      <= 1'b1;
            event_delta          <= exec_reject;
            event_has_change     <= 1'b0;
            event_finish         <= 1'b0;
            event_request_done   <= 1'b0;
            event_execution_done <= 1'b1;
        end
    end

    // request sequence
    always @(*) begin
        request_state_next = request_state;
        case (request_state)
            REQUEST_EMPTY: begin
                if (request_take)
                    request_state_next = REQUEST_LOAD;
            end
            REQUEST_LOAD: begin
                request_state_next = REQUEST_CHECK;
            end
            REQUEST_CHECK: begin
                if (request_kind[1] || (request_kind == CANCEL && (!read_live || read_inst != request_inst)))
                    request_state_next = REQUEST_EVENT;
                else
                    request_state_next = REQUEST_READY;
            end
            REQUEST_READY: begin
                if (request_go)
                    request_state_next = REQUEST_RUN;
                else if (request_reject)
                    request_state_next = REQUEST_EVENT;
            end
            REQUEST_EVENT: begin
                if (event_take_request)
                    request_state_next = REQUEST_APPLY;
            end
            default: begin
                if (event_apply && event_request_done)
                    request_state_next = REQUEST_EMPTY;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_state <= REQUEST_EMPTY;
            request_ready <= 1'b0;
            req_done      <= 1'b0;
        end else begin
            request_state <= request_state_next;
            request_ready <= engine_ready && request_state_next == REQUEST_EMPTY;
            req_done      <= event_apply && event_request_done;
        end
    end

    // the add record, the class side of a cancel and the reject reason
    clock_gate u_request_note_gate (
        .clk         (clk),
        .enable      (request_take | (request_state == REQUEST_CHECK) | add_dispatch | request_reject | !rst_n),
        .test_enable (scan_en),
        .gclk        (request_note_clock)
    );

    always @(posedge request_note_clock) begin
        if (!rst_n) begin
            request_record <= 11'd0;
            request_side   <= 1'b0;
            request_reason <= 4'd0;
        end else if (request_take) begin
            request_record <= req_record;
            request_side   <= req_side;
            request_reason <= 4'd0;
        end else if (request_state == REQUEST_CHECK) begin
            if (request_kind == CANCEL) begin
                request_side   <= read_side;
                request_reason <= (!read_live || read_inst != request_inst) ? 4'd6 : 4'd0;
            end
        end else if (add_dispatch) begin
            request_record <= free_head;
        end else begin
            request_reason <= 4'd5;
        end
    end

    // execution sequence
    always @(*) begin
        execution_state_next = execution_state;
        case (execution_state)
            EXECUTION_EMPTY: begin
                if (execution_take)
                    execution_state_next = EXECUTION_CHECK;
            end
            EXECUTION_CHECK: begin
                execution_state_next = execution_qty == 13'd0 ? EXECUTION_EVENT : EXECUTION_LOCK;
            end
            EXECUTION_LOCK: begin
                if (xlock_gnt)
                    execution_state_next = EXECUTION_WAIT;
            end
            EXECUTION_WAIT: begin
                if (!execution_busy)
                    execution_state_next = EXECUTION_SLOT;
            end
            EXECUTION_SLOT: begin
                execution_state_next = EXECUTION_WINDOW;
            end
            EXECUTION_WINDOW: begin
                execution_state_next = execution_in_window ? EXECUTION_READY : EXECUTION_EVENT;
            end
            EXECUTION_READY: begin
                if (execution_go)
                    execution_state_next = EXECUTION_RUN;
            end
            EXECUTION_EVENT: begin
                if (event_take_execution)
                    execution_state_next = EXECUTION_APPLY;
            end
            default: begin
                if (event_apply && event_execution_done)
                    execution_state_next = EXECUTION_EMPTY;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            execution_state  <= EXECUTION_EMPTY;
            execution_ready  <= 1'b0;
            execution_locked <= 1'b0;
            execution_engine <= {ENGINE_BITS{1'b0}};
        end else begin
            execution_state  <= execution_state_next;
            execution_ready  <= engine_ready && !buffer_full && execution_state_next == EXECUTION_EMPTY;
            // The lock is asked for from the edge after the transfer, so that bbo_ready falls before an
            // update of the instrument accepted later can be taken ahead of this execution.
            execution_locked <= execution_state_next != EXECUTION_EMPTY && (execution_locked || execution_state_next == EXECUTION_CHECK);
            if (execution_go)
                execution_engine <= idle_engine;
        end
    end

    // merging buffer
    wire        writeback_valid;
    wire        writeback_write;
    wire [7:0]  writeback_class;
    wire [63:0] writeback_data;
    wire        writeback_done = writeback_valid && !st_req && !init_active && !parked_read_now;

    merging_buffer u_merging_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .move_input_class  (mv_class),
        .change_load       (event_load),
        .change_load_class (event_load_class),
        .move_count        (forward_count),
        .move_quantity     (forward_quantity),
        .change_held       (event_valid && event_has_change),
        .change_apply      (buffer_set),
        .change_class      (event_class_q),
        .change_inst       (event_inst),
        .change_count      (event_count),
        .change_quantity   (event_quantity),
        .change_parked     (event_parked),
        .change_head       (event_head),
        .change_tail       (event_tail),
        .change_room       (change_room),
        .full              (buffer_full),
        .burst_busy        (burst_busy),
        .writeback_valid   (writeback_valid),
        .writeback_write   (writeback_write),
        .writeback_class   (writeback_class),
        .writeback_data    (writeback_data),
        .writeback_done    (writeback_done),
        .hold              (writeback_hold),
        .hold_inst         (writeback_hold_inst),
        .st_rdata          (st_rdata[57:0]),
        .retire_valid      (retire_valid),
        .retire_class      (retire_class),
        .retire_zero       (retire_zero)
    );

    // share of the class state port
    // An access that an execution needs and that has waited STATE_WAIT_LIMIT cycles behind class
    // shift asks it to skip one class, so that bursts back to back cannot hold the execution for
    // ever. A parked read in the descriptor stage holds every dispatch. Write-backs are needed
    // while the buffer is full, or once a relink of the instrument or a request was seen waiting
    // for the write-back of its parked list.
    localparam STATE_WAIT_LIMIT = 2'd3;

    reg        buffer_needed;
    reg  [1:0] state_wait;
    wire       execution_held = execution_state != EXECUTION_EMPTY;
    wire       relink_buffered = relink_ready && !relink_null && !read_cur[5] && read_buffered && read_inst == execution_inst;
    wire       request_buffered = request_active && !request_new && !read_inflight && !read_cur[5] && read_buffered;
    wire       state_wanted = (fetch_valid && fetch_park_read && job_port_free && execution_held)
                           || (writeback_valid && (buffer_full || buffer_needed));

    always @(posedge clk) begin
        if (!rst_n || !execution_held)
            buffer_needed <= 1'b0;
        else if (relink_buffered || request_buffered)
            buffer_needed <= 1'b1;
    end

    assign st_yield = state_wait == STATE_WAIT_LIMIT;

    always @(posedge clk) begin
        if (!rst_n || st_yield || !(state_wanted && st_req))
            state_wait <= 2'd0;
        else
            state_wait <= state_wait + 2'd1;
    end

    // class state port: class shift reads first, then initialization, parked reads and write-back
    assign st_ce     = st_req || init_active || parked_read_now || writeback_valid;
    assign st_we     = !st_req && (init_active || (!parked_read_now && writeback_valid && writeback_write));
    assign st_addr_m = st_req ? st_addr : (init_active ? init_address : (parked_read_now ? fetch_class : writeback_class));
    assign st_wdata  = init_active ? 64'd0 : writeback_data;

    // level bank ports: completion writes first, then descriptor reads
    wire [3:0]   level_ce;
    wire [3:0]   level_we;
    wire [31:0]  level_addr;
    wire [255:0] level_wdata;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : level_port
            wire        write_from_src   = write_src_now && completion_src_id[1:0] == bank;
            wire        read_from_src    = src_read_now && src_bank == bank;
            wire [7:0]  write_address    = write_from_src ? completion_src_id[9:2] : completion_dst_id[9:2];
            wire [7:0]  read_address     = read_from_src ? fetch_src_id[9:2] : fetch_dst_id[9:2];
            wire [57:0] write_descriptor = write_from_src ? completion_src_descriptor : completion_dst_descriptor;

            assign level_ce[bank]             = init_active || write_select[bank] || read_select[bank];
            assign level_we[bank]             = init_active || write_select[bank];
            assign level_addr[8*bank +: 8]    = init_active ? init_address : (write_select[bank] ? write_address : read_address);
            assign level_wdata[64*bank +: 64] = init_active ? 64'd0 : {6'd0, write_descriptor};
        end
    endgenerate

    assign lv0_ce    = level_ce[0];
    assign lv0_we    = level_we[0];
    assign lv0_addr  = level_addr[7:0];
    assign lv0_wdata = level_wdata[63:0];
    assign lv1_ce    = level_ce[1];
    assign lv1_we    = level_we[1];
    assign lv1_addr  = level_addr[15:8];
    assign lv1_wdata = level_wdata[127:64];
    assign lv2_ce    = level_ce[2];
    assign lv2_we    = level_we[2];
    assign lv2_addr  = level_addr[23:16];
    assign lv2_wdata = level_wdata[191:128];
    assign lv3_ce    = level_ce[3];
    assign lv3_we    = level_we[3];
    assign lv3_addr  = level_addr[31:24];
    assign lv3_wdata = level_wdata[255:192];

    // beats: the move of this cycle below, one event above
    wire beat_event = event_apply && event_has_delta;
    wire beat_clock;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (move_emit | beat_event | !rst_n),
        .test_enable (scan_en),
        .gclk        (beat_clock)
    );

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= move_emit || beat_event;
    end

    always @(posedge beat_clock) begin
        if (!rst_n) begin
            beat_data <= 256'd0;
        end else begin
            beat_data[127:0]   <= move_emit ? move_delta : 128'd0;
            beat_data[255:128] <= beat_event ? event_delta : 128'd0;
        end
    end

endmodule

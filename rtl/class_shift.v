module class_shift (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              engine_ready,
    output reg         init_done,

    input              bbo_valid,
    output             bbo_ready,
    input      [63:0]  bbo_data,

    output             key_ce,
    output             key_we,
    output     [7:0]   key_addr,
    output     [63:0]  key_wdata,
    input      [63:0]  key_rdata,

    output             bm0_ce,
    output             bm0_we,
    output     [5:0]   bm0_addr,
    output     [255:0] bm0_wdata,
    input      [255:0] bm0_rdata,

    output             bm1_ce,
    output             bm1_we,
    output     [5:0]   bm1_addr,
    output     [255:0] bm1_wdata,
    input      [255:0] bm1_rdata,

    input              ing_key_req,
    input              ing_key_we,
    input      [7:0]   ing_key_addr,
    input      [63:0]  ing_key_wdata,
    output             ing_key_gnt,

    input              ing_bm_req,
    input              ing_bm_we,
    input              ing_bm_side,
    input      [5:0]   ing_bm_addr,
    input      [255:0] ing_bm_wdata,
    output             ing_bm_gnt,

    input              ing_lock_req,
    input      [3:0]   ing_lock_inst,
    output             ing_lock_gnt,

    input              cfg_valid,
    input              cfg_item,
    input      [3:0]   cfg_inst,
    input              cfg_side,
    input      [15:0]  cfg_value,
    output             cfg_ready,

    input              new_class_valid,
    input      [7:0]   new_class,
    input      [2:0]   new_class_code,
    input      [8:0]   new_class_threshold,

    output     [255:0] ref_bid,
    output     [255:0] ref_offer,
    output     [15:0]  ref_bid_valid,
    output     [15:0]  ref_offer_valid,
    output     [511:0] win_base,
    output     [47:0]  tick_shift,

    input              xlock_req,
    input      [3:0]   xlock_inst,
    output             xlock_gnt,

    output             st_req,
    output     [7:0]   st_addr,
    input      [63:0]  st_rdata,
    input              st_yield,
    input              writeback_hold,
    input      [3:0]   writeback_hold_inst,

    output reg         mv_valid,
    output reg [7:0]   mv_class,
    output reg [3:0]   mv_inst,
    output reg         mv_side,
    output reg         mv_old_in,
    output reg [15:0]  mv_old_price,
    output reg         mv_new_in,
    output reg [15:0]  mv_new_price,
    output reg [4:0]   mv_new_slot,
    output reg [11:0]  mv_count,
    output reg [23:0]  mv_qty,

    output     [15:0]  burst_busy,
    input              delta_space
);

    genvar instrument;
    genvar slot;
    integer index;

    // memory initialization

    reg       init_busy;
    reg [7:0] init_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (init_busy) begin
            init_count <= init_count + 8'd1;
            if (&init_count) begin
                init_busy <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    wire init_bitmap = init_busy & ~|init_count[7:6];

    // input handshakes

    reg x_granted;

    // An update of the instrument whose execution waits for its lock is kept in the hold register
    // until the lock is granted, so that it can neither overtake the execution nor be conflated with
    // an update accepted before it. Updates in the hold register are conflated with each other.
    reg        hold_valid;
    reg  [3:0] hold_inst;
    reg [33:0] hold_word;
    wire       hold_clk;

    wire hold_route = xlock_req & ~x_granted;
    wire hold_release = hold_valid & ~(hold_route & (hold_inst == xlock_inst));

    // the held update takes the port's path into the pending slots, so the port waits that cycle
    assign bbo_ready = rst_n & engine_ready & ~hold_release;
    assign cfg_ready = rst_n & engine_ready;

    wire       bbo_take = bbo_valid & bbo_ready;
    wire [3:0] bbo_inst = bbo_data[39:36];
    wire       cfg_take = cfg_valid & cfg_ready;
    wire       hold_take = bbo_take & hold_route & (bbo_inst == xlock_inst);

    wire        pending_load = (bbo_take & ~hold_take) | hold_release;
    wire [3:0]  pending_load_inst = hold_release ? hold_inst : bbo_inst;
    wire [33:0] pending_load_word = hold_release ? hold_word : bbo_data[33:0];

    always @(posedge clk) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else
            hold_valid <= hold_take | (hold_valid & ~hold_release);
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_take),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_inst <= bbo_inst;
        hold_word <= bbo_data[33:0];
    end

    // selection and start of a burst

    wire        select_now;
    wire [15:0] select_onehot;
    reg         start_valid;
    reg  [3:0]  start_inst;
    wire        start_write;

    // per instrument state

    wire [15:0]  pending_any;
    wire [15:0]  pending_update;
    wire [15:0]  pending_tick;
    wire [31:0]  pending_base;
    wire [255:0] pending_bid_bus;
    wire [255:0] pending_offer_bus;
    wire [15:0]  pending_bid_valid;
    wire [15:0]  pending_offer_valid;
    wire [511:0] pending_base_bus;
    wire [47:0]  pending_tick_bus;

    reg  [15:0]  start_new_bid;
    reg  [15:0]  start_new_offer;
    reg          start_new_bid_valid;
    reg          start_new_offer_valid;
    reg  [31:0]  start_new_base;
    reg  [2:0]   start_new_tick;

    generate
        for (instrument = 0; instrument < 16; instrument = instrument + 1) begin : g_instrument
            wire update_hit = pending_load & (pending_load_inst == instrument);
            wire base_hit_buy = cfg_take & ~cfg_item & ~cfg_side & (cfg_inst == instrument);
            wire base_hit_sell = cfg_take & ~cfg_item & cfg_side & (cfg_inst == instrument);
            wire tick_hit = cfg_take & cfg_item & (cfg_inst == instrument);
            wire capture_hit = select_now & select_onehot[instrument];
            wire apply_hit = start_write & (start_inst == instrument);

            reg        update_flag;
            reg        base_flag_buy;
            reg        base_flag_sell;
            reg        tick_flag;

            always @(posedge clk) begin
                if (!rst_n) begin
                    update_flag <= 1'b0;
                    base_flag_buy <= 1'b0;
                    base_flag_sell <= 1'b0;
                    tick_flag <= 1'b0;
                end else begin
                    update_flag <= update_hit | (update_flag & ~capture_hit);
                    base_flag_buy <= base_hit_buy | (base_flag_buy & ~capture_hit);
                    base_flag_sell <= base_hit_sell | (base_flag_sell & ~capture_hit);
                    tick_flag <= tick_hit | (tick_flag & ~capture_hit);
                end
            end

            assign pending_any[instrument] = update_flag | base_flag_buy | base_flag_sell | tick_flag;
            assign pending_update[instrument] = update_flag;
            assign pending_base[2 * instrument] = base_flag_buy;
            assign pending_base[2 * instrument + 1] = base_flag_sell;
            assign pending_tick[instrument] = tick_flag;

            // pending update slot, written straight from the port
            wire       update_clk;
            reg [33:0] update_word;

            clock_gate u_update_gate (
                .clk         (clk),
                .enable      (update_hit),
                .test_enable (scan_en),
                .gclk        (update_clk)
            );

            always @(posedge update_clk) begin
                update_word <= pending_load_word;
            end

            assign pending_bid_bus[16 * instrument +: 16] = update_word[15:0];
            assign pending_offer_bus[16 * instrument +: 16] = update_word[31:16];
            assign pending_bid_valid[instrument] = update_word[32];
            assign pending_offer_valid[instrument] = update_word[33];

            // pending configuration
            wire        base_buy_clk;
            wire        base_sell_clk;
            wire        tick_clk;
            reg  [15:0] base_buy;
            reg  [15:0] base_sell;
            reg  [2:0]  tick;

            clock_gate u_base_buy_gate (
                .clk         (clk),
                .enable      (base_hit_buy),
                .test_enable (scan_en),
                .gclk        (base_buy_clk)
            );

            clock_gate u_base_sell_gate (
                .clk         (clk),
                .enable      (base_hit_sell),
                .test_enable (scan_en),
                .gclk        (base_sell_clk)
            );

            clock_gate u_tick_gate (
                .clk         (clk),
                .enable      (tick_hit),
                .test_enable (scan_en),
                .gclk        (tick_clk)
            );

            always @(posedge base_buy_clk) begin
                base_buy <= cfg_value;
            end

            always @(posedge base_sell_clk) begin
                base_sell <= cfg_value;
            end

            always @(posedge tick_clk) begin
                tick <= cfg_value[2:0];
            end

            assign pending_base_bus[32 * instrument +: 16] = base_buy;
            assign pending_base_bus[32 * instrument + 16 +: 16] = base_sell;
            assign pending_tick_bus[3 * instrument +: 3] = tick;

            // applied values, taken from the start register when the burst is written
            wire        applied_clk;
            reg  [15:0] applied_bid;
            reg  [15:0] applied_offer;
            reg         applied_bid_valid;
            reg         applied_offer_valid;
            reg  [31:0] applied_base;
            reg  [2:0]  applied_tick;

            clock_gate u_applied_gate (
                .clk         (clk),
                .enable      (apply_hit | ~rst_n),
                .test_enable (scan_en),
                .gclk        (applied_clk)
            );

            always @(posedge applied_clk) begin
                applied_bid <= start_new_bid;
                applied_offer <= start_new_offer;
            end

            always @(posedge applied_clk) begin
                if (!rst_n) begin
                    applied_bid_valid <= 1'b0;
                    applied_offer_valid <= 1'b0;
                    applied_base <= 32'd0;
                    applied_tick <= 3'd0;
                end else begin
                    applied_bid_valid <= start_new_bid_valid;
                    applied_offer_valid <= start_new_offer_valid;
                    applied_base <= start_new_base;
                    applied_tick <= start_new_tick;
                end
            end

            assign ref_bid[16 * instrument +: 16] = applied_bid;
            assign ref_offer[16 * instrument +: 16] = applied_offer;
            assign ref_bid_valid[instrument] = applied_bid_valid;
            assign ref_offer_valid[instrument] = applied_offer_valid;
            assign win_base[32 * instrument +: 32] = applied_base;
            assign tick_shift[3 * instrument +: 3] = applied_tick;
        end
    endgenerate

    // instrument locks

    reg        ing_granted;
    reg  [3:0] ing_granted_inst;
    reg  [3:0] x_granted_inst;
    reg        lock_turn;
    reg [15:0] favor_burst;

    wire [15:0] ing_taken = ing_granted ? (16'd1 << ing_granted_inst) : 16'd0;
    wire [15:0] x_taken = x_granted ? (16'd1 << x_granted_inst) : 16'd0;
    wire [15:0] ing_onehot = 16'd1 << ing_lock_inst;
    wire [15:0] x_onehot = 16'd1 << xlock_inst;

    // after an ingress grant the next turn of that instrument goes to its waiting burst
    wire ing_can = ing_lock_req & ~ing_granted & ~|(ing_onehot & (burst_busy | x_taken | (favor_burst & pending_any)));
    wire x_can = xlock_req & ~x_granted & ~|(x_onehot & (burst_busy | ing_taken | pending_any));
    wire lock_clash = ing_can & x_can & (ing_lock_inst == xlock_inst);
    wire ing_grant_now = ing_can & ~(lock_clash & lock_turn);
    wire x_grant_now = x_can & ~(lock_clash & ~lock_turn);

    always @(posedge clk) begin
        if (!rst_n) begin
            ing_granted <= 1'b0;
            x_granted <= 1'b0;
            lock_turn <= 1'b0;
            favor_burst <= 16'd0;
        end else begin
            ing_granted <= ing_lock_req & (ing_granted | ing_grant_now);
            x_granted <= xlock_req & (x_granted | x_grant_now);
            lock_turn <= lock_turn ^ lock_clash;
            favor_burst <= (favor_burst & ~({16{select_now}} & select_onehot)) | ({16{ing_grant_now}} & ing_onehot);
        end
    end

    always @(posedge clk) begin
        if (ing_grant_now)
            ing_granted_inst <= ing_lock_inst;
        if (x_grant_now)
            x_granted_inst <= xlock_inst;
    end

    assign ing_lock_gnt = ing_granted & ing_lock_req;
    assign xlock_gnt = x_granted & xlock_req;

    // round robin selection

    reg  [15:1] select_above;
    reg  [15:0] busy_held;
    reg  [3:0]  live;
    reg  [1:0]  tail;

    wire [15:0] busy_start = start_valid ? (16'd1 << start_inst) : 16'd0;
    wire        start_room = ~live[tail];

    // burst_busy is registered and lasts one cycle past the last move, which keeps the
    // pipeline valid bits out of the lock and selection paths
    assign burst_busy = busy_held | busy_start;

    // an instrument whose class change must be written back to free the merging buffer waits
    wire [15:0] writeback_taken = writeback_hold ? (16'd1 << writeback_hold_inst) : 16'd0;
    wire [15:0] eligible = pending_any & ~burst_busy & ~ing_taken & ~x_taken & ~writeback_taken & ~({16{ing_grant_now}} & ing_onehot);
    wire [15:0] eligible_above = eligible & {select_above, 1'b0};
    wire [15:0] candidates = (|eligible_above) ? eligible_above : eligible;
    wire [3:0]  select_inst;

    assign select_onehot = candidates & ~(candidates - 16'd1);
    assign select_now = (~start_valid | start_room) & (|eligible);
    assign select_inst[0] = |(select_onehot & 16'haaaa);
    assign select_inst[1] = |(select_onehot & 16'hcccc);
    assign select_inst[2] = |(select_onehot & 16'hf0f0);
    assign select_inst[3] = |(select_onehot & 16'hff00);

    always @(posedge clk) begin
        if (!rst_n)
            select_above <= 15'd0;
        else if (select_now)
            select_above <= ~(select_onehot[14:0] - 15'd1);
    end

    // values of the selected instrument
    reg [15:0] pick_applied_bid;
    reg [15:0] pick_applied_offer;
    reg        pick_applied_bid_valid;
    reg        pick_applied_offer_valid;
    reg [31:0] pick_applied_base;
    reg [2:0]  pick_applied_tick;
    reg [15:0] pick_pending_bid;
    reg [15:0] pick_pending_offer;
    reg        pick_pending_bid_valid;
    reg        pick_pending_offer_valid;
    reg [31:0] pick_pending_base;
    reg [2:0]  pick_pending_tick;
    reg        pick_update;
    reg [1:0]  pick_base;
    reg        pick_tick;

    always @* begin
        pick_applied_bid = 16'd0;
        pick_applied_offer = 16'd0;
        pick_applied_bid_valid = 1'b0;
        pick_applied_offer_valid = 1'b0;
        pick_applied_base = 32'd0;
        pick_applied_tick = 3'd0;
        pick_pending_bid = 16'd0;
        pick_pending_offer = 16'd0;
        pick_pending_bid_valid = 1'b0;
        pick_pending_offer_valid = 1'b0;
        pick_pending_base = 32'd0;
        pick_pending_tick = 3'd0;
        pick_update = 1'b0;
        pick_base = 2'd0;
        pick_tick = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            pick_applied_bid = pick_applied_bid | (ref_bid[16 * index +: 16] & {16{select_onehot[index]}});
            pick_applied_offer = pick_applied_offer | (ref_offer[16 * index +: 16] & {16{select_onehot[index]}});
            pick_applied_bid_valid = pick_applied_bid_valid | (ref_bid_valid[index] & select_onehot[index]);
            pick_applied_offer_valid = pick_applied_offer_valid | (ref_offer_valid[index] & select_onehot[index]);
            pick_applied_base = pick_applied_base | (win_base[32 * index +: 32] & {32{select_onehot[index]}});
            pick_applied_tick = pick_applied_tick | (tick_shift[3 * index +: 3] & {3{select_onehot[index]}});
            pick_pending_bid = pick_pending_bid | (pending_bid_bus[16 * index +: 16] & {16{select_onehot[index]}});
            pick_pending_offer = pick_pending_offer | (pending_offer_bus[16 * index +: 16] & {16{select_onehot[index]}});
            pick_pending_bid_valid = pick_pending_bid_valid | (pending_bid_valid[index] & select_onehot[index]);
            pick_pending_offer_valid = pick_pending_offer_valid | (pending_offer_valid[index] & select_onehot[index]);
            pick_pending_base = pick_pending_base | (pending_base_bus[32 * index +: 32] & {32{select_onehot[index]}});
            pick_pending_tick = pick_pending_tick | (pending_tick_bus[3 * index +: 3] & {3{select_onehot[index]}});
            pick_update = pick_update | (pending_update[index] & select_onehot[index]);
            pick_base = pick_base | (pending_base[2 * index +: 2] & {2{select_onehot[index]}});
            pick_tick = pick_tick | (pending_tick[index] & select_onehot[index]);
        end
    end

    // start register

    wire        start_clk;
    reg  [15:0] start_old_bid;
    reg  [15:0] start_old_offer;
    reg         start_old_bid_valid;
    reg         start_old_offer_valid;
    reg  [31:0] start_old_base;
    reg  [2:0]  start_old_tick;
    reg  [1:0]  start_rescan;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (select_now),
        .test_enable (scan_en),
        .gclk        (start_clk)
    );

    always @(posedge start_clk) begin
        start_inst <= select_inst;
        start_old_bid <= pick_applied_bid;
        start_old_offer <= pick_applied_offer;
        start_old_bid_valid <= pick_applied_bid_valid;
        start_old_offer_valid <= pick_applied_offer_valid;
        start_old_base <= pick_applied_base;
        start_old_tick <= pick_applied_tick;
        start_new_bid <= pick_update ? pick_pending_bid : pick_applied_bid;
        start_new_offer <= pick_update ? pick_pending_offer : pick_applied_offer;
        start_new_bid_valid <= pick_update ? pick_pending_bid_valid : pick_applied_bid_valid;
        start_new_offer_valid <= pick_update ? pick_pending_offer_valid : pick_applied_offer_valid;
        start_new_base[15:0] <= pick_base[0] ? pick_pending_base[15:0] : pick_applied_base[15:0];
        start_new_base[31:16] <= pick_base[1] ? pick_pending_base[31:16] : pick_applied_base[31:16];
        start_new_tick <= pick_tick ? pick_pending_tick : pick_applied_tick;
        start_rescan <= pick_base | {2{pick_tick}};
    end

    assign start_write = start_valid & start_room;

    always @(posedge clk) begin
        if (!rst_n)
            start_valid <= 1'b0;
        else
            start_valid <= select_now | (start_valid & ~start_write);
    end

    // reference words that changed

    wire [15:0] old_mid_down;
    wire [16:0] old_mid_up;
    wire [15:0] new_mid_down;
    wire [16:0] new_mid_up;

    peg_midpoint u_old_midpoint (
        .bid        (start_old_bid),
        .offer      (start_old_offer),
        .tick_shift (start_old_tick),
        .mid_down   (old_mid_down),
        .mid_up     (old_mid_up)
    );

    peg_midpoint u_new_midpoint (
        .bid        (start_new_bid),
        .offer      (start_new_offer),
        .tick_shift (start_new_tick),
        .mid_down   (new_mid_down),
        .mid_up     (new_mid_up)
    );

    wire old_both = start_old_bid_valid & start_old_offer_valid;
    wire new_both = start_new_bid_valid & start_new_offer_valid;

    // a value that moves while it stays invalid changes nothing
    wire bid_changed = (start_old_bid_valid ^ start_new_bid_valid) | (start_old_bid_valid & (start_old_bid != start_new_bid));
    wire offer_changed = (start_old_offer_valid ^ start_new_offer_valid) | (start_old_offer_valid & (start_old_offer != start_new_offer));
    wire down_changed = (old_both ^ new_both) | (old_both & (old_mid_down != new_mid_down));
    wire up_changed = (old_both ^ new_both) | (old_both & (old_mid_up != new_mid_up));

    // words are numbered 3 * side + reference, and only those that hold a class are read
    wire [95:0] occupied;
    wire [5:0]  start_occupied = occupied[6 * start_inst +: 6];
    wire [5:0]  side_rescan = {{3{start_rescan[1]}}, {3{start_rescan[0]}}};
    wire [5:0]  start_needed = ({up_changed, bid_changed, offer_changed, down_changed, offer_changed, bid_changed} | side_rescan) & start_occupied;
    wire        start_alloc = start_write & (|start_needed);

    // the free slot at the tail is loaded at every start, so its enables stay off the change test
    wire [3:0] slot_load = {3'd0, start_write} << tail;

    wire [203:0] start_param = {start_old_bid, start_new_bid, start_old_offer, start_new_offer,
                                start_old_bid_valid, start_new_bid_valid, start_old_offer_valid, start_new_offer_valid,
                                old_mid_down, new_mid_down, old_mid_up, new_mid_up,
                                start_old_base, start_new_base, start_old_tick, start_new_tick};

    // burst queue of four slots

    reg  [1:0]    head;
    wire [23:0]   remaining;
    wire [3:0]    has_bits;
    wire [1023:0] mask_bus;

    wire [15:0]  slot_inst_bus;
    wire [815:0] slot_param_bus;
    wire [7:0]   slot_rescan_bus;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire         slot_clk;
            reg  [3:0]   inst;
            reg  [203:0] param;
            reg  [1:0]   rescan;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (slot_load[slot]),
                .test_enable (scan_en),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                inst <= start_inst;
                param <= start_param;
                rescan <= start_rescan;
            end

            assign slot_inst_bus[4 * slot +: 4] = inst;
            assign slot_param_bus[204 * slot +: 204] = param;
            assign slot_rescan_bus[2 * slot +: 2] = rescan;
        end
    endgenerate

    // bitmap words that hold a class
    // Ingress writes a word only under the lock of its instrument, so the flags of an instrument
    // never change while it is selected or has a burst in flight.
    wire        occupied_clk;
    wire        occupied_write = ing_bm_gnt & ing_bm_we & ~&ing_bm_addr[1:0];
    wire [6:0]  occupied_index = 7'd6 * ing_bm_addr[5:2] + 7'd3 * ing_bm_side + {5'd0, ing_bm_addr[1:0]};
    reg  [95:0] occupied_flags;

    clock_gate u_occupied_gate (
        .clk         (clk),
        .enable      (occupied_write | ~rst_n),
        .test_enable (scan_en),
        .gclk        (occupied_clk)
    );

    always @(posedge occupied_clk) begin
        if (!rst_n)
            occupied_flags <= 96'd0;
        else
            occupied_flags[occupied_index] <= |ing_bm_wdata;
    end

    assign occupied = occupied_flags;

    // bitmap reads, oldest burst first

    reg  [1:0]  read_valid;
    reg  [11:0] read_addr;
    reg  [3:0]  read_tag;
    reg  [1:0]  return_valid;
    reg  [3:0]  return_tag;

    reg  [1:0]  issue;
    reg  [11:0] issue_addr;
    reg  [3:0]  issue_tag;
    reg  [5:0]  clear_word [0:3];
    reg  [5:0]  clear_start;
    reg  [2:0]  choice;
    reg  [3:0]  choice_inst;
    reg  [1:0]  choice_tag;
    reg         choice_found;
    reg  [2:0]  first_word;
    reg  [1:0]  age_slot;
    reg  [2:0]  slot_words;
    integer     side;
    integer     age;
    integer     entry;

    always @* begin
        clear_start = 6'd0;
        for (entry = 0; entry < 4; entry = entry + 1)
            clear_word[entry] = 6'd0;
        for (side = 0; side < 2; side = side + 1) begin
            choice = start_alloc ? start_needed[3 * side +: 3] : 3'd0;
            choice_inst = start_inst;
            choice_tag = tail;
            choice_found = 1'b0;
            for (age = 0; age < 4; age = age + 1) begin
                age_slot = head + age[1:0];
                slot_words = live[age_slot] ? remaining[6 * age_slot + 3 * side +: 3] : 3'd0;
                if (~choice_found & (|slot_words)) begin
                    choice = slot_words;
                    choice_inst = slot_inst_bus[4 * age_slot +: 4];
                    choice_tag = age_slot;
                    choice_found = 1'b1;
                end
            end
            first_word = choice & ~(choice - 3'd1);
            issue[side] = |choice;
            issue_addr[6 * side +: 6] = {choice_inst, first_word[2], first_word[1]};
            issue_tag[2 * side +: 2] = choice_tag;
            if (choice_found)
                clear_word[choice_tag][3 * side +: 3] = first_word;
            else
                clear_start[3 * side +: 3] = first_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 2'd0;
            return_valid <= 2'd0;
        end else begin
            read_valid <= issue;
            return_valid <= read_valid;
        end
    end

    // level of each word's new reference, for the move test of its classes
    // Levels are kept from -256 to 255, which holds every comparison with a class threshold.
    reg [17:0] read_level_bus;
    reg [1:0]  read_reference_valid;
    reg [1:0]  read_rescan;
    integer    read_side;

    always @* begin : read_levels
        reg  [203:0] read_param;
        reg  [1:0]   read_reference;
        reg  [16:0]  reference_value;
        reg          reference_valid;
        reg  [15:0]  reference_base;
        reg  [17:0]  distance;
        reg  [17:0]  level;
        for (read_side = 0; read_side < 2; read_side = read_side + 1) begin
            read_param = slot_param_bus[204 * read_tag[2 * read_side +: 2] +: 204];
            read_reference = read_side ? read_addr[7:6] : read_addr[1:0];
            case ({read_side[0], read_reference})
                3'b000,
                3'b101: begin
                    reference_value = {1'b0, read_param[187:172]};
                    reference_valid = read_param[138];
                end
                3'b001,
                3'b100: begin
                    reference_value = {1'b0, read_param[155:140]};
                    reference_valid = read_param[136];
                end
                3'b010: begin
                    reference_value = {1'b0, read_param[119:104]};
                    reference_valid = read_param[138] & read_param[136];
                end
                default: begin
                    reference_value = read_param[86:70];
                    reference_valid = read_param[138] & read_param[136];
                end
            endcase
            reference_base = read_side ? read_param[37:22] : read_param[21:6];
            distance = {1'b0, reference_value} - {2'b00, reference_base};
            level = $signed(distance) >>> read_param[2:0];
            if (~level[17] & |level[16:8])
                read_level_bus[9 * read_side +: 9] = 9'h0ff;
            else if (level[17] & ~&level[16:8])
                read_level_bus[9 * read_side +: 9] = 9'h100;
            else
                read_level_bus[9 * read_side +: 9] = level[8:0];
            read_reference_valid[read_side] = reference_valid;
            read_rescan[read_side] = slot_rescan_bus[2 * read_tag[2 * read_side +: 2] + read_side];
        end
    end

    // the level goes out split at 32 levels, as an unsigned number offset by 256
    reg [3:0]  return_high [0:1];
    reg [3:0]  return_high_less [0:1];
    reg [1:0]  return_has_less;
    reg [4:0]  return_low [0:1];
    reg [1:0]  return_reference_valid;
    reg [1:0]  return_rescan;
    integer    return_side;

    always @(posedge clk) begin
        read_addr <= issue_addr;
        read_tag <= issue_tag;
        return_tag <= read_tag;
        for (return_side = 0; return_side < 2; return_side = return_side + 1) begin
            return_high[return_side] <= {~read_level_bus[9 * return_side + 8], read_level_bus[9 * return_side + 5 +: 3]};
            return_high_less[return_side] <= {~read_level_bus[9 * return_side + 8], read_level_bus[9 * return_side + 5 +: 3]} - 4'd1;
            return_has_less[return_side] <= |{~read_level_bus[9 * return_side + 8], read_level_bus[9 * return_side + 5 +: 3]};
            return_low[return_side] <= read_level_bus[9 * return_side +: 5];
        end
        return_reference_valid <= read_reference_valid;
        return_rescan <= read_rescan;
    end

    // returning words, less the classes that the new reference leaves where they are
    // A class lies in one word, so its bit in the sell word picks the side of its test.

    wire [2:0]   class_code [0:255];
    wire [8:0]   class_threshold [0:255];
    wire [255:0] sell_member = bm1_rdata & {256{return_valid[1]}};
    wire [255:0] class_moves;

    generate
        for (slot = 0; slot < 256; slot = slot + 1) begin : g_move_test
            wire       on_sell = sell_member[slot];
            wire [3:0] high = on_sell ? return_high[1] : return_high[0];
            wire [3:0] high_less = on_sell ? return_high_less[1] : return_high_less[0];
            wire       has_less = on_sell ? return_has_less[1] : return_has_less[0];
            wire [4:0] low = on_sell ? return_low[1] : return_low[0];
            wire       reference_valid = on_sell ? return_reference_valid[1] : return_reference_valid[0];
            wire       rescan = on_sell ? return_rescan[1] : return_rescan[0];
            wire       moves;

            move_test u_move_test (
                .code            (class_code[slot]),
                .threshold       (class_threshold[slot]),
                .level_high      (high),
                .level_high_less (high_less),
                .level_has_less  (has_less),
                .level_low       (low),
                .reference_valid (reference_valid),
                .moves           (moves)
            );

            assign class_moves[slot] = rescan | moves;
        end
    endgenerate

    wire [255:0] word_buy = bm0_rdata & class_moves;
    wire [255:0] word_sell = bm1_rdata & class_moves;
    wire         word_buy_any = |word_buy;
    wire         word_sell_any = |word_sell;

    // scan of the head burst

    wire [255:0] head_mask = mask_bus[256 * head +: 256];
    wire         any_found;
    wire         any_more;
    wire [7:0]   first_index;
    wire [255:0] first_rest;

    find_first_set u_find_first (
        .bits  (head_mask),
        .found (any_found),
        .more  (any_more),
        .index (first_index),
        .rest  (first_rest)
    );

    reg  lookup_valid;

    wire [3:0] outstanding;
    wire [3:0] complete;
    wire [3:0] empty_slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_state
            assign outstanding[slot] = (read_valid[0] & (read_tag[1:0] == slot)) | (read_valid[1] & (read_tag[3:2] == slot))
                                     | (return_valid[0] & (return_tag[1:0] == slot)) | (return_valid[1] & (return_tag[3:2] == slot));
            assign complete[slot] = ~|remaining[6 * slot +: 6] & ~outstanding[slot];
            assign empty_slot[slot] = live[slot] & complete[slot] & ~has_bits[slot];
        end
    endgenerate

    // a cycle without a class leaves the class state port to the level updater
    wire pick = live[head] & any_found & delta_space & ~st_yield;
    wire rest_empty = pick ? ~any_more : ~any_found;
    wire head_done = live[head] & complete[head] & rest_empty;

    // a burst whose words came back empty retires with the head and takes no scan cycle
    wire [1:0] next_one = head + 2'd1;
    wire [1:0] next_two = head + 2'd2;
    wire [1:0] next_three = head + 2'd3;
    wire       skip_one = empty_slot[next_one];
    wire       skip_two = skip_one & empty_slot[next_two];
    wire       skip_three = skip_two & empty_slot[next_three];
    wire [1:0] head_step = {1'b0, 1'b1} + {1'b0, skip_one} + {1'b0, skip_two} + {1'b0, skip_three};
    wire [3:0] retire_step = {skip_three, skip_two, skip_one, 1'b1};
    wire [3:0] retire = head_done ? ((retire_step << head) | (retire_step >> (3'd4 - {1'b0, head}))) : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            live <= 4'd0;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            live <= (live & ~retire) | ({3'd0, start_alloc} << tail);
            if (head_done)
                head <= head + head_step;
            if (start_alloc)
                tail <= tail + 2'd1;
        end
    end

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_words
            wire      words_clk;
            wire      started = slot_load[slot];
            reg [5:0] words;

            clock_gate u_words_gate (
                .clk         (clk),
                .enable      (started | (|clear_word[slot])),
                .test_enable (scan_en),
                .gclk        (words_clk)
            );

            always @(posedge words_clk) begin
                if (started)
                    words <= start_needed & ~clear_start;
                else
                    words <= words & ~clear_word[slot];
            end

            assign remaining[6 * slot +: 6] = words;
        end
    endgenerate

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_mask
            wire         mask_clk;
            wire         into_buy = return_valid[0] & (return_tag[1:0] == slot);
            wire         into_sell = return_valid[1] & (return_tag[3:2] == slot);
            wire         taken = pick & (head == slot);
            wire         cleared = slot_load[slot];
            wire [255:0] incoming = (word_buy & {256{into_buy}}) | (word_sell & {256{into_sell}});
            reg  [255:0] mask;
            reg          seen;

            clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (into_buy | into_sell | taken | cleared | ~rst_n),
                .test_enable (scan_en),
                .gclk        (mask_clk)
            );

            always @(posedge mask_clk) begin
                if (!rst_n | cleared)
                    mask <= 256'd0;
                else
                    mask <= (taken ? first_rest : mask) | incoming;
            end

            always @(posedge clk) begin
                if (!rst_n | cleared)
                    seen <= 1'b0;
                else if ((into_buy & word_buy_any) | (into_sell & word_sell_any))
                    seen <= 1'b1;
            end

            assign mask_bus[256 * slot +: 256] = mask;
            assign has_bits[slot] = seen;
        end
    endgenerate

    // class lookup and burst values

    wire       lookup_clk;
    reg  [7:0] lookup_class;
    reg  [1:0] lookup_tag;
    reg  [3:0] lookup_inst;

    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gclk        (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_class <= first_index;
        lookup_tag <= head;
        lookup_inst <= slot_inst_bus[4 * head +: 4];
    end

    wire         fetch_clk;
    reg          fetch_valid;
    reg  [7:0]   fetch_class;
    reg  [3:0]   fetch_inst;
    reg  [203:0] fetch_param;

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gclk        (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        fetch_class <= lookup_class;
        fetch_inst <= lookup_inst;
        fetch_param <= slot_param_bus[204 * lookup_tag +: 204];
    end

    wire [15:0] fetch_old_bid = fetch_param[203:188];
    wire [15:0] fetch_new_bid = fetch_param[187:172];
    wire [15:0] fetch_old_offer = fetch_param[171:156];
    wire [15:0] fetch_new_offer = fetch_param[155:140];
    wire        fetch_old_bid_valid = fetch_param[139];
    wire        fetch_new_bid_valid = fetch_param[138];
    wire        fetch_old_offer_valid = fetch_param[137];
    wire        fetch_new_offer_valid = fetch_param[136];
    wire [15:0] fetch_old_down = fetch_param[135:120];
    wire [15:0] fetch_new_down = fetch_param[119:104];
    wire [16:0] fetch_old_up = fetch_param[103:87];
    wire [16:0] fetch_new_up = fetch_param[86:70];
    wire [31:0] fetch_old_base = fetch_param[69:38];
    wire [31:0] fetch_new_base = fetch_param[37:6];
    wire [2:0]  fetch_old_tick = fetch_param[5:3];
    wire [2:0]  fetch_new_tick = fetch_param[2:0];

    // operands of the class from its key

    wire [15:0] key_cap = key_rdata[15:0];
    wire [7:0]  key_offset = key_rdata[23:16];
    wire [1:0]  key_reference = key_rdata[25:24];
    wire        key_side = key_rdata[26];
    wire [3:0]  key_inst = key_rdata[30:27];
    wire        key_match = key_rdata[63] & (key_inst == fetch_inst) & ~&key_reference;

    reg  [16:0] old_value;
    reg         old_valid;
    reg  [16:0] new_value;
    reg         new_valid;

    always @* begin
        case ({key_side, key_reference})
            3'b000,
            3'b101: begin
                old_value = {1'b0, fetch_old_bid};
                old_valid = fetch_old_bid_valid;
                new_value = {1'b0, fetch_new_bid};
                new_valid = fetch_new_bid_valid;
            end
            3'b001,
            3'b100: begin
                old_value = {1'b0, fetch_old_offer};
                old_valid = fetch_old_offer_valid;
                new_value = {1'b0, fetch_new_offer};
                new_valid = fetch_new_offer_valid;
            end
            3'b010: begin
                old_value = {1'b0, fetch_old_down};
                old_valid = fetch_old_bid_valid & fetch_old_offer_valid;
                new_value = {1'b0, fetch_new_down};
                new_valid = fetch_new_bid_valid & fetch_new_offer_valid;
            end
            3'b110: begin
                old_value = fetch_old_up;
                old_valid = fetch_old_bid_valid & fetch_old_offer_valid;
                new_value = fetch_new_up;
                new_valid = fetch_new_bid_valid & fetch_new_offer_valid;
            end
            default: begin
                old_value = 17'd0;
                old_valid = 1'b0;
                new_value = 17'd0;
                new_valid = 1'b0;
            end
        endcase
    end

    wire [18:0] old_unclamped;
    wire [18:0] new_unclamped;

    peg_unclamped u_old_unclamped (
        .reference_value (old_value),
        .offset          (key_offset),
        .tick_shift      (fetch_old_tick),
        .unclamped       (old_unclamped)
    );

    peg_unclamped u_new_unclamped (
        .reference_value (new_value),
        .offset          (key_offset),
        .tick_shift      (fetch_new_tick),
        .unclamped       (new_unclamped)
    );

    wire        price_clk;
    reg         price_valid;
    reg         price_live;
    reg  [7:0]  price_class;
    reg  [3:0]  price_inst;
    reg         price_side;
    reg  [15:0] price_cap;
    reg  [7:0]  price_offset;
    reg  [18:0] price_old_unclamped;
    reg         price_old_valid;
    reg  [18:0] price_new_unclamped;
    reg         price_new_valid;
    reg  [15:0] price_old_base;
    reg  [15:0] price_new_base;
    reg  [2:0]  price_old_tick;
    reg  [2:0]  price_new_tick;
    reg  [11:0] price_count;
    reg  [23:0] price_qty;

    clock_gate u_price_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gclk        (price_clk)
    );

    always @(posedge price_clk) begin
        price_class <= fetch_class;
        price_inst <= fetch_inst;
        price_side <= key_side;
        price_cap <= key_cap;
        price_offset <= key_offset;
        price_old_unclamped <= old_unclamped;
        price_old_valid <= old_valid;
        price_new_unclamped <= new_unclamped;
        price_new_valid <= new_valid;
        price_old_base <= key_side ? fetch_old_base[31:16] : fetch_old_base[15:0];
        price_new_base <= key_side ? fetch_new_base[31:16] : fetch_new_base[15:0];
        price_old_tick <= fetch_old_tick;
        price_new_tick <= fetch_new_tick;
        price_count <= st_rdata[11:0];
        price_qty <= st_rdata[35:12];
    end

    // old and new price, move decision

    wire [15:0] old_price;
    wire        old_in;
    wire [4:0]  old_slot;
    wire        unused_old_at_cap;
    wire [15:0] new_price;
    wire        new_in;
    wire [4:0]  new_slot;
    wire        new_at_cap;

    peg_level u_old_level (
        .side            (price_side),
        .unclamped       (price_old_unclamped),
        .reference_valid (price_old_valid),
        .cap             (price_cap),
        .base            (price_old_base),
        .tick_shift      (price_old_tick),
        .price           (old_price),
        .in_book         (old_in),
        .slot            (old_slot),
        .at_cap          (unused_old_at_cap)
    );

    peg_level u_new_level (
        .side            (price_side),
        .unclamped       (price_new_unclamped),
        .reference_valid (price_new_valid),
        .cap             (price_cap),
        .base            (price_new_base),
        .tick_shift      (price_new_tick),
        .price           (new_price),
        .in_book         (new_in),
        .slot            (new_slot),
        .at_cap          (new_at_cap)
    );

    wire [2:0] result_code;
    wire [8:0] result_threshold;

    peg_state u_new_state (
        .side       (price_side),
        .unclamped  (price_new_unclamped),
        .in_book    (new_in),
        .at_cap     (new_at_cap),
        .cap        (price_cap),
        .base       (price_new_base),
        .tick_shift (price_new_tick),
        .offset     (price_offset),
        .code       (result_code),
        .threshold  (result_threshold)
    );

    wire moved = (old_price != new_price) | (old_slot != new_slot);
    wire move = price_live & ((old_in ^ new_in) | (old_in & new_in & moved));

    wire mv_clk;
    reg  emit_valid;
    reg  [3:0] emit_inst;

    // the move decision ends its cycle, so the gate opens for every class of the price stage
    clock_gate u_mv_gate (
        .clk         (clk),
        .enable      (price_live),
        .test_enable (scan_en),
        .gclk        (mv_clk)
    );

    always @(posedge mv_clk) begin
        mv_class <= price_class;
        mv_inst <= price_inst;
        mv_side <= price_side;
        mv_old_in <= old_in;
        mv_old_price <= old_price;
        mv_new_in <= new_in;
        mv_new_price <= new_price;
        mv_new_slot <= new_slot;
        mv_count <= price_count;
        mv_qty <= price_qty;
    end

    always @(posedge clk) begin
        emit_inst <= price_inst;
    end

    // pipeline valid bits

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            fetch_valid <= 1'b0;
            price_valid <= 1'b0;
            price_live <= 1'b0;
            emit_valid <= 1'b0;
            mv_valid <= 1'b0;
        end else begin
            lookup_valid <= pick;
            fetch_valid <= lookup_valid;
            price_valid <= fetch_valid;
            price_live <= fetch_valid & key_match;
            emit_valid <= price_valid;
            mv_valid <= move;
        end
    end

    // move state of every class, from its last scan or from ingress when it is created
    // The state of a class changes only in a scan of the class or at its creation, and a burst of
    // an instrument starts only after the last result of the one before it is written here.

    reg       result_valid;
    reg [7:0] result_class;
    reg [2:0] result_state_code;
    reg [8:0] result_state_threshold;
    reg       class_new;
    reg [7:0] created_class;
    reg [2:0] created_code;
    reg [8:0] created_threshold;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            class_new <= 1'b0;
        end else begin
            result_valid <= price_live;
            class_new <= new_class_valid;
        end
    end

    always @(posedge mv_clk) begin
        result_class <= price_class;
        result_state_code <= result_code;
        result_state_threshold <= result_threshold;
    end

    always @(posedge clk) begin
        created_class <= new_class;
        created_code <= new_class_code;
        created_threshold <= new_class_threshold;
    end

    // each class row has its own gate, and takes the created state over a scan result
    // A row is written two edges after new_class_valid. Ingress holds the lock of the class's
    // instrument at least until the first of them, and a burst needs four more edges to read a
    // bitmap word, so no burst reads the class's bit first, and the rows need no reset.
    wire [255:0] created_hit = class_new ? (256'd1 << created_class) : 256'd0;
    wire [255:0] result_hit = result_valid ? (256'd1 << result_class) : 256'd0;

    generate
        for (slot = 0; slot < 256; slot = slot + 1) begin : g_class_state
            wire        state_clk;
            reg  [11:0] state;

            clock_gate u_state_gate (
                .clk         (clk),
                .enable      (created_hit[slot] | result_hit[slot]),
                .test_enable (scan_en),
                .gclk        (state_clk)
            );

            always @(posedge state_clk) begin
                state <= created_hit[slot] ? {created_code, created_threshold} : {result_state_code, result_state_threshold};
            end

            assign class_code[slot] = state[11:9];
            assign class_threshold[slot] = state[8:0];
        end
    endgenerate

    // instruments in a burst

    reg [15:0] busy_now;
    integer    held;

    always @* begin
        busy_now = busy_start;
        for (held = 0; held < 4; held = held + 1)
            if (live[held])
                busy_now = busy_now | (16'd1 << slot_inst_bus[4 * held +: 4]);
        if (lookup_valid)
            busy_now = busy_now | (16'd1 << lookup_inst);
        if (fetch_valid)
            busy_now = busy_now | (16'd1 << fetch_inst);
        if (price_valid)
            busy_now = busy_now | (16'd1 << price_inst);
        if (emit_valid)
            busy_now = busy_now | (16'd1 << emit_inst);
    end

    always @(posedge clk) begin
        if (!rst_n)
            busy_held <= 16'd0;
        else
            busy_held <= busy_now;
    end

    // memory ports, class shift first

    wire ing_buy = ing_bm_req & ~ing_bm_side;
    wire ing_sell = ing_bm_req & ing_bm_side;

    assign key_ce = lookup_valid | init_busy | ing_key_req;
    assign key_we = ~lookup_valid & (init_busy | ing_key_we);
    assign key_addr = lookup_valid ? lookup_class : (init_busy ? init_count : ing_key_addr);
    assign key_wdata = ing_key_wdata & {64{~init_busy}};
    assign ing_key_gnt = ing_key_req & ~lookup_valid & ~init_busy;

    assign st_req = lookup_valid;
    assign st_addr = lookup_class;

    assign bm0_ce = read_valid[0] | (init_busy ? init_bitmap : ing_buy);
    assign bm0_we = ~read_valid[0] & (init_busy | ing_bm_we);
    assign bm0_addr = read_valid[0] ? read_addr[5:0] : (init_busy ? init_count[5:0] : ing_bm_addr);
    assign bm0_wdata = ing_bm_wdata & {256{~init_busy}};

    assign bm1_ce = read_valid[1] | (init_busy ? init_bitmap : ing_sell);
    assign bm1_we = ~read_valid[1] & (init_busy | ing_bm_we);
    assign bm1_addr = read_valid[1] ? read_addr[11:6] : (init_busy ? init_count[5:0] : ing_bm_addr);
    assign bm1_wdata = ing_bm_wdata & {256{~init_busy}};

    assign ing_bm_gnt = ing_bm_req & ~init_busy & ~(ing_bm_side ? read_valid[1] : read_valid[0]);

    wire unused_inputs = &{1'b0, bbo_data[63:40], bbo_data[35:34], key_rdata[62:31], st_rdata[63:36]};

endmodule

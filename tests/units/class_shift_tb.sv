module class_shift_tb;

    `include "peg_model.svh"

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         engine_ready = 1'b0;
    wire          init_done;

    logic         bbo_valid = 1'b0;
    wire          bbo_ready;
    logic [63:0]  bbo_data = '0;

    wire          key_ce;
    wire          key_we;
    wire  [7:0]   key_addr;
    wire  [63:0]  key_wdata;
    wire  [63:0]  key_rdata;
    wire          bm0_ce;
    wire          bm0_we;
    wire  [5:0]   bm0_addr;
    wire  [255:0] bm0_wdata;
    wire  [255:0] bm0_rdata;
    wire          bm1_ce;
    wire          bm1_we;
    wire  [5:0]   bm1_addr;
    wire  [255:0] bm1_wdata;
    wire  [255:0] bm1_rdata;

    logic         ing_key_req = 1'b0;
    logic         ing_key_we = 1'b0;
    logic [7:0]   ing_key_addr = '0;
    logic [63:0]  ing_key_wdata = '0;
    wire          ing_key_gnt;
    logic         ing_bm_req = 1'b0;
    logic         ing_bm_we = 1'b0;
    logic         ing_bm_side = 1'b0;
    logic [5:0]   ing_bm_addr = '0;
    logic [255:0] ing_bm_wdata = '0;
    wire          ing_bm_gnt;
    logic         ing_lock_req = 1'b0;
    logic [3:0]   ing_lock_inst = '0;
    wire          ing_lock_gnt;

    logic         cfg_valid = 1'b0;
    logic         cfg_item = 1'b0;
    logic [3:0]   cfg_inst = '0;
    logic         cfg_side = 1'b0;
    logic [15:0]  cfg_value = '0;
    wire          cfg_ready;
    logic         new_class_valid = 1'b0;
    logic [7:0]   new_class = '0;
    logic [2:0]   new_class_code = '0;
    logic [8:0]   new_class_threshold = '0;

    wire  [255:0] ref_bid;
    wire  [255:0] ref_offer;
    wire  [15:0]  ref_bid_valid;
    wire  [15:0]  ref_offer_valid;
    wire  [511:0] win_base;
    wire  [47:0]  tick_shift;

    logic         xlock_req = 1'b0;
    logic [3:0]   xlock_inst = '0;
    wire          xlock_gnt;

    wire          st_req;
    wire  [7:0]   st_addr;
    wire  [63:0]  st_rdata;

    wire          mv_valid;
    wire  [7:0]   mv_class;
    wire  [3:0]   mv_inst;
    wire          mv_side;
    wire          mv_old_in;
    wire  [15:0]  mv_old_price;
    wire          mv_new_in;
    wire  [15:0]  mv_new_price;
    wire  [4:0]   mv_new_slot;
    wire  [11:0]  mv_count;
    wire  [23:0]  mv_qty;
    wire  [15:0]  burst_busy;
    logic         delta_space = 1'b1;

    int passed = 0;
    int failed = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        engine_ready <= init_done;
    end

    class_shift dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .engine_ready    (engine_ready),
        .init_done       (init_done),
        .bbo_valid       (bbo_valid),
        .bbo_ready       (bbo_ready),
        .bbo_data        (bbo_data),
        .key_ce          (key_ce),
        .key_we          (key_we),
        .key_addr        (key_addr),
        .key_wdata       (key_wdata),
        .key_rdata       (key_rdata),
        .bm0_ce          (bm0_ce),
        .bm0_we          (bm0_we),
        .bm0_addr        (bm0_addr),
        .bm0_wdata       (bm0_wdata),
        .bm0_rdata       (bm0_rdata),
        .bm1_ce          (bm1_ce),
        .bm1_we          (bm1_we),
        .bm1_addr        (bm1_addr),
        .bm1_wdata       (bm1_wdata),
        .bm1_rdata       (bm1_rdata),
        .ing_key_req     (ing_key_req),
        .ing_key_we      (ing_key_we),
        .ing_key_addr    (ing_key_addr),
        .ing_key_wdata   (ing_key_wdata),
        .ing_key_gnt     (ing_key_gnt),
        .ing_bm_req      (ing_bm_req),
        .ing_bm_we       (ing_bm_we),
        .ing_bm_side     (ing_bm_side),
        .ing_bm_addr     (ing_bm_addr),
        .ing_bm_wdata    (ing_bm_wdata),
        .ing_bm_gnt      (ing_bm_gnt),
        .ing_lock_req    (ing_lock_req),
        .ing_lock_inst   (ing_lock_inst),
        .ing_lock_gnt    (ing_lock_gnt),
        .cfg_valid       (cfg_valid),
        .cfg_item        (cfg_item),
        .cfg_inst        (cfg_inst),
        .cfg_side        (cfg_side),
        .cfg_value       (cfg_value),
        .cfg_ready       (cfg_ready),
        .new_class_valid (new_class_valid),
        .new_class       (new_class),
        .new_class_code  (new_class_code),
        .new_class_threshold (new_class_threshold),
        .ref_bid         (ref_bid),
        .ref_offer       (ref_offer),
        .ref_bid_valid   (ref_bid_valid),
        .ref_offer_valid (ref_offer_valid),
        .win_base        (win_base),
        .tick_shift      (tick_shift),
        .xlock_req       (xlock_req),
        .xlock_inst      (xlock_inst),
        .xlock_gnt       (xlock_gnt),
        .st_req          (st_req),
        .st_addr         (st_addr),
        .st_rdata        (st_rdata),
        .st_yield        (1'b0),
        .writeback_hold  (1'b0),
        .writeback_hold_inst (4'd0),
        .mv_valid        (mv_valid),
        .mv_class        (mv_class),
        .mv_inst         (mv_inst),
        .mv_side         (mv_side),
        .mv_old_in       (mv_old_in),
        .mv_old_price    (mv_old_price),
        .mv_new_in       (mv_new_in),
        .mv_new_price    (mv_new_price),
        .mv_new_slot     (mv_new_slot),
        .mv_count        (mv_count),
        .mv_qty          (mv_qty),
        .burst_busy      (burst_busy),
        .delta_space     (delta_space)
    );

    sram_256x64 u_key (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_we),
        .addr  (key_addr),
        .wdata (key_wdata),
        .rdata (key_rdata)
    );

    sram_64x256 u_buy_bitmap (
        .clk   (clk),
        .ce    (bm0_ce),
        .we    (bm0_we),
        .addr  (bm0_addr),
        .wdata (bm0_wdata),
        .rdata (bm0_rdata)
    );

    sram_64x256 u_sell_bitmap (
        .clk   (clk),
        .ce    (bm1_ce),
        .we    (bm1_we),
        .addr  (bm1_addr),
        .wdata (bm1_wdata),
        .rdata (bm1_rdata)
    );

    // stand-in for the level updater: the class state is read whenever class shift asks
    sram_256x64 u_state (
        .clk   (clk),
        .ce    (st_req),
        .we    (1'b0),
        .addr  (st_addr),
        .wdata (64'd0),
        .rdata (st_rdata)
    );

    // model of the book
    typedef struct {
        int bid;
        int offer;
        bit bid_valid;
        bit offer_valid;
        int base_buy;
        int base_sell;
        int tick;
    } book_t;

    typedef struct {
        int cls;
        int inst;
        bit side;
        bit old_in;
        int old_price;
        bit new_in;
        int new_price;
        int new_slot;
        int count;
        int qty;
    } move_t;

    bit    class_live [256];
    int    class_inst [256];
    bit    class_side [256];
    int    class_reference [256];
    int    class_offset [256];
    int    class_cap [256];
    int    class_count [256];
    int    class_qty [256];

    // bitmap bits, keys and move states as class shift should hold them
    bit          member [256];
    int          member_inst [256];
    bit          member_side [256];
    int          member_reference [256];
    logic [63:0] key_model [256];
    move_state_t move_state [256];

    // classes that each burst must scan, and those it did
    book_t        burst_book [16];
    logic [1:0]   pending_rescan [16];
    logic [1:0]   snapshot_rescan [16];
    logic [255:0] scan_expected [16];
    logic [255:0] scan_whole [16];
    logic [255:0] scanned [16];
    int           classes_tested = 0;
    int           classes_passed_over = 0;
    int           tested_by_code [8];
    int           passed_over_by_code [8];
    int           classes_scanned = 0;

    book_t applied [16];
    book_t target [16];
    book_t snapshot [16];
    move_t expected [16][$];
    move_t collected [16][$];
    int    bursts_started [16];
    int    lookups [256];
    int    word_reads [128];
    int    edge_number = 0;
    int    first_move_edge = -1;
    int    last_move_edge = -1;
    int    move_edges [$];
    move_t move_log [$];
    int    last_bbo_edge = 0;
    bit    checking = 1'b0;
    bit    quiet = 1'b0;
    logic [15:0] busy_before = '0;
    logic [63:0] bbo_queue [$];
    logic [21:0] cfg_queue [$];

    // an update of the instrument of a waiting execution, kept out of the pending slot until the grant
    bit          held_valid = 1'b0;
    logic [63:0] held_word;
    int          held_takes = 0;
    bit          waited_before = 1'b0;
    logic [3:0]  waited_inst;
    bit          waited_pending;

    function automatic peg_result_t price_of(input int cls, input book_t book);
        return model_price(class_side[cls], class_reference[cls], class_offset[cls], class_cap[cls],
                           book.bid, book.offer, book.bid_valid, book.offer_valid,
                           class_side[cls] ? book.base_sell : book.base_buy, book.tick);
    endfunction

    function automatic move_state_t state_of(input int cls, input book_t book);
        return model_move_state(class_side[cls], class_reference[cls], class_offset[cls], class_cap[cls],
                                book.bid, book.offer, book.bid_valid, book.offer_valid,
                                class_side[cls] ? book.base_sell : book.base_buy, book.tick);
    endfunction

    function automatic bit own_key(input int cls, input int inst);
        return key_model[cls][63] && int'(key_model[cls][30:27]) == inst && key_model[cls][25:24] != 2'd3;
    endfunction

    // every class of a word read on a window or tick change, else the classes whose move test passes
    // A base or tick written with the value it already has still counts as a change of the side.
    function automatic void predict_scan(input int inst, input book_t old_book, input book_t new_book,
                                         input logic [1:0] rescan);
        bit whole;
        bit old_valid;
        bit new_valid;
        int old_value;
        int new_value;
        int level;
        scan_expected[inst] = '0;
        scan_whole[inst] = '0;
        for (int side = 0; side < 2; side++) begin
            whole = rescan[side];
            for (int reference = 0; reference < 3; reference++) begin
                old_valid = model_reference_valid(1'(side), reference, old_book.bid_valid, old_book.offer_valid);
                new_valid = model_reference_valid(1'(side), reference, new_book.bid_valid, new_book.offer_valid);
                old_value = model_reference(1'(side), reference, old_book.bid, old_book.offer, old_book.tick);
                new_value = model_reference(1'(side), reference, new_book.bid, new_book.offer, new_book.tick);
                if (whole || old_valid != new_valid || (new_valid && old_value != new_value)) begin
                    level = model_word_level(new_value, side != 0 ? new_book.base_sell : new_book.base_buy, new_book.tick);
                    for (int cls = 0; cls < 256; cls++) begin
                        if (member[cls] && member_inst[cls] == inst && member_side[cls] == side
                            && member_reference[cls] == reference) begin
                            classes_tested++;
                            tested_by_code[move_state[cls].code]++;
                            if (whole) begin
                                scan_whole[inst][cls] = 1'b1;
                                scan_expected[inst][cls] = 1'b1;
                            end else if (model_moves(move_state[cls], level, new_valid)) begin
                                scan_expected[inst][cls] = 1'b1;
                            end else begin
                                classes_passed_over++;
                                passed_over_by_code[move_state[cls].code]++;
                            end
                        end
                    end
                end
            end
        end
        burst_book[inst] = new_book;
    endfunction

    // a key read by class shift, charged to the burst of the word that holds the class
    task automatic scan_class(input int cls);
        int inst;
        lookups[cls]++;
        classes_scanned++;
        rule(member[cls], "only classes of a bitmap word scanned");
        if (member[cls]) begin
            inst = member_inst[cls];
            rule(burst_busy[inst], "class scanned during its burst");
            rule(!scanned[inst][cls], "class scanned once a burst");
            scanned[inst][cls] = 1'b1;
            if (own_key(cls, inst))
                move_state[cls] = state_of(cls, burst_book[inst]);
        end
    endtask

    function automatic void predict(input int inst, input book_t old_book, input book_t new_book);
        peg_result_t old_result;
        peg_result_t new_result;
        move_t       move;
        for (int cls = 0; cls < 256; cls++) begin
            if (class_live[cls] && class_inst[cls] == inst) begin
                old_result = price_of(cls, old_book);
                new_result = price_of(cls, new_book);
                if ((old_result.in_book != new_result.in_book) ||
                    (old_result.in_book && new_result.in_book &&
                     (old_result.price != new_result.price || old_result.slot != new_result.slot))) begin
                    move.cls = cls;
                    move.inst = inst;
                    move.side = class_side[cls];
                    move.old_in = old_result.in_book;
                    move.old_price = old_result.price;
                    move.new_in = new_result.in_book;
                    move.new_price = new_result.price;
                    move.new_slot = new_result.slot;
                    move.count = class_count[cls];
                    move.qty = class_qty[cls];
                    expected[inst].push_back(move);
                end
            end
        end
    endfunction

    function automatic bit same_move(input move_t a, input move_t b);
        return a.cls == b.cls && a.inst == b.inst && a.side == b.side && a.old_in == b.old_in
               && a.old_price == b.old_price && a.new_in == b.new_in && a.new_price == b.new_price
               && (!a.new_in || a.new_slot == b.new_slot) && a.count == b.count && a.qty == b.qty;
    endfunction

    int bursts_checked = 0;
    int moves_checked = 0;

    function automatic void close_burst(input int inst);
        bit good;
        bit found;
        int idle;
        bursts_checked++;

        // scanned classes against the move test, and no scan without a move outside window changes
        good = scanned[inst] == scan_expected[inst];
        idle = 0;
        for (int cls = 0; cls < 256; cls++) begin
            if (scanned[inst][cls] != scan_expected[inst][cls] && !quiet)
                $display("  class %0d %s", cls, scanned[inst][cls] ? "scanned but gives no move by its move state"
                                                                   : "not scanned though its move state gives a move");
            if (scanned[inst][cls] && !scan_whole[inst][cls] && own_key(cls, inst)) begin
                found = 1'b0;
                for (int c = 0; c < collected[inst].size(); c++)
                    if (collected[inst][c].cls == cls)
                        found = 1'b1;
                if (!found) begin
                    idle++;
                    if (!quiet)
                        $display("  class %0d scanned without a move", cls);
                end
            end
        end
        if (good) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL burst of instrument %0d at %0t: %0d classes scanned, %0d by the move test", inst, $time,
                     $countones(scanned[inst]), $countones(scan_expected[inst]));
        end
        if (idle == 0) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL burst of instrument %0d at %0t: %0d classes scanned without a move", inst, $time, idle);
        end
        scanned[inst] = '0;
        scan_expected[inst] = '0;
        scan_whole[inst] = '0;

        moves_checked += collected[inst].size();
        good = expected[inst].size() == collected[inst].size();
        for (int e = 0; e < expected[inst].size(); e++) begin
            found = 1'b0;
            for (int c = 0; c < collected[inst].size(); c++)
                if (same_move(expected[inst][e], collected[inst][c]))
                    found = 1'b1;
            if (!found) begin
                good = 1'b0;
                if (!quiet)
                    $display("  missing move of class %0d: in %0d price %0d -> in %0d price %0d slot %0d",
                             expected[inst][e].cls, expected[inst][e].old_in, expected[inst][e].old_price,
                             expected[inst][e].new_in, expected[inst][e].new_price, expected[inst][e].new_slot);
            end
        end
        for (int c = 0; c < collected[inst].size(); c++) begin
            found = 1'b0;
            for (int e = 0; e < expected[inst].size(); e++)
                if (same_move(expected[inst][e], collected[inst][c]))
                    found = 1'b1;
            if (!found && !quiet)
                $display("  unexpected move of class %0d: in %0d price %0d -> in %0d price %0d slot %0d",
                         collected[inst][c].cls, collected[inst][c].old_in, collected[inst][c].old_price,
                         collected[inst][c].new_in, collected[inst][c].new_price, collected[inst][c].new_slot);
        end
        if (good) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL burst of instrument %0d at %0t: %0d moves expected, %0d seen", inst, $time,
                     expected[inst].size(), collected[inst].size());
        end
        expected[inst].delete();
        collected[inst].delete();
    endfunction

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endtask

    // rules that hold in every cycle
    int rule_failures = 0;

    task automatic rule(input bit condition, input string name);
        if (!condition) begin
            rule_failures++;
            if (rule_failures < 10)
                $display("FAIL rule %s at %0t", name, $time);
        end
    endtask

    // everything is sampled at the rising edge, before the edge updates the design
    always @(posedge clk) begin
        move_t move;
        book_t book;
        edge_number++;
        if (rst_n && checking) begin
            if (dut.select_now) begin
                snapshot[dut.select_inst] = target[dut.select_inst];
                snapshot_rescan[dut.select_inst] = pending_rescan[dut.select_inst];
                pending_rescan[dut.select_inst] = '0;
            end
            if (dut.start_write) begin
                book.bid = int'(dut.start_new_bid);
                book.offer = int'(dut.start_new_offer);
                book.bid_valid = dut.start_new_bid_valid;
                book.offer_valid = dut.start_new_offer_valid;
                book.base_buy = int'(dut.start_new_base[15:0]);
                book.base_sell = int'(dut.start_new_base[31:16]);
                book.tick = int'(dut.start_new_tick);
                if (book != snapshot[dut.start_inst]) begin
                    failed++;
                    $display("FAIL burst of instrument %0d does not start from the latest accepted update", dut.start_inst);
                end
                predict(int'(dut.start_inst), applied[dut.start_inst], snapshot[dut.start_inst]);
                predict_scan(int'(dut.start_inst), applied[dut.start_inst], snapshot[dut.start_inst],
                             snapshot_rescan[dut.start_inst]);
                applied[dut.start_inst] = snapshot[dut.start_inst];
                bursts_started[dut.start_inst]++;
            end
            if (mv_valid) begin
                move.cls = int'(mv_class);
                move.inst = int'(mv_inst);
                move.side = mv_side;
                move.old_in = mv_old_in;
                move.old_price = int'(mv_old_price);
                move.new_in = mv_new_in;
                move.new_price = int'(mv_new_price);
                move.new_slot = int'(mv_new_slot);
                move.count = int'(mv_count);
                move.qty = int'(mv_qty);
                collected[mv_inst].push_back(move);
                move_log.push_back(move);
                rule(burst_busy[mv_inst], "burst_busy covers every move");
                if (first_move_edge < 0)
                    first_move_edge = edge_number - 1;
                last_move_edge = edge_number - 1;
                move_edges.push_back(edge_number - 1);
            end
            for (int inst = 0; inst < 16; inst++)
                if (busy_before[inst] && !burst_busy[inst])
                    close_burst(inst);
            busy_before = burst_busy;
            if (key_ce && !key_we && !ing_key_gnt)
                scan_class(int'(key_addr));
            rule(st_req == (key_ce && !key_we && !ing_key_gnt) && (!st_req || st_addr == key_addr),
                 "class state read with each key read of a scan");
            if (dut.read_valid[0])
                word_reads[{1'b0, dut.read_addr[5:0]}]++;
            if (dut.read_valid[1])
                word_reads[{1'b1, dut.read_addr[11:6]}]++;
            rule(!(ing_lock_gnt && burst_busy[ing_lock_inst]), "no ingress lock during a burst");
            rule(!(xlock_gnt && burst_busy[xlock_inst]), "no execution lock during a burst");
            rule(!(dut.x_grant_now && dut.pending_any[xlock_inst]), "no execution lock with a pending update");
            rule(!(ing_lock_gnt && xlock_gnt && ing_lock_inst == xlock_inst), "one lock holder");
            rule(!(ing_lock_gnt && dut.select_now && dut.select_inst == ing_lock_inst), "no selection under an ingress lock");
            rule(!(xlock_gnt && dut.select_now && dut.select_inst == xlock_inst), "no selection under an execution lock");
            rule(!(ing_key_gnt && st_req), "ingress key port only in free cycles");
            rule(!(waited_before && !waited_pending && dut.pending_update[waited_inst]),
                 "no update enters the pending slot of a waiting execution's instrument");
        end
        waited_before = xlock_req && !xlock_gnt;
        waited_inst = xlock_inst;
        waited_pending = dut.pending_update[xlock_inst];
        if (held_valid && !(xlock_req && !xlock_gnt && held_word[39:36] == xlock_inst)) begin
            book = target[held_word[39:36]];
            book.bid = int'(held_word[15:0]);
            book.offer = int'(held_word[31:16]);
            book.bid_valid = held_word[32];
            book.offer_valid = held_word[33];
            target[held_word[39:36]] = book;
            held_valid = 1'b0;
        end
        if (bbo_valid && bbo_ready) begin
            if (xlock_req && !xlock_gnt && bbo_data[39:36] == xlock_inst) begin
                held_valid = 1'b1;
                held_word = bbo_data;
                held_takes++;
            end else begin
                book = target[bbo_data[39:36]];
                book.bid = int'(bbo_data[15:0]);
                book.offer = int'(bbo_data[31:16]);
                book.bid_valid = bbo_data[32];
                book.offer_valid = bbo_data[33];
                target[bbo_data[39:36]] = book;
            end
            last_bbo_edge = edge_number;
            void'(bbo_queue.pop_front());
        end
        if (cfg_valid && cfg_ready) begin
            book = target[cfg_inst];
            if (cfg_item)
                book.tick = int'(cfg_value[2:0]);
            else if (cfg_side)
                book.base_sell = int'(cfg_value);
            else
                book.base_buy = int'(cfg_value);
            target[cfg_inst] = book;
            if (cfg_item)
                pending_rescan[cfg_inst] = 2'b11;
            else
                pending_rescan[cfg_inst][cfg_side] = 1'b1;
            void'(cfg_queue.pop_front());
        end
    end

    // update and configuration drivers
    always @(negedge clk) begin
        bbo_valid = bbo_queue.size() != 0;
        bbo_data = bbo_valid ? bbo_queue[0] : 64'd0;
        cfg_valid = cfg_queue.size() != 0;
        if (cfg_valid) begin
            cfg_item = cfg_queue[0][21];
            cfg_side = cfg_queue[0][20];
            cfg_inst = cfg_queue[0][19:16];
            cfg_value = cfg_queue[0][15:0];
        end
    end

    function automatic logic [63:0] update_word(input int inst, input int bid, input int offer,
                                                input bit bid_valid, input bit offer_valid);
        return {24'd0, 4'(inst), 2'd0, offer_valid, bid_valid, 16'(offer), 16'(bid)};
    endfunction

    task automatic send(input int inst, input int bid, input int offer, input bit bid_valid = 1'b1,
                        input bit offer_valid = 1'b1);
        bbo_queue.push_back(update_word(inst, bid, offer, bid_valid, offer_valid));
    endtask

    task automatic set_base(input int inst, input bit side, input int base);
        cfg_queue.push_back({1'b0, side, 4'(inst), 16'(base)});
    endtask

    task automatic set_tick(input int inst, input int tick);
        cfg_queue.push_back({1'b1, 1'b0, 4'(inst), 16'(tick)});
    endtask

    task automatic step();
        @(negedge clk);
        #1;
    endtask

    task automatic wait_quiet();
        int calm;
        calm = 0;
        while (calm < 12) begin
            step();
            if (bbo_queue.size() == 0 && cfg_queue.size() == 0 && burst_busy == 16'd0 && dut.pending_any == 16'd0)
                calm++;
            else
                calm = 0;
        end
    endtask

    // ingress stand-in
    task automatic lock(input int inst);
        ing_lock_req = 1'b1;
        ing_lock_inst = 4'(inst);
        do @(posedge clk); while (!ing_lock_gnt);
        step();
    endtask

    task automatic unlock();
        ing_lock_req = 1'b0;
        step();
    endtask

    task automatic key_write(input int cls, input logic [63:0] word);
        ing_key_req = 1'b1;
        ing_key_we = 1'b1;
        ing_key_addr = 8'(cls);
        ing_key_wdata = word;
        do @(posedge clk); while (!ing_key_gnt);
        key_model[cls] = word;
        step();
        ing_key_req = 1'b0;
        ing_key_we = 1'b0;
    endtask

    task automatic key_read(input int cls, output logic [63:0] word);
        ing_key_req = 1'b1;
        ing_key_we = 1'b0;
        ing_key_addr = 8'(cls);
        do @(posedge clk); while (!ing_key_gnt);
        step();
        ing_key_req = 1'b0;
        word = key_rdata;
    endtask

    task automatic bitmap_set(input int inst, input bit side, input int reference, input int cls, input bit value);
        logic [255:0] word;
        ing_bm_req = 1'b1;
        ing_bm_we = 1'b0;
        ing_bm_side = side;
        ing_bm_addr = {4'(inst), 2'(reference)};
        do @(posedge clk); while (!ing_bm_gnt);
        step();
        word = side ? bm1_rdata : bm0_rdata;
        word[cls] = value;
        ing_bm_we = 1'b1;
        ing_bm_wdata = word;
        do @(posedge clk); while (!ing_bm_gnt);
        member[cls] = value;
        member_inst[cls] = inst;
        member_side[cls] = side;
        member_reference[cls] = reference;
        step();
        ing_bm_req = 1'b0;
        ing_bm_we = 1'b0;
    endtask

    function automatic logic [63:0] key_word(input int inst, input bit side, input int reference, input int offset, input int cap);
        return {1'b1, 32'd0, 4'(inst), side, 2'(reference), 8'(offset), 16'(cap)};
    endfunction

    task automatic add_class(input int cls, input int inst, input bit side, input int reference, input int offset,
                             input int cap, input int count = 1, input int qty = 10);
        rule(!member[cls], "a class number in use is not created again");
        lock(inst);
        key_write(cls, key_word(inst, side, reference, offset, cap));
        bitmap_set(inst, side, reference, cls, 1'b1);
        class_live[cls] = 1'b1;
        class_inst[cls] = inst;
        class_side[cls] = side;
        class_reference[cls] = reference;
        class_offset[cls] = offset;
        class_cap[cls] = cap;
        class_count[cls] = count;
        class_qty[cls] = qty;
        announce(cls, state_of(cls, applied[inst]));
        u_state.u_macro.mem[cls] = {28'd0, 24'(qty), 12'(count)};
        unlock();
    endtask

    // the pulse with which ingress hands over the move state of a new class
    task automatic announce(input int cls, input move_state_t state);
        move_state[cls] = state;
        new_class_valid = 1'b1;
        new_class = 8'(cls);
        new_class_code = 3'(state.code);
        new_class_threshold = 9'(state.threshold);
        step();
        new_class_valid = 1'b0;
        new_class_code = '0;
        new_class_threshold = '0;
    endtask

    // release as ingress does it: the bitmap bit under the lock, then the key
    task automatic release_class(input int cls);
        lock(class_inst[cls]);
        bitmap_set(class_inst[cls], class_side[cls], class_reference[cls], cls, 1'b0);
        unlock();
        key_write(cls, 64'd0);
        class_live[cls] = 1'b0;
    endtask

    function automatic void clear_lookups();
        for (int cls = 0; cls < 256; cls++)
            lookups[cls] = 0;
        for (int word = 0; word < 128; word++)
            word_reads[word] = 0;
    endfunction

    function automatic int reads_of(input int inst, input bit side, input int reference);
        return word_reads[{side, 4'(inst), 2'(reference)}];
    endfunction

    // an instrument whose offer is invalid, so an update of its bid reads one word a side
    task automatic bid_only_book(input int inst, input int classes, input int first_class);
        set_base(inst, 0, 1000);
        send(inst, 1010, 0, 1'b1, 1'b0);
        wait_quiet();
        for (int k = 0; k < classes; k++)
            add_class(first_class + k, inst, 0, 0, -(k % 8), 65535);
    endtask

    // moves of the updates queued so far, and the cycles from the first move to the last
    task automatic span_of_moves(output int moves, output int span);
        clear_moves();
        wait_quiet();
        moves = move_edges.size();
        span = moves == 0 ? 0 : last_move_edge - first_move_edge + 1;
    endtask

    function automatic void clear_moves();
        first_move_edge = -1;
        last_move_edge = -1;
        move_edges.delete();
        move_log.delete();
        clear_lookups();
    endfunction

    function automatic int moves_of(input int cls);
        int total;
        total = 0;
        foreach (move_log[m])
            if (move_log[m].cls == cls)
                total++;
        return total;
    endfunction

    function automatic move_t last_move_of(input int cls);
        move_t found;
        found.cls = -1;
        foreach (move_log[m])
            if (move_log[m].cls == cls)
                found = move_log[m];
        return found;
    endfunction

    task automatic update(input int inst, input int bid, input int offer, input bit bid_valid = 1'b1,
                          input bit offer_valid = 1'b1);
        clear_moves();
        send(inst, bid, offer, bid_valid, offer_valid);
        wait_quiet();
    endtask

    // scenarios

    task automatic reset_model();
        book_t empty;
        empty = '{default: 0};
        for (int inst = 0; inst < 16; inst++) begin
            applied[inst] = empty;
            target[inst] = empty;
            snapshot[inst] = empty;
            expected[inst].delete();
            collected[inst].delete();
            bursts_started[inst] = 0;
        end
        for (int inst = 0; inst < 16; inst++) begin
            scan_expected[inst] = '0;
            scan_whole[inst] = '0;
            scanned[inst] = '0;
            pending_rescan[inst] = '0;
            snapshot_rescan[inst] = '0;
        end
        for (int cls = 0; cls < 256; cls++) begin
            class_live[cls] = 1'b0;
            member[cls] = 1'b0;
            key_model[cls] = '0;
        end
        busy_before = '0;
    endtask

    task automatic start_up(output int cycles);
        rst_n = 1'b1;
        cycles = 0;
        while (!init_done) begin
            step();
            cycles++;
        end
        while (!engine_ready)
            step();
    endtask

    function automatic bit memories_clear();
        bit clear;
        clear = 1'b1;
        for (int address = 0; address < 256; address++)
            if (u_key.u_macro.mem[address] != 64'd0)
                clear = 1'b0;
        for (int address = 0; address < 64; address++)
            if (u_buy_bitmap.u_macro.mem[address] != 256'd0 || u_sell_bitmap.u_macro.mem[address] != 256'd0)
                clear = 1'b0;
        return clear;
    endfunction

    initial begin
        int cycles;
        int latency;
        int held_count;
        int burst_count;
        int lookups_before;
        int moves;
        int reads;
        bit once;
        logic [63:0] word;
        move_t move;

        // garbage in the memories before reset
        for (int address = 0; address < 256; address++)
            u_key.u_macro.mem[address] = {$urandom(), $urandom()};
        for (int address = 0; address < 64; address++) begin
            u_buy_bitmap.u_macro.mem[address] = {8{$urandom()}};
            u_sell_bitmap.u_macro.mem[address] = {8{$urandom()}};
        end
        reset_model();
        repeat (4) step();
        check(!bbo_ready && !cfg_ready, "ready low in reset");

        // initialization clears the class keys and both bitmaps
        start_up(cycles);
        check(cycles >= 256 && cycles <= 258, "initialization takes 256 cycles");
        check(memories_clear(), "keys and bitmaps cleared");
        check(bbo_ready && cfg_ready, "ready after initialization");
        check(ref_bid_valid == 16'd0 && ref_offer_valid == 16'd0 && win_base == 512'd0 && tick_shift == 48'd0,
              "applied values after reset");
        checking = 1'b1;

        // latency of the first move, nothing else running
        set_base(0, 0, 990);
        send(0, 1000, 1010);
        wait_quiet();
        add_class(1, 0, 0, 0, -2, 65535);
        update(0, 1001, 1010);
        latency = first_move_edge - last_bbo_edge;
        $display("class_shift: first move on mv_valid in cycle %0d after the update", latency);
        check(latency <= 8, "first move by cycle 8");
        move = last_move_of(1);
        check(move.cls == 1 && move.old_price == 998 && move.new_price == 999 && move.new_slot == 9, "move of the latency class");

        // back-to-back bursts of four instruments, eight classes each
        for (int inst = 1; inst <= 4; inst++) begin
            set_base(inst, 0, 1980);
            send(inst, 2000, 2010);
        end
        wait_quiet();
        for (int inst = 1; inst <= 4; inst++)
            for (int k = 0; k < 8; k++)
                add_class(16 * inst + k, inst, 0, 0, -k, 65535, k + 1, 100 * k + 7);
        clear_moves();
        for (int inst = 1; inst <= 4; inst++)
            send(inst, 2001, 2010);
        wait_quiet();
        $display("class_shift: %0d moves of 4 bursts in %0d cycles", move_edges.size(), last_move_edge - first_move_edge + 1);
        check(move_edges.size() == 32, "every class of four bursts moved");
        check(last_move_edge - first_move_edge + 1 == 32, "four bursts at one class a cycle without idle cycles");

        // a long burst on instrument 6 for later cases
        set_base(6, 0, 3000);
        set_base(6, 1, 3000);
        send(6, 3010, 3020);
        wait_quiet();
        for (int k = 0; k < 30; k++)
            add_class(160 + k, 6, 1'(k % 2), 0, k / 2 - 7, (k % 2 != 0) ? 0 : 65535);

        // conflation behind an ingress lock: one burst from the applied prices to the latest
        set_base(5, 0, 1000);
        send(5, 1010, 1020);
        wait_quiet();
        add_class(90, 5, 0, 0, 0, 65535);
        add_class(91, 5, 0, 2, 0, 65535);
        add_class(92, 5, 1, 1, 3, 0);
        burst_count = bursts_started[5];
        lock(5);
        clear_moves();
        send(5, 1011, 1021);
        send(5, 1013, 1023);
        send(5, 1015, 1019);
        repeat (20) step();
        check(bursts_started[5] == burst_count && burst_busy[5] == 1'b0, "no burst while ingress holds the lock");
        unlock();
        wait_quiet();
        check(bursts_started[5] == burst_count + 1, "three updates conflated into one burst");
        check(last_move_of(90).old_price == 1010 && last_move_of(90).new_price == 1015, "conflated move from applied to latest");

        // conflation while another instrument scans
        set_base(7, 0, 500);
        send(7, 510, 520);
        wait_quiet();
        add_class(80, 7, 0, 0, 0, 65535);
        add_class(81, 7, 0, 1, -4, 65535);
        burst_count = bursts_started[7];
        clear_moves();
        send(6, 3011, 3021);
        send(7, 511, 521);
        send(7, 512, 522);
        send(7, 513, 523);
        wait_quiet();
        check(bursts_started[7] - burst_count <= 2, "updates during a scan conflate");
        check(last_move_of(80).new_price == 513, "latest update of the instrument applied");

        // the execution lock against updates
        xlock_inst = 4'd8;
        xlock_req = 1'b1;
        #1 check(bbo_ready, "bbo_ready stays high while an execution waits");
        cycles = 0;
        do begin
            @(posedge clk);
            cycles++;
        end while (!xlock_gnt);
        step();
        check(cycles == 2 && bbo_ready, "idle instrument locked at once");
        xlock_req = 1'b0;
        step();

        set_base(8, 0, 700);
        send(8, 710, 720);
        wait_quiet();
        add_class(74, 8, 0, 0, 0, 65535);
        lock(8);
        send(8, 715, 720);
        repeat (3) step();
        xlock_inst = 4'd8;
        xlock_req = 1'b1;
        send(9, 100, 200);
        send(8, 716, 720);
        send(8, 717, 720);
        repeat (10) step();
        check(bbo_queue.size() == 0 && !xlock_gnt, "updates accepted while the execution waits");
        check(held_valid && held_word[15:0] == 16'd717 && target[8].bid == 715 && target[9].bid == 100,
              "updates of the waiting instrument held apart and conflated");
        unlock();
        do @(posedge clk); while (!xlock_gnt);
        check(applied[8].bid == 715, "pending update applied before the execution");
        repeat (3) step();
        check(!held_valid && target[8].bid == 717, "held update pending once the execution holds its lock");
        send(8, 718, 720);
        repeat (20) step();
        check(applied[8].bid == 715 && burst_busy[8] == 1'b0, "no burst of a locked instrument");
        xlock_req = 1'b0;
        wait_quiet();
        check(applied[8].bid == 718, "update after the execution applied after its release");

        // an update and an execution of one instrument in one cycle: the update first
        send(8, 717, 720);
        @(negedge clk);
        while (bbo_queue.size() != 0)
            @(negedge clk);
        xlock_req = 1'b1;
        step();
        do @(posedge clk); while (!xlock_gnt);
        check(applied[8].bid == 717 && burst_busy[8] == 1'b0, "update of the same cycle applied before the execution");
        step();
        xlock_req = 1'b0;
        wait_quiet();

        // the ingress lock waits for a running burst
        clear_moves();
        send(6, 3012, 3022);
        while (!burst_busy[6])
            step();
        lock(6);
        check(moves_of(160) == 1 && burst_busy[6] == 1'b0, "ingress lock granted after the burst");
        unlock();

        // a waiting burst goes between two ingress locks
        lock(9);
        burst_count = bursts_started[9];
        send(9, 101, 201);
        repeat (5) step();
        unlock();
        lock(9);
        check(bursts_started[9] == burst_count + 1, "burst runs between two ingress locks");
        unlock();
        wait_quiet();

        // ingress and execution ask for one instrument at once
        for (int round = 0; round < 2; round++) begin
            ing_lock_inst = 4'd10;
            xlock_inst = 4'd10;
            ing_lock_req = 1'b1;
            xlock_req = 1'b1;
            @(posedge clk);
            @(posedge clk);
            check(ing_lock_gnt ^ xlock_gnt, "one of two requesters granted");
            step();
            if (ing_lock_gnt) begin
                ing_lock_req = 1'b0;
                do @(posedge clk); while (!xlock_gnt);
                check(1'b1, "execution granted after ingress");
                step();
                xlock_req = 1'b0;
            end else begin
                xlock_req = 1'b0;
                do @(posedge clk); while (!ing_lock_gnt);
                check(1'b1, "ingress granted after the execution");
                step();
                ing_lock_req = 1'b0;
            end
            step();
        end

        // at-cap masking of a buy class and a sell class
        set_base(11, 0, 990);
        set_base(11, 1, 990);
        send(11, 1000, 1020);
        wait_quiet();
        add_class(100, 11, 0, 0, 0, 1005);
        add_class(101, 11, 1, 0, 0, 1015);
        update(11, 1010, 1020);
        check(moves_of(100) == 1 && last_move_of(100).new_price == 1005, "buy class reaches its cap");
        update(11, 1020, 1020);
        check(lookups[100] == 0 && moves_of(100) == 0, "buy class at cap masked when the bid rises");
        update(11, 1003, 1020);
        check(moves_of(100) == 1 && last_move_of(100).new_price == 1003, "buy class leaves its cap when the bid falls");
        update(11, 1008, 1020);
        update(11, 1006, 1020);
        check(lookups[100] == 0 && moves_of(100) == 0, "buy class at cap not read when the bid falls but stays above the cap");
        update(11, 1006, 1012);
        check(moves_of(101) == 1 && last_move_of(101).new_price == 1015, "sell class reaches its cap");
        update(11, 1006, 1000);
        check(lookups[101] == 0 && moves_of(101) == 0, "sell class at cap masked when the offer falls");
        update(11, 1006, 1030);
        check(moves_of(101) == 1 && last_move_of(101).new_price == 1030, "sell class leaves its cap when the offer rises");
        update(11, 1020, 1030);
        clear_moves();
        set_base(11, 0, 1000);
        wait_quiet();
        check(lookups[100] == 1 && last_move_of(100).new_price == 1005 && last_move_of(100).new_slot == 5,
              "class at cap rescanned on a base change");
        lock(11);
        clear_moves();
        send(11, 1030, 1030);
        set_base(11, 0, 995);
        repeat (4) step();
        unlock();
        wait_quiet();
        check(bursts_started[11] > 0 && last_move_of(100).new_price == 1005 && last_move_of(100).new_slot == 10,
              "class at cap not masked when its bid rises with a base change");

        // midpoint rounding, down for buy classes and up for sell classes
        set_tick(12, 2);
        set_base(12, 0, 960);
        set_base(12, 1, 960);
        send(12, 1000, 1016);
        wait_quiet();
        add_class(110, 12, 0, 2, 0, 65535);
        add_class(111, 12, 1, 2, 0, 0);
        update(12, 1001, 1010);
        check(last_move_of(110).new_price == 1004 && moves_of(111) == 0 && lookups[111] == 0,
              "buy midpoint rounds down, sell midpoint unchanged and not read");
        update(12, 1003, 1010);
        check(lookups[110] == 0 && lookups[111] == 0, "rounded midpoints unchanged, no word read");
        update(12, 1003, 1014);
        check(last_move_of(110).new_price == 1008 && last_move_of(111).new_price == 1012, "midpoints of 2017 over a tick of 4");

        // missing best prices park the classes that use them
        set_base(13, 0, 990);
        set_base(13, 1, 990);
        send(13, 1000, 1010);
        wait_quiet();
        add_class(120, 13, 0, 0, 0, 65535);
        add_class(121, 13, 1, 0, 0, 0);
        add_class(122, 13, 0, 2, 0, 65535);
        add_class(123, 13, 1, 1, 5, 0);
        update(13, 1000, 1010, 1'b0, 1'b1);
        move = last_move_of(120);
        check(move.old_in && !move.new_in && move.new_price == 0 && moves_of(122) == 1 && moves_of(123) == 1
              && moves_of(121) == 0, "invalid bid parks its classes");
        update(13, 1000, 1010, 1'b0, 1'b0);
        check(moves_of(121) == 1 && moves_of(120) == 0 && lookups[120] == 0 && lookups[122] == 0,
              "classes parked before and after give nothing");
        update(13, 1002, 1012);
        move = last_move_of(120);
        check(!move.old_in && move.old_price == 0 && move.new_in && move.new_price == 1002 && move_log.size() == 4,
              "classes return when the prices are valid again");

        // window base changes reprice one side
        set_base(14, 0, 1000);
        set_base(14, 1, 1000);
        send(14, 1010, 1020);
        wait_quiet();
        add_class(130, 14, 0, 0, 0, 65535);
        add_class(131, 14, 0, 0, -12, 65535);
        add_class(132, 14, 0, 0, 21, 65535);
        add_class(133, 14, 1, 0, 0, 0);
        clear_moves();
        set_base(14, 0, 997);
        wait_quiet();
        move = last_move_of(130);
        check(move.old_price == 1010 && move.new_price == 1010 && move.new_slot == 13, "base change moves the slot");
        check(last_move_of(131).new_in && !last_move_of(132).new_in, "base change moves classes in and out of the window");
        check(lookups[133] == 0 && moves_of(133) == 0, "other side untouched by a base change");
        clear_moves();
        set_base(14, 1, 1019);
        wait_quiet();
        check(moves_of(133) == 1 && last_move_of(133).new_slot == 1 && move_log.size() == 1, "sell base change");

        // invalid keys and keys of another instrument are skipped
        set_base(15, 0, 490);
        send(15, 500, 510);
        wait_quiet();
        add_class(142, 15, 0, 0, 0, 65535);
        // code 4 makes the move test pass these two on every read of their word, so the key check is reached
        lock(15);
        bitmap_set(15, 0, 0, 140, 1'b1);
        key_write(141, key_word(3, 0, 0, 0, 65535));
        bitmap_set(15, 0, 0, 141, 1'b1);
        announce(140, '{code: 4, threshold: 0});
        announce(141, '{code: 4, threshold: 0});
        unlock();
        update(15, 501, 510);
        check(lookups[140] == 1 && lookups[141] == 1 && moves_of(140) == 0 && moves_of(141) == 0 && moves_of(142) == 1,
              "invalid and foreign keys skipped");

        // no new class while the delta fifo is short of space
        clear_moves();
        send(6, 3013, 3023);
        while (move_log.size() == 0)
            step();
        delta_space = 1'b0;
        step();
        step();
        lookups_before = 0;
        for (int cls = 0; cls < 256; cls++)
            lookups_before += lookups[cls];
        repeat (20) step();
        cycles = 0;
        for (int cls = 0; cls < 256; cls++)
            cycles += lookups[cls];
        check(cycles == lookups_before && burst_busy[6], "no lookups while delta_space is low");
        delta_space = 1'b1;
        wait_quiet();
        check(moves_of(175) == 1, "burst completes after delta_space returns");

        // ingress reads a key between the lookups of a burst
        send(6, 3014, 3024);
        while (!burst_busy[6])
            step();
        key_read(133, word);
        check(word == key_word(14, 1, 0, 0, 0), "ingress key read during a burst");
        wait_quiet();

        // classes near their caps and outside the window, so that the random run meets every kind of move state
        add_class(190, 6, 0, 0, 2, 3012);
        add_class(191, 6, 0, 0, -30, 65535);
        add_class(192, 6, 0, 0, 25, 65535);
        add_class(193, 6, 0, 1, -30, 3000);
        add_class(194, 6, 0, 2, 0, 2990);
        add_class(195, 6, 1, 0, -3, 3018);
        add_class(196, 6, 1, 0, 30, 3005);
        add_class(197, 6, 1, 1, -35, 0);
        add_class(198, 6, 1, 2, 0, 3050);
        add_class(199, 6, 1, 0, 0, 3000);

        // random traffic with locks, executions and back-pressure
        burst_count = bursts_checked;
        cycles = moves_checked;
        random_traffic(6000);
        $display("class_shift: random run checked %0d bursts with %0d moves", bursts_checked - burst_count, moves_checked - cycles);
        check(rule_failures == 0, "cycle rules held");

        // reset in mid-burst clears the engine
        send(6, 3020, 3030);
        while (!burst_busy[6])
            step();
        repeat (5) step();
        checking = 1'b0;
        rst_n = 1'b0;
        #1 check(!bbo_ready && !cfg_ready, "ready falls at reset assertion");
        repeat (4) step();
        bbo_queue.delete();
        cfg_queue.delete();
        reset_model();
        send(2, 42, 43);
        start_up(cycles);
        check(memories_clear() && ref_bid_valid == 16'd0 && win_base == 512'd0 && burst_busy == 16'd0,
              "reset in mid-burst clears the engine");
        checking = 1'b1;
        cycles = edge_number;
        wait_quiet();
        check(applied[2].bid == 42 && ref_bid[47:32] == 16'd42, "update in the first ready cycle accepted");

        // bursts of one to three classes on eight instruments follow with no idle cycle
        for (int inst = 0; inst < 8; inst++)
            bid_only_book(inst, 1 + inst % 3, 8 * inst);
        clear_moves();
        for (int inst = 0; inst < 8; inst++)
            send(inst, 1011, 0, 1'b1, 1'b0);
        wait_quiet();
        moves = move_edges.size();
        cycles = last_move_edge - first_move_edge + 1;
        $display("class_shift: %0d moves of 8 short bursts in %0d cycles", moves, cycles);
        check(moves == 15 && cycles == 15, "short bursts back to back without idle cycles");
        check(reads_of(0, 0, 0) == 1 && reads_of(0, 1, 1) == 0 && reads_of(0, 0, 2) == 0 && reads_of(0, 1, 0) == 0,
              "a bid that moves beside an invalid offer reads only the buy word that holds its classes");

        // the same bursts queued while delta_space is low, then released at once
        delta_space = 1'b0;
        clear_moves();
        for (int inst = 0; inst < 8; inst++)
            send(inst, 1012, 0, 1'b1, 1'b0);
        repeat (30) step();
        check(move_log.size() == 0, "no class while delta_space is low");
        delta_space = 1'b1;
        wait_quiet();
        moves = move_edges.size();
        cycles = last_move_edge - first_move_edge + 1;
        check(moves == 15 && cycles == 15, "queued short bursts drain at one class a cycle");

        // bursts whose words are empty take no scan cycle
        for (int inst = 8; inst < 11; inst++) begin
            set_base(inst, 0, 1000);
            send(inst, 1010, 0, 1'b1, 1'b0);
        end
        wait_quiet();
        clear_moves();
        send(2, 1013, 0, 1'b1, 1'b0);
        send(8, 1011, 0, 1'b1, 1'b0);
        send(5, 1013, 0, 1'b1, 1'b0);
        send(9, 1011, 0, 1'b1, 1'b0);
        send(1, 1013, 0, 1'b1, 1'b0);
        send(10, 1011, 0, 1'b1, 1'b0);
        send(7, 1013, 0, 1'b1, 1'b0);
        wait_quiet();
        moves = move_edges.size();
        cycles = last_move_edge - first_move_edge + 1;
        $display("class_shift: %0d moves around three empty bursts in %0d cycles", moves, cycles);
        check(moves == 10 && cycles == 10, "empty bursts between short ones cost no cycle");

        // a long burst followed by one-class bursts
        bid_only_book(11, 20, 100);
        for (int inst = 12; inst < 16; inst++)
            bid_only_book(inst, 1, 130 + inst);
        clear_moves();
        send(11, 1011, 0, 1'b1, 1'b0);
        for (int inst = 12; inst < 16; inst++)
            send(inst, 1011, 0, 1'b1, 1'b0);
        send(0, 1014, 0, 1'b1, 1'b0);
        send(3, 1014, 0, 1'b1, 1'b0);
        send(6, 1014, 0, 1'b1, 1'b0);
        wait_quiet();
        moves = move_edges.size();
        cycles = last_move_edge - first_move_edge + 1;
        $display("class_shift: %0d moves of a long burst and seven short ones in %0d cycles", moves, cycles);
        check(moves == 27 && cycles == 27, "one-class bursts follow a long burst without idle cycles");

        // a value that changes while it is invalid reads nothing
        clear_moves();
        send(11, 1011, 5, 1'b1, 1'b0);
        wait_quiet();
        check(reads_of(11, 0, 1) == 0 && reads_of(11, 1, 0) == 0 && reads_of(11, 0, 2) == 0 && reads_of(11, 1, 2) == 0
              && bursts_started[11] > 0, "an offer that moves while invalid reads no word");
        clear_moves();
        send(11, 1011, 9, 1'b0, 1'b0);
        wait_quiet();
        check(reads_of(11, 0, 0) == 1 && reads_of(11, 1, 1) == 0 && moves_of(100) == 1, "a bid made invalid reads the word that holds its classes");
        clear_moves();
        send(11, 1017, 9, 1'b0, 1'b0);
        wait_quiet();
        check(reads_of(11, 0, 0) == 0 && reads_of(11, 1, 1) == 0 && lookups[100] == 0, "a bid that moves while invalid reads no word");
        send(11, 1011, 0, 1'b1, 1'b0);
        wait_quiet();

        // a class created at its cap is left out at once when its reference moves further
        set_base(8, 1, 1000);
        send(8, 1010, 1020);
        wait_quiet();
        add_class(200, 8, 0, 0, 0, 1005);
        add_class(201, 8, 1, 0, 0, 1015);
        update(8, 1012, 1020);
        check(lookups[200] == 0 && moves_of(200) == 0, "new class at its cap not scanned when the bid rises");
        update(8, 1012, 1030);
        check(moves_of(201) == 1 && last_move_of(201).new_price == 1030, "new class off its cap moves");
        update(8, 1004, 1030);
        check(lookups[200] == 1 && moves_of(200) == 1 && last_move_of(200).new_price == 1004,
              "new class leaves its cap when the bid falls below it");

        // classes held at their cap are left out of their word, so a class beside them moves at once
        set_base(9, 1, 990);
        send(9, 1000, 1004);
        wait_quiet();
        for (int k = 0; k < 5; k++)
            add_class(210 + k, 9, 1, 0, -k, 1010);
        add_class(220, 9, 1, 2, 2, 0);
        add_class(221, 9, 1, 0, 8, 0);
        update(9, 1001, 1005);
        check(moves_of(220) == 1 && moves_of(221) == 1 && move_log.size() == 2, "capped sell classes stay at their cap");
        check(lookups[210] + lookups[211] + lookups[212] + lookups[213] + lookups[214] == 0,
              "sell classes held at their cap not scanned");
        latency = first_move_edge - last_bbo_edge;
        $display("class_shift: first move in cycle %0d behind five classes at their cap in its word", latency);
        check(move_log[0].cls == 221 && latency <= 8, "class off its cap moved ahead of capped classes of its word");

        set_base(10, 1, 990);
        send(10, 1000, 1004);
        wait_quiet();
        for (int k = 0; k < 5; k++)
            add_class(230 + k, 10, 1, 0, -k, 1010);
        add_class(235, 10, 1, 2, 2, 0);
        update(10, 1001, 1005);
        latency = first_move_edge - last_bbo_edge;
        $display("class_shift: first move in cycle %0d from the third word, behind five classes at their cap", latency);
        check(move_log.size() == 1 && move_log[0].cls == 235 && latency <= 10,
              "class off its cap in a later word moved without waiting for capped classes");

        // an update, an execution and an update of one instrument in consecutive cycles
        send(11, 1012, 0, 1'b1, 1'b0);
        @(negedge clk);
        while (bbo_queue.size() != 0)
            @(negedge clk);
        @(negedge clk);
        xlock_inst = 4'd11;
        xlock_req = 1'b1;
        held_count = held_takes;
        send(11, 1013, 0, 1'b1, 1'b0);
        #1 check(bbo_ready, "bbo_ready high in the cycle after the execution is accepted");
        do @(posedge clk); while (!xlock_gnt);
        check(applied[11].bid == 1012, "execution granted after the first update, before the second");
        repeat (20) step();
        check(held_takes == held_count + 1 && target[11].bid == 1013 && !held_valid,
              "second update held, then pending once the execution holds its lock");
        check(applied[11].bid == 1012 && burst_busy[11] == 1'b0, "no burst while the execution holds the lock");
        xlock_req = 1'b0;
        wait_quiet();
        check(applied[11].bid == 1013, "second update applied after the execution");

        // parked classes below and above the window stay out of the scan while one enters
        set_base(13, 1, 1000);
        wait_quiet();
        for (int k = 0; k < 12; k++)
            add_class(60 + k, 13, 0, 0, -20 - k, 65535);
        for (int k = 0; k < 4; k++)
            add_class(72 + k, 13, 0, 0, 30 + k, 65535);
        add_class(76, 13, 0, 0, -15, 65535);
        add_class(77, 13, 0, 0, 0, 990);
        add_class(78, 13, 0, 0, -40, 1020);
        add_class(79, 13, 1, 1, 40, 1010);
        add_class(80, 13, 1, 1, -30, 0);
        update(13, 1017, 0, 1'b1, 1'b0);
        reads = 0;
        for (int cls = 60; cls <= 80; cls++)
            if (cls != 76)
                reads += lookups[cls];
        latency = first_move_edge - last_bbo_edge;
        $display("class_shift: first move in cycle %0d behind twelve parked classes of its word", latency);
        check(reads == 0 && moves_of(76) == 1 && last_move_of(76).new_in && moves_of(143) == 1 && move_log.size() == 2,
              "parked classes not scanned while one enters the window");
        check(move_log[0].cls == 76 && latency <= 8, "entering class moved by cycle 8 behind parked classes");

        // a window base change scans every class of its side once, and the states it writes hold afterwards
        clear_moves();
        set_base(13, 0, 980);
        wait_quiet();
        once = lookups[143] == 1;
        for (int cls = 60; cls <= 78; cls++)
            once &= lookups[cls] == 1;
        check(once && lookups[79] == 0 && lookups[80] == 0, "base change scans every class of its side once");
        check(move_log.size() == 15 && last_move_of(60).new_in && last_move_of(77).new_price == 990
              && !last_move_of(143).new_in && moves_of(72) == 0 && moves_of(78) == 0,
              "base change moves classes into and out of the window");
        update(13, 1018, 0, 1'b1, 1'b0);
        reads = lookups[143] + lookups[77] + lookups[78] + lookups[79] + lookups[80];
        for (int cls = 72; cls < 76; cls++)
            reads += lookups[cls];
        check(reads == 0 && move_log.size() == 13 && moves_of(60) == 1 && moves_of(76) == 1,
              "states written in the base change keep parked and capped classes out of the next scan");

        // classes held at their cap on both sides, and the two that leave it
        set_base(14, 1, 1000);
        wait_quiet();
        add_class(81, 14, 0, 0, 0, 1005);
        add_class(82, 14, 0, 0, 5, 1012);
        add_class(83, 14, 1, 1, 0, 1020);
        add_class(84, 14, 1, 1, -3, 1015);
        update(14, 1017, 0, 1'b1, 1'b0);
        check(lookups[81] + lookups[82] + lookups[83] + lookups[84] == 0 && move_log.size() == 1 && moves_of(144) == 1,
              "buy and sell classes at their cap not scanned while the bid moves further past them");
        update(14, 1019, 0, 1'b1, 1'b0);
        check(lookups[84] == 1 && last_move_of(84).new_price == 1016 && lookups[81] + lookups[82] + lookups[83] == 0
              && move_log.size() == 2, "sell class scanned when the bid takes it off its cap");
        update(14, 1006, 0, 1'b1, 1'b0);
        check(last_move_of(82).new_price == 1011 && last_move_of(84).new_price == 1015 && lookups[81] + lookups[83] == 0
              && move_log.size() == 3, "buy class scanned when the bid falls below its cap, held classes not");
        update(14, 1017, 0, 1'b1, 1'b0);
        check(last_move_of(82).new_price == 1012 && lookups[84] == 0 && move_log.size() == 2,
              "sell class back at its cap held by the state its scan wrote");
        update(14, 1019, 0, 1'b1, 1'b0);
        check(last_move_of(84).new_price == 1016 && lookups[82] == 0 && move_log.size() == 2,
              "buy class back at its cap held, sell class leaves its cap again");

        // released class numbers leave the scan and are taken again by new classes
        for (int cls = 230; cls < 236; cls++)
            release_class(cls);
        update(10, 1002, 1008);
        reads = 0;
        for (int cls = 230; cls < 236; cls++)
            reads += lookups[cls];
        check(reads == 0 && move_log.size() == 0 && reads_of(10, 1, 0) == 0 && reads_of(10, 1, 2) == 0,
              "released classes no longer scanned");
        clear_moves();
        set_tick(10, 2);
        wait_quiet();
        reads = 0;
        for (int word = 0; word < 128; word++)
            reads += word_reads[word];
        check(applied[10].tick == 2 && tick_shift[32:30] == 3'd2 && reads == 0,
              "tick change of an instrument without classes reads no word");

        // a sell class at 65535 under a tick of 4 leaves it only one level below its limit's level
        set_base(10, 1, 65420);
        send(10, 0, 65500, 1'b0, 1'b1);
        wait_quiet();
        add_class(230, 10, 1, 0, 10, 65420);
        add_class(231, 10, 1, 0, 0, 65420);
        update(10, 0, 65496, 1'b0, 1'b1);
        check(lookups[230] == 0 && moves_of(231) == 1,
              "sell class at 65535 not scanned while its unclamped price stays above");
        update(10, 0, 65492, 1'b0, 1'b1);
        move = last_move_of(230);
        check(move.old_price == 65535 && move.new_price == 65532 && move.new_slot == 28, "sell class leaves 65535");
        update(10, 0, 65500, 1'b0, 1'b1);
        check(last_move_of(230).new_price == 65535, "sell class returns to 65535");
        update(10, 0, 65496, 1'b0, 1'b1);
        check(lookups[230] == 0, "state written in the scan holds the sell class at 65535");
        update(10, 0, 65492, 1'b0, 1'b1);
        check(last_move_of(230).new_price == 65532, "state written in the scan lets the sell class leave 65535");

        // a sell class capped at 65535 has one price, so only its reference's validity moves it
        set_base(15, 1, 65520);
        send(15, 1011, 65530);
        wait_quiet();
        add_class(245, 15, 1, 0, 0, 65535);
        update(15, 1011, 65500);
        check(lookups[245] == 0 && moves_of(245) == 0, "sell class fixed at 65535 not scanned when its offer moves");
        update(15, 1011, 65500, 1'b1, 1'b0);
        check(lookups[245] == 1 && moves_of(245) == 1 && !last_move_of(245).new_in,
              "fixed sell class parked when its offer is invalid");
        update(15, 1011, 65510);
        check(moves_of(245) == 1 && last_move_of(245).new_in && last_move_of(245).new_slot == 15,
              "fixed sell class back in the book when its offer returns");

        // reference levels far outside the window, kept at -256 and 255, still move classes off their caps
        set_base(12, 1, 1000);
        wait_quiet();
        add_class(246, 12, 0, 0, 0, 1005);
        add_class(247, 12, 1, 1, 0, 1020);
        update(12, 1400, 0, 1'b1, 1'b0);
        check(lookups[246] == 0 && moves_of(247) == 1 && !last_move_of(247).new_in && last_move_of(247).new_price == 1400,
              "bid 400 levels up leaves the buy class at its cap and takes the sell class off its cap");
        update(12, 100, 0, 1'b1, 1'b0);
        check(moves_of(246) == 1 && last_move_of(246).new_price == 100 && !last_move_of(246).new_in
              && moves_of(247) == 1 && last_move_of(247).new_price == 1020 && last_move_of(247).new_in,
              "bid 900 levels down takes the buy class off its cap and the sell class back to its cap");

        check(rule_failures == 0, "cycle rules held in the later cases");
        $display("class_shift: %0d updates held for a waiting execution", held_takes);
        $display("class_shift: %0d classes of read words tested, %0d left out by the move test, %0d scanned",
                 classes_tested, classes_passed_over, classes_scanned);
        for (int code = 0; code < 8; code++)
            $display("class_shift: code %0d tested %0d times, left out %0d", code, tested_by_code[code],
                     passed_over_by_code[code]);

        $display("%0d passed, %0d failed", passed, failed + rule_failures);
        $finish;
    end

    // background requesters for the random run
    bit random_running = 1'b0;

    task automatic random_ingress();
        int inst;
        logic [63:0] word;
        int cls;
        while (random_running) begin
            repeat ($urandom_range(30)) step();
            inst = $urandom_range(15);
            ing_lock_inst = 4'(inst);
            ing_lock_req = 1'b1;
            do @(posedge clk); while (!ing_lock_gnt && random_running);
            step();
            cls = 160 + $urandom_range(29);
            if ($urandom_range(1) != 0) begin
                key_read(cls, word);
                rule(word == key_word(6, 1'(cls % 2), 0, (cls - 160) / 2 - 7, (cls % 2 != 0) ? 0 : 65535), "ingress key read");
            end
            repeat ($urandom_range(12)) step();
            ing_lock_req = 1'b0;
            step();
        end
    endtask

    task automatic random_execution();
        while (random_running) begin
            repeat ($urandom_range(40)) step();
            xlock_inst = 4'($urandom_range(15));
            xlock_req = 1'b1;
            do @(posedge clk); while (!xlock_gnt && random_running);
            step();
            repeat ($urandom_range(10)) step();
            xlock_req = 1'b0;
            step();
        end
    endtask

    // prices and bases are multiples of the tick, and ingress refuses a tick change while a class is left
    function automatic int on_tick(input int inst, input int price);
        return price & ~((1 << target[inst].tick) - 1);
    endfunction

    function automatic bit holds_class(input int inst);
        for (int cls = 0; cls < 256; cls++)
            if (member[cls] && member_inst[cls] == inst)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic random_traffic(input int length);
        int inst;
        int centre [16];
        for (inst = 0; inst < 16; inst++)
            centre[inst] = applied[inst].bid;
        centre[6] = 3010;
        random_running = 1'b1;
        fork
            random_ingress();
            random_execution();
        join_none
        repeat (length) begin
            step();
            if ($urandom_range(3) == 0 && bbo_queue.size() < 4) begin
                inst = $urandom_range(15);
                send(inst, on_tick(inst, centre[inst] + $urandom_range(24) - 12),
                     on_tick(inst, centre[inst] + 10 + $urandom_range(24) - 12),
                     $urandom_range(9) != 0, $urandom_range(9) != 0);
            end
            if ($urandom_range(60) == 0 && cfg_queue.size() < 2) begin
                inst = $urandom_range(15);
                if ($urandom_range(5) != 0)
                    set_base(inst, 1'($urandom_range(1)), on_tick(inst, centre[inst] - 16 + $urandom_range(20)));
                else if (!holds_class(inst))
                    set_tick(inst, $urandom_range(2));
            end
            if ($urandom_range(15) == 0)
                delta_space = ~delta_space;
        end
        delta_space = 1'b1;
        random_running = 1'b0;
        repeat (60) step();
        ing_lock_req = 1'b0;
        xlock_req = 1'b0;
        wait_quiet();
    endtask

endmodule

`timescale 1ns/1ps

module merge_engine_tb;

    parameter MERGE_ENGINES = 8;
    parameter RANDOM_JOBS = 3000;
    parameter SHUFFLED_JOBS = 1500;
    parameter SEED = 1;

    localparam NUM_CLASSES = 12;
    localparam NUM_LEVELS = 6;
    localparam NUM_LISTS = NUM_LEVELS + NUM_CLASSES;

    localparam APPEND = 0;
    localparam CANCEL = 1;
    localparam CONSUME = 2;
    localparam RELINK = 3;

    // cancel choices
    localparam PICK_HEAD = 0;
    localparam PICK_MIDDLE = 1;
    localparam PICK_TAIL = 2;
    localparam PICK_MISSING = 3;
    localparam PICK_OTHER_CLASS = 4;
    localparam PICK_ANY = 5;

    // consume choices
    localparam FILL_PARTIAL = 0;
    localparam FILL_EXACT = 1;
    localparam FILL_SEVERAL = 2;
    localparam FILL_EXHAUST = 3;
    localparam FILL_ANY = 4;

    localparam PARKED = -1;
    localparam AUTO = -1;

    typedef struct {
        int kind;
        int class_index;
        int list;
        int choice;
        int stamp;
        int quantity;
    } request_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // engine ports
    logic [MERGE_ENGINES-1:0] job_valid;
    wire  [MERGE_ENGINES-1:0] job_ready;
    logic [1:0]               job_kind [MERGE_ENGINES];
    logic [7:0]               job_class [MERGE_ENGINES];
    logic [10:0]              job_record [MERGE_ENGINES];
    logic [31:0]              job_stamp [MERGE_ENGINES];
    logic [12:0]              job_qty [MERGE_ENGINES];
    logic [57:0]              job_src [MERGE_ENGINES];
    logic [MERGE_ENGINES-1:0] job_src_parked;
    logic [57:0]              job_dst [MERGE_ENGINES];
    logic [MERGE_ENGINES-1:0] job_dst_parked;
    wire  [MERGE_ENGINES-1:0] done_valid;
    logic [MERGE_ENGINES-1:0] done_ready;
    wire  [57:0]              done_src [MERGE_ENGINES];
    wire  [57:0]              done_dst [MERGE_ENGINES];
    wire  [MERGE_ENGINES-1:0] done_found;
    wire  [12:0]              done_qty [MERGE_ENGINES];
    wire  [11:0]              done_count [MERGE_ENGINES];
    wire  [23:0]              done_total [MERGE_ENGINES];
    wire  [MERGE_ENGINES-1:0] ev_valid;
    logic [MERGE_ENGINES-1:0] ev_ready;
    wire  [7:0]               ev_class [MERGE_ENGINES];
    wire  [10:0]              ev_record [MERGE_ENGINES];
    wire  [12:0]              ev_fill [MERGE_ENGINES];
    wire  [12:0]              ev_left [MERGE_ENGINES];
    wire  [31:0]              ev_stamp [MERGE_ENGINES];
    wire  [MERGE_ENGINES-1:0] pop_valid;
    wire  [10:0]              pop_next [MERGE_ENGINES];
    wire  [MERGE_ENGINES-1:0] push_req;
    wire  [10:0]              push_record [MERGE_ENGINES];
    logic [MERGE_ENGINES-1:0] push_gnt;
    logic [10:0]              push_head;
    wire  [MERGE_ENGINES-1:0] push_done;

    // crossbar and banks
    wire [MERGE_ENGINES-1:0]    ob_req;
    wire [MERGE_ENGINES-1:0]    ob_we;
    wire [11*MERGE_ENGINES-1:0] ob_record;
    wire [64*MERGE_ENGINES-1:0] ob_wdata;
    wire [MERGE_ENGINES-1:0]    ob_gnt;
    wire [64*MERGE_ENGINES-1:0] ob_rdata;
    wire [7:0]                  bank_ce;
    wire [7:0]                  bank_we;
    wire [63:0]                 bank_addr;
    wire [511:0]                bank_wdata;
    wire [511:0]                bank_rdata;
    wire                        init_done;


    genvar engine;
    genvar bank;

    generate
        for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin : g_engine
            merge_engine u_engine (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (1'b0),
                .job_valid      (job_valid[engine]),
                .job_ready      (job_ready[engine]),
                .job_kind       (job_kind[engine]),
                .job_class      (job_class[engine]),
                .job_record     (job_record[engine]),
                .job_stamp      (job_stamp[engine]),
                .job_qty        (job_qty[engine]),
                .job_src        (job_src[engine]),
                .job_src_parked (job_src_parked[engine]),
                .job_dst        (job_dst[engine]),
                .job_dst_parked (job_dst_parked[engine]),
                .done_valid     (done_valid[engine]),
                .done_ready     (done_ready[engine]),
                .done_src       (done_src[engine]),
                .done_dst       (done_dst[engine]),
                .done_found     (done_found[engine]),
                .done_qty       (done_qty[engine]),
                .done_count     (done_count[engine]),
                .done_total     (done_total[engine]),
                .ev_valid       (ev_valid[engine]),
                .ev_ready       (ev_ready[engine]),
                .ev_class       (ev_class[engine]),
                .ev_record      (ev_record[engine]),
                .ev_fill        (ev_fill[engine]),
                .ev_left        (ev_left[engine]),
                .ev_stamp       (ev_stamp[engine]),
                .pop_valid      (pop_valid[engine]),
                .pop_next       (pop_next[engine]),
                .push_req       (push_req[engine]),
                .push_record    (push_record[engine]),
                .push_gnt       (push_gnt[engine]),
                .push_head      (push_head),
                .push_done      (push_done[engine]),
                .ob_req         (ob_req[engine]),
                .ob_we          (ob_we[engine]),
                .ob_record      (ob_record[11*engine +: 11]),
                .ob_wdata       (ob_wdata[64*engine +: 64]),
                .ob_gnt         (ob_gnt[engine]),
                .ob_rdata       (ob_rdata[64*engine +: 64])
            );
        end

        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            sram_256x64 u_bank (
                .clk   (clk),
                .ce    (bank_ce[bank]),
                .we    (bank_we[bank]),
                .addr  (bank_addr[8*bank +: 8]),
                .wdata (bank_wdata[64*bank +: 64]),
                .rdata (bank_rdata[64*bank +: 64])
            );
        end
    endgenerate

    order_xbar #(.MERGE_ENGINES(MERGE_ENGINES)) u_xbar (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .init_done  (init_done),
        .ob_req     (ob_req),
        .ob_we      (ob_we),
        .ob_record  (ob_record),
        .ob_wdata   (ob_wdata),
        .ob_gnt     (ob_gnt),
        .ob_rdata   (ob_rdata),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata),
        .bank_rdata (bank_rdata)
    );

    // reference model of the lists
    int        items [NUM_LISTS][$];
    int        free_items [$];
    bit [31:0] stamp_of [2048];
    int        quantity_of [2048];
    int        class_of [2048];
    int        current_list [NUM_CLASSES];
    bit [7:0]  class_number [NUM_CLASSES];
    bit        list_locked [NUM_LISTS];
    bit        class_busy [NUM_CLASSES];
    bit        free_list_busy;
    bit [31:0] next_stamp;
    bit        shuffled_stamps;

    // what each engine should report
    bit        engine_busy [MERGE_ENGINES];
    int        expect_kind [MERGE_ENGINES];
    int        expect_class_index [MERGE_ENGINES];
    bit [57:0] expect_source [MERGE_ENGINES];
    bit [57:0] expect_target [MERGE_ENGINES];
    bit        expect_found [MERGE_ENGINES];
    int        expect_quantity [MERGE_ENGINES];
    int        expect_count [MERGE_ENGINES];
    int        expect_total [MERGE_ENGINES];
    int        source_list [MERGE_ENGINES];
    int        target_list [MERGE_ENGINES];
    int        result_source [MERGE_ENGINES][$];
    int        result_target [MERGE_ENGINES][$];
    int        expect_event_record [MERGE_ENGINES][$];
    int        expect_event_fill [MERGE_ENGINES][$];
    int        expect_event_left [MERGE_ENGINES][$];
    int        expect_push [MERGE_ENGINES][$];
    bit        expect_pop [MERGE_ENGINES];
    int        partial_record [MERGE_ENGINES];
    int        partial_left [MERGE_ENGINES];
    int        push_wait [MERGE_ENGINES];
    int        request_wait [MERGE_ENGINES];
    int        busy_cycles [MERGE_ENGINES];

    request_t  requests [$];
    request_t  held_request [MERGE_ENGINES];
    int        held_age [MERGE_ENGINES];
    bit        random_jobs_on;
    int        random_jobs_left;
    int        push_granted_engine;
    int        push_pending_record;
    int        push_pending_head;
    int        cycle;

    int        passed;
    int        failed;
    int        jobs_done [4];
    int        relinks_parked_source;
    int        relinks_parked_target;
    int        relinks_moved;
    int        relinks_empty_target;
    int        relinks_merging;
    int        relinks_splitting;
    int        equal_stamps;
    int        interleaved_steps;
    int        cancels_found;
    int        consume_fills;
    int        conflict_cycles;
    int        bank_writes;
    int        kind_cycles [4];
    int        engine_reads;
    int        redundant_writes;
    int        longest_wait;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 30) begin
                $display("FAIL at cycle %0d: %s", cycle, what);
            end
        end
    endtask

    function automatic bit earlier(input bit [31:0] first, input bit [31:0] second);
        bit [31:0] gap;
        gap = second - first;
        return (gap != 32'd0) && !gap[31];
    endfunction

    function automatic bit [63:0] peek(input int record);
        bit [63:0] word;
        int        address;
        address = record >> 3;
        case (record & 7)
            0: word = g_bank[0].u_bank.u_macro.mem[address];
            1: word = g_bank[1].u_bank.u_macro.mem[address];
            2: word = g_bank[2].u_bank.u_macro.mem[address];
            3: word = g_bank[3].u_bank.u_macro.mem[address];
            4: word = g_bank[4].u_bank.u_macro.mem[address];
            5: word = g_bank[5].u_bank.u_macro.mem[address];
            6: word = g_bank[6].u_bank.u_macro.mem[address];
            default: word = g_bank[7].u_bank.u_macro.mem[address];
        endcase
        return word;
    endfunction

    function automatic bit [57:0] describe(input int list_items [$]);
        bit [57:0] descriptor;
        bit [63:0] noise;
        int        total;
        total = 0;
        foreach (list_items[index]) begin
            total += quantity_of[list_items[index]];
        end
        noise = {$urandom, $urandom};
        descriptor = noise[57:0];
        if (list_items.size() != 0) begin
            descriptor[10:0] = list_items[0];
            descriptor[21:11] = list_items[list_items.size() - 1];
        end
        descriptor[33:22] = list_items.size();
        descriptor[57:34] = total;
        return descriptor;
    endfunction

    // an empty list has no meaningful head or tail
    function automatic bit same_list(input bit [57:0] seen, input bit [57:0] wanted);
        if (wanted[33:22] == 12'd0) begin
            return seen[57:22] == wanted[57:22];
        end
        return seen == wanted;
    endfunction

    function automatic int walk_errors(input int list);
        int        record;
        int        errors;
        bit [63:0] word;
        errors = 0;
        if (items[list].size() != 0) begin
            record = items[list][0];
        end
        for (int index = 0; index < items[list].size(); index++) begin
            if (record != items[list][index]) begin
                errors++;
                break;
            end
            word = peek(record);
            if ((word[31:0] != stamp_of[record]) || (word[44:32] != quantity_of[record]) || (word[52:45] != class_number[class_of[record]])) begin
                errors++;
            end
            record = word[63:53];
        end
        return errors;
    endfunction

    function automatic int free_walk_errors();
        int        record;
        int        errors;
        bit [63:0] word;
        errors = 0;
        if (free_items.size() != 0) begin
            record = free_items[0];
        end
        foreach (free_items[index]) begin
            if (record != free_items[index]) begin
                errors++;
                break;
            end
            word = peek(record);
            record = word[63:53];
        end
        return errors;
    endfunction

    task automatic check_everything(input string phase);
        int seen [2048];
        int errors;
        foreach (seen[record]) begin
            seen[record] = 0;
        end
        errors = 0;
        for (int list = 0; list < NUM_LISTS; list++) begin
            errors += walk_errors(list);
            for (int index = 0; index < items[list].size(); index++) begin
                seen[items[list][index]]++;
            end
        end
        foreach (free_items[index]) begin
            seen[free_items[index]]++;
        end
        foreach (seen[record]) begin
            if (seen[record] != 1) begin
                errors++;
            end
        end
        check(errors == 0, {phase, ": every list and record in memory matches the model"});
        check(free_walk_errors() == 0, {phase, ": free list chain in memory matches the model"});
    endtask

    function automatic bit class_free(input int class_index);
        return !class_busy[class_index] && !list_locked[current_list[class_index]];
    endfunction

    function automatic int random_quantity();
        if (($urandom % 10) < 7) begin
            return 1 + ($urandom % 20);
        end
        return 1 + ($urandom % 8191);
    endfunction

    function automatic bit [31:0] take_stamp();
        bit [31:0] stamp;
        if (shuffled_stamps) begin
            stamp = 32'd0 + ($urandom % 33) - 32'd16;
        end else begin
            stamp = next_stamp;
            next_stamp = next_stamp + ($urandom % 3);
        end
        return stamp;
    endfunction

    // load one engine with a job, resolving its choices against the model
    function automatic bit holds(input int list, input int record);
        for (int index = 0; index < items[list].size(); index++) begin
            if (items[list][index] == record) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic start_job(input int engine_index, input request_t request, output bit started);
        int        class_index;
        int        list;
        int        target;
        int        record;
        int        quantity;
        int        position;
        int        total;
        int        left;
        int        executed;
        int        removed;
        int        moving [$];
        int        kept [$];
        int        base [$];
        int        merged [$];
        int        walk;
        int        other;
        bit [31:0] stamp;
        bit [57:0] source_descriptor;
        bit [57:0] target_descriptor;
        bit [63:0] noise;

        class_index = request.class_index;
        expect_event_record[engine_index].delete();
        expect_event_fill[engine_index].delete();
        expect_event_left[engine_index].delete();
        expect_push[engine_index].delete();
        result_source[engine_index].delete();
        result_target[engine_index].delete();
        expect_pop[engine_index] = 1'b0;
        partial_record[engine_index] = -1;
        target_list[engine_index] = -1;
        expect_found[engine_index] = 1'b0;
        job_src_parked[engine_index] <= 1'b0;
        job_dst_parked[engine_index] <= 1'b0;
        job_stamp[engine_index] <= $urandom;
        job_qty[engine_index] <= $urandom;
        job_record[engine_index] <= $urandom;
        noise = {$urandom, $urandom};
        job_dst[engine_index] <= noise[57:0];

        case (request.kind)
            APPEND: begin
                if (!class_free(class_index) || free_list_busy || (free_items.size() == 0)) begin
                    started = 1'b0;
                    return;
                end
                list = current_list[class_index];
                record = free_items.pop_front();
                stamp = (request.stamp == AUTO) ? take_stamp() : request.stamp;
                quantity = (request.quantity == AUTO) ? random_quantity() : request.quantity;
                stamp_of[record] = stamp;
                quantity_of[record] = quantity;
                class_of[record] = class_index;
                source_descriptor = describe(items[list]);
                result_source[engine_index] = items[list];
                result_source[engine_index].push_back(record);
                expect_source[engine_index] = describe(result_source[engine_index]);
                expect_count[engine_index] = 0;
                expect_total[engine_index] = 0;
                expect_pop[engine_index] = 1'b1;
                free_list_busy = 1'b1;
                job_record[engine_index] <= record;
                job_stamp[engine_index] <= stamp;
                job_qty[engine_index] <= quantity;
                job_src_parked[engine_index] <= (list >= NUM_LEVELS);
            end
            CANCEL: begin
                if (!class_free(class_index)) begin
                    started = 1'b0;
                    return;
                end
                list = current_list[class_index];
                record = -1;
                if ((request.choice <= PICK_TAIL) || (request.choice == PICK_ANY)) begin
                    if (items[list].size() != 0) begin
                        case (request.choice)
                            PICK_HEAD: position = 0;
                            PICK_TAIL: position = items[list].size() - 1;
                            PICK_MIDDLE: position = items[list].size() / 2;
                            default: position = $urandom % items[list].size();
                        endcase
                        record = items[list][position];
                        class_index = class_of[record];
                        if (class_busy[class_index]) begin
                            started = 1'b0;
                    return;
                        end
                    end
                end else if (request.choice == PICK_OTHER_CLASS) begin
                    for (int index = 0; index < items[list].size(); index++) begin
                        if (class_of[items[list][index]] != class_index) begin
                            record = items[list][index];
                        end
                    end
                end
                if (record < 0) begin
                    record = $urandom % 2048;
                    while (holds(list, record)) begin
                        record = (record + 1) % 2048;
                    end
                end
                source_descriptor = describe(items[list]);
                result_source[engine_index] = items[list];
                position = -1;
                for (int index = 0; index < items[list].size(); index++) begin
                    if (items[list][index] == record) begin
                        position = index;
                    end
                end
                if ((position >= 0) && (class_of[record] == class_index)) begin
                    result_source[engine_index].delete(position);
                    expect_found[engine_index] = 1'b1;
                    expect_push[engine_index].push_back(record);
                    expect_quantity[engine_index] = quantity_of[record];
                    expect_count[engine_index] = 1;
                    expect_total[engine_index] = quantity_of[record];
                    expect_source[engine_index] = describe(result_source[engine_index]);
                end else begin
                    expect_quantity[engine_index] = 0;
                    expect_count[engine_index] = 0;
                    expect_total[engine_index] = 0;
                    expect_source[engine_index] = source_descriptor;
                end
                job_record[engine_index] <= record;
                job_src_parked[engine_index] <= (list >= NUM_LEVELS);
            end
            CONSUME: begin
                list = request.list;
                if (list_locked[list]) begin
                    started = 1'b0;
                    return;
                end
                total = 0;
                for (int index = 0; index < items[list].size(); index++) begin
                    total += quantity_of[items[list][index]];
                end
                quantity = 1 + ($urandom % 40);
                position = -1;
                if (items[list].size() != 0) begin
                    case (request.choice)
                        FILL_PARTIAL: quantity = (quantity_of[items[list][0]] > 1) ? 1 + ($urandom % (quantity_of[items[list][0]] - 1)) : 1;
                        FILL_EXACT, FILL_SEVERAL: begin
                            quantity = 0;
                            walk = 1 + ($urandom % 4);
                            for (int index = 0; index < items[list].size(); index++) begin
                                if ((index < walk) && (quantity + quantity_of[items[list][index]] <= 8191)) begin
                                    quantity += quantity_of[items[list][index]];
                                    position = index;
                                end
                            end
                            if ((request.choice == FILL_SEVERAL) && (position + 1 < items[list].size())) begin
                                other = quantity_of[items[list][position + 1]];
                                if ((other > 1) && (quantity + other - 1 <= 8191)) begin
                                    quantity += 1 + ($urandom % (other - 1));
                                end
                            end
                            if (quantity == 0) begin
                                quantity = 8191;
                            end
                        end
                        FILL_EXHAUST: quantity = (total + 5 <= 8191) ? total + 1 + ($urandom % 5) : 8191;
                        default: quantity = 1 + ($urandom % (total + 10 < 8191 ? total + 10 : 8191));
                    endcase
                end
                if (request.quantity != AUTO) begin
                    quantity = request.quantity;
                end
                source_descriptor = describe(items[list]);
                result_source[engine_index] = items[list];
                left = quantity;
                executed = 0;
                removed = 0;
                while ((left > 0) && (result_source[engine_index].size() != 0)) begin
                    record = result_source[engine_index][0];
                    other = (quantity_of[record] < left) ? quantity_of[record] : left;
                    expect_event_record[engine_index].push_back(record);
                    expect_event_fill[engine_index].push_back(other);
                    expect_event_left[engine_index].push_back(quantity_of[record] - other);
                    left -= other;
                    executed += other;
                    if (other == quantity_of[record]) begin
                        void'(result_source[engine_index].pop_front());
                        expect_push[engine_index].push_back(record);
                        removed++;
                    end else begin
                        partial_record[engine_index] = record;
                        partial_left[engine_index] = quantity_of[record] - other;
                    end
                end
                expect_quantity[engine_index] = executed;
                expect_count[engine_index] = removed;
                expect_total[engine_index] = executed;
                expect_source[engine_index] = source_descriptor;
                expect_source[engine_index][33:22] = source_descriptor[33:22] - removed;
                expect_source[engine_index][57:34] = source_descriptor[57:34] - executed;
                if (result_source[engine_index].size() != 0) begin
                    expect_source[engine_index][10:0] = result_source[engine_index][0];
                end
                job_qty[engine_index] <= quantity;
            end
            default: begin
                if (!class_free(class_index)) begin
                    started = 1'b0;
                    return;
                end
                list = current_list[class_index];
                target = (request.list == PARKED) ? NUM_LEVELS + class_index : request.list;
                if ((target == list) || list_locked[target] || ((list >= NUM_LEVELS) && (target >= NUM_LEVELS))) begin
                    started = 1'b0;
                    return;
                end
                moving.delete();
                kept.delete();
                for (int index = 0; index < items[list].size(); index++) begin
                    if ((list >= NUM_LEVELS) || (class_of[items[list][index]] == class_index)) begin
                        moving.push_back(items[list][index]);
                    end else begin
                        kept.push_back(items[list][index]);
                    end
                end
                base.delete();
                if (target < NUM_LEVELS) begin
                    base = items[target];
                end
                merged.delete();
                position = 0;
                walk = 0;
                if ((base.size() != 0) && (moving.size() != 0)) begin
                    relinks_merging++;
                end
                if ((kept.size() != 0) && (moving.size() != 0)) begin
                    relinks_splitting++;
                end
                while ((position < base.size()) && (walk < moving.size())) begin
                    if (stamp_of[moving[walk]] == stamp_of[base[position]]) begin
                        equal_stamps++;
                    end
                    if ((position != 0) && (walk != 0)) begin
                        interleaved_steps++;
                    end
                    if (earlier(stamp_of[moving[walk]], stamp_of[base[position]])) begin
                        merged.push_back(moving[walk]);
                        walk++;
                    end else begin
                        merged.push_back(base[position]);
                        position++;
                    end
                end
                while (position < base.size()) begin
                    merged.push_back(base[position]);
                    position++;
                end
                while (walk < moving.size()) begin
                    merged.push_back(moving[walk]);
                    walk++;
                end
                source_descriptor = describe(items[list]);
                noise = {$urandom, $urandom};
                target_descriptor = (target >= NUM_LEVELS) ? noise[57:0] : describe(items[target]);
                result_source[engine_index] = kept;
                result_target[engine_index] = merged;
                expect_source[engine_index] = describe(kept);
                expect_target[engine_index] = describe(merged);
                expect_count[engine_index] = moving.size();
                total = 0;
                foreach (moving[index]) begin
                    total += quantity_of[moving[index]];
                end
                expect_total[engine_index] = total;
                target_list[engine_index] = target;
                list_locked[target] = 1'b1;
                job_dst[engine_index] <= target_descriptor;
                job_src_parked[engine_index] <= (list >= NUM_LEVELS);
                job_dst_parked[engine_index] <= (target >= NUM_LEVELS);
                if (list >= NUM_LEVELS) begin
                    relinks_parked_source++;
                end
                if (target >= NUM_LEVELS) begin
                    relinks_parked_target++;
                end
                if (base.size() == 0) begin
                    relinks_empty_target++;
                end
                relinks_moved += moving.size();
            end
        endcase

        list_locked[list] = 1'b1;
        source_list[engine_index] = list;
        expect_kind[engine_index] = request.kind;
        expect_class_index[engine_index] = class_index;
        if (request.kind != CONSUME) begin
            class_busy[class_index] = 1'b1;
        end
        engine_busy[engine_index] = 1'b1;
        busy_cycles[engine_index] = 0;
        job_valid[engine_index] <= 1'b1;
        job_kind[engine_index] <= 2'(request.kind);
        job_class[engine_index] <= class_number[class_index];
        job_src[engine_index] <= source_descriptor;
        started = 1'b1;
    endtask

    function automatic request_t random_request();
        request_t request;
        int       pick;
        request.class_index = $urandom % NUM_CLASSES;
        request.list = $urandom % NUM_LEVELS;
        request.choice = $urandom % 6;
        request.stamp = AUTO;
        request.quantity = AUTO;
        pick = $urandom % 100;
        if (pick < 46) begin
            request.kind = APPEND;
        end else if (pick < 56) begin
            request.kind = CANCEL;
        end else if (pick < 64) begin
            request.kind = CONSUME;
            request.choice = $urandom % 5;
        end else begin
            request.kind = RELINK;
            if ((current_list[request.class_index] < NUM_LEVELS) && (($urandom % 4) == 0)) begin
                request.list = PARKED;
            end
        end
        return request;
    endfunction

    // the job is over: compare, then move the model on
    task automatic finish_job(input int engine_index);
        string name;
        int    list;
        list = source_list[engine_index];
        name = $sformatf("engine %0d kind %0d", engine_index, expect_kind[engine_index]);
        check(expect_event_record[engine_index].size() == 0, {name, ": every fill event came before completion"});
        check(expect_push[engine_index].size() == 0, {name, ": every free-list push came before completion"});
        check(!expect_pop[engine_index], {name, ": the pop came before completion"});
        check(same_list(done_src[engine_index], expect_source[engine_index]), $sformatf("%s: source descriptor %h, expected %h", name, done_src[engine_index], expect_source[engine_index]));
        check(done_count[engine_index] == expect_count[engine_index], $sformatf("%s: count %0d, expected %0d", name, done_count[engine_index], expect_count[engine_index]));
        check(done_total[engine_index] == expect_total[engine_index], $sformatf("%s: total %0d, expected %0d", name, done_total[engine_index], expect_total[engine_index]));
        if (expect_kind[engine_index] == CANCEL) begin
            check(done_found[engine_index] == expect_found[engine_index], {name, ": found flag"});
            check(done_qty[engine_index] == expect_quantity[engine_index], {name, ": cancelled quantity"});
            if (expect_found[engine_index]) begin
                cancels_found++;
            end
        end
        if (expect_kind[engine_index] == CONSUME) begin
            check(done_qty[engine_index] == expect_quantity[engine_index], {name, ": executed quantity"});
        end
        if (expect_kind[engine_index] == RELINK) begin
            check(same_list(done_dst[engine_index], expect_target[engine_index]), $sformatf("%s: target descriptor %h, expected %h", name, done_dst[engine_index], expect_target[engine_index]));
        end

        if ((expect_kind[engine_index] != CANCEL) || expect_found[engine_index]) begin
            items[list] = result_source[engine_index];
        end
        if (partial_record[engine_index] >= 0) begin
            quantity_of[partial_record[engine_index]] = partial_left[engine_index];
        end
        check(walk_errors(list) == 0, $sformatf("%s: source list %0d in memory", name, list));
        if (expect_kind[engine_index] == RELINK) begin
            items[target_list[engine_index]] = result_target[engine_index];
            current_list[expect_class_index[engine_index]] = target_list[engine_index];
            list_locked[target_list[engine_index]] = 1'b0;
            check(walk_errors(target_list[engine_index]) == 0, $sformatf("%s: target list %0d in memory", name, target_list[engine_index]));
        end
        list_locked[list] = 1'b0;
        if (expect_kind[engine_index] != CONSUME) begin
            class_busy[expect_class_index[engine_index]] = 1'b0;
        end
        engine_busy[engine_index] = 1'b0;
        jobs_done[expect_kind[engine_index]]++;
    endtask

    // level updater stand-in
    always @(posedge clk) begin
        int        granted;
        int        waiting [$];
        bit [63:0] word;
        bit        started;
        cycle++;
        if (rst_n && init_done) begin
            for (int bank_index = 0; bank_index < 8; bank_index++) begin
                granted = 0;
                for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
                    if (ob_gnt[engine_index] && (ob_record[11*engine_index +: 3] == bank_index)) begin
                        granted++;
                    end
                end
                if (granted > 1) begin
                    check(1'b0, $sformatf("bank %0d granted to %0d engines", bank_index, granted));
                end
            end
            granted = 0;
            for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
                if (ob_gnt[engine_index] && !ob_req[engine_index]) begin
                    check(1'b0, "grant without a request");
                end
                if (ob_req[engine_index] && !ob_gnt[engine_index]) begin
                    request_wait[engine_index]++;
                    granted = 1;
                    if (request_wait[engine_index] > longest_wait) begin
                        longest_wait = request_wait[engine_index];
                    end
                end else begin
                    request_wait[engine_index] = 0;
                end
            end
            conflict_cycles += granted;
            for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
                if (ob_gnt[engine_index] && !ob_we[engine_index] && (expect_kind[engine_index] == RELINK)) begin
                    engine_reads++;
                end
            end
            for (int bank_index = 0; bank_index < 8; bank_index++) begin
                if (bank_ce[bank_index] && bank_we[bank_index]) begin
                    bank_writes++;
                    if (peek(8 * bank_addr[8*bank_index +: 8] + bank_index) == bank_wdata[64*bank_index +: 64]) begin
                        redundant_writes++;
                    end
                end
            end
        end

        if (!rst_n) begin
            job_valid <= '0;
            push_gnt <= '0;
        end

        for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
            if (!rst_n) begin
                continue;
            end
            if (job_valid[engine_index] && job_ready[engine_index]) begin
                job_valid[engine_index] <= 1'b0;
            end
            if (engine_busy[engine_index]) begin
                busy_cycles[engine_index]++;
                kind_cycles[expect_kind[engine_index]]++;
                if (busy_cycles[engine_index] == 20000) begin
                    check(1'b0, $sformatf("engine %0d hangs", engine_index));
                end
            end

            if (ev_valid[engine_index] && ev_ready[engine_index]) begin
                if (expect_event_record[engine_index].size() == 0) begin
                    check(1'b0, $sformatf("engine %0d: unexpected fill event", engine_index));
                end else begin
                    check((ev_record[engine_index] == expect_event_record[engine_index][0]) && (ev_fill[engine_index] == expect_event_fill[engine_index][0]) && (ev_left[engine_index] == expect_event_left[engine_index][0]) && (ev_stamp[engine_index] == stamp_of[ev_record[engine_index]]) && (ev_class[engine_index] == class_number[class_of[ev_record[engine_index]]]), $sformatf("engine %0d: fill event record %0d fill %0d left %0d", engine_index, ev_record[engine_index], ev_fill[engine_index], ev_left[engine_index]));
                    void'(expect_event_record[engine_index].pop_front());
                    void'(expect_event_fill[engine_index].pop_front());
                    void'(expect_event_left[engine_index].pop_front());
                    consume_fills++;
                end
            end
            ev_ready[engine_index] <= ($urandom % 3) != 0;

            if (pop_valid[engine_index]) begin
                check(expect_pop[engine_index], $sformatf("engine %0d: unexpected pop", engine_index));
                if (free_items.size() != 0) begin
                    check(pop_next[engine_index] == free_items[0], $sformatf("engine %0d: popped next %0d, expected %0d", engine_index, pop_next[engine_index], free_items[0]));
                end
                expect_pop[engine_index] = 1'b0;
                free_list_busy = 1'b0;
            end

            if (push_req[engine_index] && push_gnt[engine_index]) begin
                push_gnt[engine_index] <= 1'b0;
                if (expect_push[engine_index].size() == 0) begin
                    check(1'b0, $sformatf("engine %0d: unexpected push", engine_index));
                end else begin
                    check(push_record[engine_index] == expect_push[engine_index][0], $sformatf("engine %0d: pushed %0d, expected %0d", engine_index, push_record[engine_index], expect_push[engine_index][0]));
                    void'(expect_push[engine_index].pop_front());
                end
                push_pending_record = push_record[engine_index];
                push_pending_head = push_head;
                free_items.push_front(push_record[engine_index]);
            end

            if (push_done[engine_index]) begin
                check(push_granted_engine == engine_index, $sformatf("engine %0d: push done without a grant", engine_index));
                word = peek(push_pending_record);
                check(word[63:53] == push_pending_head, "pushed record links to the old free head");
                push_granted_engine = -1;
                free_list_busy = 1'b0;
            end

            if (done_valid[engine_index] && done_ready[engine_index]) begin
                finish_job(engine_index);
            end
            done_ready[engine_index] <= ($urandom % 4) != 0;
        end

        // one pop or push at a time
        if (rst_n && !free_list_busy && (push_granted_engine < 0)) begin
            waiting.delete();
            for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
                if (push_req[engine_index]) begin
                    push_wait[engine_index]++;
                    if (push_wait[engine_index] > 1 + ($urandom % 4)) begin
                        waiting.push_back(engine_index);
                    end
                end
            end
            if (waiting.size() != 0) begin
                granted = waiting[$urandom % waiting.size()];
                push_wait[granted] = 0;
                push_gnt[granted] <= 1'b1;
                push_head <= (free_items.size() != 0) ? free_items[0] : $urandom;
                push_granted_engine = granted;
                free_list_busy = 1'b1;
            end
        end

        // dispatch
        for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
            if (rst_n && init_done && !engine_busy[engine_index] && !job_valid[engine_index]) begin
                if (requests.size() != 0) begin
                    start_job(engine_index, requests[0], started);
                    if (started) begin
                        void'(requests.pop_front());
                    end
                end else if (random_jobs_on && (random_jobs_left > 0)) begin
                    if (held_age[engine_index] == 0) begin
                        held_request[engine_index] = random_request();
                    end
                    start_job(engine_index, held_request[engine_index], started);
                    held_age[engine_index]++;
                    if (started) begin
                        random_jobs_left--;
                    end
                    if (started || (held_age[engine_index] > 30)) begin
                        held_age[engine_index] = 0;
                    end
                end
            end
        end
    end

    task automatic request_job(input int kind, input int class_index, input int list, input int choice, input int stamp, input int quantity);
        request_t request;
        request.kind = kind;
        request.class_index = class_index;
        request.list = list;
        request.choice = choice;
        request.stamp = stamp;
        request.quantity = quantity;
        requests.push_back(request);
    endtask

    task automatic wait_idle();
        bit busy;
        busy = 1'b1;
        while (busy) begin
            @(posedge clk);
            busy = (requests.size() != 0) || (random_jobs_on && (random_jobs_left > 0));
            for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
                busy = busy || engine_busy[engine_index] || job_valid[engine_index];
            end
        end
        repeat (3) @(posedge clk);
    endtask

    task automatic append(input int class_index, input int stamp, input int quantity);
        request_job(APPEND, class_index, 0, 0, stamp, quantity);
    endtask

    task automatic relink(input int class_index, input int target);
        request_job(RELINK, class_index, target, 0, AUTO, AUTO);
    endtask

    task automatic cancel(input int class_index, input int choice);
        request_job(CANCEL, class_index, 0, choice, AUTO, AUTO);
    endtask

    task automatic consume(input int level, input int choice, input int quantity);
        request_job(CONSUME, 0, level, choice, AUTO, quantity);
    endtask

    function automatic int check_initial_list();
        int errors;
        errors = 0;
        for (int record = 0; record < 2048; record++) begin
            if (peek(record) != {11'((record + 1) % 2048), 53'd0}) begin
                errors++;
            end
        end
        return errors;
    endfunction

    // the model of an empty book, as after reset
    task automatic forget_everything();
        for (int list = 0; list < NUM_LISTS; list++) begin
            items[list].delete();
            list_locked[list] = 1'b0;
        end
        free_items.delete();
        for (int record = 0; record < 2048; record++) begin
            free_items.push_back(record);
        end
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            current_list[class_index] = NUM_LEVELS + class_index;
            class_busy[class_index] = 1'b0;
        end
        for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
            engine_busy[engine_index] = 1'b0;
            held_age[engine_index] = 0;
            expect_pop[engine_index] = 1'b0;
            expect_event_record[engine_index].delete();
            expect_event_fill[engine_index].delete();
            expect_event_left[engine_index].delete();
            expect_push[engine_index].delete();
            request_wait[engine_index] = 0;
            push_wait[engine_index] = 0;
        end
        free_list_busy = 1'b0;
        push_granted_engine = -1;
    endtask

    initial begin
        void'($urandom(SEED));
        job_valid = '0;
        done_ready = '0;
        ev_ready = '0;
        push_gnt = '0;
        push_head = 11'd0;
        job_src_parked = '0;
        job_dst_parked = '0;
        for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
            job_kind[engine_index] = 2'd0;
            job_class[engine_index] = 8'd0;
            job_record[engine_index] = 11'd0;
            job_stamp[engine_index] = 32'd0;
            job_qty[engine_index] = 13'd0;
            job_src[engine_index] = 58'd0;
            job_dst[engine_index] = 58'd0;
            engine_busy[engine_index] = 1'b0;
            held_age[engine_index] = 0;
        end
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            class_number[class_index] = 8'd17 * class_index + 8'd3;
            current_list[class_index] = NUM_LEVELS + class_index;
        end
        for (int record = 0; record < 2048; record++) begin
            free_items.push_back(record);
        end
        push_granted_engine = -1;
        next_stamp = 32'hffff_fd00;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        cycle = 0;
        while (!init_done) begin
            @(posedge clk);
        end
        check((cycle > 256) && (cycle < 270), $sformatf("free list built in %0d cycles", cycle));
        check(check_initial_list() == 0, "every record links to the next after initialization");

        // one record through empty lists
        relink(0, 0);
        append(0, 100, 7);
        relink(0, PARKED);
        relink(0, 0);
        relink(0, 1);
        relink(0, PARKED);
        wait_idle();
        check_everything("single record");

        // interleaved classes with equal stamps in one level
        relink(1, 0);
        relink(2, 0);
        for (int index = 0; index < 6; index++) begin
            append(1, 200 + 10 * index, 3);
            append(2, 200 + 10 * index, 4);
            append(1, 205 + 10 * index, 5);
        end
        append(0, 195, 1);
        append(0, 210, 2);
        append(0, 230, 3);
        append(0, 260, 4);
        append(0, 300, 5);
        relink(0, 0);
        relink(1, 1);
        relink(1, 0);
        relink(2, 2);
        relink(0, 2);
        relink(2, PARKED);
        relink(2, 2);
        wait_idle();
        check_everything("interleaved classes");

        // stamps across the wrap and at half the range
        relink(4, 3);
        append(4, 32'hffff_fff5, 1);
        append(4, 32'h0000_0000, 2);
        append(4, 32'h0000_0008, 3);
        append(5, 32'hffff_fff0, 4);
        append(5, 32'hffff_fffa, 5);
        append(5, 32'h0000_0005, 6);
        append(5, 32'h0000_0010, 7);
        relink(5, 3);
        relink(6, 4);
        append(6, 32'h0000_0100, 8);
        append(6, 32'h8000_0200, 8);
        append(7, 32'h8000_0100, 9);
        append(7, 32'h8000_0101, 10);
        append(7, 32'h0000_0100, 11);
        relink(7, 4);
        wait_idle();
        check_everything("stamps near the wrap");

        // cancels
        for (int index = 0; index < 5; index++) begin
            append(8, 1000 + index, 10 + index);
        end
        cancel(8, PICK_HEAD);
        cancel(8, PICK_TAIL);
        cancel(8, PICK_MIDDLE);
        cancel(8, PICK_MISSING);
        relink(8, 2);
        cancel(8, PICK_OTHER_CLASS);
        cancel(8, PICK_MIDDLE);
        cancel(8, PICK_HEAD);
        cancel(8, PICK_TAIL);
        relink(8, PARKED);
        append(10, 1100, 9);
        cancel(10, PICK_HEAD);
        cancel(10, PICK_HEAD);
        wait_idle();
        check_everything("cancels");

        // executions
        consume(5, FILL_ANY, 10);
        relink(9, 5);
        for (int index = 0; index < 6; index++) begin
            append(9, 2000 + index, 5 + index);
        end
        consume(5, FILL_PARTIAL, AUTO);
        consume(5, FILL_PARTIAL, AUTO);
        consume(5, FILL_EXACT, AUTO);
        consume(5, FILL_SEVERAL, AUTO);
        consume(5, FILL_EXHAUST, AUTO);
        consume(5, FILL_ANY, AUTO);
        wait_idle();
        check_everything("executions");

        // all engines at once
        random_jobs_left = RANDOM_JOBS;
        random_jobs_on = 1'b1;
        wait_idle();
        check_everything("random jobs");

        // unordered stamps around zero
        shuffled_stamps = 1'b1;
        random_jobs_left = SHUFFLED_JOBS;
        wait_idle();
        check_everything("unordered stamps");

        // reset in the middle of traffic, then start again from an empty book
        shuffled_stamps = 1'b0;
        random_jobs_left = 400;
        repeat (300) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        check((job_ready == '1) && (done_valid == '0) && (ev_valid == '0) && (push_req == '0) && (pop_valid == '0) && (push_done == '0) && (ob_req == '0) && (bank_ce == '0) && !init_done, "every engine idle and every bank quiet in reset");
        forget_everything();
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        cycle = 0;
        while (!init_done) begin
            @(posedge clk);
        end
        check((cycle > 256) && (cycle < 270), $sformatf("free list built again in %0d cycles", cycle));
        check(check_initial_list() == 0, "every record links to the next after the second initialization");
        random_jobs_left = 600;
        wait_idle();
        check_everything("after reset");

        for (int engine_index = 0; engine_index < MERGE_ENGINES; engine_index++) begin
        end
        check(longest_wait < MERGE_ENGINES, $sformatf("longest wait for a bank %0d cycles", longest_wait));
        check(redundant_writes * 50 < bank_writes, $sformatf("%0d of %0d writes left the word unchanged", redundant_writes, bank_writes));
        $display("jobs: append %0d, cancel %0d (%0d found), consume %0d (%0d fills), relink %0d (%0d orders moved, %0d from parked, %0d to parked, %0d into empty lists)", jobs_done[APPEND], jobs_done[CANCEL], cancels_found, jobs_done[CONSUME], consume_fills, jobs_done[RELINK], relinks_moved, relinks_parked_source, relinks_parked_target, relinks_empty_target);
        $display("relinks that merge %0d, that split %0d, merge steps past both heads %0d, equal stamps compared %0d", relinks_merging, relinks_splitting, interleaved_steps, equal_stamps);
        $display("cycles since the last reset %0d, engine cycles waiting for a bank %0d, longest wait %0d, writes %0d (%0d unchanged)", cycle, conflict_cycles, longest_wait, bank_writes, redundant_writes);
        $display("relink engine cycles %0d for %0d relinks, %0d reads, %0d orders moved", kind_cycles[RELINK], jobs_done[RELINK], engine_reads, relinks_moved);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

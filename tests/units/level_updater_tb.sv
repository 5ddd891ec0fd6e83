module level_updater_tb #(
    parameter int ENGINES = 8
);


    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %0t: %s", $time, what);
        end
    endfunction

    // clock, reset and engine ready
    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic engine_ready = 1'b0;
    wire  init_done;

    always @(posedge clk)
        engine_ready <= init_done;

    // neighbour signals
    logic         exe_valid = 1'b0;
    wire          exe_ready;
    logic [63:0]  exe_data = 64'd0;
    wire          xlock_req;
    wire  [3:0]   xlock_inst;
    logic         xlock_gnt = 1'b0;
    logic [511:0] win_base = 512'd0;
    logic [47:0]  tick_shift = 48'd0;

    wire          st_ce;
    wire          st_we;
    wire  [7:0]   st_addr_m;
    wire  [63:0]  st_wdata;
    wire  [63:0]  st_rdata;
    logic         burst_read = 1'b0;
    logic [7:0]   burst_address = 8'd0;
    logic         hog = 1'b0;
    wire          st_req = burst_read | hog;
    wire  [7:0]   st_addr = burst_read ? burst_address : 8'd0;
    wire          st_yield;
    wire          writeback_hold;
    wire  [3:0]   writeback_hold_inst;

    wire          lv0_ce, lv0_we, lv1_ce, lv1_we, lv2_ce, lv2_we, lv3_ce, lv3_we;
    wire  [7:0]   lv0_addr, lv1_addr, lv2_addr, lv3_addr;
    wire  [63:0]  lv0_wdata, lv1_wdata, lv2_wdata, lv3_wdata;
    wire  [63:0]  lv0_rdata, lv1_rdata, lv2_rdata, lv3_rdata;

    logic         mv_valid = 1'b0;
    logic [7:0]   mv_class = 8'd0;
    logic [3:0]   mv_inst = 4'd0;
    logic         mv_side = 1'b0;
    logic         mv_old_in = 1'b0;
    logic [15:0]  mv_old_price = 16'd0;
    logic         mv_new_in = 1'b0;
    logic [15:0]  mv_new_price = 16'd0;
    logic [4:0]   mv_new_slot = 5'd0;
    logic [11:0]  mv_count = 12'd0;
    logic [23:0]  mv_qty = 24'd0;
    logic [15:0]  burst_busy = 16'd0;

    logic         req_valid = 1'b0;
    logic [1:0]   req_kind = 2'd0;
    logic [7:0]   req_class = 8'd0;
    logic         req_new_class = 1'b0;
    logic [3:0]   req_inst = 4'd0;
    logic         req_side = 1'b0;
    logic [10:0]  req_record = 11'd0;
    logic [15:0]  req_tag = 16'd0;
    logic [31:0]  req_stamp = 32'd0;
    logic [12:0]  req_qty = 13'd0;
    logic [15:0]  req_price = 16'd0;
    logic         req_in_book = 1'b0;
    logic [4:0]   req_slot = 5'd0;
    logic [127:0] req_delta = 128'd0;
    wire          req_ready;
    wire          req_done;
    wire  [255:0] class_idle_empty;
    logic         release_valid = 1'b0;
    logic [7:0]   release_class = 8'd0;

    wire  [ENGINES-1:0]    job_valid;
    wire  [ENGINES-1:0]    job_ready;
    wire  [2*ENGINES-1:0]  job_kind;
    wire  [8*ENGINES-1:0]  job_class;
    wire  [11*ENGINES-1:0] job_record;
    wire  [32*ENGINES-1:0] job_stamp;
    wire  [13*ENGINES-1:0] job_qty;
    wire  [58*ENGINES-1:0] job_src;
    wire  [ENGINES-1:0]    job_src_parked;
    wire  [58*ENGINES-1:0] job_dst;
    wire  [ENGINES-1:0]    job_dst_parked;
    wire  [ENGINES-1:0]    done_valid;
    wire  [ENGINES-1:0]    done_ready;
    wire  [58*ENGINES-1:0] done_src;
    wire  [58*ENGINES-1:0] done_dst;
    wire  [ENGINES-1:0]    done_found;
    wire  [13*ENGINES-1:0] done_qty;
    wire  [12*ENGINES-1:0] done_count;
    wire  [24*ENGINES-1:0] done_total;
    wire  [ENGINES-1:0]    ev_valid;
    wire  [ENGINES-1:0]    ev_ready;
    wire  [8*ENGINES-1:0]  ev_class;
    wire  [11*ENGINES-1:0] ev_record;
    wire  [13*ENGINES-1:0] ev_fill;
    wire  [13*ENGINES-1:0] ev_left;
    wire  [32*ENGINES-1:0] ev_stamp;
    wire  [ENGINES-1:0]    pop_valid;
    wire  [11*ENGINES-1:0] pop_next;
    wire  [ENGINES-1:0]    push_req;
    wire  [11*ENGINES-1:0] push_record;
    wire  [ENGINES-1:0]    push_gnt;
    wire  [11*ENGINES-1:0] push_head;
    wire  [ENGINES-1:0]    push_done;

    wire          beat_valid;
    wire  [255:0] beat_data;
    logic         delta_space = 1'b1;

    level_updater #(.MERGE_ENGINES(ENGINES)) u_dut (.*);

    sram_256x64 u_class_state  (.clk(clk), .ce(st_ce),  .we(st_we),  .addr(st_addr_m), .wdata(st_wdata),  .rdata(st_rdata));
    sram_256x64 u_level_bank_0 (.clk(clk), .ce(lv0_ce), .we(lv0_we), .addr(lv0_addr),  .wdata(lv0_wdata), .rdata(lv0_rdata));
    sram_256x64 u_level_bank_1 (.clk(clk), .ce(lv1_ce), .we(lv1_we), .addr(lv1_addr),  .wdata(lv1_wdata), .rdata(lv1_rdata));
    sram_256x64 u_level_bank_2 (.clk(clk), .ce(lv2_ce), .we(lv2_we), .addr(lv2_addr),  .wdata(lv2_wdata), .rdata(lv2_rdata));
    sram_256x64 u_level_bank_3 (.clk(clk), .ce(lv3_ce), .we(lv3_we), .addr(lv3_addr),  .wdata(lv3_wdata), .rdata(lv3_rdata));

    function automatic logic [63:0] level_word(int inst, int side, int slot);
        int address = inst * 16 + side * 8 + slot / 4;
        case (slot % 4)
            0: return u_level_bank_0.u_macro.mem[address];
            1: return u_level_bank_1.u_macro.mem[address];
            2: return u_level_bank_2.u_macro.mem[address];
            default: return u_level_bank_3.u_macro.mem[address];
        endcase
    endfunction

    // order records as the engines see them
    int rec_next [2048];
    int rec_stamp [2048];
    int rec_qty [2048];
    int rec_class [2048];
    int owner [2048];

    // reference model, updated in delta order
    bit c_live [256];
    int c_inst [256];
    int c_side [256];
    int c_in [256];
    int c_slot [256];
    int c_price [256];
    int m_count [256];
    int m_qty [256];
    bit o_live [2048];
    int o_class [2048];
    int o_qty [2048];
    int o_stamp [2048];

    typedef struct {
        int old_in;
        int old_price;
        int new_in;
        int new_price;
    } move_t;
    move_t expected_moves [256][$];

    typedef struct {
        int kind;
        int cls;
        int record;
        int qty;
        int stamp;
        int price;
        int in_book;
        int reason;
    } request_t;
    request_t expected_requests [int];

    int lock_owner [16];
    int next_tag = 1;
    int next_stamp = 1000;
    int relink_jobs [256];
    int relink_starts [256];
    int jobs_started = 0;
    int engine_delay = 2;
    bit engine_hold = 1'b0;
    int class_jobs [256];
    bit pop_outstanding = 1'b0;
    bit push_outstanding = 1'b0;
    int engine_job_kind [ENGINES];
    int engine_job_class [ENGINES];
    int buffer_full_seen = 0;
    int exe_blocked_seen = 0;
    int moves_checked = 0;
    int fills_checked = 0;
    int rejects_seen [9];
    int wb_writes = 0;

    // execution expectation
    bit ex_expect = 1'b0;
    int ex_inst_e;
    int ex_side_e;
    int ex_price_e;
    int ex_qty_e;
    int ex_reason_e;
    int ex_slot_e;
    bit ex_started = 1'b0;
    int ex_queue [$];
    int ex_left;
    int ex_done_count = 0;

    function automatic int base_of(int inst, int side);
        return win_base[16*(2*inst+side) +: 16];
    endfunction

    function automatic int tick_of(int inst);
        return tick_shift[3*inst +: 3];
    endfunction

    function automatic int level_price(int inst, int side, int slot);
        return base_of(inst, side) + (slot << tick_of(inst));
    endfunction

    // list walks
    function automatic void walk(logic [57:0] desc, ref int list [$]);
        int record = desc[10:0];
        list.delete();
        for (int index = 0; index < desc[33:22]; index++) begin
            list.push_back(record);
            record = rec_next[record];
        end
    endfunction

    function automatic bit stamp_before(int a, int b);
        logic [31:0] difference = b - a;
        return difference >= 1 && difference <= 32'h7fffffff;
    endfunction

    function automatic logic [57:0] link(ref int list [$]);
        logic [57:0] desc = 58'd0;
        int total = 0;
        for (int index = 0; index < list.size(); index++) begin
            total += rec_qty[list[index]];
            if (index + 1 < list.size())
                rec_next[list[index]] = list[index + 1];
        end
        if (list.size() > 0) begin
            desc[10:0]  = list[0];
            desc[21:11] = list[list.size() - 1];
        end
        desc[33:22] = list.size();
        desc[57:34] = total;
        return desc;
    endfunction

    function automatic void check_desc(logic [57:0] desc, string what);
        int list [$];
        int total = 0;
        walk(desc, list);
        foreach (list[index])
            total += rec_qty[list[index]];
        check(total == desc[57:34], $sformatf("%s descriptor total %0d, records hold %0d", what, desc[57:34], total));
        if (list.size() > 0)
            check(list[list.size() - 1] == desc[21:11], $sformatf("%s descriptor tail %0d, walk ends at %0d", what, desc[21:11], list[list.size() - 1]));
    endfunction

    // engine stand-ins
    logic        e_job_ready [ENGINES];
    logic        e_done_valid [ENGINES];
    logic [57:0] e_done_src [ENGINES];
    logic [57:0] e_done_dst [ENGINES];
    logic        e_done_found [ENGINES];
    logic [12:0] e_done_qty [ENGINES];
    logic [11:0] e_done_count [ENGINES];
    logic [23:0] e_done_total [ENGINES];
    logic        e_ev_valid [ENGINES];
    logic [7:0]  e_ev_class [ENGINES];
    logic [10:0] e_ev_record [ENGINES];
    logic [12:0] e_ev_fill [ENGINES];
    logic [12:0] e_ev_left [ENGINES];
    logic [31:0] e_ev_stamp [ENGINES];
    logic        e_pop_valid [ENGINES];
    logic [10:0] e_pop_next [ENGINES];
    logic        e_push_req [ENGINES];
    logic [10:0] e_push_record [ENGINES];
    logic        e_push_done [ENGINES];

    for (genvar e = 0; e < ENGINES; e++) begin : engine
        assign job_ready[e]                 = e_job_ready[e];
        assign done_valid[e]                = e_done_valid[e];
        assign done_src[58*e +: 58]         = e_done_src[e];
        assign done_dst[58*e +: 58]         = e_done_dst[e];
        assign done_found[e]                = e_done_found[e];
        assign done_qty[13*e +: 13]         = e_done_qty[e];
        assign done_count[12*e +: 12]       = e_done_count[e];
        assign done_total[24*e +: 24]       = e_done_total[e];
        assign ev_valid[e]                  = e_ev_valid[e];
        assign ev_class[8*e +: 8]           = e_ev_class[e];
        assign ev_record[11*e +: 11]        = e_ev_record[e];
        assign ev_fill[13*e +: 13]          = e_ev_fill[e];
        assign ev_left[13*e +: 13]          = e_ev_left[e];
        assign ev_stamp[32*e +: 32]         = e_ev_stamp[e];
        assign pop_valid[e]                 = e_pop_valid[e];
        assign pop_next[11*e +: 11]         = e_pop_next[e];
        assign push_req[e]                  = e_push_req[e];
        assign push_record[11*e +: 11]      = e_push_record[e];
        assign push_done[e]                 = e_push_done[e];

    end

    initial begin
        for (int e = 0; e < ENGINES; e++)
            fork
                automatic int index = e;
                engine_run(index);
            join_none
    end

    task automatic push_record_to_free(int e, int record);
        int head;
        @(negedge clk);
        e_push_req[e] = 1'b1;
        e_push_record[e] = record;
        forever begin
            #0.1;
            if (push_gnt[e])
                break;
            @(negedge clk);
        end
        head = push_head[11*e +: 11];
        check(!pop_outstanding && !push_outstanding, "push granted while a pop or push is outstanding");
        push_outstanding = 1'b1;
        @(negedge clk);
        e_push_req[e] = 1'b0;
        rec_next[record] = head;
        owner[record] = -1;
        repeat ($urandom_range(0, 2)) @(negedge clk);
        e_push_done[e] = 1'b1;
        push_outstanding = 1'b0;
        @(negedge clk);
        e_push_done[e] = 1'b0;
    endtask

    task automatic engine_run(int e);
        int kind;
        int cls;
        int record;
        int stamp;
        int qty;
        logic [57:0] src;
        logic [57:0] dst;
        bit src_parked;
        bit dst_parked;
        int s_list [$];
        int t_list [$];
        int moved [$];
        int rest [$];
        int merged [$];
        int index;
        int total;
        e_job_ready[e] = 1'b1;
        e_done_valid[e] = 1'b0;
        e_ev_valid[e] = 1'b0;
        e_pop_valid[e] = 1'b0;
        e_push_req[e] = 1'b0;
        e_push_done[e] = 1'b0;
        e_done_src[e] = 58'd0;
        e_done_dst[e] = 58'd0;
        e_done_found[e] = 1'b0;
        e_done_qty[e] = 13'd0;
        e_done_count[e] = 12'd0;
        e_done_total[e] = 24'd0;
        e_ev_class[e] = 8'd0;
        e_ev_record[e] = 11'd0;
        e_ev_fill[e] = 13'd0;
        e_ev_left[e] = 13'd0;
        e_ev_stamp[e] = 32'd0;
        e_pop_next[e] = 11'd0;
        e_push_record[e] = 11'd0;
        engine_job_kind[e] = -1;
        forever begin
            @(negedge clk);
            if (engine_hold) begin
                e_job_ready[e] = 1'b0;
                continue;
            end
            e_job_ready[e] = 1'b1;
            if (!job_valid[e])
                continue;
            kind = job_kind[2*e +: 2];
            cls = job_class[8*e +: 8];
            record = job_record[11*e +: 11];
            stamp = job_stamp[32*e +: 32];
            qty = job_qty[13*e +: 13];
            src = job_src[58*e +: 58];
            dst = job_dst[58*e +: 58];
            src_parked = job_src_parked[e];
            dst_parked = job_dst_parked[e];
            @(negedge clk);
            e_job_ready[e] = 1'b0;
            jobs_started++;

            // list ownership and per-class exclusion
            walk(src, s_list);
            walk(dst, t_list);
            check_desc(src, $sformatf("job %0d source", kind));
            if (kind == 3)
                check_desc(dst, "relink target");
            foreach (s_list[index])
                check(owner[s_list[index]] == -1, $sformatf("record %0d of a source list is held by another job", s_list[index]));
            foreach (s_list[index])
                owner[s_list[index]] = e;
            if (kind == 3) begin
                foreach (t_list[index])
                    check(owner[t_list[index]] == -1, $sformatf("record %0d of a target list is held by another job", t_list[index]));
                foreach (t_list[index])
                    owner[t_list[index]] = e;
            end
            if (kind != 2) begin
                check(class_jobs[cls] == 0, $sformatf("two jobs of class %0d in flight", cls));
                class_jobs[cls]++;
            end
            if (kind == 2) begin
                for (int other = 0; other < ENGINES; other++)
                    if (engine_job_kind[other] == 3)
                        check(c_inst[engine_job_class[other]] != ex_inst_e, "consume started while a relink of its instrument is in flight");
            end
            engine_job_kind[e] = kind;
            engine_job_class[e] = cls;
            if (kind == 3)
                relink_starts[cls]++;
            repeat ($urandom_range(0, engine_delay)) @(negedge clk);

            e_done_found[e] = 1'b0;
            e_done_qty[e] = 13'd0;
            e_done_count[e] = 12'd0;
            e_done_total[e] = 24'd0;
            e_done_dst[e] = dst;
            case (kind)
                0: begin
                    check(!pop_outstanding && !push_outstanding, "append started while a pop or push is outstanding");
                    check(owner[record] == -1, "appended record is held by another job");
                    pop_outstanding = 1'b1;
                    repeat ($urandom_range(0, 1)) @(negedge clk);
                    e_pop_valid[e] = 1'b1;
                    e_pop_next[e] = rec_next[record];
                    @(negedge clk);
                    e_pop_valid[e] = 1'b0;
                    pop_outstanding = 1'b0;
                    rec_stamp[record] = stamp;
                    rec_qty[record] = qty;
                    rec_class[record] = cls;
                    s_list.push_back(record);
                    e_done_src[e] = link(s_list);
                    if (src_parked)
                        foreach (s_list[index])
                            check(rec_class[s_list[index]] == cls, "parked list holds another class");
                end
                1: begin
                    index = -1;
                    foreach (s_list[position])
                        if (s_list[position] == record && rec_class[record] == cls)
                            index = position;
                    e_done_src[e] = src;
                    if (index >= 0) begin
                        e_done_found[e] = 1'b1;
                        e_done_qty[e] = rec_qty[record];
                        s_list.delete(index);
                        e_done_src[e] = link(s_list);
                        push_record_to_free(e, record);
                    end
                end
                2: begin
                    total = 0;
                    while (qty > 0 && s_list.size() > 0) begin
                        record = s_list[0];
                        @(negedge clk);
                        e_ev_valid[e] = 1'b1;
                        e_ev_class[e] = rec_class[record];
                        e_ev_record[e] = record;
                        e_ev_fill[e] = rec_qty[record] < qty ? rec_qty[record] : qty;
                        e_ev_left[e] = rec_qty[record] - e_ev_fill[e];
                        e_ev_stamp[e] = rec_stamp[record];
                        forever begin
                            #0.1;
                            if (ev_ready[e])
                                break;
                            @(negedge clk);
                        end
                        @(negedge clk);
                        e_ev_valid[e] = 1'b0;
                        qty -= e_ev_fill[e];
                        total += e_ev_fill[e];
                        rec_qty[record] -= e_ev_fill[e];
                        if (rec_qty[record] == 0) begin
                            void'(s_list.pop_front());
                            push_record_to_free(e, record);
                        end
                    end
                    e_done_qty[e] = total;
                    e_done_src[e] = link(s_list);
                end
                default: begin
                    if (dst_parked)
                        check(dst[33:22] == 0, "relink into a parked list that is not empty");
                    moved.delete();
                    rest.delete();
                    foreach (s_list[position])
                        if (rec_class[s_list[position]] == cls)
                            moved.push_back(s_list[position]);
                        else
                            rest.push_back(s_list[position]);
                    if (src_parked)
                        check(rest.size() == 0, "parked source holds another class");
                    merged.delete();
                    while (moved.size() > 0 || t_list.size() > 0) begin
                        if (t_list.size() == 0 || (moved.size() > 0 && stamp_before(rec_stamp[moved[0]], rec_stamp[t_list[0]])))
                            merged.push_back(moved.pop_front());
                        else
                            merged.push_back(t_list.pop_front());
                    end
                    e_done_count[e] = s_list.size() - rest.size();
                    e_done_src[e] = link(rest);
                    e_done_dst[e] = link(merged);
                    relink_jobs[cls]++;
                end
            endcase

            @(negedge clk);
            e_done_valid[e] = 1'b1;
            forever begin
                #0.1;
                if (done_ready[e])
                    break;
                @(negedge clk);
            end
            if (kind != 2)
                class_jobs[cls]--;
            engine_job_kind[e] = -1;
            for (int r = 0; r < 2048; r++)
                if (owner[r] == e)
                    owner[r] = -1;
            @(negedge clk);
            e_done_valid[e] = 1'b0;
        end
    endtask

    // class shift stand-in: instrument locks and bursts
    task automatic take_lock(int inst, int who);
        forever begin
            @(negedge clk);
            if (lock_owner[inst] == 0) begin
                lock_owner[inst] = who;
                break;
            end
        end
    endtask

    int xlock_held = -1;

    always @(negedge clk) begin
        if (xlock_req && xlock_held < 0 && lock_owner[xlock_inst] == 0) begin
            lock_owner[xlock_inst] = 2;
            xlock_held = xlock_inst;
            xlock_gnt = 1'b1;
        end else if (!xlock_req && xlock_held >= 0) begin
            lock_owner[xlock_held] = 0;
            xlock_held = -1;
            xlock_gnt = 1'b0;
        end
    end

    typedef struct {
        int cls;
        int inst;
        int new_in;
        int new_slot;
        int new_price;
    } target_t;

    bit release_after_move = 1'b0;

    task automatic burst(int inst, target_t targets [$]);
        target_t item;
        move_t expected;
        take_lock(inst, 3);
        // as class shift, skip a class released or taken by another instrument since it was picked
        for (int position = targets.size() - 1; position >= 0; position--)
            if (!c_live[targets[position].cls] || c_inst[targets[position].cls] != inst)
                targets.delete(position);
        burst_busy[inst] = 1'b1;
        for (int position = 0; position <= targets.size(); position++) begin
            @(negedge clk);
            mv_valid = 1'b0;
            if (position > 0) begin
                item = targets[position - 1];
                mv_valid = 1'b1;
                mv_class = item.cls;
                mv_inst = inst;
                mv_side = c_side[item.cls];
                mv_old_in = c_in[item.cls];
                mv_old_price = c_price[item.cls];
                mv_new_in = item.new_in;
                mv_new_price = item.new_price;
                mv_new_slot = item.new_slot;
                mv_count = st_rdata[11:0];
                mv_qty = st_rdata[35:12];
                if (c_in[item.cls] != item.new_in || c_price[item.cls] != item.new_price) begin
                    expected.old_in = c_in[item.cls];
                    expected.old_price = c_price[item.cls];
                    expected.new_in = item.new_in;
                    expected.new_price = item.new_price;
                    expected_moves[item.cls].push_back(expected);
                end
                c_in[item.cls] = item.new_in;
                c_slot[item.cls] = item.new_in ? item.new_slot : 0;
                c_price[item.cls] = item.new_price;
                // engines come back in the cycle the move sits in the snapshot stage
                if (release_after_move && position == targets.size()) begin
                    release_after_move = 1'b0;
                    fork
                        begin
                            #2.5;
                            engine_hold = 1'b0;
                        end
                    join_none
                end
            end
            burst_read = position < targets.size();
            if (burst_read)
                burst_address = targets[position].cls;
        end
        @(negedge clk);
        mv_valid = 1'b0;
        burst_read = 1'b0;
        burst_busy[inst] = 1'b0;
        lock_owner[inst] = 0;
    endtask

    // ingress stand-in
    task automatic send_request(request_t expect_entry, int kind, int cls, bit new_class, int inst, int side, int record, int stamp, int qty, int price, int in_book, int slot, logic [127:0] delta);
        int tag = next_tag;
        next_tag++;
        expected_requests[tag] = expect_entry;
        req_valid = 1'b1;
        req_kind = kind;
        req_class = cls;
        req_new_class = new_class;
        req_inst = inst;
        req_side = side;
        req_record = record;
        req_tag = tag;
        req_stamp = stamp;
        req_qty = qty;
        req_price = price;
        req_in_book = in_book;
        req_slot = slot;
        req_delta = delta;
        if (kind == 2)
            req_delta[99:84] = tag;
        while (!req_ready)
            @(negedge clk);
        @(negedge clk);
        req_valid = 1'b0;
        while (!req_done)
            @(negedge clk);
        @(negedge clk);
        check(!expected_requests.exists(tag), $sformatf("request tag %0d done without its delta", tag));
    endtask

    function automatic int free_class();
        for (int tries = 0; tries < 1000; tries++) begin
            int candidate = $urandom_range(0, 255);
            if (!c_live[candidate] && class_jobs[candidate] == 0)
                return candidate;
        end
        return -1;
    endfunction

    task automatic add_order(int cls, bit new_class, int inst, int side, int in_book, int slot, int price, int qty, int reason = 0);
        request_t entry;
        take_lock(inst, 1);
        if (new_class) begin
            c_live[cls] = 1'b1;
            c_inst[cls] = inst;
            c_side[cls] = side;
            c_in[cls] = in_book;
            c_slot[cls] = in_book ? slot : 0;
            c_price[cls] = price;
            m_count[cls] = 0;
            m_qty[cls] = 0;
        end
        next_stamp += $urandom_range(1, 3);
        entry.kind = 2;
        entry.cls = cls;
        entry.record = -1;
        entry.qty = qty;
        entry.stamp = next_stamp;
        entry.price = c_price[cls];
        entry.in_book = c_in[cls];
        entry.reason = reason;
        send_request(entry, 0, cls, new_class, c_inst[cls], c_side[cls], 0, next_stamp, qty, c_price[cls], c_in[cls], c_slot[cls], 128'd0);
        lock_owner[inst] = 0;
    endtask

    task automatic cancel_order(int cls, int record, int inst, int reason = 0, bit held = 1'b0);
        request_t entry;
        if (!held)
            take_lock(inst, 1);
        entry.kind = 3;
        entry.cls = cls;
        entry.record = record;
        entry.qty = 0;
        entry.stamp = 0;
        entry.price = c_price[cls];
        entry.in_book = c_in[cls];
        entry.reason = reason;
        send_request(entry, 1, cls, 1'b0, inst, 0, record, 0, 0, c_price[cls], c_in[cls], 0, 128'd0);
        lock_owner[inst] = 0;
    endtask

    // the order is picked under the lock, after the deltas before it are counted
    task automatic cancel_random(int inst);
        int record;
        take_lock(inst, 1);
        @(negedge clk);
        record = live_order_of(inst);
        if (record < 0)
            lock_owner[inst] = 0;
        else if ($urandom_range(0, 7) != 0)
            cancel_order(o_class[record], record, inst, 0, 1'b1);
        else begin
            lock_owner[inst] = 0;
            cancel_order(o_class[record], record, (inst + 1) % 4, 6);
        end
    endtask

    task automatic pass_delta(int inst);
        request_t entry;
        logic [127:0] delta = {4'd7, 4'(inst), 1'b0, 19'd0, 16'd0, 4'd2, 16'd1, 64'd0};
        entry.kind = 7;
        entry.reason = 0;
        take_lock(inst, 1);
        send_request(entry, 2, 0, 1'b0, inst, 0, 0, 0, 0, 0, 0, 0, delta);
        lock_owner[inst] = 0;
    endtask

    task automatic release_one();
        for (int cls = 0; cls < 256; cls++) begin
            if (class_idle_empty[cls] && c_live[cls] && m_count[cls] == 0 && expected_moves[cls].size() == 0) begin
                take_lock(c_inst[cls], 1);
                if (class_idle_empty[cls]) begin
                    release_valid = 1'b1;
                    release_class = cls;
                    c_live[cls] = 1'b0;
                    @(negedge clk);
                    release_valid = 1'b0;
                    @(negedge clk);
                    check(!class_idle_empty[cls], "released class still idle");
                end
                lock_owner[c_inst[cls]] = 0;
                return;
            end
        end
    endtask

    task automatic execute(int inst, int side, int price, int qty);
        int slot = (price - base_of(inst, side)) >>> tick_of(inst);
        while (ex_expect)
            @(negedge clk);
        ex_expect = 1'b1;
        ex_started = 1'b0;
        ex_inst_e = inst;
        ex_side_e = side;
        ex_price_e = price;
        ex_qty_e = qty;
        ex_slot_e = slot;
        ex_reason_e = qty == 0 ? 2 : ((slot < 0 || slot > 31) ? 7 : 0);
        exe_valid = 1'b1;
        exe_data = 64'd0;
        exe_data[15:0] = price;
        exe_data[28:16] = qty;
        exe_data[32] = side;
        exe_data[39:36] = inst;
        while (!exe_ready)
            @(negedge clk);
        @(negedge clk);
        exe_valid = 1'b0;
    endtask

    task automatic wait_execution();
        while (ex_expect)
            @(negedge clk);
    endtask

    // delta checks
    logic delta_space_at_edge = 1'b1;
    always @(posedge clk)
        delta_space_at_edge <= delta_space;

    task automatic start_execution();
        int order_list [$];
        ex_started = 1'b1;
        ex_left = ex_qty_e;
        ex_queue.delete();
        for (int r = 0; r < 2048; r++) begin
            int cls = o_class[r];
            if (o_live[r] && c_inst[cls] == ex_inst_e && c_side[cls] == ex_side_e && c_in[cls] == 1 && c_slot[cls] == ex_slot_e)
                order_list.push_back(r);
        end
        order_list.sort() with (o_stamp[item]);
        ex_queue = order_list;
    endtask

    task automatic take_delta(logic [127:0] delta, bit upper);
        int kind = delta[127:124];
        int cls = delta[118:111];
        int record = delta[110:100];
        int tag = delta[99:84];
        request_t entry;
        move_t expected;
        if (kind == 0)
            return;
        check(upper ? kind != 1 : kind == 1, $sformatf("delta kind %0d in the %s slot", kind, upper ? "upper" : "lower"));
        if (upper)
            check(delta_space_at_edge, "event delta placed while delta space was low");
        case (kind)
            1: begin
                moves_checked++;
                check(expected_moves[cls].size() > 0, $sformatf("unexpected move delta of class %0d", cls));
                if (expected_moves[cls].size() > 0) begin
                    expected = expected_moves[cls].pop_front();
                    check(delta[110] == expected.old_in && delta[109:94] == expected.old_price && delta[93] == expected.new_in && delta[92:77] == expected.new_price, $sformatf("move delta fields of class %0d", cls));
                end
                check(delta[123:120] == c_inst[cls] && delta[119] == c_side[cls], $sformatf("move delta of class %0d instrument %0d side %0d, model %0d %0d", cls, delta[123:120], delta[119], c_inst[cls], c_side[cls]));
                check(delta[76:65] == m_count[cls], $sformatf("move delta of class %0d count %0d, model %0d", cls, delta[76:65], m_count[cls]));
                check(delta[64:41] == m_qty[cls], $sformatf("move delta of class %0d quantity %0d, model %0d", cls, delta[64:41], m_qty[cls]));
            end
            2: begin
                check(expected_requests.exists(tag) && expected_requests[tag].kind == 2 && expected_requests[tag].reason == 0, $sformatf("unexpected add delta tag %0d", tag));
                if (expected_requests.exists(tag)) begin
                    entry = expected_requests[tag];
                    check(cls == entry.cls && delta[83] == entry.in_book && delta[82:67] == entry.price && delta[66:54] == entry.qty && delta[53:22] == entry.stamp, "add delta fields");
                    check(delta[123:120] == c_inst[cls] && delta[119] == c_side[cls], "add delta instrument or side");
                    check(!o_live[record], "add delta names a record in use");
                    o_live[record] = 1'b1;
                    o_class[record] = cls;
                    o_qty[record] = entry.qty;
                    o_stamp[record] = entry.stamp;
                    m_count[cls]++;
                    m_qty[cls] += entry.qty;
                    expected_requests.delete(tag);
                end
            end
            3: begin
                check(expected_requests.exists(tag) && expected_requests[tag].kind == 3 && expected_requests[tag].reason == 0, $sformatf("unexpected cancel delta tag %0d", tag));
                if (expected_requests.exists(tag)) begin
                    entry = expected_requests[tag];
                    check(cls == entry.cls && record == entry.record && delta[83] == entry.in_book && delta[82:67] == entry.price, "cancel delta fields");
                    check(o_live[record] && delta[66:54] == o_qty[record], $sformatf("cancel of record %0d removed %0d, model %0d", record, delta[66:54], o_qty[record]));
                    check(delta[119] == c_side[cls], "cancel delta side");
                    m_count[cls]--;
                    m_qty[cls] -= o_qty[record];
                    o_live[record] = 1'b0;
                    expected_requests.delete(tag);
                end
            end
            4: begin
                fills_checked++;
                check(ex_expect && ex_reason_e == 0, "fill delta without an execution");
                if (!ex_started)
                    start_execution();
                check(ex_queue.size() > 0 && ex_queue[0] == record, $sformatf("fill of record %0d, expected %0d", record, ex_queue.size() > 0 ? ex_queue[0] : -1));
                check(o_live[record] && cls == o_class[record] && delta[57:26] == o_stamp[record], "fill delta class or stamp");
                check(delta[73:58] == level_price(ex_inst_e, ex_side_e, ex_slot_e), "fill delta level price");
                check(delta[123:120] == ex_inst_e && delta[119] == ex_side_e, "fill delta instrument or side");
                if (o_live[record]) begin
                    int fill = o_qty[record] < ex_left ? o_qty[record] : ex_left;
                    check(delta[99:87] == fill && delta[86:74] == o_qty[record] - fill, "fill and left quantities");
                    ex_left -= fill;
                    o_qty[record] -= fill;
                    m_qty[cls] -= fill;
                    if (o_qty[record] == 0) begin
                        o_live[record] = 1'b0;
                        m_count[cls]--;
                        void'(ex_queue.pop_front());
                    end
                end
            end
            5: begin
                check(ex_expect && ex_reason_e == 0, "exec delta without an execution");
                if (!ex_started)
                    start_execution();
                check(delta[110:95] == ex_price_e && delta[94:82] == ex_qty_e - ex_left && delta[81:69] == ex_left, "exec delta quantities");
                check(ex_left == 0 || ex_queue.size() == 0, "execution ended with orders left at its level");
                ex_done_count++;
                ex_expect = 1'b0;
            end
            6: begin
                int reason = delta[110:107];
                rejects_seen[reason]++;
                if (delta[106]) begin
                    check(ex_expect && ex_reason_e == reason, $sformatf("execution reject reason %0d", reason));
                    check(delta[83:68] == ex_price_e && delta[67:55] == ex_qty_e, "execution reject fields");
                    ex_expect = 1'b0;
                end else begin
                    check(expected_requests.exists(tag) && expected_requests[tag].reason == reason, $sformatf("gateway reject reason %0d for tag %0d", reason, tag));
                    expected_requests.delete(tag);
                end
            end
            7: begin
                check(expected_requests.exists(tag) && expected_requests[tag].kind == 7, "unexpected passed delta");
                expected_requests.delete(tag);
            end
            default: begin
                check(1'b0, $sformatf("delta kind %0d", kind));
            end
        endcase
    endtask

    always @(negedge clk) begin
        if (rst_n && beat_valid) begin
            check(beat_data[127:124] != 0 || beat_data[255:252] != 0, "beat without a delta");
            take_delta(beat_data[127:0], 1'b0);
            take_delta(beat_data[255:128], 1'b1);
        end
    end

    // write-back never lands during a burst of its instrument
    always @(negedge clk) begin
        #0.1;
        if (rst_n && engine_ready && st_ce && st_we) begin
            wb_writes++;
            check(!burst_busy[c_inst[st_addr_m]], $sformatf("class state of class %0d written during a burst of its instrument", st_addr_m));
        end
        if (u_dut.buffer_full)
            buffer_full_seen++;
        if (u_dut.buffer_full && !exe_ready && engine_ready)
            exe_blocked_seen++;
        if (rst_n && engine_ready)
            for (int cls = 0; cls < 256; cls++)
                if (class_idle_empty[cls] && !(release_valid && release_class == cls))
                    check(c_live[cls] && m_count[cls] == 0, $sformatf("class %0d idle and empty with %0d orders", cls, m_count[cls]));
    end

    // end state against the model
    task automatic settle(int cycles = 400);
        int quiet = 0;
        hog = 1'b0;
        delta_space = 1'b1;
        engine_hold = 1'b0;
        while (quiet < cycles) begin
            @(negedge clk);
            if (u_dut.engine_busy == 0 && u_dut.u_merging_buffer.valid == 0 && !ex_expect && expected_requests.size() == 0)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    task automatic check_book(string phase);
        int seen [2048];
        int list [$];
        int orders = 0;
        int free_list [$];
        logic [63:0] word;
        int bad = 0;
        foreach (seen[r])
            seen[r] = 0;
        for (int level = 0; level < 1024; level++) begin
            int inst = level / 64;
            int side = (level / 32) % 2;
            int slot = level % 32;
            word = level_word(inst, side, slot);
            walk(word[57:0], list);
            check_desc(word[57:0], $sformatf("%s level %0d/%0d/%0d", phase, inst, side, slot));
            for (int position = 0; position < list.size(); position++) begin
                int r = list[position];
                int cls = rec_class[r];
                seen[r]++;
                if (!(o_live[r] && c_live[cls] && c_inst[cls] == inst && c_side[cls] == side && c_in[cls] == 1 && c_slot[cls] == slot))
                    bad++;
                if (position > 0 && !stamp_before(rec_stamp[list[position - 1]], rec_stamp[r]))
                    bad++;
            end
        end
        for (int cls = 0; cls < 256; cls++) begin
            word = u_class_state.u_macro.mem[cls];
            if (c_live[cls]) begin
                check(word[11:0] == m_count[cls] && word[35:12] == m_qty[cls], $sformatf("%s class %0d state %0d/%0d, model %0d/%0d", phase, cls, word[11:0], word[35:12], m_count[cls], m_qty[cls]));
                if (c_in[cls] == 0) begin
                    logic [57:0] parked = {word[35:12], word[11:0], word[57:47], word[46:36]};
                    walk(parked, list);
                    foreach (list[position]) begin
                        seen[list[position]]++;
                        if (!(o_live[list[position]] && rec_class[list[position]] == cls))
                            bad++;
                    end
                end
            end
        end
        for (int r = 0; r < 2048; r++) begin
            if (o_live[r]) begin
                orders++;
                check(seen[r] == 1, $sformatf("%s record %0d found %0d times in the lists", phase, r, seen[r]));
                check(rec_qty[r] == o_qty[r], $sformatf("%s record %0d quantity", phase, r));
            end
        end
        check(bad == 0, $sformatf("%s %0d records misplaced or out of stamp order", phase, bad));
        check(u_dut.free_count == 2048 - orders, $sformatf("%s free count %0d with %0d orders", phase, u_dut.free_count, orders));
        begin
            int record = u_dut.free_head;
            int free_bad = 0;
            for (int index = 0; index < u_dut.free_count; index++) begin
                if (o_live[record] || seen[record] != 0)
                    free_bad++;
                seen[record]++;
                record = rec_next[record];
            end
            check(free_bad == 0, $sformatf("%s free list crosses the book (%0d)", phase, free_bad));
        end
        for (int cls = 0; cls < 256; cls++)
            check(class_idle_empty[cls] == (c_live[cls] && m_count[cls] == 0), $sformatf("%s class %0d idle flag", phase, cls));
    endtask

    // scenario helpers
    function automatic int live_order_of(int inst);
        int candidates [$];
        for (int r = 0; r < 2048; r++)
            if (o_live[r] && c_inst[o_class[r]] == inst)
                candidates.push_back(r);
        if (candidates.size() == 0)
            return -1;
        return candidates[$urandom_range(0, candidates.size() - 1)];
    endfunction

    function automatic target_t target(int cls, int new_in, int new_slot, int new_price = -1);
        target_t item;
        item.cls = cls;
        item.inst = c_inst[cls];
        item.new_in = new_in;
        item.new_slot = new_slot;
        item.new_price = new_price >= 0 ? new_price : (new_in ? level_price(c_inst[cls], c_side[cls], new_slot) : 0);
        return item;
    endfunction

    task automatic wait_relinks(int cls, int count);
        int limit = 0;
        while (relink_starts[cls] < count && limit < 2000) begin
            @(negedge clk);
            limit++;
        end
    endtask

    // workers, so that each heavy task has one call site
    typedef struct {
        int op;
        int cls;
        bit new_class;
        int inst;
        int side;
        int in_book;
        int slot;
        int qty;
        int reason;
        int record;
    } ingress_command_t;

    typedef struct {
        int inst;
        int side;
        int price;
        int qty;
    } exec_command_t;

    ingress_command_t ingress_queue [$];
    int ingress_issued = 0;
    int ingress_finished = 0;
    target_t burst_queue [$];
    int burst_issued = 0;
    int burst_finished = 0;
    exec_command_t exec_queue [$];
    int exec_issued = 0;
    int exec_finished = 0;
    string check_phase;
    int check_settle = 0;
    bit check_request = 1'b0;

    task automatic ingress_worker();
        ingress_command_t command;
        forever begin
            while (ingress_queue.size() == 0)
                @(negedge clk);
            command = ingress_queue.pop_front();
            case (command.op)
                0: add_order(command.cls, command.new_class, command.inst, command.side, command.in_book, command.slot, 0, command.qty, command.reason);
                1: cancel_order(command.cls, command.record, command.inst, command.reason);
                2: cancel_random(command.inst);
                3: pass_delta(command.inst);
                default: release_one();
            endcase
            ingress_finished++;
        end
    endtask

    task automatic burst_worker();
        target_t items [$];
        target_t item;
        forever begin
            while (burst_queue.size() == 0)
                @(negedge clk);
            item = burst_queue.pop_front();
            if (item.cls >= 0) begin
                items.push_back(item);
            end else begin
                if (items.size() > 0)
                    burst(item.inst, items);
                items.delete();
                burst_finished++;
            end
        end
    endtask

    task automatic exec_worker();
        exec_command_t command;
        forever begin
            while (exec_queue.size() == 0)
                @(negedge clk);
            command = exec_queue.pop_front();
            execute(command.inst, command.side, command.price, command.qty);
            wait_execution();
            exec_finished++;
        end
    endtask

    task automatic check_worker();
        forever begin
            while (!check_request)
                @(negedge clk);
            settle(check_settle);
            check_book(check_phase);
            check_request = 1'b0;
        end
    endtask

    initial
        ingress_worker();
    initial
        burst_worker();
    initial
        exec_worker();
    initial
        check_worker();

    // commands
    function automatic void add(int cls, bit new_class, int inst, int side, int in_book, int slot, int qty, int reason = 0);
        ingress_command_t command;
        command.op = 0;
        command.cls = cls;
        command.new_class = new_class;
        command.inst = inst;
        command.side = side;
        command.in_book = in_book;
        command.slot = slot;
        command.qty = qty;
        command.reason = reason;
        ingress_queue.push_back(command);
        ingress_issued++;
    endfunction

    function automatic void cancel(int cls, int record, int inst, int reason = 0);
        ingress_command_t command;
        command.op = 1;
        command.cls = cls;
        command.record = record;
        command.inst = inst;
        command.reason = reason;
        ingress_queue.push_back(command);
        ingress_issued++;
    endfunction

    function automatic void ingress_other(int op, int inst);
        ingress_command_t command;
        command.op = op;
        command.inst = inst;
        ingress_queue.push_back(command);
        ingress_issued++;
    endfunction

    function automatic void move(int cls, int new_in, int new_slot, int new_price = -1);
        burst_queue.push_back(target(cls, new_in, new_slot, new_price));
    endfunction

    function automatic void burst_end(int inst);
        target_t item;
        item.cls = -1;
        item.inst = inst;
        burst_queue.push_back(item);
        burst_issued++;
    endfunction

    function automatic void exec(int inst, int side, int price, int qty);
        exec_command_t command;
        command.inst = inst;
        command.side = side;
        command.price = price;
        command.qty = qty;
        exec_queue.push_back(command);
        exec_issued++;
    endfunction

    task automatic wait_ingress();
        while (ingress_finished < ingress_issued)
            @(negedge clk);
    endtask

    task automatic wait_bursts();
        while (burst_finished < burst_issued)
            @(negedge clk);
    endtask

    task automatic wait_execs();
        while (exec_finished < exec_issued)
            @(negedge clk);
    endtask

    task automatic phase_end(string phase, int cycles = 400);
        wait_ingress();
        wait_bursts();
        wait_execs();
        check_phase = phase;
        check_settle = cycles;
        check_request = 1'b1;
        while (check_request)
            @(negedge clk);
    endtask

    // random traffic
    task automatic traffic_ingress(int operations);
        for (int step = 0; step < operations; step++) begin
            int choice = $urandom_range(0, 99);
            int inst = $urandom_range(0, 3);
            if (choice < 55) begin
                int cls = -1;
                for (int tries = 0; tries < 20 && cls < 0; tries++) begin
                    int candidate = $urandom_range(0, 255);
                    if (c_live[candidate] && c_inst[candidate] == inst)
                        cls = candidate;
                end
                if (cls < 0 || $urandom_range(0, 3) == 0) begin
                    cls = free_class();
                    if (cls >= 0)
                        add(cls, 1'b1, inst, $urandom_range(0, 1), $urandom_range(0, 4) != 0, $urandom_range(0, 31), $urandom_range(1, 60));
                end else begin
                    add(cls, 1'b0, inst, 0, 0, 0, $urandom_range(1, 60));
                end
            end else if (choice < 80) begin
                ingress_other(2, inst);
            end else if (choice < 88) begin
                ingress_other(3, inst);
            end else begin
                ingress_other(4, inst);
            end
            wait_ingress();
        end
    endtask

    task automatic traffic_bursts(int operations);
        for (int step = 0; step < operations / 3; step++) begin
            int inst = $urandom_range(0, 3);
            for (int cls = 0; cls < 256; cls++) begin
                if (c_live[cls] && c_inst[cls] == inst && $urandom_range(0, 2) == 0) begin
                    int choice = $urandom_range(0, 9);
                    if (choice == 0)
                        move(cls, 0, 0, 7);
                    else if (choice == 1)
                        move(cls, c_in[cls], c_slot[cls], c_price[cls]);
                    else if (choice == 2 && c_in[cls])
                        move(cls, 1, (c_slot[cls] + 1) % 32, c_price[cls]);
                    else
                        move(cls, 1, $urandom_range(0, 31));
                end
            end
            burst_end(inst);
            wait_bursts();
            repeat ($urandom_range(0, 30)) @(negedge clk);
        end
    endtask

    task automatic traffic_executions(int operations);
        for (int step = 0; step < operations / 4; step++) begin
            int inst = $urandom_range(0, 3);
            int side = $urandom_range(0, 1);
            int choice = $urandom_range(0, 19);
            int slot = $urandom_range(0, 31);
            int record = live_order_of(inst);
            if (record >= 0 && choice < 14 && c_in[o_class[record]]) begin
                side = c_side[o_class[record]];
                slot = c_slot[o_class[record]];
            end
            if (choice == 19)
                exec(inst, side, level_price(inst, side, 0) - (1 << tick_of(inst)), 5);
            else if (choice == 18)
                exec(inst, side, level_price(inst, side, slot), 0);
            else
                exec(inst, side, level_price(inst, side, slot) + (choice == 17 ? 1 : 0), $urandom_range(1, 120));
            wait_execs();
            repeat ($urandom_range(0, 20)) @(negedge clk);
        end
    endtask

    task automatic traffic_knobs(int operations);
        for (int step = 0; step < operations / 2; step++) begin
            repeat ($urandom_range(5, 40)) @(negedge clk);
            case ($urandom_range(0, 5))
                0: delta_space = 1'b0;
                1: hog = 1'b1;
                2: engine_delay = $urandom_range(0, 12);
                default: begin
                    delta_space = 1'b1;
                    hog = 1'b0;
                end
            endcase
        end
        delta_space = 1'b1;
        hog = 1'b0;
    endtask

    // directed cases, then random traffic
    int class_a;
    int class_b;
    int class_c;
    int class_d;
    int record_a;
    int pool_class;
    int pool_orders;

    initial begin
        foreach (rec_next[r]) begin
            rec_next[r] = r + 1;
            owner[r] = -1;
        end
        for (int inst = 0; inst < 16; inst++) begin
            lock_owner[inst] = 0;
            win_base[16*(2*inst) +: 16] = 1000 + 64 * inst;
            win_base[16*(2*inst+1) +: 16] = 3000 + 64 * inst;
        end
        tick_shift[3*3 +: 3] = 3'd1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;

        // initialization, then an execution in the first cycle the readies are up
        check(!exe_ready && !req_ready && !beat_valid, "readies low during initialization");
        while (!exe_ready)
            @(negedge clk);
        check(req_ready, "req_ready up with exe_ready");
        check(u_level_bank_2.u_macro.mem[77] == 64'd0 && u_class_state.u_macro.mem[200] == 64'd0, "memories cleared by initialization");
        exec(0, 0, level_price(0, 0, 3), 15);
        wait_execs();
        class_a = 5;
        add(class_a, 1'b1, 0, 0, 1, 3, 40);
        wait_ingress();
        exec(0, 0, level_price(0, 0, 3), 15);
        wait_execs();
        check(m_qty[class_a] == 25, "partial fill left 25");
        exec(0, 0, level_price(0, 0, 3), 100);
        phase_end("basic");
        check(m_count[class_a] == 0, "full fill removed the order");

        // a slot change without a price change relinks with no delta
        class_b = 6;
        add(class_b, 1'b1, 1, 1, 1, 4, 9);
        add(class_b, 1'b0, 1, 1, 1, 4, 11);
        wait_ingress();
        move(class_b, 1, 9, c_price[class_b]);
        burst_end(1);
        phase_end("slot change");
        check(relink_jobs[class_b] == 1, "slot change relinked once");

        // repeated moves fold into one relink that takes the last target
        engine_hold = 1'b1;
        move(class_b, 1, 12);
        burst_end(1);
        wait_bursts();
        move(class_b, 0, 0, 7);
        burst_end(1);
        wait_bursts();
        move(class_b, 1, 20);
        burst_end(1);
        wait_bursts();
        repeat (20) @(negedge clk);
        check(relink_jobs[class_b] == 1, "no relink while the engines are held");
        engine_hold = 1'b0;
        phase_end("fold");
        check(relink_jobs[class_b] == 2, $sformatf("three moves folded into one relink (%0d)", relink_jobs[class_b] - 1));

        // a move back to the current list needs no relink
        engine_hold = 1'b1;
        move(class_b, 1, 25);
        burst_end(1);
        wait_bursts();
        move(class_b, 1, 20);
        burst_end(1);
        wait_bursts();
        repeat (5) @(negedge clk);
        engine_hold = 1'b0;
        phase_end("move back");
        check(relink_jobs[class_b] == 2, "move back to the current list started a relink");

        // a move while the relink of its class is in flight
        engine_delay = 40;
        move(class_b, 1, 2);
        burst_end(1);
        wait_relinks(class_b, 3);
        move(class_b, 0, 0, 5);
        burst_end(1);
        wait_bursts();
        engine_delay = 2;
        phase_end("move in flight");
        check(relink_jobs[class_b] == 4, "a move during its relink was taken by a later relink");

        // an add and a cancel of a class whose relink is in flight
        engine_delay = 30;
        move(class_b, 1, 30);
        burst_end(1);
        wait_relinks(class_b, 5);
        record_a = live_order_of(1);
        add(class_b, 1'b0, 1, 0, 0, 0, 13);
        cancel(class_b, record_a, 1);
        wait_ingress();
        engine_delay = 2;
        phase_end("add and cancel during relink");

        // a move that lands while its class is the dispatch candidate
        class_d = 10;
        add(class_d, 1'b1, 4, 0, 1, 5, 21);
        add(class_d, 1'b0, 4, 0, 1, 5, 22);
        phase_end("candidate setup");
        engine_hold = 1'b1;
        move(class_d, 1, 8);
        burst_end(4);
        wait_bursts();
        repeat (10) @(negedge clk);
        release_after_move = 1'b1;
        move(class_d, 1, 12);
        burst_end(4);
        phase_end("move during dispatch");

        // a parked list is read only after its class change is written back
        class_d = 11;
        add(class_d, 1'b1, 6, 1, 0, 0, 5);
        wait_ingress();
        hog = 1'b1;
        add(class_d, 1'b0, 6, 1, 0, 0, 6);
        repeat (40) @(negedge clk);
        hog = 1'b0;
        wait_ingress();
        hog = 1'b1;
        cancel(class_d, live_order_of(6), 6);
        repeat (40) @(negedge clk);
        hog = 1'b0;
        phase_end("parked write-back");

        // consecutive fills of one class while the event stage is held
        class_d = 12;
        for (int index = 0; index < 4; index++)
            add(class_d, index == 0, 7, 0, 1, 6, 2);
        phase_end("fills setup");
        hog = 1'b1;
        delta_space = 1'b0;
        exec(7, 0, level_price(7, 0, 6), 5);
        repeat (40) @(negedge clk);
        delta_space = 1'b1;
        wait_execs();
        move(class_d, 1, 9);
        burst_end(7);
        wait_bursts();
        hog = 1'b0;
        phase_end("fills while held");

        // two relinks into one level are serialized
        class_c = 7;
        class_a = 8;
        class_d = 9;
        add(class_c, 1'b1, 2, 0, 1, 10, 5);
        add(class_a, 1'b1, 2, 0, 1, 11, 6);
        add(class_a, 1'b0, 2, 0, 0, 0, 7);
        add(class_d, 1'b1, 2, 0, 0, 0, 8);
        wait_ingress();
        engine_delay = 20;
        move(class_a, 1, 10);
        move(class_d, 1, 10);
        move(class_c, 1, 11);
        burst_end(2);
        wait_bursts();
        engine_delay = 2;
        phase_end("shared level");

        // an execution waits for the relinks of its instrument
        engine_delay = 25;
        move(class_a, 1, 14);
        move(class_d, 1, 14);
        move(class_c, 1, 14);
        burst_end(2);
        wait_bursts();
        exec(2, 0, level_price(2, 0, 14), 12);
        wait_execs();
        engine_delay = 2;
        phase_end("execution after relinks");
        check(fills_checked > 0, "execution after relinks filled orders");

        // write-back held off by bursts of the instrument
        for (int round = 0; round < 6; round++) begin
            add(class_c, 1'b0, 2, 0, 0, 0, 3);
            wait_ingress();
            move(class_c, 1, (round * 5) % 32);
            move(class_a, 1, (round * 3) % 32);
            burst_end(2);
            wait_bursts();
        end
        phase_end("write-back during bursts");

        // a full merging buffer stalls events and drains without deadlock
        hog = 1'b1;
        for (int index = 0; index < 20; index++)
            add(100 + index, 1'b1, 3, index % 2, 1, index, 2);
        while (!u_dut.buffer_full)
            @(negedge clk);
        repeat (50) @(negedge clk);
        check(u_dut.buffer_full && !exe_ready && ingress_finished < ingress_issued, "buffer full holds the add and exe_ready while the port is taken");
        hog = 1'b0;
        phase_end("full buffer");
        check(buffer_full_seen > 0 && exe_blocked_seen > 0, "full buffer seen and executions held off");

        // events wait while the delta port is full, moves do not
        delta_space = 1'b0;
        add(class_c, 1'b0, 2, 0, 0, 0, 4);
        repeat (30) @(negedge clk);
        move(100, 1, 5);
        move(101, 0, 0, 3);
        burst_end(3);
        wait_bursts();
        repeat (10) @(negedge clk);
        check(ingress_finished < ingress_issued && expected_moves[100].size() == 0, "add held while delta space is low, moves delivered");
        delta_space = 1'b1;
        phase_end("delta space");

        // random traffic
        fork
            traffic_ingress(1500);
            traffic_bursts(1500);
            traffic_executions(1500);
            traffic_knobs(1500);
        join
        phase_end("random", 600);

        // record pool exhausted
        engine_delay = 0;
        pool_orders = 0;
        pool_class = free_class();
        for (int r = 0; r < 2048; r++)
            if (o_live[r])
                pool_orders++;
        add(pool_class, 1'b1, 5, 0, 1, 1, 1);
        for (int index = pool_orders + 1; index < 2048; index++)
            add(pool_class, 1'b0, 5, 0, 1, 1, 1);
        add(pool_class, 1'b0, 5, 0, 1, 1, 1, 5);
        wait_ingress();
        class_a = free_class();
        add(class_a, 1'b1, 5, 1, 0, 0, 1, 5);
        wait_ingress();
        check(rejects_seen[5] == 2, "adds rejected with no free record");
        exec(5, 0, level_price(5, 0, 1), 8191);
        wait_execs();
        add(pool_class, 1'b0, 5, 0, 1, 1, 3);
        phase_end("record pool");
        engine_delay = 2;

        // reset while work waits, then an access in the first cycle after it
        engine_hold = 1'b1;
        req_valid = 1'b1;
        req_kind = 2'd0;
        req_class = 8'd50;
        req_new_class = 1'b1;
        req_inst = 4'd6;
        req_qty = 13'd3;
        req_in_book = 1'b1;
        req_slot = 5'd4;
        exec(6, 0, level_price(6, 0, 4), 3);
        @(negedge clk);
        req_valid = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        check(!exe_ready, "exe_ready falls at the reset assertion");
        repeat (4) @(negedge clk);
        check(!beat_valid && job_valid == 0 && !req_ready && !xlock_req, "quiet during reset");
        ex_expect = 1'b0;
        expected_requests.delete();
        foreach (rec_next[r]) begin
            rec_next[r] = r + 1;
            owner[r] = -1;
            o_live[r] = 1'b0;
        end
        foreach (c_live[cls]) begin
            c_live[cls] = 1'b0;
            m_count[cls] = 0;
            m_qty[cls] = 0;
            class_jobs[cls] = 0;
            expected_moves[cls].delete();
        end
        engine_hold = 1'b0;
        rst_n = 1'b1;
        while (!exe_ready)
            @(negedge clk);
        exec(7, 0, level_price(7, 0, 2), 4);
        add(60, 1'b1, 7, 0, 1, 2, 10);
        wait_execs();
        phase_end("after reset");

        $display("relink jobs %0d, moves %0d, fills %0d, executions %0d, class state writes %0d, rejects 2:%0d 5:%0d 6:%0d 7:%0d",
                 relink_jobs.sum(), moves_checked, fills_checked, ex_done_count, wb_writes, rejects_seen[2], rejects_seen[5], rejects_seen[6], rejects_seen[7]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #4000000;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`timescale 1ns/1ps

module order_xbar_tb;

    parameter MERGE_ENGINES = 8;
    parameter RANDOM_CYCLES = 20000;
    parameter SEED = 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic [MERGE_ENGINES-1:0]    ob_req;
    logic [MERGE_ENGINES-1:0]    ob_we;
    logic [11*MERGE_ENGINES-1:0] ob_record;
    logic [64*MERGE_ENGINES-1:0] ob_wdata;
    wire  [MERGE_ENGINES-1:0]    ob_gnt;
    wire  [64*MERGE_ENGINES-1:0] ob_rdata;
    wire  [7:0]                  bank_ce;
    wire  [7:0]                  bank_we;
    wire  [63:0]                 bank_addr;
    wire  [511:0]                bank_wdata;
    wire  [511:0]                bank_rdata;
    wire                         init_done;

    genvar bank;

    generate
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

    bit [63:0] memory [2048];
    bit        read_pending [MERGE_ENGINES];
    bit [63:0] read_expected [MERGE_ENGINES];
    int        waited [MERGE_ENGINES];
    int        grants [MERGE_ENGINES];
    int        longest_wait;
    int        last_grant;
    int        rotation_errors;
    int        grant_errors;
    int        read_errors;
    int        reads;
    int        writes;
    int        total_reads;
    int        total_writes;
    int        conflicts;
    int        traffic;
    bit        kick;
    int        passed;
    int        failed;
    int        cycle;

    // traffic shapes
    localparam QUIET = 0;
    localparam RANDOM = 1;
    localparam ONE_BANK = 2;
    localparam READ_ALL = 3;
    localparam WRITE_ALL = 4;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endtask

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

    function automatic bit [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    // a new request for one requester, or none
    task automatic next_request(input int engine, input int shape, input int sweep);
        int record;
        bit write;
        bit active;
        active = 1'b1;
        write = $urandom % 2;
        record = $urandom % 2048;
        case (shape)
            QUIET: active = 1'b0;
            RANDOM: active = ($urandom % 4) != 0;
            ONE_BANK: record = (record & ~7) | 5;
            READ_ALL: begin
                write = 1'b0;
                record = sweep * MERGE_ENGINES + engine;
                active = record < 2048;
            end
            default: begin
                write = 1'b1;
                record = sweep * MERGE_ENGINES + engine;
                active = record < 2048;
            end
        endcase
        ob_req[engine] <= active;
        ob_we[engine] <= write;
        ob_record[11*engine +: 11] <= 11'(record);
        ob_wdata[64*engine +: 64] <= random_word();
    endtask

    // requesters hold a request until it is granted, as the engines do
    always @(posedge clk) begin
        int granted;
        cycle++;
        if (kick) begin
            for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
                next_request(engine, traffic, 0);
            end
            kick = 1'b0;
        end
        for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
            if (read_pending[engine]) begin
                if (ob_rdata[64*engine +: 64] != read_expected[engine]) begin
                    read_errors++;
                end
                read_pending[engine] = 1'b0;
            end
        end
        if (rst_n && init_done) begin
            for (int bank_index = 0; bank_index < 8; bank_index++) begin
                granted = 0;
                for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
                    if (ob_gnt[engine] && (ob_record[11*engine +: 3] == bank_index)) begin
                        granted++;
                    end
                end
                if (granted > 1) begin
                    grant_errors++;
                end
            end
            for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
                if (ob_gnt[engine] && !ob_req[engine]) begin
                    grant_errors++;
                end
                if (ob_req[engine] && !ob_gnt[engine]) begin
                    conflicts++;
                    waited[engine]++;
                    if (waited[engine] > longest_wait) begin
                        longest_wait = waited[engine];
                    end
                end
                if (ob_gnt[engine]) begin
                    waited[engine] = 0;
                    grants[engine]++;
                    if (traffic == ONE_BANK) begin
                        if ((last_grant >= 0) && (engine != (last_grant + 1) % MERGE_ENGINES)) begin
                            rotation_errors++;
                        end
                        last_grant = engine;
                    end
                    if (ob_we[engine]) begin
                        memory[ob_record[11*engine +: 11]] = ob_wdata[64*engine +: 64];
                        writes++;
                    end else begin
                        read_pending[engine] = 1'b1;
                        read_expected[engine] = memory[ob_record[11*engine +: 11]];
                        reads++;
                    end
                    next_request(engine, traffic, grants[engine]);
                end else if (!ob_req[engine] && (traffic == RANDOM)) begin
                    next_request(engine, traffic, 0);
                end
            end
        end else if (rst_n) begin
            for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
                if (ob_gnt[engine]) begin
                    grant_errors++;
                end
            end
        end
    end

    task automatic run_traffic(input int shape, input int cycles);
        for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
            grants[engine] = 0;
            waited[engine] = 0;
        end
        longest_wait = 0;
        last_grant = -1;
        total_reads += reads;
        total_writes += writes;
        reads = 0;
        writes = 0;
        @(negedge clk);
        traffic = shape;
        kick = 1'b1;
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        traffic = QUIET;
        kick = 1'b1;
        repeat (3) @(posedge clk);
    endtask

    int errors;
    int total_grants;

    initial begin
        void'($urandom(SEED));
        ob_req = '0;
        ob_we = '0;
        ob_record = '0;
        ob_wdata = '0;
        traffic = QUIET;

        // requests during the build are held off
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        traffic = RANDOM;
        kick = 1'b1;
        @(posedge clk);
        cycle = 0;
        while (!init_done) begin
            @(posedge clk);
        end
        check((cycle > 256) && (cycle < 270), $sformatf("free list built in %0d cycles", cycle));
        check(grant_errors == 0, "no grant while the free list is built");
        errors = 0;
        for (int record = 0; record < 2048; record++) begin
            memory[record] = peek(record);
            if (memory[record] != {11'((record + 1) % 2048), 53'd0}) begin
                errors++;
            end
        end
        check(errors == 0, "record r links to record r + 1 in every bank");
        @(negedge clk);
        traffic = QUIET;
        kick = 1'b1;
        repeat (2) @(posedge clk);

        // every requester reads the free list back through its own port
        run_traffic(READ_ALL, 4 * 2048 / MERGE_ENGINES);
        check(reads == 2048, $sformatf("%0d reads of the free list", reads));
        check(read_errors == 0, "read data returns to the engine that read");
        check(longest_wait == 0, "spread requests meet no conflict");

        // every requester writes its own records, then reads them back
        run_traffic(WRITE_ALL, 4 * 2048 / MERGE_ENGINES);
        errors = 0;
        for (int record = 0; record < 2048; record++) begin
            if (peek(record) != memory[record]) begin
                errors++;
            end
        end
        check(errors == 0, "writes land in the bank and address of their record");
        run_traffic(READ_ALL, 4 * 2048 / MERGE_ENGINES);
        check(read_errors == 0, "written words read back");

        // all requesters on one bank
        run_traffic(ONE_BANK, 40 * MERGE_ENGINES);
        check(rotation_errors == 0, "grants on one busy bank rotate over the engines in turn");
        check(longest_wait == MERGE_ENGINES - 1, $sformatf("longest wait on one busy bank %0d cycles", longest_wait));
        total_grants = 0;
        for (int engine = 0; engine < MERGE_ENGINES; engine++) begin
            total_grants += grants[engine];
        end
        check(total_grants >= 40 * MERGE_ENGINES - 2, "one busy bank serves one access a cycle");

        // random traffic against a reference memory
        run_traffic(RANDOM, RANDOM_CYCLES);
        check(read_errors == 0, "random reads return the last word written");
        check(grant_errors == 0, "one grant a bank, and only on request");
        check(longest_wait < MERGE_ENGINES, $sformatf("longest wait under random traffic %0d cycles", longest_wait));
        errors = 0;
        for (int record = 0; record < 2048; record++) begin
            if (peek(record) != memory[record]) begin
                errors++;
            end
        end
        check(errors == 0, "memory matches the reference after random traffic");

        // reset: banks quiet at once, then the free list again
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        check((bank_ce == 8'd0) && !init_done, "banks quiet in reset");
        rst_n = 1'b1;
        cycle = 0;
        while (!init_done) begin
            @(posedge clk);
        end
        errors = 0;
        for (int record = 0; record < 2048; record++) begin
            memory[record] = peek(record);
            if (memory[record] != {11'((record + 1) % 2048), 53'd0}) begin
                errors++;
            end
        end
        check(errors == 0, "free list built again after reset");

        $display("reads %0d, writes %0d, cycles waiting %0d", total_reads + reads, total_writes + writes, conflicts);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`timescale 1ps/10fs
/* verilator lint_off WIDTH */
/* verilator lint_off ZERODLY */

module gw_port_tb;

    localparam integer PACKETS = 6000;

    reg clk = 1'b0;
    reg gw_clk = 1'b0;
    reg rst_n = 1'b0;
    reg gw_rst_n = 1'b0;

    integer passed = 0;
    integer failed = 0;
    integer seed = 1;
    bit     debug = 1'b0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // clocks, 1219.5 ps against 2560 ps, so the phase between them drifts
    real clk_start;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        debug = $test$plusargs("debug");
        void'($urandom(seed));
        clk_start = 100.0 + $urandom_range(1000);
        #(clk_start);
        forever begin
            #(609.75) clk = ~clk;
        end
    end

    initial begin
        forever begin
            #(1280.0) gw_clk = ~gw_clk;
        end
    end

    // design under test and its neighbours
    reg         ord_valid = 1'b0;
    reg  [63:0] ord_data = 64'd0;
    wire        ord_ready;
    wire        fifo_we;
    wire [5:0]  fifo_waddr;
    wire [63:0] fifo_wdata;
    wire [6:0]  wptr_gray;
    wire [6:0]  rptr_gray;
    wire        gw_running;
    wire        clk_up;
    wire        fifo_re;
    wire [5:0]  fifo_raddr;
    wire [63:0] fifo_rdata;
    wire        rst_n_sync;
    reg         engine_ready = 1'b0;
    wire        packet_valid;
    wire [63:0] packet_word0;
    wire [63:0] packet_word1;
    reg         packet_done = 1'b0;

    gw_port u_gw_port (
        .gw_clk     (gw_clk),
        .gw_rst_n   (gw_rst_n),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .ord_valid  (ord_valid),
        .ord_ready  (ord_ready),
        .ord_data   (ord_data),
        .fifo_we    (fifo_we),
        .fifo_waddr (fifo_waddr),
        .fifo_wdata (fifo_wdata),
        .wptr_gray  (wptr_gray),
        .gw_running (gw_running),
        .rptr_gray  (rptr_gray),
        .clk_up     (clk_up)
    );

    regfile_64x64 u_in_fifo (
        .wclk  (gw_clk),
        .we    (fifo_we),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata),
        .rclk  (clk),
        .re    (fifo_re),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata)
    );

    reset_sync u_main_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (rst_n_sync)
    );

    in_fifo_read u_in_fifo_read (
        .clk          (clk),
        .rst_n        (rst_n_sync),
        .scan_en      (1'b0),
        .gw_rst_n     (gw_rst_n),
        .engine_ready (engine_ready),
        .fifo_re      (fifo_re),
        .fifo_raddr   (fifo_raddr),
        .fifo_rdata   (fifo_rdata),
        .wptr_gray    (wptr_gray),
        .gw_running   (gw_running),
        .rptr_gray    (rptr_gray),
        .clk_up       (clk_up),
        .packet_valid (packet_valid),
        .packet_word0 (packet_word0),
        .packet_word1 (packet_word1),
        .packet_done  (packet_done)
    );

    // engine initialization stand-in
    integer init_count = 0;
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            init_count <= 0;
            engine_ready <= 1'b0;
        end else if (init_count < 300) begin
            init_count <= init_count + 1;
        end else begin
            engine_ready <= 1'b1;
        end
    end

    // packets, identified by their tag
    localparam [63:0] KEPT_WORD0 = 64'hffff_fff1_03ff_ffff;
    localparam [63:0] KEPT_WORD1 = 64'h0000_1fff_ffff_ffff;

    reg [63:0] sent_word0 [0:PACKETS-1];
    reg [63:0] sent_word1 [0:PACKETS-1];
    bit        sent_two [0:PACKETS-1];
    integer    accepted_epoch [0:PACKETS-1];
    integer    accepted_rank [0:PACKETS-1];
    integer    epoch_first_rank [0:255];

    function automatic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    initial begin
        for (int number = 0; number < PACKETS; number++) begin
            reg [3:0] opcode;
            int pick;
            pick = $urandom_range(99);
            opcode = pick < 50 ? 4'd1 : (pick < 70 ? 4'd2 : (pick < 85 ? 4'd3 : 4'(4 + $urandom_range(11))));
            sent_word0[number] = random_word();
            sent_word0[number][63:60] = opcode;
            sent_word0[number][55:40] = 16'(number);
            sent_word1[number] = random_word();
            sent_two[number] = opcode == 4'd1;
            accepted_epoch[number] = -1;
            accepted_rank[number] = -1;
        end
        for (int number = 0; number < 256; number++) begin
            epoch_first_rank[number] = -1;
        end
    end

    // gateway stand-in
    integer epoch = 0;
    integer late_epoch = -1;
    integer late_cycles = 0;
    integer send_number = 0;
    integer send_index = 0;
    integer gap = 0;
    integer gap_percent = 20;
    integer accepted_total = 0;
    bit     sending = 1'b1;
    bit     abort_request = 1'b0;
    bit     first_half_seen = 1'b0;
    bit     add_end_seen = 1'b0;

    always @(posedge gw_clk) begin
        // transfers after rst_n until the port stops belong to the old epoch
        if (late_epoch >= 0) begin
            late_cycles = late_cycles + 1;
            if (late_cycles == 3) begin
                check(!ord_ready, "ord_ready falls two gw_clk edges after rst_n");
            end
        end
        if (ord_valid && ord_ready) begin
            if (send_index == 0 && sent_two[send_number]) begin
                send_index = 1;
                first_half_seen = 1'b1;
            end else begin
                add_end_seen = sent_two[send_number];
                accepted_epoch[send_number] = late_epoch >= 0 ? late_epoch : epoch;
                accepted_rank[send_number] = accepted_total;
                if (epoch_first_rank[accepted_epoch[send_number]] < 0) begin
                    epoch_first_rank[accepted_epoch[send_number]] = accepted_total;
                end
                if (debug) begin
                    $display("%0t accept %0d rank %0d epoch %0d", $time, send_number, accepted_total, accepted_epoch[send_number]);
                end
                accepted_total = accepted_total + 1;
                send_number = send_number + 1;
                send_index = 0;
            end
            if ($urandom_range(99) < gap_percent) begin
                gap = $urandom_range(1, 6);
            end
        end
        // a reset restarts the gateway at a packet boundary once the port has stopped
        if (abort_request) begin
            gap = 0;
            if (send_index != 0) begin
                send_number = send_number + 1;
                send_index = 0;
            end
            if (!gw_running) begin
                abort_request = 1'b0;
            end
        end
        if (late_epoch >= 0 && !gw_running) begin
            late_epoch = -1;
        end
        if (gap > 0) begin
            gap = gap - 1;
            ord_valid <= 1'b0;
        end else if (sending && send_number < PACKETS) begin
            ord_valid <= 1'b1;
            ord_data <= send_index != 0 ? sent_word1[send_number] : sent_word0[send_number];
        end else begin
            ord_valid <= 1'b0;
        end
    end

    // no transfer while the gateway reset is asserted
    always @(negedge gw_clk) begin
        if (!gw_rst_n && ord_ready) begin
            check(1'b0, "ord_ready low while gw_rst_n is asserted");
        end
    end

    // Gray pointers move one bit at a time
    reg [6:0] last_wptr_gray = 7'd0;
    reg [6:0] last_rptr_gray = 7'd0;

    always @(posedge gw_clk) begin
        if (wptr_gray != last_wptr_gray && $countones(wptr_gray ^ last_wptr_gray) != 1) begin
            check(!clk_up, "wptr_gray jumps only while the read side is down");
        end
        last_wptr_gray <= wptr_gray;
    end

    always @(posedge clk) begin
        if (rptr_gray != last_rptr_gray && $countones(rptr_gray ^ last_rptr_gray) != 1) begin
            check(!gw_running, "rptr_gray jumps only while the gateway port is stopped");
        end
        last_rptr_gray <= rptr_gray;
    end

    // fullness seen by the gateway port
    integer most_committed = 0;
    always @(posedge gw_clk) begin
        if (gw_running && u_gw_port.occupancy > most_committed) begin
            most_committed = u_gw_port.occupancy;
        end
    end

    // packet consumer
    integer executed_total = 0;
    integer last_epoch = -1;
    integer last_rank = -1;
    integer least_epoch = 0;
    integer wait_count = 0;
    integer slow_low = 0;
    integer slow_high = 2;
    integer old_after_seen = 0;
    integer old_epoch_limit = -1;
    bit     gw_seen_low = 1'b0;

    always @(posedge clk) begin
        if (u_in_fifo_read.gw_reset_n == 1'b0 && !gw_seen_low) begin
            gw_seen_low = 1'b1;
            old_epoch_limit = epoch - 1;
            old_after_seen = 0;
        end
        if (u_in_fifo_read.gw_reset_n == 1'b1) begin
            gw_seen_low = 1'b0;
        end
        packet_done <= 1'b0;
        if (!rst_n_sync) begin
            wait_count = 0;
        end else if (packet_valid && !packet_done) begin
            if (wait_count > 0) begin
                wait_count = wait_count - 1;
            end else begin
                int number;
                int packet_epoch;
                int expected_rank;
                packet_done <= 1'b1;
                wait_count = $urandom_range(slow_high, slow_low);
                number = int'(packet_word0[55:40]);
                packet_epoch = accepted_epoch[number];
                check(packet_epoch >= 0, $sformatf("packet %0d executed was accepted whole", number));
                check((packet_word0 & KEPT_WORD0) == (sent_word0[number] & KEPT_WORD0), $sformatf("packet %0d first word", number));
                if (sent_two[number]) begin
                    check((packet_word1 & KEPT_WORD1) == (sent_word1[number] & KEPT_WORD1), $sformatf("packet %0d second word", number));
                end
                check(packet_epoch >= least_epoch, $sformatf("packet %0d was discarded by rst_n", number));
                if (gw_seen_low && packet_epoch <= old_epoch_limit) begin
                    old_after_seen = old_after_seen + 1;
                    check(old_after_seen <= 1, "at most the packet in hand completes after gw_rst_n is seen");
                end
                if (packet_epoch >= 0) begin
                    expected_rank = packet_epoch == last_epoch ? last_rank + 1 : epoch_first_rank[packet_epoch];
                    check(packet_epoch >= last_epoch, $sformatf("packet %0d epoch order", number));
                    check(accepted_rank[number] == expected_rank, $sformatf("packet %0d continues the prefix of its epoch (rank %0d, expected %0d)", number, accepted_rank[number], expected_rank));
                    last_epoch = packet_epoch;
                    last_rank = accepted_rank[number];
                end
                if (debug) begin
                    $display("%0t execute %0d rank %0d epoch %0d", $time, number, accepted_rank[number], packet_epoch);
                end
                executed_total = executed_total + 1;
            end
        end
    end

    // test sequence
    task automatic gw_cycles(input integer count);
        repeat (count) @(posedge gw_clk);
    endtask

    task automatic wait_executed(input integer count);
        integer target;
        target = executed_total + count;
        while (executed_total < target) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_ready_rise(input string what);
        integer cycles;
        cycles = 0;
        while (!ord_ready) begin
            @(posedge gw_clk);
            cycles = cycles + 1;
        end
        check(ord_valid, "a transfer is offered in the first cycle of ord_ready");
        $display("%0t: ord_ready rose %0d gw_clk cycles after %s", $time, cycles, what);
    endtask

    // resets are asserted away from the gw_clk edges, so that the epoch of each transfer is known
    bit half_at_reset = 1'b0;

    task automatic start_epoch();
        #(1.0 + $urandom_range(1000));
        half_at_reset = send_index != 0;
        epoch = epoch + 1;
        abort_request = 1'b1;
    endtask

    task automatic gw_reset_pulse();
        integer width;
        start_epoch();
        gw_rst_n = 1'b0;
        width = $urandom_range(4, 12);
        gw_cycles(width);
        #($urandom_range(2000));
        gw_rst_n = 1'b1;
        wait_ready_rise("gw_rst_n release");
    endtask

    task automatic main_reset_pulse();
        start_epoch();
        late_epoch = epoch - 1;
        late_cycles = 0;
        least_epoch = epoch;
        rst_n = 1'b0;
        gw_cycles($urandom_range(4, 10));
        #($urandom_range(2000));
        rst_n = 1'b1;
        @(posedge engine_ready);
        wait_ready_rise("engine_ready");
    endtask

    task automatic consumer(input integer low, input integer high);
        slow_low = low;
        slow_high = high;
    endtask

    initial begin
        #(30000.0);
        if ($urandom_range(1)) begin
            rst_n = 1'b1;
            #($urandom_range(5000));
            gw_rst_n = 1'b1;
        end else begin
            gw_rst_n = 1'b1;
            #($urandom_range(5000));
            rst_n = 1'b1;
        end
        @(posedge engine_ready);
        wait_ready_rise("power-up");

        // streaming with gaps
        consumer(0, 2);
        wait_executed(300);

        // back-pressure from a full fifo
        gap_percent = 0;
        consumer(15, 40);
        wait_executed(150);
        check(most_committed >= 62, $sformatf("fifo filled to %0d words", most_committed));
        gap_percent = 20;

        for (int round = 0; round < 4; round++) begin
            // gw_rst_n right after the first word of an add
            consumer(round, 3 * round + 2);
            first_half_seen = 1'b0;
            wait (first_half_seen);
            gw_reset_pulse();
            check(half_at_reset, "gw_rst_n asserted between the two words of an add");
            wait_executed(80);

            // gw_rst_n while ingress may hold only the first word of an add
            consumer(0, 1);
            for (int count = 0; count < 12; count++) begin
                wait_executed(3);
                add_end_seen = 1'b0;
                wait (add_end_seen);
                gw_cycles($urandom_range(3));
                gw_reset_pulse();
            end
            wait_executed(40);

            // gw_rst_n in the middle of a full stream
            consumer(10, 30);
            gap_percent = 0;
            gw_cycles($urandom_range(200, 400));
            gap_percent = 20;
            #($urandom_range(2500));
            gw_reset_pulse();
            consumer(0, 3);
            wait_executed(80);

            // rst_n alone in the middle of the stream
            consumer(5, 20);
            gw_cycles($urandom_range(100, 300));
            #($urandom_range(2500));
            main_reset_pulse();
            consumer(0, 3);
            wait_executed(80);

            // both resets together, then overlapping
            consumer(5, 20);
            gw_cycles($urandom_range(100, 300));
            #($urandom_range(2500));
            start_epoch();
            least_epoch = epoch;
            rst_n = 1'b0;
            gw_rst_n = 1'b0;
            gw_cycles($urandom_range(4, 10));
            if (round[0]) begin
                gw_rst_n = 1'b1;
                #($urandom_range(3000));
                rst_n = 1'b1;
            end else begin
                rst_n = 1'b1;
                #($urandom_range(3000));
                gw_rst_n = 1'b1;
            end
            @(posedge engine_ready);
            wait_ready_rise("both resets");
            consumer(0, 3);
            wait_executed(80);

            consumer(5, 20);
            gw_cycles($urandom_range(100, 300));
            start_epoch();
            gw_rst_n = 1'b0;
            gw_cycles($urandom_range(1, 3));
            #(1.0 + $urandom_range(1000));
            least_epoch = epoch;
            rst_n = 1'b0;
            gw_cycles($urandom_range(4, 8));
            gw_rst_n = 1'b1;
            gw_cycles($urandom_range(1, 4));
            rst_n = 1'b1;
            @(posedge engine_ready);
            wait_ready_rise("overlapping resets");
            consumer(0, 3);
            wait_executed(80);
        end

        // drain: every packet of the last epoch takes effect
        sending = 1'b0;
        consumer(0, 1);
        gw_cycles(400);
        check(last_rank == accepted_total - 1, $sformatf("all %0d accepted packets of the last epoch executed (last rank %0d)", accepted_total, last_rank));
        $display("%0d packets accepted, %0d executed, %0d epochs", accepted_total, executed_total, epoch + 1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(400000000.0);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

module delta_emitter_tb;

    // beats still arriving after delta_space falls, as the specification allows
    localparam int IN_FLIGHT = 8;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         beat_valid = 1'b0;
    logic [255:0] beat_data = '0;
    logic         delta_ready = 1'b1;
    wire          delta_space;
    wire          delta_valid;
    wire  [255:0] delta_data;
    wire          init_done;

    wire  [3:0]   lane_we;
    wire  [23:0]  lane_waddr;
    wire  [255:0] lane_wdata;
    wire  [3:0]   lane_re;
    wire  [23:0]  lane_raddr;
    wire  [255:0] lane_rdata;

    int passed = 0;
    int failed = 0;

    always #5 clk = ~clk;

    delta_emitter dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .init_done   (init_done),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .delta_space (delta_space),
        .delta_valid (delta_valid),
        .delta_ready (delta_ready),
        .delta_data  (delta_data),
        .df0_we      (lane_we[0]),
        .df0_waddr   (lane_waddr[5:0]),
        .df0_wdata   (lane_wdata[63:0]),
        .df0_re      (lane_re[0]),
        .df0_raddr   (lane_raddr[5:0]),
        .df0_rdata   (lane_rdata[63:0]),
        .df1_we      (lane_we[1]),
        .df1_waddr   (lane_waddr[11:6]),
        .df1_wdata   (lane_wdata[127:64]),
        .df1_re      (lane_re[1]),
        .df1_raddr   (lane_raddr[11:6]),
        .df1_rdata   (lane_rdata[127:64]),
        .df2_we      (lane_we[2]),
        .df2_waddr   (lane_waddr[17:12]),
        .df2_wdata   (lane_wdata[191:128]),
        .df2_re      (lane_re[2]),
        .df2_raddr   (lane_raddr[17:12]),
        .df2_rdata   (lane_rdata[191:128]),
        .df3_we      (lane_we[3]),
        .df3_waddr   (lane_waddr[23:18]),
        .df3_wdata   (lane_wdata[255:192]),
        .df3_re      (lane_re[3]),
        .df3_raddr   (lane_raddr[23:18]),
        .df3_rdata   (lane_rdata[255:192])
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        regfile_64x64 u_lane (
            .wclk  (clk),
            .we    (lane_we[lane]),
            .waddr (lane_waddr[6 * lane +: 6]),
            .wdata (lane_wdata[64 * lane +: 64]),
            .rclk  (clk),
            .re    (lane_re[lane]),
            .raddr (lane_raddr[6 * lane +: 6]),
            .rdata (lane_rdata[64 * lane +: 64])
        );
    end

    // deltas in order, and what the port has shown of them
    logic [127:0] expected [$];
    int           sequence_number = 0;
    int           delivered = 0;
    int           beats_out = 0;
    int           single_beats = 0;
    int           waiting = 0;
    int           most_waiting = 0;
    bit           order_error = 1'b0;
    bit           lost_error = 1'b0;
    bit           shape_error = 1'b0;
    bit           pack_error = 1'b0;
    bit           hold_error = 1'b0;
    bit           stalled = 1'b0;
    logic [255:0] held_beat;
    bit           expect_pair = 1'b0;
    bit           loaded = 1'b0;

    function automatic logic [127:0] make_delta(input int number);
        logic [127:0] delta;
        delta = {4'($urandom_range(7, 1)), 28'($urandom()), $urandom(), $urandom(), 32'(number)};
        return delta;
    endfunction

    function automatic bit is_empty(input logic [127:0] delta);
        return delta[127:124] == 4'd0;
    endfunction

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endtask

    task automatic take(input logic [127:0] delta);
        if (expected.size() == 0) begin
            lost_error = 1'b1;
        end else begin
            if (delta != expected[0]) begin
                if (!order_error)
                    $display("mismatch at %0t: got delta %0d, expected delta %0d", $time, delta[31:0], expected[0][31:0]);
                order_error = 1'b1;
            end
            void'(expected.pop_front());
            delivered++;
        end
    endtask

    // the port is sampled at the rising edge, before the edge updates it
    always @(posedge clk) begin
        int arriving;
        if (rst_n) begin
            if (stalled && (!delta_valid || delta_data != held_beat))
                hold_error = 1'b1;
            if (delta_valid && delta_ready) begin
                beats_out++;
                if (is_empty(delta_data[127:0]))
                    shape_error = 1'b1;
                else
                    take(delta_data[127:0]);
                if (is_empty(delta_data[255:128])) begin
                    single_beats++;
                    if (delta_data[255:128] != 128'd0)
                        shape_error = 1'b1;
                end else begin
                    take(delta_data[255:128]);
                end
            end
            stalled = delta_valid && !delta_ready;
            held_beat = delta_data;

            // deltas waiting the emitter before this edge, with those arriving now
            arriving = 0;
            if (beat_valid && !is_empty(beat_data[127:0]))
                arriving++;
            if (beat_valid && !is_empty(beat_data[255:128]))
                arriving++;
            loaded = dut.out_free;
            expect_pair = waiting + arriving >= 2;
            waiting += arriving;
            if (waiting > most_waiting)
                most_waiting = waiting;
        end
    end

    // a beat loaded into the output register carries two deltas whenever two were waiting
    always @(negedge clk) begin
        int count;
        if (rst_n && loaded) begin
            count = 0;
            if (delta_valid && !is_empty(delta_data[127:0]))
                count++;
            if (delta_valid && !is_empty(delta_data[255:128]))
                count++;
            if (expect_pair && count != 2)
                pack_error = 1'b1;
            waiting -= count;
            loaded = 1'b0;
        end
    end

    // producer: a beat carries 0, 1 or 2 deltas, and it stops IN_FLIGHT cycles after delta_space falls
    bit intent [IN_FLIGHT];
    bit producing = 1'b0;
    bit inject = 1'b0;
    int rate = 100;
    int pair_share = 30;
    int upper_share = 20;
    int empty_share = 2;
    int produced = 0;

    always @(negedge clk) begin
        bit now;
        int shape;
        logic [127:0] lower;
        logic [127:0] upper;
        now = producing && delta_space && ($urandom_range(99) < rate);
        beat_valid = intent[IN_FLIGHT - 1] || inject;
        inject = 1'b0;
        for (int stage = IN_FLIGHT - 1; stage > 0; stage--)
            intent[stage] = intent[stage - 1];
        intent[0] = now;
        if (beat_valid) begin
            shape = $urandom_range(99);
            lower = 128'd0;
            upper = 128'd0;
            if (shape < pair_share) begin
                lower = make_delta(sequence_number++);
                upper = make_delta(sequence_number++);
            end else if (shape < pair_share + upper_share) begin
                upper = make_delta(sequence_number++);
            end else if (shape < 100 - empty_share) begin
                lower = make_delta(sequence_number++);
            end
            if (!is_empty(lower)) begin
                expected.push_back(lower);
                produced++;
            end
            if (!is_empty(upper)) begin
                expected.push_back(upper);
                produced++;
            end
            beat_data = {upper, lower};
        end else begin
            beat_data = {4'($urandom_range(15)), 124'($urandom()), 4'($urandom_range(15)), 124'($urandom())};
        end
    end

    task automatic step();
        @(negedge clk);
        #1;
    endtask

    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while ((expected.size() != 0 || beat_valid || intent.or() != 0) && cycles < limit) begin
            step();
            cycles++;
        end
    endtask

    task automatic shapes(input int pairs, input int uppers, input int empties = 0);
        pair_share = pairs;
        upper_share = uppers;
        empty_share = empties;
    endtask

    // cycles from the beat on beat_valid to its delta on delta_valid
    task automatic send_one(output int latency);
        shapes(0, 0);
        inject = 1'b1;
        step();
        while (!beat_valid)
            step();
        latency = 0;
        while (!delta_valid && latency < 20) begin
            step();
            latency++;
        end
    endtask

    initial begin
        int latency;
        int stretch;
        int start_delivered;
        int start_beats;
        int start_singles;
        int start_produced;
        int cycles;
        int backlog;

        for (int stage = 0; stage < IN_FLIGHT; stage++)
            intent[stage] = 1'b0;

        repeat (4) step();
        check(!delta_valid, "delta_valid low in reset");
        rst_n = 1'b1;
        step();
        check(init_done, "init_done one cycle after reset");
        check(delta_space, "delta_space after reset");

        // bypass: a lone delta is on the port the cycle after it arrives, in the lower slot
        send_one(latency);
        check(latency == 1, "bypass latency one cycle");
        check(delta_data[255:128] == 128'd0, "lone delta in the lower slot");
        drain(100);
        check(expected.size() == 0, "lone delta delivered");

        // a delta in the upper slot alone goes out in the lower slot
        shapes(0, 100);
        producing = 1'b1;
        repeat (40) step();
        producing = 1'b0;
        drain(100);
        check(expected.size() == 0 && !shape_error, "upper-slot deltas moved to the lower slot");

        // one move a cycle with the port ready: one delta a beat, nothing held back
        shapes(0, 0);
        most_waiting = 0;
        start_delivered = delivered;
        start_beats = beats_out;
        start_produced = produced;
        producing = 1'b1;
        repeat (400) step();
        producing = 1'b0;
        drain(100);
        check(produced - start_produced == 400 && delivered - start_delivered == 400 && beats_out - start_beats == 400,
              "one delta a cycle passes beat for beat");
        check(most_waiting <= 1, "no backlog at one delta a cycle");

        // a backlog drains at two deltas a cycle
        shapes(0, 0);
        delta_ready = 1'b0;
        producing = 1'b1;
        repeat (60) step();
        producing = 1'b0;
        repeat (IN_FLIGHT + 2) step();
        backlog = expected.size();
        start_delivered = delivered;
        delta_ready = 1'b1;
        cycles = 0;
        while (expected.size() != 0 && cycles < 200) begin
            step();
            cycles++;
        end
        $display("delta_emitter: backlog of %0d deltas drained in %0d cycles", backlog, cycles);
        check(backlog >= 60 && cycles <= (backlog + 1) / 2 + 1, "backlog drains at two deltas a cycle");
        check(!pack_error, "beats of a draining backlog carry two deltas");

        // a backlog beside one new delta a cycle shrinks by one a cycle, then the bypass takes over
        shapes(0, 0);
        delta_ready = 1'b0;
        producing = 1'b1;
        repeat (40) step();
        backlog = waiting;
        delta_ready = 1'b1;
        start_singles = single_beats;
        cycles = 0;
        while (waiting > 1 && cycles < 200) begin
            step();
            cycles++;
        end
        $display("delta_emitter: backlog of %0d deltas beside new ones cleared in %0d cycles", backlog, cycles);
        check(cycles <= backlog + 2, "backlog clears while one delta a cycle arrives");
        repeat (50) step();
        producing = 1'b0;
        drain(100);
        check(expected.size() == 0 && !pack_error, "beats packed whenever two deltas waited");

        // random port stalls and beat shapes at full input rate
        shapes(30, 20, 5);
        producing = 1'b1;
        repeat (3000) begin
            step();
            delta_ready = $urandom_range(99) < 55;
        end
        producing = 1'b0;
        delta_ready = 1'b1;
        drain(500);
        check(expected.size() == 0, "random stalls drained");

        // long stretches of delta_ready low with two deltas a beat
        shapes(100, 0);
        most_waiting = 0;
        producing = 1'b1;
        for (int round = 0; round < 6; round++) begin
            stretch = 50 + $urandom_range(400);
            delta_ready = 1'b0;
            repeat (stretch) step();
            check(!delta_space, "delta_space low during a long stall");
            delta_ready = 1'b1;
            repeat ($urandom_range(80)) step();
        end
        producing = 1'b0;
        drain(500);
        $display("delta_emitter: largest number of deltas held %0d", most_waiting);
        check(expected.size() == 0, "long stalls drained");
        check(most_waiting <= 128, "fifo never overfilled");
        check(most_waiting >= 98, "fifo reached the threshold");

        // one ready cycle in many
        shapes(30, 20, 5);
        producing = 1'b1;
        repeat (2000) begin
            step();
            delta_ready = $urandom_range(9) == 0;
        end
        producing = 1'b0;
        delta_ready = 1'b1;
        drain(2000);
        check(expected.size() == 0, "sparse ready drained");

        // reset in mid-traffic drops every delta and ends delta_valid at once
        shapes(30, 20);
        producing = 1'b1;
        delta_ready = 1'b0;
        repeat (30) step();
        producing = 1'b0;
        repeat (IN_FLIGHT + 1) step();
        check(delta_valid, "backlog present before reset");
        #2 rst_n = 1'b0;
        #1 check(!delta_valid, "delta_valid falls at reset assertion");
        expected.delete();
        waiting = 0;
        stalled = 1'b0;
        repeat (4) step();
        check(!delta_valid, "delta_valid low through reset");
        delta_ready = 1'b1;
        rst_n = 1'b1;
        send_one(latency);
        check(latency == 1, "delta in the first cycle after reset");
        drain(100);
        check(expected.size() == 0, "delta after reset delivered");
        repeat (10) step();
        check(!delta_valid, "no stale deltas after reset");

        check(!order_error, "deltas in order and intact");
        check(!lost_error, "no delta without a source");
        check(!shape_error, "every beat has a delta in its lower slot and zeros in an empty slot");
        check(!pack_error, "two deltas a beat whenever two were waiting");
        check(!hold_error, "beat held until its transfer");
        $display("delta_emitter: %0d deltas in %0d beats, %0d beats of one delta", delivered, beats_out, single_beats);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

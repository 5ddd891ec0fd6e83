module delta_emitter_tb;

    localparam int IN_FLIGHT = 7;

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

    // scoreboard of beats in order
    logic [255:0] expected [$];
    int           sequence_number = 0;
    int           delivered = 0;
    int           most_held = 0;
    bit           order_error = 1'b0;
    bit           lost_error = 1'b0;

    function automatic logic [255:0] make_beat(input int number);
        logic [255:0] beat;
        beat = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 32'(number)};
        return beat;
    endfunction

    // the producer stops no earlier than IN_FLIGHT cycles after delta_space falls
    bit intent [IN_FLIGHT];
    bit producing = 1'b0;
    bit inject = 1'b0;
    int rate = 100;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endtask

    // transfers are taken at the rising edge, before the edge updates the port
    always @(posedge clk) begin
        if (rst_n && delta_valid && delta_ready) begin
            if (expected.size() == 0) begin
                lost_error = 1'b1;
            end else begin
                if (delta_data != expected[0]) begin
                    if (!order_error)
                        $display("mismatch at %0t: got beat %0d, expected beat %0d, backlog %0d", $time, delta_data[31:0], expected[0][31:0], int'(dut.count));
                    order_error = 1'b1;
                end
                void'(expected.pop_front());
                delivered++;
            end
        end
        if (rst_n && int'(dut.count) > most_held)
            most_held = int'(dut.count);
    end

    always @(negedge clk) begin
        bit now;
        now = producing && delta_space && ($urandom_range(99) < rate);
        beat_valid = intent[IN_FLIGHT - 1] || inject;
        inject = 1'b0;
        for (int stage = IN_FLIGHT - 1; stage > 0; stage--)
            intent[stage] = intent[stage - 1];
        intent[0] = now;
        if (beat_valid) begin
            beat_data = make_beat(sequence_number++);
            expected.push_back(beat_data);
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

    // cycles from the beat on beat_valid to the beat on delta_valid
    task automatic send_one(output int latency);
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

        for (int stage = 0; stage < IN_FLIGHT; stage++)
            intent[stage] = 1'b0;

        repeat (4) step();
        check(!delta_valid, "delta_valid low in reset");
        rst_n = 1'b1;
        step();
        check(init_done, "init_done one cycle after reset");
        check(delta_space, "delta_space after reset");

        // bypass: a lone beat is on the port the cycle after it arrives
        send_one(latency);
        check(latency == 1, "bypass latency one cycle");
        drain(100);
        check(expected.size() == 0, "lone beat delivered");

        // full rate with the port ready keeps up beat for beat
        producing = 1'b1;
        rate = 100;
        start_delivered = delivered;
        repeat (400) step();
        producing = 1'b0;
        drain(200);
        check(delivered - start_delivered >= 400 - 2 * IN_FLIGHT, "full rate throughput");
        check(most_held <= 2, "no backlog at full rate");

        // random port stalls at full input rate
        producing = 1'b1;
        repeat (3000) begin
            step();
            delta_ready = $urandom_range(99) < 55;
        end
        producing = 1'b0;
        delta_ready = 1'b1;
        drain(500);
        check(expected.size() == 0, "random stalls drained");

        // long stretches of delta_ready low with the producer at full rate
        most_held = 0;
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
        check(expected.size() == 0, "long stalls drained");
        check(most_held <= 64, "fifo never overfilled");
        check(most_held >= 48, "fifo reached the threshold");

        // one ready cycle in many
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
        producing = 1'b1;
        delta_ready = 1'b0;
        repeat (30) step();
        producing = 1'b0;
        repeat (IN_FLIGHT + 1) step();
        check(delta_valid, "backlog present before reset");
        #2 rst_n = 1'b0;
        #1 check(!delta_valid, "delta_valid falls at reset assertion");
        expected.delete();
        repeat (4) step();
        check(!delta_valid, "delta_valid low through reset");
        delta_ready = 1'b1;
        rst_n = 1'b1;
        send_one(latency);
        check(latency == 1, "beat in the first cycle after reset");
        drain(100);
        check(expected.size() == 0, "beat after reset delivered");
        repeat (10) step();
        check(!delta_valid, "no stale beats after reset");

        check(!order_error, "beats in order and intact");
        check(!lost_error, "no beat without a source");
        $display("delta_emitter: %0d beats delivered, largest backlog %0d", delivered, most_held);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

module fakeregfile_64x64_tb;

    reg         wclk = 1'b0;
    reg         rclk = 1'b0;
    reg         one_clock = 1'b1;
    reg         wen = 1'b0;
    reg  [5:0]  waddr = 6'd0;
    reg  [63:0] wdata = 64'd0;
    reg  [63:0] wmask = 64'd0;
    reg         ren = 1'b0;
    reg  [5:0]  raddr = 6'd0;
    wire [63:0] rdata;

    reg  [63:0] shadow [0:63];
    reg  [63:0] expected;
    reg         checking = 1'b0;
    reg         read_edge;
    integer     errors = 0;
    integer     step;
    reg  [31:0] random;

    // with one_clock set, both ports run on wclk as the delta FIFOs do
    fakeregfile_64x64 dut (
        .wclk      (wclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rclk      (one_clock ? wclk : rclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

    // rising edges on the chosen clocks in one time step, then compare the read port
    task tick(input write_edge, input read_clock_edge);
        begin
            #5;
            if (write_edge)
                wclk = 1'b1;
            if (read_clock_edge)
                rclk = 1'b1;
            read_edge = one_clock ? write_edge : read_clock_edge;
            if (read_edge && ren) begin
                expected = shadow[raddr];
                checking = 1'b1;
            end
            if (write_edge && wen)
                shadow[waddr] = (wdata & wmask) | (shadow[waddr] & ~wmask);
            #1;
            if (checking && rdata !== expected) begin
                $error("step %0d raddr %0d: read %h, expected %h", step, raddr, rdata, expected);
                errors = errors + 1;
            end
            #4;
            wclk = 1'b0;
            rclk = 1'b0;
        end
    endtask

    task drive(input write, input read, input [63:0] mask);
        reg [31:0] pick;
        begin
            pick = $urandom;
            wen = write;
            waddr = {3'd0, pick[2:0]};
            wdata = {$urandom, $urandom};
            wmask = mask;
            ren = read;
            raddr = {3'd0, pick[5:3]};
        end
    endtask

    initial begin
        // fill every word through the full mask
        wmask = {64{1'b1}};
        wen = 1'b1;
        for (step = 0; step < 64; step = step + 1) begin
            waddr = step[5:0];
            wdata = {$urandom, $urandom};
            tick(1'b1, 1'b0);
        end

        // read and write the same word on one edge
        step = 64;
        wen = 1'b1;
        ren = 1'b1;
        waddr = 6'd3;
        raddr = 6'd3;
        wdata = ~shadow[3];
        tick(1'b1, 1'b0);
        wen = 1'b0;
        tick(1'b1, 1'b0);

        // both ports on one clock, masked writes
        for (step = 100; step < 2100; step = step + 1) begin
            random = $urandom;
            drive(random[0], random[1], {$urandom, $urandom});
            tick(1'b1, 1'b0);
        end

        // separate clocks, each edge alone or both together
        one_clock = 1'b0;
        for (step = 2100; step < 4100; step = step + 1) begin
            random = $urandom;
            drive(random[0], random[1], {$urandom, $urandom});
            tick(random[2], random[3]);
        end

        if (errors == 0)
            $display("PASS fakeregfile_64x64");
        else
            $display("FAIL fakeregfile_64x64: %0d mismatches", errors);
        $finish;
    end

endmodule

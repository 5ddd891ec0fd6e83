module fakeram7_64x256_tb;

    reg          clk = 1'b0;
    reg          ce = 1'b0;
    reg          we = 1'b0;
    reg  [5:0]   addr = 6'd0;
    reg  [255:0] wd = 256'd0;
    wire [255:0] rd;

    reg  [255:0] shadow [0:63];
    reg  [255:0] expected;
    reg          checking = 1'b0;
    integer      errors = 0;
    integer      step;
    reg  [31:0]  random;

    fakeram7_64x256 dut (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

    // one access on the next rising edge, then compare the read port
    task access(input access_ce, input access_we, input [5:0] access_addr, input [255:0] access_wd);
        begin
            ce = access_ce;
            we = access_we;
            addr = access_addr;
            wd = access_wd;
            #5 clk = 1'b1;
            if (access_ce) begin
                expected = shadow[access_addr];
                checking = checking | ~access_we;
                if (access_we)
                    shadow[access_addr] = access_wd;
            end
            #1;
            if (checking && rd !== expected) begin
                $error("step %0d addr %0d: read %h, expected %h", step, access_addr, rd, expected);
                errors = errors + 1;
            end
            #4 clk = 1'b0;
        end
    endtask

    initial begin
        // fill every word
        for (step = 0; step < 64; step = step + 1)
            access(1'b1, 1'b1, step[5:0], {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});

        // a write replaces the word
        step = 64;
        access(1'b1, 1'b1, 6'd9, {256{1'b1}});
        access(1'b1, 1'b1, 6'd9, 256'd0);
        access(1'b1, 1'b0, 6'd9, 256'd0);
        access(1'b0, 1'b0, 6'd9, 256'd0);

        // random traffic, mostly on a few words
        for (step = 100; step < 4100; step = step + 1) begin
            random = $urandom;
            access(random[0] | random[1], random[2], random[5:3] == 3'd0 ? random[13:8] : {3'd0, random[18:16]}, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        end

        if (errors == 0)
            $display("PASS fakeram7_64x256");
        else
            $display("FAIL fakeram7_64x256: %0d mismatches", errors);
        $finish;
    end

endmodule

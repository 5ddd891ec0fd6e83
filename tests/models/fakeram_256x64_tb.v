module fakeram_256x64_tb;

    reg         clk = 1'b0;
    reg         ce = 1'b0;
    reg         we = 1'b0;
    reg  [7:0]  addr = 8'd0;
    reg  [63:0] wd = 64'd0;
    wire [63:0] rd;

    reg  [63:0] shadow [0:255];
    reg  [63:0] expected;
    reg         checking = 1'b0;
    integer     errors = 0;
    integer     step;
    reg  [31:0] random;

    fakeram_256x64 dut (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

    // one access on the next rising edge, then compare the read port
    task access(input access_ce, input access_we, input [7:0] access_addr, input [63:0] access_wd);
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
        for (step = 0; step < 256; step = step + 1)
            access(1'b1, 1'b1, step[7:0], {$urandom, $urandom});

        // a write replaces the word
        step = 256;
        access(1'b1, 1'b1, 8'd5, {64{1'b1}});
        access(1'b1, 1'b1, 8'd5, 64'd0);
        access(1'b1, 1'b0, 8'd5, 64'd0);
        access(1'b0, 1'b0, 8'd5, 64'd0);

        // random traffic, mostly on a few words
        for (step = 300; step < 4300; step = step + 1) begin
            random = $urandom;
            access(random[0] | random[1], random[2], random[5:3] == 3'd0 ? random[15:8] : {5'd0, random[18:16]}, {$urandom, $urandom});
        end

        if (errors == 0)
            $display("PASS fakeram_256x64");
        else
            $display("FAIL fakeram_256x64: %0d mismatches", errors);
        $finish;
    end

endmodule

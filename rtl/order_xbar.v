module order_xbar #(
    parameter MERGE_ENGINES = 8
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,
    output reg                     init_done,

    input  [MERGE_ENGINES-1:0]     ob_req,
    input  [MERGE_ENGINES-1:0]     ob_we,
    input  [11*MERGE_ENGINES-1:0]  ob_record,
    input  [64*MERGE_ENGINES-1:0]  ob_wdata,
    output [MERGE_ENGINES-1:0]     ob_gnt,
    output [64*MERGE_ENGINES-1:0]  ob_rdata,

    output [7:0]                   bank_ce,
    output [7:0]                   bank_we,
    output [63:0]                  bank_addr,
    output [511:0]                 bank_wdata,
    input  [511:0]                 bank_rdata
);

    genvar bank;
    genvar engine;

    // free list build

    reg        init_write;
    reg  [7:0] init_address;
    wire       init_clock;

    clock_gate u_init_gate (
        .clk         (clk),
        .enable      (!init_done | !rst_n),
        .test_enable (scan_en),
        .gclk        (init_clock)
    );

    always @(posedge init_clock) begin
        if (!rst_n) begin
            init_write <= 1'b0;
            init_address <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_write) begin
            init_write <= 1'b1;
        end else begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'hff) begin
                init_write <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // record {address, 7} links to the first record of the next address
    wire [7:0] init_address_up = init_address + 8'd1;

    // requests by bank

    wire [MERGE_ENGINES-1:0] request [0:7];
    wire [MERGE_ENGINES-1:0] grant [0:7];

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_request
            for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin : g_engine
                assign request[bank][engine] = init_done & ob_req[engine] & (ob_record[11*engine+2:11*engine] == bank);
            end
        end
    endgenerate

    // round-robin arbiter beside each bank

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg  [MERGE_ENGINES-1:0] priority_mask;
            wire [MERGE_ENGINES-1:0] masked_request;
            reg  [MERGE_ENGINES-1:0] masked_grant;
            reg  [MERGE_ENGINES-1:0] plain_grant;
            reg  [MERGE_ENGINES-1:0] grant_above;
            reg                      masked_seen;
            reg                      plain_seen;
            reg                      above_seen;
            reg  [7:0]               address;
            reg  [63:0]              word;
            reg                      write;
            wire                     used;
            wire                     mask_clock;
            integer                  index;

            assign masked_request = request[bank] & priority_mask;
            assign used = |request[bank];

            always @(*) begin
                masked_seen = 1'b0;
                plain_seen = 1'b0;
                for (index = 0; index < MERGE_ENGINES; index = index + 1) begin
                    masked_grant[index] = masked_request[index] & !masked_seen;
                    masked_seen = masked_seen | masked_request[index];
                    plain_grant[index] = request[bank][index] & !plain_seen;
                    plain_seen = plain_seen | request[bank][index];
                end
            end

            assign grant[bank] = masked_seen ? masked_grant : plain_grant;

            // engines after the winner go first next time
            always @(*) begin
                above_seen = 1'b0;
                for (index = 0; index < MERGE_ENGINES; index = index + 1) begin
                    grant_above[index] = above_seen;
                    above_seen = above_seen | grant[bank][index];
                end
            end

            clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (used | !rst_n),
                .test_enable (scan_en),
                .gclk        (mask_clock)
            );

            always @(posedge mask_clock) begin
                if (!rst_n) begin
                    priority_mask <= {MERGE_ENGINES{1'b0}};
                end else begin
                    priority_mask <= grant_above;
                end
            end

            // bank pins
            always @(*) begin
                write = 1'b0;
                address = 8'd0;
                word = 64'd0;
                for (index = 0; index < MERGE_ENGINES; index = index + 1) begin
                    write = write | (grant[bank][index] & ob_we[index]);
                    address = address | ({8{grant[bank][index]}} & ob_record[11*index+10 -: 8]);
                    word = word | ({64{grant[bank][index]}} & ob_wdata[64*index+63 -: 64]);
                end
            end

            assign bank_ce[bank] = init_write | used;
            assign bank_we[bank] = init_write | write;
            assign bank_addr[8*bank+7 -: 8] = init_write ? init_address : address;
            if (bank == 7) begin : g_last
                assign bank_wdata[64*bank+63 -: 64] = init_write ? {init_address_up, 3'd0, 53'd0} : word;
            end else begin : g_inner
                localparam [2:0] FOLLOWING = bank + 1;
                assign bank_wdata[64*bank+63 -: 64] = init_write ? {init_address, FOLLOWING, 53'd0} : word;
            end
        end
    endgenerate

    // grants and read return

    generate
        for (engine = 0; engine < MERGE_ENGINES; engine = engine + 1) begin : g_return
            reg  [7:0]  read_bank;
            reg  [63:0] word;
            wire [7:0]  granted;
            integer     index;

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_granted
                assign granted[bank] = grant[bank][engine];
            end

            assign ob_gnt[engine] = |granted;

            // the bank of the last request is kept, so the data of a granted read follows it
            always @(posedge clk) begin
                read_bank <= 8'd1 << ob_record[11*engine+2 -: 3];
            end

            always @(*) begin
                word = 64'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    word = word | ({64{read_bank[index]}} & bank_rdata[64*index+63 -: 64]);
                end
            end

            assign ob_rdata[64*engine+63 -: 64] = word;
        end
    endgenerate

endmodule

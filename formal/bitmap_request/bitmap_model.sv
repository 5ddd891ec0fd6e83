module bitmap_model (
    input              clk,
    input              golden_ce,
    input              golden_we,
    input      [5:0]   golden_addr,
    input      [255:0] golden_wdata,
    output reg [255:0] golden_rdata,
    input              mutant_ce,
    input      [5:0]   mutant_addr,
    output reg [255:0] mutant_rdata
);

    // One array serves both copies. The golden copy writes it, and the miter proves that the
    // mutant copy writes the same words in the same cycles. Each copy keeps its own read data.
    reg [255:0] mem [0:63];

    // a write also returns the old word
    always @(posedge clk) begin
        if (golden_ce) begin
            golden_rdata <= mem[golden_addr];
            if (golden_we)
                mem[golden_addr] <= golden_wdata;
        end
        if (mutant_ce)
            mutant_rdata <= mem[mutant_addr];
    end

endmodule

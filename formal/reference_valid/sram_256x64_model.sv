module sram_256x64_model (
    input             clk,
    input             ce,
    input             we,
    input      [7:0]  addr,
    input      [63:0] wdata,
    output reg [63:0] rdata
);

    reg [63:0] mem [0:255];

    // a write also returns the old word
    always @(posedge clk) begin
        if (ce) begin
            rdata <= mem[addr];
            if (we)
                mem[addr] <= wdata;
        end
    end

endmodule

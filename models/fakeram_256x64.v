module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:255];

    integer index;

    // an unknown enable or address spoils what it may have touched
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {64{1'bx}};
            if (we_in !== 1'b0) begin
                for (index = 0; index < 256; index = index + 1)
                    mem[index] <= {64{1'bx}};
            end
        end
    end

endmodule

module fakeram7_64x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [5:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] mem [0:63];

    integer index;

    // an unknown enable or address spoils what it may have touched
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {256{1'bx}};
            if (we_in !== 1'b0) begin
                for (index = 0; index < 64; index = index + 1)
                    mem[index] <= {256{1'bx}};
            end
        end
    end

endmodule

module fakeregfile_64x64 (
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] mem [0:63];

    integer index;

    // write port
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (index = 0; index < 64; index = index + 1)
                mem[index] <= {64{1'bx}};
        end
    end

    // read port
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= mem[raddr_in];
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule

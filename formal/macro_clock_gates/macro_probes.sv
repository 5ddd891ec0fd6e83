// The read data of each macro carries its clock pins and enables, so that the proof watches the
// pins themselves. Both wrappers pass the read data straight out.

module fakeram_256x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);

    assign rd_out = {62'd0, ce_in, clk};

endmodule

module fakeram7_64x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [5:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);

    assign rd_out = {254'd0, ce_in, clk};

endmodule

module fakeregfile_64x64 (
    input         wclk,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    input         rclk,
    input         ren_in,
    input  [5:0]  raddr_in,
    output [63:0] rdata_out
);

    assign rdata_out = {60'd0, ren_in, rclk, wen_in, wclk};

endmodule

module fakeregfile_64x64 (
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output     [63:0] rdata_out
);

    // One bit of every word, bit lane, is kept. The miter holds lane at its bit under test in
    // every instance. The other bits of the read data are free in every cycle, which allows
    // every value that the macro could give there.
    wire [5:0]  lane;
    reg         mem [0:63];
    reg         kept;
    wire [63:0] other;

    free_values u_free_values (
        .lane  (lane),
        .other (other)
    );

    // write port
    always @(posedge wclk) begin
        if (wen_in && wmask_in[lane])
            mem[waddr_in] <= wdata_in[lane];
    end

    // read port, which gives the old word when the write port hits the same address
    always @(posedge rclk) begin
        if (ren_in)
            kept <= mem[raddr_in];
    end

    assign rdata_out = (other & ~(64'd1 << lane)) | ({63'd0, kept} << lane);

endmodule

module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

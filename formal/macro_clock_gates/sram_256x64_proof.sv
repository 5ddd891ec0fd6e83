module sram_256x64_proof (
    input        clock,
    input        test_enable,
    input        ce,
    input        we,
    input [7:0]  addr,
    input [63:0] wdata
);

    wire [63:0] frozen_rdata;
    wire [63:0] gated_rdata;

    sram_256x64 u_frozen (
        .clk   (clock),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (frozen_rdata)
    );

    sram_256x64_gated u_gated (
        .clk         (clock),
        .test_enable (test_enable),
        .ce          (ce),
        .we          (we),
        .addr        (addr),
        .wdata       (wdata),
        .rdata       (gated_rdata)
    );

    clock_pin_check u_check (
        .clock         (clock),
        .enable        (ce),
        .test_enable   (test_enable),
        .frozen_pin    (frozen_rdata[0]),
        .frozen_enable (frozen_rdata[1]),
        .gated_pin     (gated_rdata[0]),
        .gated_enable  (gated_rdata[1])
    );

endmodule

module regfile_64x64_proof (
    input        write_clock,
    input        read_clock,
    input        test_enable,
    input        we,
    input [5:0]  waddr,
    input [63:0] wdata,
    input        re,
    input [5:0]  raddr
);

    wire [63:0] frozen_rdata;
    wire [63:0] gated_rdata;

    regfile_64x64 u_frozen (
        .wclk  (write_clock),
        .we    (we),
        .waddr (waddr),
        .wdata (wdata),
        .rclk  (read_clock),
        .re    (re),
        .raddr (raddr),
        .rdata (frozen_rdata)
    );

    regfile_64x64_gated u_gated (
        .wclk        (write_clock),
        .we          (we),
        .waddr       (waddr),
        .wdata       (wdata),
        .rclk        (read_clock),
        .re          (re),
        .raddr       (raddr),
        .rdata       (gated_rdata),
        .test_enable (test_enable)
    );

    // the two clocks are free of each other, as the input FIFO's are
    clock_pin_check u_write_check (
        .clock         (write_clock),
        .enable        (we),
        .test_enable   (test_enable),
        .frozen_pin    (frozen_rdata[0]),
        .frozen_enable (frozen_rdata[1]),
        .gated_pin     (gated_rdata[0]),
        .gated_enable  (gated_rdata[1])
    );

    clock_pin_check u_read_check (
        .clock         (read_clock),
        .enable        (re),
        .test_enable   (test_enable),
        .frozen_pin    (frozen_rdata[2]),
        .frozen_enable (frozen_rdata[3]),
        .gated_pin     (gated_rdata[2]),
        .gated_enable  (gated_rdata[3])
    );

endmodule

module delta_proof (
    input          clk,
    input          rst_n,
    input          beat_valid,
    input  [255:0] beat_data,
    output         init_done,
    output         delta_space,
    output         delta_valid,
    input          delta_ready,
    output [255:0] delta_data
);

    // delta fifo lanes, wired as in riser_pre
    wire [3:0]   df_we;
    wire [23:0]  df_waddr;
    wire [255:0] df_wdata;
    wire [3:0]   df_re;
    wire [23:0]  df_raddr;
    wire [255:0] df_rdata;

    regfile_64x64 u_delta_fifo_0 (
        .wclk  (clk),
        .we    (df_we[0]),
        .waddr (df_waddr[5:0]),
        .wdata (df_wdata[63:0]),
        .rclk  (clk),
        .re    (df_re[0]),
        .raddr (df_raddr[5:0]),
        .rdata (df_rdata[63:0])
    );

    regfile_64x64 u_delta_fifo_1 (
        .wclk  (clk),
        .we    (df_we[1]),
        .waddr (df_waddr[11:6]),
        .wdata (df_wdata[127:64]),
        .rclk  (clk),
        .re    (df_re[1]),
        .raddr (df_raddr[11:6]),
        .rdata (df_rdata[127:64])
    );

    regfile_64x64 u_delta_fifo_2 (
        .wclk  (clk),
        .we    (df_we[2]),
        .waddr (df_waddr[17:12]),
        .wdata (df_wdata[191:128]),
        .rclk  (clk),
        .re    (df_re[2]),
        .raddr (df_raddr[17:12]),
        .rdata (df_rdata[191:128])
    );

    regfile_64x64 u_delta_fifo_3 (
        .wclk  (clk),
        .we    (df_we[3]),
        .waddr (df_waddr[23:18]),
        .wdata (df_wdata[255:192]),
        .rclk  (clk),
        .re    (df_re[3]),
        .raddr (df_raddr[23:18]),
        .rdata (df_rdata[255:192])
    );

    delta_emitter u_delta_emitter (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .init_done   (init_done),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .delta_space (delta_space),
        .delta_valid (delta_valid),
        .delta_ready (delta_ready),
        .delta_data  (delta_data),
        .df0_we      (df_we[0]),
        .df0_waddr   (df_waddr[5:0]),
        .df0_wdata   (df_wdata[63:0]),
        .df0_re      (df_re[0]),
        .df0_raddr   (df_raddr[5:0]),
        .df0_rdata   (df_rdata[63:0]),
        .df1_we      (df_we[1]),
        .df1_waddr   (df_waddr[11:6]),
        .df1_wdata   (df_wdata[127:64]),
        .df1_re      (df_re[1]),
        .df1_raddr   (df_raddr[11:6]),
        .df1_rdata   (df_rdata[127:64]),
        .df2_we      (df_we[2]),
        .df2_waddr   (df_waddr[17:12]),
        .df2_wdata   (df_wdata[191:128]),
        .df2_re      (df_re[2]),
        .df2_raddr   (df_raddr[17:12]),
        .df2_rdata   (df_rdata[191:128]),
        .df3_we      (df_we[3]),
        .df3_waddr   (df_waddr[23:18]),
        .df3_wdata   (df_wdata[255:192]),
        .df3_re      (df_re[3]),
        .df3_raddr   (df_raddr[23:18]),
        .df3_rdata   (df_rdata[255:192])
    );

endmodule

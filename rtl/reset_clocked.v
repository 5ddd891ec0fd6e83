module reset_clocked (
    input  clk,
    input  rst_n_in,
    input  scan_mode,
    output rst_n_out
);

    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk) begin
        reset_stage1 <= rst_n_in;
        reset_stage2 <= reset_stage1;
    end

    // scan mode passes the reset on as reset_sync does, through a kit gate that synthesis keeps
    wire bypass;

    AND2x2_ASAP7_75t_R u_reset_bypass (
        .A (rst_n_in),
        .B (scan_mode),
        .Y (bypass)
    );

    assign rst_n_out = bypass | (reset_stage2 & ~scan_mode);

endmodule

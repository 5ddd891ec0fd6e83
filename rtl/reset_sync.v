module reset_sync (
    input  clk,
    input  rst_n_in,
    input  scan_mode,
    output rst_n_out
);

    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_stage1 <= 1'b0;
            reset_stage2 <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            reset_stage2 <= reset_stage1;
        end
    end

    // Scan mode hands the reset pin straight to the domain, so that the tester controls it. The
    // bypass is a kit gate that synthesis keeps, because a bypass merged into the logic behind it
    // left a path from the raw reset to every register even with scan_mode held low.
    wire bypass;

    AND2x2_ASAP7_75t_R u_reset_bypass (
        .A (rst_n_in),
        .B (scan_mode),
        .Y (bypass)
    );

    assign rst_n_out = bypass | (reset_stage2 & ~scan_mode);

endmodule

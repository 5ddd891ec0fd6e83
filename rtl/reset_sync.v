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

    // scan_mode hands the reset pin straight to the domain so that the tester controls it
    assign rst_n_out = scan_mode ? rst_n_in : reset_stage2;

endmodule

`timescale 1ps/1ps
module riser_pre_reset_tb;

  localparam int CLK_HALF = 610;
  localparam int GW_CLK_HALF = 1280;
  // the shortest reset that the integration notes allow, 4 cycles of both clocks
  localparam int RESET_HOLD = 8 * GW_CLK_HALF;
  localparam int INIT_CYCLES = 1000;

  logic clk = 1'b0;
  logic gw_clk = 1'b0;
  logic rst_n;
  logic gw_rst_n;
  wire bbo_ready;
  wire exe_ready;
  wire ord_ready;
  wire delta_valid;
  wire [255:0] delta_data;
  wire [15:0] scan_out;

  // Data inputs stay unknown while their valid is low, so that no control output can lean on them.
  riser_pre u_dut (
    .clk(clk), .rst_n(rst_n), .gw_clk(gw_clk), .gw_rst_n(gw_rst_n),
    .bbo_valid(1'b0), .bbo_ready(bbo_ready), .bbo_data(64'bx),
    .exe_valid(1'b0), .exe_ready(exe_ready), .exe_data(64'bx),
    .ord_valid(1'b0), .ord_ready(ord_ready), .ord_data(64'bx),
    .delta_valid(delta_valid), .delta_ready(1'b1), .delta_data(delta_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'b0), .scan_out(scan_out)
  );

  // clocks
  always #CLK_HALF clk = ~clk;
  initial begin
    #333;
    forever #GW_CLK_HALF gw_clk = ~gw_clk;
  end

  // unknown control outputs
  logic checking = 1'b0;
  int unknown = 0;
  always @(negedge clk) begin
    if (checking && $isunknown({bbo_ready, exe_ready, delta_valid})) begin
      unknown++;
      if (unknown <= 10) $error("at %0t ps bbo_ready %b exe_ready %b delta_valid %b", $time, bbo_ready, exe_ready, delta_valid);
    end
  end
  always @(negedge gw_clk) begin
    if (checking && $isunknown(ord_ready)) begin
      unknown++;
      if (unknown <= 10) $error("at %0t ps ord_ready %b", $time, ord_ready);
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic judge(input string check, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", check);
  endtask

  task automatic expect_levels(input string phase, input logic [3:0] levels);
    judge($sformatf("%s: bbo_ready %b exe_ready %b ord_ready %b delta_valid %b in reset, expected %b", phase,
                    bbo_ready, exe_ready, ord_ready, delta_valid, levels),
          {bbo_ready, exe_ready, ord_ready, delta_valid} === levels);
  endtask

  task automatic wait_ready(input string phase);
    int cycles;
    for (cycles = 0; cycles < INIT_CYCLES; cycles++) begin
      if (bbo_ready === 1'b1 && exe_ready === 1'b1 && ord_ready === 1'b1) break;
      @(negedge clk);
    end
    judge($sformatf("%s: every ready high %0d clk cycles after release", phase, cycles), cycles < INIT_CYCLES);
  endtask

  // Power-up with both resets, then each reset alone. The outputs must be known from the end of
  // the shortest reset onwards, and a ready must be low while the logic behind it is in reset.
  initial begin
    rst_n = 1'bx;
    gw_rst_n = 1'bx;
    #100;
    rst_n = 1'b0;
    gw_rst_n = 1'b0;
    #RESET_HOLD;
    checking = 1'b1;
    expect_levels("both resets", 4'b0000);
    #RESET_HOLD;
    rst_n = 1'b1;
    #777;
    gw_rst_n = 1'b1;
    wait_ready("both resets");

    #(10 * RESET_HOLD);
    rst_n = 1'b0;
    #RESET_HOLD;
    expect_levels("rst_n alone", 4'b0000);
    rst_n = 1'b1;
    wait_ready("rst_n alone");

    #(10 * RESET_HOLD);
    gw_rst_n = 1'b0;
    #RESET_HOLD;
    expect_levels("gw_rst_n alone", 4'b1100);
    gw_rst_n = 1'b1;
    wait_ready("gw_rst_n alone");

    #(10 * RESET_HOLD);
    judge($sformatf("control outputs unknown at %0d clock edges", unknown), unknown == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control outputs after reset");
    $finish;
  end

endmodule

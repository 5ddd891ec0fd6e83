# macro clock arrivals of the C stepping
# Each macro clock pin is hung on the tree where its late arrival at the slow corner comes nearest to
# the mean late arrival at the registers of its clock plus the offset below, in ps. The offsets are
# derived in the specification's clock section.
set macro_clock_offsets {
  u_order_bank_*/u_macro/clk      0
  u_level_bank_*/u_macro/clk      0
  u_class_state/u_macro/clk       0
  u_ref_bitmap_*/u_macro/clk      0
  u_delta_fifo_*/u_macro/rclk     0
  u_delta_fifo_*/u_macro/wclk     0
  u_class_key/u_macro/clk       -40
  u_in_fifo/u_macro/rclk        -30
  u_in_fifo/u_macro/wclk        -20
}
# an arrival within this many ps of its aim is taken
set macro_clock_tolerance 10

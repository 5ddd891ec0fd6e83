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

# mean late register arrival at the slow corner on placement parasitics that the tree must reach,
# in ps
# The gw_clk tree of 117 flops comes out a level shorter or longer with the placement, and its
# estimate at this stage came within 2 ps of the extracted figure in both layouts, so a delay at its
# root makes up the difference. The clk estimate of the A tree lies about 35 ps over its extracted
# figure and that of C about 9 ps, so the clk aim is the extracted A mean, 320.8 ps, plus C's 9 ps.
# The C tree alone reached 308.6 ps extracted, 12 ps before A.
set register_insertion_aims {
  gw_clk 123.7
  clk    329.8
}

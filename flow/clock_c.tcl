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
# The gw_clk tree comes out a level shorter or longer with the placement, and its estimate at this
# stage comes within 2 ps of the extracted figure, so a delay at its root brings it up to the
# extracted A mean, 118.9 ps. The clk aim is the extracted A mean, 302.7 ps, plus the 9 ps by which
# the C estimate has run over its extracted figure. The C clk tree alone comes out later than that,
# so it takes no root delay.
set register_insertion_aims {
  gw_clk 118.9
  clk    311.7
}

set work [file normalize $::env(WORK_DIR)]
file mkdir $work
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set project [file normalize [file join [file dirname [info script]] ..]]

# chains of the flow
set handle [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "chain\tindex\tclock\tpolarity\tinstance"} { error "$::env(SCAN_CHAINS) has no header" }
set lengths {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^([0-9]+)\t([0-9]+)\t(\S+)\t([01])\t(\S+)$} $line -> chain index clock polarity name]} {
    error "unparsed line in $::env(SCAN_CHAINS): $line"
  }
  set length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  if {$index != $length} { error "chain $chain lists index $index after $length flops" }
  dict set lengths $chain [expr {$length + 1}]
  set last_polarity($chain) $polarity
  set clock_of($chain) $clock
}
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "$::env(SCAN_CHAINS) does not list chains 0 to 15"
}
set clocks [lmap chain [lsort -integer [dict keys $lengths]] { set clock_of($chain) }]
if {$clocks ne [concat [lrepeat 15 clk] gw_clk]} { error "chains 0 to 14 must shift on clk and chain 15 on gw_clk, not $clocks" }

# stitched netlist, written from the DEF unless one is given
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set netlist $work/stitched.v
  write_verilog $netlist
}

set handle [open $netlist]
set text [read $handle]
close $handle

# every scan flop of the netlist in exactly one chain
set listed {}
foreach line [lrange $lines 1 end] {
  dict set listed [lindex [split $line \t] 4] 1
}
set found 0
set missing {}
foreach {match name} [regexp -all -inline {\mSDF[HL]x[0-9]+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  set name [string trimleft $name \\]
  incr found
  if {![dict exists $listed $name]} { lappend missing $name }
}
if {[llength $missing] || $found != [dict size $listed] || $found != [llength $lines] - 1} {
  error "$netlist has $found scan flops, $::env(SCAN_CHAINS) lists [expr {[llength $lines] - 1}] ([dict size $listed] names), [llength $missing] not listed [lrange $missing 0 4]"
}

# The kit's simulation models cover the RVT cells only, and the other flavors have the same
# function, so every instance is mapped to its RVT twin.
set text [regsub -all {_ASAP7_75t_(L|SL)\M} $text {_ASAP7_75t_R}]

# The models have no delay, and a clock gate or buffer puts its flops a few delta cycles behind the
# others, so a bit would race through two flops in one edge. Each scan flop is therefore wrapped
# with 1 ns from clock to output.
set wrappers {}
foreach cell [lsort -unique [regexp -all -inline {\mSDF[HL]x[0-9]+_ASAP7_75t_R\M} $text]] {
  append wrappers [string map [list @CELL@ $cell] {
module @CELL@_delayed (output QN, input D, input SE, input SI, input CLK);
  wire qn_now;
  @CELL@ u_cell (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = qn_now;
endmodule
}]
}
set handle [open $work/netlist.v w]
puts $handle "`timescale 1ns/1ps"
puts -nonewline $handle [regsub -all {\m(SDF[HL]x[0-9]+_ASAP7_75t_R)(\s)} $text {\1_delayed\2}]
puts -nonewline $handle $wrappers
close $handle

# testbench
# The last flop of a chain passes its bit on through QN, so the chain inverts when that flop holds
# the entering bit itself (polarity 0).
set invert {}
set on_gw_clk {}
set longest 0
foreach chain [lsort -integer [dict keys $lengths]] {
  lappend invert [expr {1 - $last_polarity($chain)}]
  lappend on_gw_clk [expr {$clock_of($chain) eq "gw_clk"}]
  set longest [expr {max($longest, [dict get $lengths $chain])}]
}
set testbench [string map [list \
  @LENGTH@ [join [dict values [lsort -integer -stride 2 $lengths]] ", "] \
  @INVERT@ [join $invert ", "] \
  @ON_GW_CLK@ [join $on_gw_clk ", "] \
  @CYCLES@ [expr {2 * $longest + 16}]] {`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH [CHAINS] = '{@LENGTH@};
  localparam bit INVERT [CHAINS] = '{@INVERT@};
  localparam bit ON_GW_CLK [CHAINS] = '{@ON_GW_CLK@};
  localparam int CYCLES = @CYCLES@;

  logic clk = 1'b0;
  logic gw_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  riser_pre u_dut (
    .clk(clk), .rst_n(1'b1), .gw_clk(gw_clk), .gw_rst_n(1'b1),
    .bbo_valid(1'b0), .bbo_ready(), .bbo_data(64'd0),
    .exe_valid(1'b0), .exe_ready(), .exe_data(64'd0),
    .ord_valid(1'b0), .ord_ready(), .ord_data(64'd0),
    .delta_valid(), .delta_ready(1'b0), .delta_data(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // shift clocks
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 gw_clk = ~gw_clk;
  end

  bit sent [CHAINS][CYCLES];
  int unsigned pattern [CHAINS];
  int shifts [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  // compare the bit that left the chain, then present the next one
  task automatic step(input int chain);
    if (shifts[chain] >= LENGTH[chain]) begin
      checked[chain]++;
      if (scan_out[chain] !== (sent[chain][shifts[chain] - LENGTH[chain]] ^ INVERT[chain])) errors[chain]++;
    end
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    sent[chain][shifts[chain]] = pattern[chain][0];
    scan_in[chain] = pattern[chain][0];
    shifts[chain]++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
      step(chain);
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!ON_GW_CLK[chain] && shifts[chain] < CYCLES) step(chain);
    end
  end

  always @(negedge gw_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_GW_CLK[chain] && shifts[chain] < CYCLES) step(chain);
    end
  end

  // A chain passes when every bit that came out after the chain filled matched, and more bits came
  // out than it holds, so that each flop passed on known data.
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    #((CYCLES + 2) * 10);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = ON_GW_CLK[chain] ? "gw_clk" : "clk";
      $display("chain %0d on %s: %0d flops, %0d bits checked, %0d wrong", chain, clock_name,
               LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] <= LENGTH[chain]) failed++;
      else passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
}]
set handle [open $work/scan_shift_tb.sv w]
puts -nonewline $handle $testbench
close $handle

# simulation
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(CELL_MODELS) [concat [glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] $platform/verilog/stdcell/empty.v]
set ::env(THREADS) $threads
puts "scan shift: $found flops in 16 chains of up to $longest"
set status [catch {exec sh $project/tools/simulate.sh scan_shift_tb $work/scan_shift_tb.sv $work/netlist.v \
  {*}[glob $project/models/*.v] >& $work/run.log}]
set handle [open $work/run.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp -nocase {^(chain |[0-9]+ passed|.*(fatal|error))} $line]} { puts $line }
}
if {![regexp -line {^[0-9]+ passed, [0-9]+ failed$} $log]} { puts [exec tail -20 $work/run.log] }
if {$status || ![regexp -line {^16 passed, 0 failed$} $log]} { error "scan shift failed, see $work/run.log" }

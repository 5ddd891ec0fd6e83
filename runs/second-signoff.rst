Second whole sign-off
=====================

Commit 62f8a5c (the class-rate RTL, the reset bypass gate, port buffers, repair with the scan
controls free, the finish repair, the bounded clock tree and five-column via stacks) was built from
synthesis to GDS on 4 threads in 17 minutes, and judged by ``signoff run signoff/riser_pre.toml -j 8
--record`` in 25 minutes. 22 checks passed, among them crossings and structure, which failed in the
first run, and slack in setup at every corner (+51.9 ps at SS). Five failed and one stayed open.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold20982/Y 0.4239 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: gw_rst_n
   FAIL  slack        33 of 39 items passed
           fail hold/func/SS: -0.008972 ns (at least 0), scan_in[7] to u_level_updater/u_relink_state/zero[178]$_DFF_P_/SI; 1 of 37424 endpoints miss
           fail hold/func/FF: -0.013896 ns (at least 0), bbo_data[10] to u_class_shift/hold_word[10]$_DFF_P_/D; 40 of 37424 endpoints miss
   FAIL  drc          3 of 6 items passed
           fail rule/M5.W.3: 7630 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...
           fail rule/M7.W.2: 215 of 'Max. horizontal width of M7 : 640nm' at (136.06, 39.53) ...
           fail rule/V1.S.3: 80 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 10 exceptions match no path in any mode: set_false_path at constraints/func.sdc:88
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 71.186 ps (at most 60), u_ingress/u_in_fifo_read/fetch_state[1]$_DFFE_PP_/CLK; 59 of 17484 pins over
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

==========================  =============  =============
Figure                      First run      This run
==========================  =============  =============
Setup slack, func, SS       +14.2 ps       +51.9 ps
Hold slack, worst corner    +2.6 ps        -13.9 ps (FF)
Clock slew at TT            100.1 ps       71.2 ps
Port register skew          64.6 ps        39.1 ps
DRC markers (not stock)     4,262          7,925
Static drop                 1.96%          1.96%
Power                       88.5 mW        88.8 mW
Cells after synthesis       68,952         69,776
==========================  =============  =============

A whole run before it, on commit 3792808 (the class-rate RTL with the first flow fixes), was stopped
after 19 checks had reported, crossings failed among them: the reset pins reached clock gate enables and
14,209 other points through the scan_mode bypass of reset_sync, which synthesis had merged into the
logic behind it. Commit 62f8a5c made the bypass a kept gate, and this run passed crossings.

Causes and the fixes that followed:

- Hold at the ports. The flow read the same paths as met: with both corners loaded in one session,
  the register that the port budgets count from is picked to suit both corners, and at each corner
  alone sign-off picks another. Timed with the fast corner alone, the flow read the same -13.4 ps.
  The finish stage now repairs hold again in a session of each corner alone.
- gw_rst_n had no buffer because its net reaches the kept reset bypass gate, and the port
  buffering leaves such nets alone. The gates are released around the port buffering.
- A hold cell on a long wire gave 0.42 ns of slew. Slew is repaired again behind hold repair.
- With five columns the via stacks' M5 pieces were 0.480 um wide, an even multiple of the M5
  minimum width; the stacks over the macros still had six columns, and the V1 corner markers
  stayed at the ends of the M1 rails' stacks. The stacks now take four columns, and M2 rails lie
  over the M1 rails as in the kit's own grid, so that every rail V1 has an M2 end cap.
- The false path from the reset pins to the outputs served a bypass merged into the logic, and
  has no path now that the bypass is a kept gate. It is removed.
- Clock slew: BUFx4 leaves at 71 ps. The tree now uses BUFx6f and up, and aims at 55 ps at the
  slow corner.
- Mutants: the class-rate RTL moved the draw, and the committed bench catches 24 of 30.

``runs/signoff.csv`` was written by this run's ``--record``.

Fifth whole sign-off, register file grid, A and B steppings
===========================================================

The fourth run missed only the static drop, 2.19% (15.3 mV) on VDD at the four delta FIFO register
files against 2%. This run closes it at its cause, freezes the outline, and makes the B stepping by
the scripted ECO round. ``make signoff SIGNOFF_FLAGS=--record`` on commit 0704c18, from an empty
build folder, built both steppings in 174 s and judged them side by side in 37 minutes: SIGNOFF PASS
for both.

.. code-block:: text

   SIGNOFF PASS riser_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riser_pre_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks-a: 3 passed, 0 failed
   checks-b: 3 passed, 0 failed
   eco budget: PASS
   signoff: 2238 s in all, 0 failed

Cause of the drop
-----------------

A register file draws 5.14 mW in the sign-off (4.54 mW from its Liberty view at the workload's
activity and 0.6 mW planned) through 18 VDD and 18 VSS pin stripes on M4, 0.096 um wide and 8.17 um
long. One M9 VDD strap crossed them at the east end, and each stripe was fed only there, through a
stack whose V5 has a single cut (the stack's M5 and M6 landing patches are 0.054 um tall).

The drop was split with the flow's own analysis on the fourth run's routed database, with the
sign-off's layer resistances and only the macros' power, by setting one group of resistances to
nearly nothing at a time:

=================================  ==========
Part of the path                   VDD drop
=================================  ==========
All (macros alone)                 16.2 mV
Via cuts V4 to V8 of the stacks    8.4 mV
M4 pin stripes                     7.0 mV
M5 to M8 landing patches           0.9 mV
M9 strap                           none
=================================  ==========

The M9 strap carries no drop, since the sign-off feeds a net over the whole of its M9 pins, which
are the straps. VSS, with two straps over each register file, read 9.4 mV.

Fix
---

A second M9 strap found no room in the strap placement twice (fourth run), and would only have
halved both parts. Commit fd9a459 instead lays an M8 strap, 0.36 um wide, over every pin stripe of a
register file (0.20 um over the top VSS stripe, which pdngen wants a strap width inside the macro),
joins it to each M9 strap of its net that crosses it by a 3 by 7 V8 array, and down to the stripe by
pdngen's stack in the middle of the overlap and two copies 2 um to either side. Each stripe is so fed
at three points, and the longest run of M4 is about 2 um. The flow's own analysis with macro power
alone fell from 16.2 to 4.6 mV on VDD and from 9.4 to 3.5 mV on VSS. Signals keep M1 to M7, the grid
M8 and M9, and the copied stacks stand 2 um from the macro's middle, clear of its pin edge.

The sign-off's ir check alone (``--only ir``) on the layout of fd9a459 then read 0.64% on VDD and
0.50% on VSS, and failed only because the open row for the drop had nothing left under it.

The copied landing patches were first written as straps, which the floorplan check's supply rule
rejected on M5 and M6. Commit 53a0585 gives them pdngen's own shape type.

Outline
-------

The floorplan now takes the frozen core, 637 rows of 4,778 sites (258.012 x 171.990 um), and
reports the utilization that the netlist needs there: 55.9% for the netlist of the RTL freeze. It
stops over 57%. With 1,500 unconnected BUFx24 added to that netlist it stopped with ``the netlist
needs 57.4% of the frozen core, over 57%, so it no longer fits the frozen die``. The floorplan
check holds the core to the same rows and sites, and failed on the DEF of an older build
(``core 257.580 x 171.720 um, frozen at 637 rows of 4778 sites``). The die is 262.332 x 176.310 um,
46,251.8 um² against the goal of at most 46,252 um².

Before and after
----------------

==============================  =================  =================
Figure                          Fourth run         This run
                                534cea2            0704c18
==============================  =================  =================
A setup, func, SS               +61.9 ps           +25.5 ps
A hold, FF                      +11.3 ps           +8.7 ps
B setup at 1176 ps, SS          +23.0 ps           +13.9 ps
B hold, FF                      +11.3 ps           +8.7 ps
Drop VDD, A / B                 2.19% / 2.26%      0.64% / 0.66%
Drop VSS, A / B                 1.15% / n/a        0.50% / 0.52%
Clock pin slew at TT            32.2 ps            29.0 ps
Port register skew, SS          11.7 ps            12.6 ps
Placed cells                    85,183             84,801
SLVT share, A / B               1.96% / 1.96%      6.10% / 6.11%
Utilization of the core         62.2%              62.1%
Power, A / B                    88.5 / 90.9 mW     88.6 / 90.9 mW
B ECO                           2 resized,         1 Vt swap
                                125 added
==============================  =================  =================

Setup lost 36 ps at the A stepping. The worst path is now the read enable of the delta FIFO
register files from ``delta_ready``, which carries two hold buffers (208 ps) for the register files'
input hold. The fourth run's report did not list that path, so how much it lost with the new grid
was not measured, and the cause of the loss was not traced. Placement and repair differ once the
grid changes, and the SLVT share rose with them (6.1% against 2.0%).

Worst paths
-----------

A stepping, setup at SS, +25.5 ps, from ``delta_ready`` to the read enable of
``u_delta_fifo_0/u_macro``:

.. code-block:: text

   0.8638 v delta_ready (in)
   0.8823 v input9076/Y (BUFx3_ASAP7_75t_SL)
   0.9107 v hold16398/Y (BUFx2_ASAP7_75t_R)
   0.9681 v hold20321/Y (HB2xp67_ASAP7_75t_R)
   1.0055 v _072445_/Y (OR2x6_ASAP7_75t_SL)
   1.0313 v _098025_/Y (AND3x1_ASAP7_75t_SL)
   1.0570 v _098026_/Y (AO32x1_ASAP7_75t_SL)
   1.0782 v _104850_/Y (AND5x1_ASAP7_75t_SL)
   1.1830 v hold13168/Y (HB4xp67_ASAP7_75t_R)
   1.2865 v hold13169/Y (HB3xp67_ASAP7_75t_R)
   1.3543 ^ _104851_/Y (INVx4_ASAP7_75t_L)
   1.3724   data arrival time

B stepping, setup at SS, +13.9 ps: the same path, with ``_104851_`` swapped to INVx4 in SLVT by the
ECO round (arrival 1.3423 ns against the earlier clock).

Both steppings, hold at FF, +8.7 ps: the scan path from ``u_class_shift/g_slot[3].param[57]$_DFF_P_``
(QN, SDFHx1) to the scan input of ``u_class_shift/g_slot[1].param[53]$_DFF_P_``, with no cell between
them. The ECO left it as it was.

The project's own checks
------------------------

Both steppings passed the scan shift (16 of 16 chains, 17,480 flops), the four-state reset run of
the RTL and of the stepping's netlist (7 of 7 each), and the layout figures (SLVT 6.10% for A, 6.11%
for B, against 28%; clk insertion at SS 207 to 359 ps, mean 308 ps, skew 152 ps; 92 ps at FF). The
ECO round changed one cell (``make eco-budget``: 0.00% changed, 0 added) and was proved equivalent to
the A netlist (``make eco-equiv``).

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.

Not checked
-----------

The sign-off's drc check ran the deck on 98 of the die's 486 windows, as it does on every run. The
SRAM and register file views are the kit's fakes, black boxes in the GDS and in LVS, and their power
and timing are estimates.

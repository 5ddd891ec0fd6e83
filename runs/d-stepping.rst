D stepping
==========

The D stepping is the routed A database at 1219 ps with an integrated clock gate in front of each of
the 26 macro clock pins, added by a functional ECO (Riser-PRE specification, Clock tree and Power).
The change to the RTL is ``eco/macro_clock_gates.patch``, which ``make rtl-d`` applies to a copy of
the frozen RTL. That copy is synthesized with the A script, ``scripts/gate_list.py`` lists its gates,
``flow/gate_macros.tcl`` copies the gates and their enables into the final A database and routes
them, and ``flow/finish.tcl`` repairs hold a corner a session with every A cell in its place, fills
and extracts. Seven trials decided the flow. The final layout was built by the flow of commit
70ffc85 and signed off alone at commit 1214896, which wrote the D rows of ``runs/signoff.csv``. All
layouts were built with 8 threads. Figures without a sign-off source come from ``make
clock-arrivals`` (commit ef84c24, which extracts and times as the sign-off does), ``make
gate-report`` and ``make checks-d`` on the same layout.

.. image:: ../doc/images/routed_d.png
   :width: 600

The routed D layout, M3 and up, drawn by ``make picture-routed-d`` and reduced for the repository.
The gates are too small to see at this scale; the A cells have not moved.

Trials that decided the flow
----------------------------

The trials ran on the final A database built from commit 08bc267, and the A layout rebuilt by every
later commit was byte-identical to it in its DEF. The trials were not committed; each paragraph
names what it changed in ``flow/gate_macros.tcl``. Until the last trial the arrivals were read with
the clock arrivals report of that time, on the flow's own extraction.

Sizes chosen on placement parasitics, with buffers resized and moved up the tree. Each gate was
placed beside its macro pin, and each macro's A clock buffer was offered a new size (BUFx4f or
BUFx6f) and the net one level up the tree. The choice came within 10 ps of A on placement
parasitics, but every leaf and upper net of the 21 buffers was routed again. After routing the mean
register arrival at FF moved 3.7 ps later and the macro pins up to 28 ps later at FF, on the flow's
extraction. The buffers
therefore keep their footprint (only the threshold voltage may change), and no tree net is routed
again unless a buffer moves.

Extraction in the same session. Choices were then checked on the routed wires, extracted in the
session that routed them. Those parasitics put the ``clk`` port net at 1.6 fF, against 5.8 fF when
the written SPEF is read back, so every routed figure was wrong. The stage now writes the SPEF and
reads it back a corner each, as the finish stage does.

Leaf taps only. With every buffer on its A leaf and the gates and buffers tuned by threshold voltage
on the routed wires, the pins came out 3.5 ps early to 30 ps late at SS, on the flow's extraction. The gate adds its own 31 to
51 ps at SS, and the buffer, which still drives the long wire to the macro, gains only about 13 ps
from the lighter load. Seven macros stayed more than 10 ps late.

Moves up the tree. Moving the late macros' buffers to the input of the leaf buffer above brought
five of them within the window, but one of those inputs was ``clknet_1_0__f_clk``, a first-level net
of the tree. Routing it again made every other macro on ``clk`` 3 to 5 ps later at SS. The registers were not
measured in that trial.
Nets of the three top levels are no longer offered.

Earlier nets nearby. Nets of the same clock within 40 µm of the buffer were then offered, each
predicted by the arrival at its nearest sink. The predictions missed by up to 19 ps (level bank 2's new
net, predicted 2.1 ps early, came out 16.5 ps late), because the new wire to a far net is long.
Within 10 µm they came nearer (level bank 1 was predicted at +7.4 ps and came out at +11.7 ps), and
the final flow uses that distance, with BUFx12f in the
buffer's place where no net serves and the sites beside it are free (order bank 5).

Enable inverter. The delta FIFO read enable is inverted behind two hold cells that serve only the
macro pins, so the gates take it from ahead of the hold cells through a new inverter. An INVx4 there
loaded the worst A path (``delta_ready`` to ``ren_in`` of ``u_delta_fifo_0``) and took it from
+25.9 to +9.7 ps on the flow's extraction, and an INVx1 to +19.4 ps. The whole sign-off of the INVx4
layout passed every check but the record (setup +10.7 ps, hold +8.7 ps, power 36.1 mW).

Names with a slash. The gates and their clock nets were created with a plain slash in their flat
names, where synthesis escapes it. OpenROAD's timer then took the slash for a level of hierarchy and
read no parasitics for their nets (731 warnings at the slow corner), so the mended clock arrivals report
put the gated macros up to 38 ps early. The layout tool's own timer was not affected. Commit 70ffc85
escapes the names. Whether the sign-off's timer read those nets on the INVx4 layout is not known,
because the next run emptied its folder.

Final layout and sign-off
-------------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 374 s
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.43471 % (at most 2), 3.04 mV at clkbuf_leaf_206_clk
   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=36.054 period_ns=1.219 setup_slack_ns=0.018579 hold_slack_ns=0.008663 ...
   SIGNOFF PASS riser_pre_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks-d`` passed 4 of 4: scan shift through all 16 chains with the A chain file, the
four-state reset of the patched RTL and of the D netlist, the layout figures, and the arrival window
with its two listed misses. ``make eco-budget-d`` passed: 27 cells changed (24 threshold voltage
swaps, 3 resized, 0.03% against 3%), 40 added against 800, SLVT 6.2%. ``make gate-proofs`` passed 8
of 8.

The A figures are those of the release 1.2 record, except the mean register arrivals, which come
from the clock arrivals report of commit ef84c24 on the same A layout, like D's.

================================  ===============  ======================================
Figure                            A                D
================================  ===============  ======================================
Power at the workload             88.6 mW          36.1 mW
Macros, with 22.2 mW planned      81.1 mW          28.8 mW
Standard cells                    7.4 mW           7.3 mW (gates 0.05 mW)
Static drop, VDD and VSS          0.64%, 0.50%     0.43%, 0.35%
Setup slack, func, SS             +25.5 ps         +18.6 ps
Hold slack, FF                    +8.7 ps          +8.7 ps
Clock pin slew at TT              29.0 ps          29.0 ps
Port register skew, SS            12.6 ps          14.1 ps
Mean register arrival, SS and FF  312.9, 183.6 ps  314.1, 184.4 ps
Cells                             84,801           84,841
Hold buffers (``hold*``)          6,526            6,526
Cells added                                        40: 26 gates, 2 INVx1, 12 slew buffers
Cells resized or swapped                           27
Mutants, all and control          86.7%, 90%       86.7%, 95%
================================  ===============  ======================================

Power by group, in the sign-off's Liberty figures without the 22.2 mW planned for the macros, from
``scripts/power_groups.py`` on the ``power/instances.tsv`` of each sign-off. The first two columns
are on the workload run of release 1.3, from D's own sign-off and from A's in the release run of
release 1.3 (the A layout of release 1.2, unchanged). The last two are on the power run, the
workload with market-data pauses, from the checks of commit 397f134 on the same layouts
(``--only coverage,mutants,power,ir``). The derived saving of the specification was 52.35 mW on the
workload against a measured 52.5 mW, and is 51.75 mW on the power run against a measured 51.93 mW.

=========================  =========  =========  ==========  ==========
Group (mW)                 A, before  D, before  A, pauses   D, pauses
=========================  =========  =========  ==========  ==========
Order banks 0 to 7         18.69      1.86       18.69       1.85
Level banks 0 to 3         9.35       1.02       9.35        1.02
``u_class_key``            2.34       1.05       2.34        1.04
``u_class_state``          2.34       0.56       2.34        0.57
Reference bitmaps 0 and 1  4.67       0.51       4.67        0.51
Delta FIFOs 0 to 3         18.16      1.25       18.16       1.84
``u_in_fifo``              3.39       0.31       3.39        0.31
Macro clock gates                     0.05                   0.06
Other standard cells       7.42       7.24       7.41        7.23
All, Liberty power only    66.36      13.85      66.35       14.42
With the planned figure    88.56      36.05      88.55       36.62
=========================  =========  =========  ==========  ==========

The pauses leave A's macros as they were, because the fake models charge every clock edge of an
ungated macro, read or not. In D the delta FIFOs' read clocks now run in 6.6% of the cycles, and
their Liberty power rises by 0.59 mW. B and C change by less than 0.02 mW, as A does.

The worst setup path is A's, from ``delta_ready`` to ``ren_in`` of ``u_delta_fifo_0``, at +18.6 ps
against A's +25.5 ps; most of the 6.9 ps went to the load of the INVx1 on its net. The worst hold path is A's too, from
``u_class_shift/g_slot[3].param[57]`` to ``u_class_shift/g_slot[1].param[53]`` at FF, +8.7 ps.
The hold repair at FF found no hold to mend and added no hold buffer; the finish stage's slew repair
added the 12 buffers and resized 3 cells in place.

Gates by macro, at SS, with the enable hold at FF. The delay is from the gate's clock pin to the
macro's, and the cost is that delay plus the gate's setup less the macro's setup of 50 ps. The
enable setup is at the gate and the macro enable setup at the macro's own enable pin.

===============================  =======================  ====================  ========  =====  ====  =======  =======  =======
Gate                             Cell                     Tap                   Enable    Delay  Cost  Enable   Macro    Enable
                                                                                                       setup    enable   hold FF
===============================  =======================  ====================  ========  =====  ====  =======  =======  =======
``u_class_key/u_clock_gate``     ICGx8DC_ASAP7_75t_SL     clknet_leaf_22_clk    inverted  31.4   53.3  +446.7   +510.2   +145.8
``u_class_state/u_clock_gate``   ICGx8DC_ASAP7_75t_SL     clknet_leaf_23_clk    direct    32.4   64.6  +222.2   +267.7   +220.2
``u_delta_fifo_0/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_16_clk    inverted  50.5   54.0  +179.9   +18.6    +129.1
``u_delta_fifo_0/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_16_clk    direct    51.6   59.2  +605.0   +650.3   +165.2
``u_delta_fifo_1/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_38_clk    inverted  49.7   53.2  +196.4   +36.8    +117.1
``u_delta_fifo_1/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_38_clk    direct    47.8   54.9  +621.5   +669.0   +149.9
``u_delta_fifo_2/u_rclk_gate``   ICGx4_ASAP7_75t_SL       clknet_leaf_133_clk   inverted  49.9   54.9  +218.7   +63.6    +105.5
``u_delta_fifo_2/u_wclk_gate``   ICGx4_ASAP7_75t_SL       clknet_leaf_133_clk   direct    49.7   59.4  +638.2   +571.0   +132.1
``u_delta_fifo_3/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_135_clk   inverted  47.1   50.7  +225.9   +65.1    +103.4
``u_delta_fifo_3/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_135_clk   direct    47.1   54.5  +647.2   +567.1   +129.3
``u_in_fifo/u_rclk_gate``        ICGx8DC_ASAP7_75t_SL     clknet_leaf_157_clk   direct    33.0   54.5  +430.5   +338.4   +72.0
``u_in_fifo/u_wclk_gate``        ICGx8DC_ASAP7_75t_SL     clknet_2_0__f_gw_clk  direct    30.8   50.1  +2246.2  +2170.6  +60.0
``u_level_bank_0/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_116_clk   direct    33.1   57.3  +208.7   +73.7    +98.0
``u_level_bank_1/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_131_clk   direct    34.7   63.0  +263.4   +129.3   +99.6
``u_level_bank_2/u_clock_gate``  ICGx6p67DC_ASAP7_75t_L   clknet_leaf_15_clk    direct    48.3   78.6  +231.0   +173.8   +124.7
``u_level_bank_3/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_15_clk    direct    36.9   66.3  +159.4   +112.3   +151.8
``u_order_bank_0/u_clock_gate``  ICGx8DC_ASAP7_75t_L      clknet_leaf_10_clk    direct    42.7   90.8  +357.9   +444.2   +240.6
``u_order_bank_1/u_clock_gate``  ICGx8DC_ASAP7_75t_L      clknet_5_8__f_clk     direct    45.5   91.8  +401.3   +508.9   +201.0
``u_order_bank_2/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_115_clk   direct    39.6   56.6  +492.2   +544.2   +182.2
``u_order_bank_3/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_117_clk   direct    33.5   51.6  +589.1   +524.9   +129.8
``u_order_bank_4/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_5_clk     direct    38.2   66.8  +502.3   +450.3   +195.0
``u_order_bank_5/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_0_clk     direct    39.9   67.4  +347.5   +411.9   +247.2
``u_order_bank_6/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_0_clk     direct    41.3   71.2  +498.1   +564.8   +178.0
``u_order_bank_7/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_28_clk    direct    39.4   75.0  +635.5   +561.4   +114.8
``u_ref_bitmap_0/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_45_clk    direct    33.8   56.9  +541.0   +467.5   +81.3
``u_ref_bitmap_1/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_8_clk     direct    32.2   52.2  +482.5   +530.2   +123.3
===============================  =======================  ====================  ========  =====  ====  =======  =======  =======

Every macro clock pin, late arrival at SS and early arrival at FF in ps, and the worst hold slack of
the macro inputs that it captures at FF.

=======================  =====  =====  ======  =====  =====  ======  =========  =========
Macro clock pin          A SS   D SS   Change  A FF   D FF   Change  Hold FF A  Hold FF D
=======================  =====  =====  ======  =====  =====  ======  =========  =========
``u_class_key clk``      302.2  308.7  +6.5    149.7  154.8  +5.1    +20.8      +20.1
``u_class_state clk``    300.9  306.6  +5.7    149.9  154.2  +4.3    +67.6      +62.1
``u_delta_fifo_0 rclk``  307.4  307.4  +0.0    159.6  156.1  -3.5    +44.0      +46.5
``u_delta_fifo_0 wclk``  307.4  308.6  +1.2    159.7  156.8  -2.9    +40.7      +42.6
``u_delta_fifo_1 rclk``  322.5  323.3  +0.8    161.3  165.2  +3.9    +28.7      +24.4
``u_delta_fifo_1 wclk``  322.5  321.9  -0.6    161.4  164.6  +3.2    +21.7      +17.4
``u_delta_fifo_2 rclk``  355.7  353.8  -1.9    176.4  178.7  +2.3    +29.2      +25.9
``u_delta_fifo_2 wclk``  355.8  353.4  -2.4    176.5  178.4  +1.9    +20.9      +18.2
``u_delta_fifo_3 rclk``  365.9  362.3  -3.6    189.5  182.9  -6.6    +22.9      +28.8
``u_delta_fifo_3 wclk``  365.9  362.4  -3.5    189.6  182.9  -6.7    +35.5      +41.5
``u_in_fifo rclk``       358.2  367.9  +9.7    178.7  185.9  +7.2    +22.4      +12.8
``u_in_fifo wclk``       140.1  147.8  +7.7    67.7   72.8   +5.1    +20.8      +13.4
``u_level_bank_0 clk``   336.6  339.9  +3.3    170.5  172.5  +2.0    +24.8      +21.6
``u_level_bank_1 clk``   335.2  345.9  +10.7   172.9  179.2  +6.3    +28.9      +20.0
``u_level_bank_2 clk``   314.1  310.5  -3.6    162.2  160.0  -2.2    +30.3      +32.7
``u_level_bank_3 clk``   283.0  290.9  +7.9    150.5  152.7  +2.2    +42.8      +38.2
``u_order_bank_0 clk``   300.5  296.2  -4.3    156.3  152.4  -3.9    +49.4      +56.4
``u_order_bank_1 clk``   334.2  330.4  -3.8    171.2  170.3  -0.9    +28.9      +33.7
``u_order_bank_2 clk``   342.0  348.8  +6.8    176.3  180.1  +3.8    +28.7      +23.4
``u_order_bank_3 clk``   334.5  338.2  +3.7    170.1  172.0  +1.9    +36.2      +35.4
``u_order_bank_4 clk``   263.9  268.7  +4.8    133.0  138.6  +5.6    +67.7      +65.6
``u_order_bank_5 clk``   212.1  228.6  +16.5   110.4  123.1  +12.7   +97.6      +81.3
``u_order_bank_6 clk``   253.4  255.5  +2.1    132.6  142.2  +9.6    +66.8      +51.6
``u_order_bank_7 clk``   358.3  366.5  +8.2    188.5  188.1  -0.4    +27.3      +26.7
``u_ref_bitmap_0 clk``   336.5  341.1  +4.6    173.0  172.6  -0.4    +37.8      +42.4
``u_ref_bitmap_1 clk``   267.0  273.9  +6.9    134.9  139.4  +4.5    +23.3      +17.0
=======================  =====  =====  ======  =====  =====  ======  =========  =========

Not met, not run and weaknesses
-------------------------------

Two pins stay more than 10 ps late at SS and are listed in ``signoff/pending``: order bank 5
(+16.5 ps) and level bank 1 (+10.7 ps). At FF seventeen pins arrive later than in A, by up to 12.7 ps,
and the hold repair that the window then calls for ran and found nothing to mend; the worst macro
input hold is +12.8 ps (input FIFO read side). The mean register arrival moved 1.2 ps at SS and
0.8 ps at FF, and the latest register 7.1 ps at FF, because the leaf nets of the moved buffers were
routed again. The drc check ran the deck on a sample of windows, as in every run. The power saving
rests on the kit's fake SRAM models, which charge every clock edge, and on one run. That was the
workload run, in which the delta FIFOs are never read, until the power run with market-data pauses
replaced it (power table above).

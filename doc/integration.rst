Riser-PRE integration notes
===========================

``riser_pre`` is delivered as a hardened block in ASAP7, in four steppings with the same outline, pins, macro places and scan chains. The A stepping runs ``clk`` at 1219 ps (820 MHz). The B stepping runs it at 1176 ps (850 MHz) and is made from the routed A database by a scripted timing ECO round, which may change the threshold voltage or size of cells and add hold buffers, but keeps the logic, pins and clock tree of A. The C stepping runs it at 1111 ps (900 MHz). It is the A netlist placed, clocked and routed again for that period, with a clock tree of its own whose mean insertion at the registers is that of A within 10 ps, so that it drops into the A slot. The D stepping runs ``clk`` at 1219 ps like A. It is the routed A database with a clock gate in front of each of the 26 macro clock pins, added by a functional ECO, so that a macro is clocked only in the cycles where it is accessed, and it draws 38.0 mW on the power run against A's 90.0 mW. Every A cell stays where it is. The die is 262.332 x 176.310 µm, and the block holds 21 SRAM macros and, in the A stepping after layout, 104,352 standard cells (Steppings gives each stepping's count). The chip carries four instances, one per group of 16 instruments, each beside its book partition. The behaviour at the ports is given in the Riser-PRE interface and the structure in the Riser-PRE specification.

Unless a figure names another source, it comes from the layouts of the present RTL (commit d3e5521 and later, which adds the move test of class shift to the mended RTL), from the sign-off of each stepping alone with ``--record``, from the project's checks of all five steppings, or from the hand-off views built from them (run record Move test, layouts and sign-off). A and B are the layouts that the flow of commit 0bd4188 builds, and C, D and E those of commit 8e6e330. A, B, C and E are signed off, and D's sign-off is open on its mutants check alone, a limit of that check listed in the sign-off's open items (Riser-PRE README, Closed and open), so D is not signed off. No release run has built them together yet, and release 1.4 (commit 8282237) is of the RTL before the mends.

Steppings
---------

=================================  =============================  =============================  =============================
Item                               A                              B                              C
=================================  =============================  =============================  =============================
``clk`` period                     1219 ps                        1176 ps                        1111 ps
Made by                            the flow from the RTL          ECO round 1                    the C flow from the final A
                                                                  (``eco_round1.tcl``) on the    database without its
                                                                  routed A database              buffers
Standard cells after layout        104,352                        104,352 (14 swapped to         105,511
                                                                  another Vt, none added)
Setup slack at SS, hold at FF      +32.5 ps, +10.8 ps             +22.9 ps, +10.8 ps             +31.3 ps, +10.4 ps
Hand-off folder                    ``build/riser_pre/handoff``    ``build/riser_pre_b/``         ``build/riser_pre_c/``
                                                                  ``handoff``                    ``handoff``
=================================  =============================  =============================  =============================

The D stepping is made from the final A database by the gate ECO (``flow/gate_macros.tcl``) and hold repair, with 104,399 standard cells (47 cells added, 18 swapped to another Vt), +27.9 ps of setup at SS and +10.8 ps of hold at FF by the sign-off, whose verdict is open on its mutants check alone, and its hand-off folder is ``build/riser_pre_d/handoff``. Its logic differs from A's only in the gates, whose equivalence with the patched RTL the sign-off proves.

The E stepping runs ``clk`` at 1176 ps like B and is a functional revision: the frozen RTL with a patch (``eco/relink_walk.patch``) that relinks the classes sharing a level in one walk, so that an execution behind a wide level waits about 1,800 cycles instead of about 100,000 (Riser-PRE interface, Executions). It is synthesized and laid out again in the A outline with A's macro places, orientations and pins, and its chains are stitched anew by location, so its scan chain file is its own (``build/riser_pre_e/place/scan_chains.txt``). Its ports, field layouts and responses are those of A. Its netlist needs 64.6% of the frozen core against A's 61.9%. The E layout of the present RTL is signed off alone (record commit 8418eae), with +46.8 ps of setup at SS, +10.5 ps of hold at FF and 95.5 mW on the power run. Its mean register insertion lies 30.6 ps (SS) and 22.2 ps (FF) after that of A on ``clk``, and 25.7 ps and 16.4 ps on ``gw_clk``, over the 10 ps that lets a chip tree balanced for the A slot serve it unchanged, so the chip must balance its tree for E's own hand-off views (``build/riser_pre_e/handoff``), whose timing models give E's insertion. E is not yet in a release.

A, B, C and E pass the whole sign-off, D all of it but the mutants check, and the four steppings A to D pass the project's own checks except C's clock insertion match (Clocks); E fails its clock insertion match and the aims of 8 of its 26 macro clock pins. The netlist of the B stepping is proved equivalent to that of A, and the sign-off of C holds its logic, ports, pins, pin order and outline to the A layout. The abstracts of the four steppings are identical, and a chip floorplan made for one serves the others. The timing models, the netlists, the parasitics, the GDS and the values that follow from the clock period in the constraints differ, and in C the clock tree.

Pins
----

Every signal pin lies on the outline. The pins of each interface are on the edge that faces its partner: the book partition on the west, the gateway on the south and market data on the east. Positions are pin centres in µm from the lower left corner of the die. The bits of a bus are not in index order along the edge, and the abstract gives each one.

============================  =====  =====  ===============================
Pins                          Edge   Layer  Position along the edge (µm)
============================  =====  =====  ===============================
``clk``                       West   M6     y 101.008
``rst_n``                     West   M6     y 49.936
``bbo_valid``, ``bbo_ready``  West   M6     y 79.504, 79.760
``bbo_data[63:0]``            West   M6     y 4.880 to 175.248
``exe_valid``, ``exe_ready``  West   M6     y 82.576, 82.832
``exe_data[63:0]``            West   M6     y 1.040 to 83.600
``gw_clk``                    South  M5     x 62.508
``gw_rst_n``                  South  M5     x 65.580
``ord_valid``, ``ord_ready``  South  M5     x 61.644, 62.412
``ord_data[63:0]``            South  M5     x 56.172 to 62.316
``delta_valid``,              East   M6     y 90.768, 90.896
``delta_ready``
``delta_data[255:0]``         East   M6     y 41.104 to 90.128
``scan_en``, ``scan_mode``    North  M5     x 143.436, 66.444
``scan_in``, ``scan_out``     North  M5     x 7.788 to 254.508 (Scan)
``VDD``, ``VSS``              top    M9     32 and 31 vertical straps (Supply)
============================  =====  =====  ===============================

The west and east pins are 0.069 x 0.032 µm on M6, and the north and south pins 0.024 x 0.084 µm on M5. The block has 494 signal pins. The abstract blocks every layer from M1 to M9 over the whole outline, so no chip wire may cross the block.

Clocks
------

===========  ========================================  =========
Clock        Functional period                         Shift
===========  ========================================  =========
``clk``      1219 ps (A, D), 1176 ps (B), 1111 ps (C)  10 ns
``gw_clk``   2560 ps (390.625 MHz)                     10 ns
===========  ========================================  =========

The two clocks are asynchronous and need no phase relation, because the only path between them is the input FIFO with its synchronizers. The ``gw_clk`` period must be at most 12 ``clk`` periods. After a ``gw_rst_n`` pulse ingress raises ``clk_up`` 13 to 14 ``clk`` cycles after the release, and the gateway port restarts only if it samples ``clk_up`` low at one of its own edges after its reset has ended. A slower ``gw_clk`` can miss that window, and ``ord_ready`` then stays low until ``rst_n``, which clears the book. Each clock enters undivided on its own pin, and each port is timed against the clock of its interface. Both clocks must run while either reset is asserted.

The clock tree inside the block is the same in the A and B steppings, and C has its own. D keeps the A tree, with a clock gate before each macro clock pin and seven macro clock buffers hung from other nets of the tree. The timing models give its insertion delay from the clock pin to the first and the last register, here with an ideal slew at the pin.

======  ================  ================  ================  ================
Corner  ``clk``, A and B  ``clk``, C        ``gw_clk``, A, B  ``gw_clk``, C
======  ================  ================  ================  ================
SS      212 to 331 ps     241 to 302 ps     85 to 96 ps       93 to 102 ps
TT      162 to 251 ps     186 to 231 ps     64 to 72 ps       69 to 77 ps
FF      130 to 207 ps     155 to 193 ps     52 to 58 ps       56 to 63 ps
======  ================  ================  ================  ================

The chip balances its tree to the mean arrival at the registers, to which the port budgets also count. On the layouts of the present RTL, as ``make checks-a`` and ``make checks-c`` give them with the derate, A's mean on ``clk`` is 299.5 ps at SS and 178.7 ps at FF, and C's 325.9 ps and 202.7 ps, 26.4 and 24.0 ps later, over the 10 ps within which the C slot was meant to match A (listed as an open item of the sign-off). A chip tree balanced for the A slot must therefore take about 25 ps out of its branch to a C block. On ``gw_clk`` C's mean (116.3 ps and 68.6 ps) lies within 4 ps of A's (120.2 ps and 69.1 ps). D's mean on ``clk`` is 300.3 ps at SS and 179.3 ps at FF, and on ``gw_clk`` that of A within 0.1 ps. Its macro clock pins keep their A arrival within 10 ps at SS except order bank 6 (13.2 ps late), which faces no port and keeps 28.8 ps of hold at FF. The specification gives the C tree and its macro clock arrivals (Clock tree).

Resets
------

``rst_n`` resets the ``clk`` domain and ``gw_rst_n`` the ``gw_clk`` domain. Both are active low and may be asserted and released asynchronously, because each is synchronized inside the block in both domains. Each must be held low for at least 4 cycles of both clocks, 10.24 ns with the functional clocks. A ready falls when a reset that stops the logic behind it is asserted, and stays low until that logic has initialized. A transfer in the first cycle after a ready rises is accepted like any other.

=====================  ===============================================================================
Reset asserted alone   Effect
=====================  ===============================================================================
``rst_n``              Clears the whole book: classes, orders, best prices, window bases, tick shifts,
                       enables and the deltas not yet transferred. ``bbo_ready``, ``exe_ready``,
                       ``delta_valid`` and ``ord_ready`` fall at the assertion. Packets still in the
                       input FIFO are discarded without a response, and the gateway must restart with
                       the first word of a packet. The readies rise after the release at the times
                       that the Riser-PRE interface gives (Resets).
``gw_rst_n``           Leaves the book and every delta as they are, and the west and east ports go on.
                       ``ord_ready`` falls at the assertion. The packet being read when the reset is
                       seen on the ``clk`` side is completed if its last word has been read and dropped
                       otherwise, and every later packet is discarded without a response, so the
                       packets that took effect are a prefix of those accepted. ``ord_ready`` rises at
                       the time that the Riser-PRE interface gives (Resets).
=====================  ===============================================================================

When both resets are asserted together, as at power-up, the input FIFO pointers are cleared as well. In functional mode the raw resets reach only the flops of the reset synchronizers and the first flop of a synchronizer in the other domain, within the 1.1 ns that the constraints allow inside the block. The timing models nevertheless give ``rst_n`` and ``gw_rst_n`` setup arcs to both clocks, and the chip should treat them as asynchronous inputs rather than hold them to these arcs.

Port budgets
------------

Each budget is the share of the period that the chip side of a path may take. It counts from the clock edge as it arrives at the registers of the block, at the mean insertion delay, not at the clock pin, and the hand-off constraints give it against the register nearest that mean. The smallest external delay is 0 in every case. The block is signed off with each input driven by a BUFx2_ASAP7_75t_R and with 4 fF on each output.

Functional mode:

==============================================  ==========  =======  ==========  ==========  ==========
Ports                                           Clock       Share    A           B           C
==============================================  ==========  =======  ==========  ==========  ==========
``bbo_valid``, ``bbo_data``, ``exe_valid``,     ``clk``     40%      487.6 ps    470.4 ps    444.44 ps
``exe_data`` in, ``bbo_ready``, ``exe_ready``
out
``delta_ready`` in, ``delta_valid``,            ``clk``     45%      548.55 ps   529.2 ps    499.95 ps
``delta_data`` out
``ord_valid``, ``ord_data`` in, ``ord_ready``   ``gw_clk``  50%      1280 ps     1280 ps     1280 ps
out
``scan_in[14:0]``, ``scan_out[14:0]``           ``clk``     40%      487.6 ps    470.4 ps    444.44 ps
``scan_in[15]``, ``scan_out[15]``               ``gw_clk``  40%      1024 ps     1024 ps     1024 ps
==============================================  ==========  =======  ==========  ==========  ==========

The D stepping has the budgets of A. The scan data ports carry nothing in functional mode and are timed only so that no port is left unconstrained. ``scan_en`` and ``scan_mode`` are held low by case analysis, and the resets and clocks have no budget.

Shift mode runs both clocks at 10 ns with ``scan_en``, ``scan_mode``, ``rst_n`` and ``gw_rst_n`` held high. Every data and scan port then has 40% of the period outside the block, 4 ns, against the clock of its logic: ``ord_``, ``scan_in[15]`` and ``scan_out[15]`` against ``gw_clk`` and every other port against ``clk``.

Executions
----------

``exe_ready`` is low for every instrument while an execution waits for the relinks of its instrument, and this wait can be long when many classes that share one level move together. The Riser-PRE interface gives the times and what they depend on under Executions. The bench case of 256 single-order classes on one level measured 101,472 cycles, and the bound for any book at any rate of best price updates is about 1,400,000 cycles, 1.71 ms at 1219 ps, 1.65 ms at 1176 ps and 1.56 ms at 1111 ps. The book partition must be able to hold back the executions of all 16 instruments for that long.

Scan
----

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``gw_clk``, so no chain crosses a clock domain. The scan flops pass their bit on inverted, and a chain of odd length gives the complement of the bit shifted in.

=======  ===============  ================  ==========  ======  ===============
Chain    ``scan_in``,     ``scan_out``,     Clock       Flops   At ``scan_out``
         x (µm)           x (µm)
=======  ===============  ================  ==========  ======  ===============
0        23.916           28.764            ``clk``     1,356   bit shifted in
1        40.044           44.892            ``clk``     1,356   bit shifted in
2        56.172           61.020            ``clk``     1,358   bit shifted in
3        72.300           77.148            ``clk``     1,356   bit shifted in
4        88.428           93.276            ``clk``     1,356   bit shifted in
5        104.556          109.404           ``clk``     1,356   bit shifted in
6        120.684          125.532           ``clk``     1,356   bit shifted in
7        136.812          141.660           ``clk``     1,358   bit shifted in
8        152.940          157.788           ``clk``     1,356   bit shifted in
9        169.068          173.916           ``clk``     1,356   bit shifted in
10       185.196          190.044           ``clk``     1,356   bit shifted in
11       201.324          206.172           ``clk``     1,356   bit shifted in
12       217.452          222.300           ``clk``     1,358   bit shifted in
13       233.580          238.380           ``clk``     1,356   bit shifted in
14       249.708          254.508           ``clk``     1,356   bit shifted in
15       7.788            12.636            ``gw_clk``  117     complement
=======  ===============  ================  ==========  ======  ===============

The chains hold 20,463 flops. At 100 MHz a full load of the longest chain takes 1,358 cycles, 13.58 µs. The order of the flops in each chain, with the polarity of each against the bit that entered the chain, is in ``scan_chains.txt`` of the hand-off. The B and C steppings have the same chains, and C's scan shift is checked with the A chain file.

=============  =====================================================================
Signal         Use
=============  =====================================================================
``scan_en``    high to shift, and the test enable of every clock gate
``scan_mode``  high in every test mode. It bypasses the reset synchronizers, so the
               tester drives ``rst_n`` and ``gw_rst_n`` directly.
=============  =====================================================================

In functional mode both ``scan_en`` and ``scan_mode`` must be held low. The flops of the reset synchronizers are not on a chain.

Supply
------

``VDD`` and ``VSS`` are block pins on M9: 32 vertical straps of VDD and 31 of VSS, each 0.8 µm wide and running from y 2.1 to 174.2 µm, 9 µm apart per net except where a strap is moved to lie over the supply pins of a macro. The abstract gives every strap. Inside the block, horizontal M8 straps of 0.08 µm join the M9 straps, and the macros have their supply pins on M4. Each M4 supply pin stripe of the five register files has an M8 strap of its own, 0.36 µm wide (0.20 µm on the top stripe), which joins the M9 straps of its net that cross it and feeds the stripe at three points.

The block is judged at TT, 0.7 V and 25 C, against a static drop of at most 2% (14 mV) on each net, computed with every M9 strap held at the supply over its whole length and with the power of the power run, the workload with market-data pauses. The drop of the chip grid up to the straps is not included, and it adds to the block's own. The block's 2% is the whole of its limit, so against a rail budget of 2% from the chip's bumps to the cells it leaves nothing for the chip's grid. The chip's budget for each rail must therefore be the block's 14 mV plus the drop of its own grid up to the straps. The chip must feed every strap, since the figures below assume all of them.

=========  ===========  ===========  ===================  ===================
Stepping   Power, TT    Current      Drop on VDD          Drop on VSS
=========  ===========  ===========  ===================  ===================
A          90.0 mW      129 mA       4.59 mV (0.66%)      6.84 mV (0.98%)
B          92.3 mW      132 mA       4.76 mV (0.68%)      7.10 mV (1.01%)
C          96.2 mW      137 mA       5.12 mV (0.73%)      5.13 mV (0.73%)
D          38.0 mW      54 mA        4.59 mV (0.66%)      5.00 mV (0.71%)
=========  ===========  ===========  ===================  ===================

All four are within the limit on both nets, at about half of it or less. In A the worst drop on VDD lies at a clock buffer at (208.0, 131.5) µm, and on VSS at the clock buffer of order bank 6 at (149.5, 45.4) µm; D's lie at the same two places, and C's at a macro clock buffer at (75.4, 3.0) µm and a clock buffer at (98.4, 44.3) µm. The figures are those of the sign-off of each stepping on the present RTL, and the macros draw 81.1 mW of the 90.0 mW at A, 83.2 mW of the 92.3 mW at B and 86.5 mW of the 96.2 mW at C. D, whose idle macros are not clocked, draws 38.0 mW, of which its macros draw 29.3 mW. D's power follows the access rate: a workload that reads the delta FIFOs or accesses the order banks more often than the sign-off's draws more. The sign-off takes the power of a macro as its Liberty power at the activity of the power run plus the planned figure of 1.2 mW for each 256x64 and 64x256 macro and 0.6 mW for each 64x64, 22.2 mW in all. The macro figures rest on the kit's fake SRAM models and are estimates (Riser-PRE specification, Power grid).

Hand-off views
--------------

``make handoff`` builds the views of the four steppings, ``make handoff-a``, ``make handoff-b``, ``make handoff-c`` and ``make handoff-d`` one each, after the GDS of that stepping. The views go to ``build/riser_pre/handoff``, ``build/riser_pre_b/handoff``, ``build/riser_pre_c/handoff`` and ``build/riser_pre_d/handoff``, with the log of every session in ``logs``. None of them is committed. The routed databases and their DEF stay in ``build/riser_pre/final``, ``build/riser_pre_b/eco``, ``build/riser_pre_c/final`` and ``build/riser_pre_d/eco``.

=========================  ===========================================  ==========================================
File                       Contents                                     Built from
=========================  ===========================================  ==========================================
``riser_pre.gds``          layout                                       final DEF and the kit's cell layouts
``riser_pre.lef``          abstract: outline, pins, supply straps,      final database
                           every layer blocked
``riser_pre_slow.lib``     timing model at SS, 0.63 V, 100 C            final database and SPEF, functional
                           (estimate)                                   constraints without the driving cell
``riser_pre_typical.lib``  timing model at TT, 0.7 V, 25 C (estimate)   as above
``riser_pre_fast.lib``     timing model at FF, 0.77 V, 0 C (estimate)   as above
``riser_pre.v``            netlist without supply pins                  final database
``riser_pre_pg.v``         netlist with ``VDD`` and ``VSS``             final database
``riser_pre.spef``         parasitics of the one extraction corner      final database, the kit's extraction
                                                                        rules
``riser_pre_func.sdc``     functional constraints at the stepping's     ``constraints/func.sdc`` and the final
                           period                                       database
``riser_pre_shift.sdc``    shift constraints                            ``constraints/shift.sdc`` and the final
                                                                        database
``scan_chains.txt``        chain order and polarity                     scan stitching after global placement of A
=========================  ===========================================  ==========================================

The final database is that of ``build/riser_pre/final`` for the A stepping, ``build/riser_pre_b/eco`` for B, ``build/riser_pre_c/final`` for C and ``build/riser_pre_d/eco`` for D, and each timing model and constraint file is written at that stepping's period.

The kit's extraction rules hold a single model, so there is one SPEF, and timing at SS, TT and FF reads the same parasitics, as the sign-off does. The spread of the wiring over process corners is therefore not in the views.

The three timing models are estimates, because the kit gives its SRAM and register file views at the typical corner only, and every corner reads them with a 10% derate. The only port paths that reach a macro run from ``delta_ready`` to the read enable and read address of the four delta FIFO register files, and they set the setup arc of ``delta_ready``. That arc and the internal figures, such as the minimum period of ``clk``, rest on the SRAM views, and the other port arcs begin and end at flops. Each model is written in a session that loads its corner alone, because with several corners loaded the fast model took the slow clock-to-output delays. The models leave out the driving cell of the functional constraints, which the chip's own drivers replace.

The constraint files are written by the layout tool from the mode's constraints, read once the extracted clock tree is in, so they are flat, hold every period and budget as a number and name the reference register of the port budgets. Their derates name the kit's macro libraries, which must be loaded under their own names.

The SRAMs and register files have no layout in the kit, so they are empty cells in the GDS, and the chip must bring their layouts. The netlists hold the fill and tap cells, which have no timing view.

``make handoff`` fails when a view is missing or empty. It also reads the views back in a fresh session: the netlist, the SPEF and each constraint file must give the same worst setup and hold slack at SS and FF as the layout database with the source constraints, the constraint files must match every name of the netlist, the functional file must carry the stepping's period, and the abstract and every model must have exactly the ports of the netlist, the abstract with ``VDD`` and ``VSS`` besides. The four folders, built from the layouts of the mended RTL that the figures here come from, passed these checks. The GDS is checked only for being present, and its content is judged by the sign-off's DRC and LVS.

What the chip provides
----------------------

* ``clk`` and ``gw_clk`` at their pins with the periods above, running through every reset, with a tree that allows for the block's own insertion delay.
* ``rst_n`` and ``gw_rst_n`` held low for at least 4 cycles of both clocks.
* Port timing within the budgets above, with the stated drive and load.
* ``scan_en`` and ``scan_mode`` low in functional mode, and their control by the tester in test.
* VDD and VSS to every M9 strap, with the grid's drop budgeted on top of the block's own.
* A book partition that can hold back executions while ``exe_ready`` is low for the times above.
* A gateway that sends adds in stamp order and cancels and re-adds any order that would rest longer than 21.47 s, as the Riser-PRE interface states under Arrival stamps.
* Routing around the block, whose outline is blocked on every metal layer.

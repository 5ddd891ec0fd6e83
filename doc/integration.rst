Riser-PRE integration notes
===========================

``riser_pre`` is delivered as a hardened block in ASAP7 for each stepping, with the same pins, floorplan, macros and clock tree in both. It holds about 85,000 standard cells after layout (69,800 after synthesis) and 21 SRAM macros. The A stepping is signed off with ``clk`` at 1219 ps and the B stepping at 1176 ps. The chip carries four instances, one per group of 16 instruments, each beside its book partition. The behaviour at the ports is given in the Riser-PRE interface and the structure in the Riser-PRE specification.

Clocks
------

===========  ====================================  ===========  ==========================================
Clock        Functional period                     Shift        Relation
===========  ====================================  ===========  ==========================================
``clk``      1219 ps (A stepping), 1176 ps (B)     10 ns        main clock of the engine and its west and
                                                                east ports
``gw_clk``   2560 ps (390.625 MHz)                 10 ns        asynchronous to ``clk``, south port only
===========  ====================================  ===========  ==========================================

The two clocks need no phase or frequency relation, because the only path between them is the input FIFO with its synchronizers. Each clock enters on its pin undivided, and each port is timed against the clock of its interface. Both clocks must run while either reset is asserted.

Resets
------

``rst_n`` resets the ``clk`` domain and ``gw_rst_n`` the ``gw_clk`` domain. Both are active low and may be asserted and released asynchronously, since each is synchronized inside the block. Each must be held low for at least 4 cycles of both clocks, which is 10.24 ns with the functional clocks, so that the synchronizer of the other domain sees it. Either reset may be asserted alone in mid-traffic. ``rst_n`` alone clears the engine, and ``gw_rst_n`` alone discards only the order stream in transit. The ready of a port falls at the assertion of a reset that stops the logic behind it, as the Riser-PRE interface states under Resets.

After ``rst_n`` is released the engine initializes for about 300 ``clk`` cycles with ``bbo_ready`` and ``exe_ready`` low. ``ord_ready`` rises about 20 cycles later. A transfer in the first cycle after a ready rises is accepted.

Port budgets
------------

The chip side of each path may take the share of the period below. Each input is driven by a BUFx2_ASAP7_75t_R and every output sees 4 fF.

============================================  ==========  ============================  ===========================
Ports                                         Clock       Outside the block             At 1219 ps / 1176 ps
============================================  ==========  ============================  ===========================
``bbo_valid``, ``bbo_data``, ``bbo_ready``    ``clk``     40% of the period, in and     487.6 / 470.4 ps
                                                          out
``exe_valid``, ``exe_data``, ``exe_ready``    ``clk``     40%                           487.6 / 470.4 ps
``delta_valid``, ``delta_data``,              ``clk``     45%                           548.6 / 529.2 ps
``delta_ready``
``ord_valid``, ``ord_data``, ``ord_ready``    ``gw_clk``  50% of 2560 ps                1280 ps
every port in shift mode                      own clock   40% of 10 ns                  4 ns
============================================  ==========  ============================  ===========================

The budgets count from the mean clock arrival at the port registers of the block.

Pins
----

=========  ==============================================================================
Edge       Pins
=========  ==============================================================================
West       ``clk``, ``rst_n``, ``bbo_valid``, ``bbo_ready``, ``bbo_data[63:0]``, ``exe_valid``,
           ``exe_ready``, ``exe_data[63:0]``
South      ``gw_clk``, ``gw_rst_n``, ``ord_valid``, ``ord_ready``, ``ord_data[63:0]``
East       ``delta_valid``, ``delta_ready``, ``delta_data[255:0]``
North      ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
=========  ==============================================================================

The west edge faces the book partition and the east edge the market data path.

Power
-----

VDD and VSS are block pins on M9. They are the vertical straps of the block grid, 0.8 µm wide and 9 µm apart per net. Inside the block the grid also has horizontal M8 straps of 0.08 µm, 27 µm apart per net, over the M1 rails, and no track on M8 or M9 over the block is free for chip signals. The macros have their supply pins on M4, joined to the M9 straps above them.

The block is signed off for a static drop of at most 2% of the 0.7 V typical supply (14 mV) on each net, measured from its M9 pins at the power of the workload run. The drop in the chip grid up to those pins is not included and must be budgeted by the chip, because the two drops add. The macros draw 22.2 mW per block. At placement the flow's own analysis estimated a worst drop of 1.49% on VDD and 1.63% on VSS with default activity, which is an estimate and not the sign-off figure. The total power of the block is given in the run records.

Scan
----

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``gw_clk``, so no chain crosses a clock domain.

=============  =====================================================================
Signal         Use
=============  =====================================================================
``scan_en``    high to shift. It is also the test enable of every clock gate.
``scan_mode``  high in every test mode. It bypasses the reset synchronizers, so the
               tester drives ``rst_n`` and ``gw_rst_n`` directly.
=============  =====================================================================

Shift runs at 100 MHz on both clocks. In functional mode both ``scan_en`` and ``scan_mode`` must be held low. The flops of the reset synchronizers are not on a chain. The chain order is given by the stitched netlist of the hand-off.

What the chip provides
----------------------

* ``clk`` and ``gw_clk`` at their pins with the periods above, running through every reset.
* ``rst_n`` and ``gw_rst_n`` held low for at least 4 cycles of both clocks.
* Port timing within the budgets above, with the stated drive and load.
* ``scan_en`` and ``scan_mode`` low in functional mode, and their control by the tester in test.
* VDD and VSS to the M9 pins, with its own share of the IR drop.
* A gateway that sends adds in stamp order and cancels and re-adds any order that would rest longer than 21.47 s, as the Riser-PRE interface states under Arrival stamps.

Hand-off
--------

Each stepping is handed over as its routed database with GDS, LEF, Liberty for the SS, TT and FF corners, the netlist, SPEF and the constraints by mode. The B stepping has the same LEF as the A stepping and differs only in its cells and timing. ``make views`` writes the abstract and the three timing models into ``build/riser_pre/views``, each model in a session of its own corner, because with several corners loaded one model took the delays of another. The models come from the functional constraints without the ports' driving cell, which the chip's own drivers replace. The die is sized from the synthesized netlist. With the frozen RTL it is 262.33 x 176.31 µm around a core of 258.01 x 171.99 µm (Riser-PRE specification, Macro area and core).

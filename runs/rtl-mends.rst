RTL mends, layouts and sign-off
===============================

The RTL of commit 9ef3074 carries the mends of five defects that every stepping had (README, Closed
and open). This record covers the layouts of that RTL in the A, B, C and D steppings and their
sign-off. The layouts were first built by ``make gds gds-b gds-c gds-d gds-e`` from an empty build
folder at 8 threads (commit 8ebcd8f). A, B and D are those layouts unchanged. C was built again at
commit a3ee54c, with a ``clk`` aim in its clock plan. Each stepping was then signed off alone with
``SIGNOFF_FLAGS=--record``, one run at a time, and its checks, ECO budget and hand-off views were run
on the same layout.

.. image:: ../doc/images/routed_mended.png
   :width: 600

The routed A layout of the mended RTL, M3 and up, drawn by ``flow/picture.tcl`` and scaled to about
0.25 µm a pixel. The C layout is ``doc/images/routed_c_mended.png`` and the D layout with fixed
cells ``doc/images/routed_d_mended.png``.

Sign-off
--------

========  =======  ===============================  ==========  ==========  ========  ===============
Stepping  Period   Verdict                          Setup (SS)  Hold (FF)   Power     Run time
========  =======  ===============================  ==========  ==========  ========  ===============
A         1219 ps  SIGNOFF PASS, 28 passed          +34.4 ps    +9.9 ps     88.58 mW  56 min, -j 10
B         1176 ps  SIGNOFF PASS, 29 passed          +22.3 ps    +9.9 ps     90.92 mW  59 min, -j 10
C         1111 ps  SIGNOFF PASS, 29 passed          +13.7 ps    +10.2 ps    94.75 mW  67 min, -j 13
D         1219 ps  SIGNOFF PASS, 29 passed          +33.4 ps    +9.9 ps     36.61 mW  81 min, -j 10
========  =======  ===============================  ==========  ==========  ========  ===============

Lines from the sign-off logs::

  SIGNOFF PASS riser_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed, 741 s
  SIGNOFF PASS riser_pre_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 964 s
  SIGNOFF PASS riser_pre_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed, 910 s
  SIGNOFF PASS riser_pre_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

C ran beside D's checks and D beside a CI run, which lengthened both. D's row is its second record
run; the first, on the layout before its cells were fixed, failed its frozen placement alone (D's
macro clock arrivals, below).

Release 1.4 gave +25.5, +13.9, +30.2 and +18.6 ps of setup on the RTL before the mends. The mended
A gains 8.9 ps, and its wire length falls from 897 to 847 mm. The flow's own slacks after its
extraction were +22.8, +11.9, +13.5 and +21.9 ps (C before its new tree). On A the sign-off reads
11.6 ps more than the flow, where on the layouts of release 1.4 the two agreed within a few ps; the
cause was not traced. The B round resized 4 cells and swapped 11 to another threshold voltage, with
none added, which took B from -18.9 to +11.9 ps by the flow's measure::

  eco: 4 cells resized
  eco: 11 cells swapped to another threshold voltage
  eco: 0 cells added
  changed 15 (0.02%, at most 3.0%)
  added 0 (at most 800)
  eco budget: PASS

The bench runs of the sign-off took 59 s in all, where the sign-off advises 40, so its mutants check
is its longest step.

C's clock tree
--------------

The mended A tree lies 12.8 ps later at the registers than the tree of release 1.4 (320.8 against
308.0 ps at SS). C's tree as the builder made it reached 308.6 ps, 12.2 ps before A, and ``make
checks-c`` failed its match::

  FAIL clk_insertion_match mean register insertion 308.62 ps against 320.81 ps in the reference, -12.19 ps (at most 10), slow corner

The C clock plan left ``clk`` to the builder because its estimate on placement parasitics lay 10 ps
over the extracted figure, against 35 ps in A. C's estimate of 317.2 ps against 308.6 ps extracted
repeats that offset, so the plan now gives ``clk`` an aim of A's extracted mean plus 9 ps, 329.8 ps,
and the root-delay rule that ``gw_clk`` already used adds one BUFx6f at the ``clk`` root::

  cts: clk registers at 317.2 ps (late, mean of 17469)
  cts: clk root delay 1, registers at 328.7 ps for an aim of 329.8

==============================  ==============  ==============  ==============
Mean register insertion         A               C, builder      C, with aim
==============================  ==============  ==============  ==============
``clk``, SS / FF                320.8 / 189.7   308.6 / 189.0   318.6 / 195.0
``gw_clk``, SS / FF             126.7 / 71.9    127.0 / 73.8    127.0 / 73.9
==============================  ==============  ==============  ==============

The E flow reads the same clock plan, so an E layout built from this commit on gets the ``clk`` aim
too. E's tree has lain later than A's in every E layout, so the rule adds no buffer there unless E's
estimate falls more than 4 ps under the aim.

D's macro clock arrivals
------------------------

The D layout is the mended A database with the gate ECO of release 1.4. Its first sign-off failed
the frozen placement alone::

  FAIL  frozen       4 of 5 items passed
        fail placement: 20 changes: _076034_ (was 60.588 9.72 R0, is 60.642 9.72 R0), ...

Twenty unchanged A cells beside new hold buffers had moved by one or two sites. The finish script
locks the start cells around its own legalization, but the moves came earlier, in the hold repair,
and its check of start places compared places taken after that repair, so it passed. The D flow now
fixes every placed cell of the gated database before the two hold sessions (commit bf72243), so
that only the cells they add can move. The hold repair then resizes nothing and inserts 49 buffers
at FF and 14 for slew, and ``make eco-budget-d`` counts 0 unchanged cells moved::

  round 1: resized 1, Vt swapped 19, added 90, removed 0, other function 0, unchanged cells moved 0
  changed 20 (0.02%, at most 3.0%)
  added 90 (at most 800)
  eco budget: PASS

The resized cell and the swaps are the gate ECO's own choices for the macro clock buffers.
``make checks-d`` keeps 21 of 26 macro clock pins within 10 ps of their A arrival at SS. Order bank
5, listed before, is now kept (+5.4 ps). Five pins miss, each listed in ``signoff/pending``:

==================================  =======  =======  ========  ==========================================
Pin                                 SS       FF       Hold, FF  Cause
==================================  =======  =======  ========  ==========================================
``u_order_bank_6/u_macro/clk``      +21.1    +11.8    +49.7     gate legalized 29.2 µm from the pin; no
                                                                earlier net within 10 µm, no room to grow
``u_order_bank_4/u_macro/clk``      +12.9    +2.5     +29.6     gate 21.7 µm from the pin; no earlier net,
                                                                no room to grow
``u_in_fifo/u_macro/wclk``          +11.6    +7.5     +25.9     moved to an earlier leaf for a predicted
                                                                7.0 ps
``u_ref_bitmap_0/u_macro/clk``      +11.7    +1.8     +37.8     moved to an earlier leaf for a predicted
                                                                7.3 ps
``u_level_bank_1/u_macro/clk``      +11.2    +5.6     +29.6     gate 19.2 µm from the pin; no earlier net,
                                                                no room to grow (listed before at +10.7)
==================================  =======  =======  ========  ==========================================

The gate ECO places each gate at the widest of its sizes beside its pin with every A cell in place,
and the mended A placement leaves less room beside three of these pins. The figures of the table are
those of the layout with fixed cells. On the first layout, where the hold repair had resized 11
cells and moved 20, the same five pins missed at SS, within 0.4 ps of these figures, and their hold
at FF differed by up to 2.7 ps.

Checks
------

=====================  ==================  ==================  ==================  ==================
Check                  A                   B                   C                   D
=====================  ==================  ==================  ==================  ==================
Scan shift             16 of 16 chains,    16 of 16            16 of 16            16 of 16
                       17,584 flops
Reset, RTL / netlist   7 of 7 / 7 of 7     7 of 7 / 7 of 7     7 of 7 / 7 of 7     7 of 7 / 7 of 7
Layout figures         pass                pass                pass (after the     pass
                                                               aim)
Arrival window         n/a                 n/a                 n/a                 21 kept, 5 listed
Hand-off views         pass                pass                pass                pass
=====================  ==================  ==================  ==================  ==================

Not run: a release run that builds and signs off the four steppings together, the mutant proofs
and gate proofs outside CI, and the E stepping on the mended RTL, whose layout and sign-off belong
to the E stepping's own work.

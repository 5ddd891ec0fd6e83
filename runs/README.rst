Riser-PRE runs
==============

Each row is one run of the flow on the whole block. WNS, TNS and hold are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the mode's uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell area in µm², without the macros. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 8 8 8 8 6 10

   * - Run
     - Commit
     - Stage reached
     - Period (ps)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - engines-8
     - c5da609
     - synthesis
     - 1219
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,105
   * - engines-4
     - c5da609
     - synthesis
     - 1219
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,103
   * - grid-m9
     - c5da609
     - placement
     - 1219
     - +27.0
     - 0
     - +5.0
     - 0
     - n/a
     - 10,987
   * - grid-m8m9
     - c5da609
     - placement
     - 1219
     - +58.0
     - 0
     - +2.0
     - 0
     - n/a
     - 11,016
   * - grid-m8m9
     - c5da609
     - placement
     - 1176
     - +16.3
     - 0
     - +2.0
     - 0
     - n/a
     - 11,016
   * - trial
     - 967dd90
     - placement
     - 1219
     - +29.9
     - 0
     - -5.2
     - n/a
     - n/a
     - 12,447
   * - trial
     - 967dd90
     - placement
     - 1176
     - -11.8
     - -21.4
     - -5.2
     - n/a
     - n/a
     - 12,447
   * - first-route
     - 9bb07f4
     - fill, extracted
     - 1219
     - +16.3
     - 0
     - +4.4
     - 0
     - 0
     - 13,097
   * - first-signoff
     - 9ea668c
     - sign-off
     - 1219
     - +14.2
     - 0
     - +2.6
     - 156
     - 4,262
     - 13,097
   * - second-signoff
     - 62f8a5c
     - sign-off
     - 1219
     - +51.9
     - 0
     - -13.9
     - 54
     - 7,925
     - 13,240
   * - third-signoff
     - 5148460
     - sign-off
     - 1219
     - +46.7
     - 0
     - +10.8
     - 67
     - 0
     - 13,273
   * - third-signoff, B
     - 5148460
     - sign-off
     - 1176
     - +20.9
     - 0
     - +10.8
     - n/a
     - 0
     - 13,280
   * - fourth-signoff
     - 534cea2
     - sign-off
     - 1219
     - +61.9
     - 0
     - +11.3
     - 76
     - 0
     - 13,288
   * - fourth-signoff, B
     - 534cea2
     - sign-off
     - 1176
     - +23.0
     - 0
     - +11.3
     - n/a
     - 0
     - 13,295
   * - fifth-signoff
     - 0704c18
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - fifth-signoff, B (eco-round1)
     - 0704c18
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - release-1.0
     - f123ae9
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - release-1.0, B
     - f123ae9
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - release-1.1
     - c0030ae
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - release-1.1, B
     - c0030ae
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - c-first
     - 31f242f
     - sign-off, stopped
     - 1111
     - +29.7
     - 0
     - n/a
     - 49
     - n/a
     - n/a
   * - c-second
     - 4b50787
     - sign-off, stopped
     - 1111
     - +28.6
     - 0
     - n/a
     - 44
     - n/a
     - n/a
   * - c-third
     - none
     - finish
     - 1111
     - +18.1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - c-fourth
     - e63a2d6
     - sign-off
     - 1111
     - +30.2
     - 0
     - +10.6
     - 70
     - 0
     - 13,182
   * - release-1.2
     - 56a875a
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - release-1.2, B
     - 56a875a
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - release-1.2, C
     - 56a875a
     - sign-off
     - 1111
     - +30.2
     - 0
     - +10.6
     - 70
     - 0
     - 13,182
   * - d-first
     - 3bd9dcc
     - sign-off
     - 1219
     - +10.7
     - 0
     - +8.7
     - n/a
     - 0
     - 13,293
   * - d-record
     - 1214896
     - sign-off
     - 1219
     - +18.6
     - 0
     - +8.7
     - 10
     - 0
     - 13,293
   * - release-1.3
     - 1214896
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - release-1.3, B
     - 1214896
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - release-1.3, C
     - 1214896
     - sign-off
     - 1111
     - +30.2
     - 0
     - +10.6
     - 70
     - 0
     - 13,182
   * - release-1.3, D
     - 1214896
     - sign-off
     - 1219
     - +18.6
     - 0
     - +8.7
     - 10
     - 0
     - 13,293
   * - release-1.4
     - 8282237
     - sign-off
     - 1219
     - +25.5
     - 0
     - +8.7
     - 105
     - 0
     - 13,277
   * - release-1.4, B
     - 8282237
     - sign-off
     - 1176
     - +13.9
     - 0
     - +8.7
     - n/a
     - 0
     - 13,277
   * - release-1.4, C
     - 8282237
     - sign-off
     - 1111
     - +30.2
     - 0
     - +10.6
     - 70
     - 0
     - 13,182
   * - release-1.4, D
     - 8282237
     - sign-off
     - 1219
     - +18.6
     - 0
     - +8.7
     - 10
     - 0
     - 13,293
   * - e-lists-8
     - uncommitted
     - floorplan (stopped at 59.1%)
     - 1176
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,123
   * - e-first
     - f94efea
     - sign-off, alone
     - 1176
     - +48.7
     - 0
     - +10.0
     - 0
     - see record
     - 11,951
   * - e-record
     - 6b36780
     - sign-off, alone, recorded
     - 1176
     - +42.3
     - 0
     - +10.2
     - 0
     - see record
     - 11,951
   * - mends-a
     - 9ef3074
     - finish, no sign-off
     - 1219
     - +22.8
     - n/a
     - +9.2
     - n/a
     - 0
     - 13,269
   * - mends-b
     - 9ef3074
     - finish, no sign-off
     - 1176
     - +11.9
     - n/a
     - +9.7
     - n/a
     - 0
     - 13,269
   * - mends-c
     - 9ef3074
     - finish, no sign-off
     - 1111
     - +13.5
     - n/a
     - +8.2
     - n/a
     - 0
     - 13,272
   * - mends-d
     - 9ef3074
     - finish, no sign-off
     - 1219
     - +21.9
     - n/a
     - +9.7
     - n/a
     - 0
     - 13,287
   * - mends-e
     - 9ef3074
     - finish, no sign-off
     - 1176
     - +47.4
     - n/a
     - +9.0
     - n/a
     - 0
     - 12,022
   * - mends-a-record
     - 8ebcd8f
     - sign-off, alone, recorded
     - 1219
     - +34.4
     - 0
     - +9.9
     - 14
     - 0
     - 13,269
   * - mends-b-record
     - 8ebcd8f
     - sign-off, alone, recorded
     - 1176
     - +22.3
     - 0
     - +9.9
     - 14
     - 0
     - 13,269
   * - mends-c-aim
     - a3ee54c
     - sign-off, alone, recorded
     - 1111
     - +13.7
     - 0
     - +10.2
     - 16
     - 0
     - 13,250
   * - mends-d-first
     - 8ebcd8f
     - sign-off, alone, failed frozen
     - 1219
     - +33.4
     - 0
     - +9.9
     - n/a
     - 0
     - 13,287
   * - mends-d-fixed
     - bf72243
     - sign-off, alone, recorded
     - 1219
     - +33.4
     - 0
     - +9.9
     - n/a
     - 0
     - 13,288
   * - movetest-a
     - 0bd4188
     - routed, filled
     - 1219
     - +5.8
     - 0
     - +11.0
     - 13
     - 0
     - 16,200.8
   * - movetest-b
     - 0bd4188
     - ECO round 1
     - 1176
     - +10.9
     - 0
     - +11.0
     - n/a
     - 0
     - 16,200.8
   * - movetest-c
     - 8e6e330
     - routed, filled
     - 1111
     - +15.7
     - 0
     - +10.7
     - n/a
     - 0
     - 16,250.7
   * - movetest-d
     - 8e6e330
     - gate ECO, filled
     - 1219
     - +0.7
     - 0
     - +11.0
     - n/a
     - 0
     - 16,217.7
   * - movetest-a-record
     - 66fd826
     - sign-off, alone, recorded
     - 1219
     - +32.5
     - 0
     - +10.8
     - n/a
     - 0
     - 16,200.8
   * - movetest-b-record
     - 66fd826
     - sign-off, alone, recorded
     - 1176
     - +22.9
     - 0
     - +10.8
     - n/a
     - 0
     - 16,200.8
   * - movetest-c-record
     - 4fe981e
     - sign-off, alone, recorded
     - 1111
     - +31.3
     - 0
     - +10.4
     - n/a
     - 0
     - 16,250.7
   * - movetest-d-first
     - 4fe981e
     - sign-off, alone, failed mutants
     - 1219
     - +27.9
     - 0
     - +10.8
     - n/a
     - 0
     - 16,217.7
   * - movetest-d-record
     - 6d5de70
     - sign-off, alone, recorded, open
     - 1219
     - +27.9
     - 0
     - +10.8
     - n/a
     - 0
     - 16,217.7
   * - movetest-e
     - 8e6e330
     - routed, filled
     - 1176
     - +51.7
     - 0
     - +10.8
     - n/a
     - 0
     - 18,072.7
   * - movetest-e-record
     - 9c1cb0e
     - sign-off, alone, recorded
     - 1176
     - +46.8
     - 0
     - +10.5
     - n/a
     - 0
     - 18,072.7

Overflow at placement is that of a trial global route; DRC is counted after detailed routing only.

In the first-route row, hold is at the fast corner, and the slacks are the flow's own after its extraction, not the sign-off's. DRC is the router's marker count.

From the first sign-off on, the slacks are the sign-off's own, at SS for setup and at the worst
corner for hold; DRC counts the deck's markers outside the classes that stock blocks also have. In
the B row the start database is the routed A database of the row above. Overflow is counted
against the global router's reduced capacities, with no gcell edge short of real tracks.

The C rows (run record C stepping) are C layouts at 1111 ps. In c-first, c-second and c-third WNS is the
flow's own after its extraction, because their sign-offs stopped at the frozen and taps failures or
were not run; c-fourth is the sign-off's.

The D rows (run record D stepping) are D layouts at 1219 ps, the routed A database with the macro
clock gates. d-first is the layout with an INVx4 on the delta FIFO read enable and gate names that
OpenROAD's timer could not match to their parasitics, whose sign-off failed only its record check;
d-record is the final layout, signed off alone. Overflow is that of the incremental global routes of
the gate nets (10 tracks over the reduced capacity on 5 gcell edges, all with free tracks); d-first's
was not kept.

The release-1.4 rows are the release 1.3 layouts, rebuilt byte for byte by the release run of commit
8282237 and judged with the testbench of release 1.4 (run record Release 1.4).

The E rows (run record E stepping, layout and record) are E layouts at 1176 ps, the patched RTL laid
out again in the A outline. In e-lists-8 the patch kept 8 staging lists and the floorplan stopped;
its area is the synthesized cell area. e-first is the first routed E layout, signed off alone
without ``--record``. e-record is the layout with gate copies and BUFx24 in the clock tree, signed
off alone with ``--record``. Their overflow is that of the trial route at the full capacity of the
layers (816 against the reduced capacities), and their area the synthesized cell outlines.

The mends rows (run record RTL mends, layouts and sign-off) are the steppings of the mended RTL.
mends-a to mends-e were built by the flow alone, and their slacks are the flow's own after its
extraction, hold at FF, with the router's marker count as DRC. The area of mends-e is the
synthesized cell outlines, the others the routed standard-cell area. The record rows are the same
A and B layouts, the C layout with its clk aim and the D layout with fixed cells, each signed off
alone with ``--record``; mends-d-first is the D layout before its cells were fixed, whose sign-off
failed only its frozen placement. Their overflow is that of the last global route against the
reduced capacities, with no gcell edge short of tracks.

The movetest rows (run record Move test, layouts and sign-off) are the steppings of the RTL with the
move test of class shift. movetest-a to movetest-e were built by the flow alone, and their slacks
are the flow's own after its extraction, hold at FF, with the router's marker count as DRC and the
routed standard-cell area; the overflow of movetest-a is the total of its last global route's
congestion report. The record rows are the same A and B layouts, each signed off alone with
``--record``, as are C and D (movetest-c-record, movetest-d-record) on the same RTL and bench;
movetest-d-first is the first D run, which failed its mutants check alone, and movetest-d-record
gives SIGNOFF OPEN on that check, listed with a tool: reason, so D is not signed off. movetest-e is
the E layout that the same clone built for E's hand-off views, and movetest-e-record its sign-off
alone with ``--record`` on the same RTL and bench.

First whole sign-off
====================

The routed database of the first route (RTL of commit 0e87ea4, flow of commit 9ea668c: the first
route's stages, then fill, extraction and the GDS streamed by ``scripts/merge_gds.py``) was judged
by ``signoff run signoff/riser_pre.toml -j 4`` in one run of 38 minutes. 21 checks passed, among
them slack in both modes at all three corners, equivalence with the synthesized netlist and with
the RTL, LVS, routing, the grid and the drop. Seven failed and one stayed open.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 65 s
           fail unread_input: 56 unread inputs not listed under [[allow]] what = "unread_input": bbo_data[34], ...
   FAIL  crossings    2 of 5 items passed, 201 s
           fail unlisted/func: 14282 crossings with no [[crossing]] entry: ...
   FAIL  electrical   10 of 13 items passed, 1168 s
           fail slew/func/SS: 34 pins over; worst rebuffer39/A 0.3469 ns (at most 0.32), ...
           fail port_buffers: 78 ports meet logic with no buffer or pad between: exe_data[10], ...
   PASS  slack        39 of 39 items passed, 1173 s
   FAIL  clocks       13 of 16 items passed, 1831 s
           fail port_skew/func/SS/clk: 0.064571 ns (at most 0.06095), u_delta_emitter/stored[7]$_SDFF_PP0_/CLK at 0.35, mean 0.2855; 16 of 905 port registers over
           fail slew/func/TT: 100.08 ps (at most 60), u_delta_emitter/write_pointer[3]$_SDFF_PP0_/CLK; 73 of 17445 pins over
   FAIL  drc          3 of 5 items passed, 2257 s
           fail rule/M7.W.2: 4177 of 'Max. horizontal width of M7 : 640nm' at (148.28, 98.01) in riser_pre, ...
           fail rule/V1.S.3: 85 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (153.75, 105.86) in riser_pre, ...
   SIGNOFF FAIL riser_pre (not signed off): 21 passed; failed: structure, crossings, drc, clocks, electrical, goals, record; open: mutants

==========================  ==============  ============================================
Figure                      Sign-off        Note
==========================  ==============  ============================================
Setup slack, func, SS       +14.2 ps        the flow's own extraction read +16.3 ps
Hold slack, func, FF        +2.6 ps         the flow read +4.4 ps
Static drop                 1.96%           limit 2.0%
Power at the workload       88.5 mW         81.1 mW of it the SRAMs' stated figure
Utilization                 61.9%           cells, taps and macros over the core
==========================  ==============  ============================================

Causes and fixes, all in commits de47471 and 5ba036d:

- The 56 unread inputs are the bits that the interface leaves unused in the best price update and
  execution words. They are listed with that reason.
- The crossing entries named pointers that the RTL had since renamed. They now name the Gray
  pointers and the level signals of the FIFO restart handshake, the resets that cross into the
  other domain's synchronizers, and the resets by the reset scheme in the functional mode.
- Placement buffered no port. It now runs ``buffer_ports`` on every input and output.
- The slew misses sit on the scan enable tree, which the functional constraints hold constant,
  so the flow never timed it. Repair now runs with the scan controls free.
- The tree builder's defaults allowed 10% of the period as skew and the library's slew limit. The
  tree is now built for 75 ps of sink slew and 40 ps of skew at the slow corner.
- The M1-to-M9 via stacks under the 0.8 um M9 straps had six columns of cuts, which made their M7
  pieces 0.72 um wide against the deck's 0.64 um. They now take five. The V1 corner spacing
  markers lie at the ends of the same stacks and are expected to move with them; this is to be
  seen in the next run.
- The goals check failed only because the class-rate row in ``signoff/pending`` no longer had a
  miss under it: the bench read the RTL of commit 36e263b, which was being written during the run,
  and measured 1000 classes per 1000 cycles. The row has been removed.
- The record check failed because ``runs/signoff.csv`` did not exist yet.

The clock tree and drop figures change with these fixes, and the run is to be repeated on the new
layout.

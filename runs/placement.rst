Power grid and placement repair
===============================

The first placement of the whole design (commit c5da609, four engines, 60,403 cells after synthesis) used a grid of M1 rails and M9 straps only, 27 µm apart per net. pdngen reported 110 removed vias (PDN-0195), 2 missing vias (PDN-0110), 22 cut-pitch warnings (PDN-9520) and 11 straps that the layout tool added by itself (PDN-0250). The estimated static drop at the typical corner was 6.95% on VDD and 7.40% on VSS, against 2%. A horizontal M8 strap over the rails cut the via stacks of the rails beside it from the M9 straps, and an M8 strap centred on a rail of its own net was not joined through it either (45 channels left unrepaired).

The grid now has M8 straps of 0.08 µm midway between two rails, 27 µm apart per net and joined only to M9, and M9 straps of 0.8 µm, 9 µm apart per net, with every rail end within half a pitch of a strap and straps of opposite nets at least 2.2 µm apart. At 27 µm the dense logic between the order bank rows dropped about 50 mV, and at 13.5 µm about 20 mV.

Placement repaired setup straight after global placement, which read +80 ps, and legalization then moved the cells and left -106 ps. It now legalizes first, repairs setup, and legalizes again.

.. code-block:: text

   pdn: 64 M9 straps, 12 M8 straps
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO RSZ-0051] Resized 27178 instances: 2913 up, 0 up match, 2813 down, 21452 VT
   SLVT 4185 of 65875 standard cells, 6.4%
   func_1219 ... worst slack max 58.0  tns max 0.0  hold worst slack min 2.0
   func_1176 ... worst slack max 16.3  tns max 0.0  hold worst slack min 2.0

==============================  =================  =================
Figure                          M9 only            M8 and M9
==============================  =================  =================
WNS at 1219 ps                  +27.0 ps           +58.0 ps
WNS at 1176 ps                  -14.7 ps           +16.3 ps
Hold, func / shift              +5.0 / -26.5 ps    +2.0 / +2.0 ps
Estimated drop, VDD / VSS       6.95% / 7.40%      1.49% / 1.63%
Signal tracks used (trial GR)   19.75%             19.52%
SLVT share                      5.0%               6.4%
==============================  =================  =================

The slacks are at placement with ideal clocks and placement parasitics. The drop is the flow's own estimate (typical corner, default activity plus 22.2 mW for the macros, sources along the M9 block pins), not the sign-off's ir check. The shift-mode hold miss was a removal check from ``gw_rst_n`` at the gateway's reset synchronizer; in scan shift both resets are held released and ``scan_mode`` bypasses the synchronizer, so the shift constraints now hold both reset pins high by case analysis.

The worst paths at 1219 ps stay inside their modules: merge engine arithmetic on the remaining and moved totals (+58 ps, 23 cells), the relink scan over the 256 in-flight bits (+61 ps, 29 cells), and the execution slot computation (+62 ps). The merge-step loop reads +95 ps in its read half and +87 ps in its grant half at 1219 ps, and +54 and +46 ps at 1176 ps. Not checked in this run: detailed routing and DRC of the new strap and via pattern, hold with a clock tree, and the sign-off's own drop.

.. image:: ../doc/images/placed.png
   :width: 100%

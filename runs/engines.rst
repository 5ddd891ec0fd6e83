Merge engine count at the first synthesis
=========================================

The architecture plans eight merge engines and lets the count be set from 4 to 8 once the first synthesis gives the size, so that the block comes nearest the planned 50,000 cells. The whole RTL at commit c5da609 was synthesized twice at the slow corner for 1219 ps, with the flow's synthesis settings and ``MERGE_ENGINES`` set to 8 and to 4 in a copy of the top.

=====================  =========  ==========  ======================
``MERGE_ENGINES``      Cells      Registers   Cell area (µm²)
=====================  =========  ==========  ======================
8                      74,409     18,192      11,105
4                      60,403     15,837      9,103
=====================  =========  ==========  ======================

Each engine with its share of the crossbar costs about 3,500 cells. Four engines come nearest 50,000, so ``MERGE_ENGINES`` is 4. The design is still 21% over the planned size with the smallest count allowed. The planned size is therefore corrected to about 60,000 cells and 9,100 µm² of cells, which sets the core at 251 x 167 µm. The largest shares are the per-class relink state (5,670 flops, about 16,600 cells), the per-instrument state of class shift (about 4,000 flops) and the merge engines (555 flops each).

The merge engine count only sets how fast relinks drain; repricing never waits for list work. Fewer engines lengthen the time for which an execution waits on the relinks of its instrument, which the workload run measures.

An earlier synthesis of the RTL before the per-class clock gating of the level updater gave 90,390 cells with eight engines and 72,579 with four, with the same choice.

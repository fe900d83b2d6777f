r3: make signoff from a clean checkout
======================================

Run r3 is ``make signoff`` in a fresh clone of commit dd0062a, with ``build/`` linked to an empty
folder, at four threads for every stage but detailed routing (ten). Later commits that changed a
script of a stage before the run reached it were pulled into the clone: af3588c and fea4a71 (global
routing), 257156b (mux gate and forwarded-branch buffer, after which the clock tree stage was run
again), 0246568 and 4a500d3 (detailed routing layers, fillers) and 2a8cc84 (the chain checks), with the
documents between them. The
SDC change of be9a0fc was not pulled, because it would have made the run's later make calls rebuild
from the clock tree.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - synthesis
     - 70,802 cells, 10,550 flip-flops, 8,880 um² of cells; the arbiter alone 29,826 cells
   * - floorplan
     - the frozen core, 221.18 x 138.24 um, 52 % of it filled by cells and macros
   * - scan
     - 13 chains: eight of 1,151 or 1,152 on clk_core, 554 and 552 on clk_fab, 209 on pclk, 12 and 14 on
       the leg clocks, each ending on a ``scan_out`` gate
   * - placement
     - 17,072 um² (56 %), setup met at SS with placement parasitics, SLVT 0 %
   * - clock trees
     - setup met at SS; gated registers 0.4 ps before the others, so no delay buffer
   * - hold at FF
     - 2,128 endpoints with a 15 ps margin, worst -39.5 ps; 4,270 buffers; worst +12.9 ps after
   * - global routing
     - no overflow after 11 extra iterations; SS setup -34.8 ps (TNS -125 ps) before repair, met after
       37 buffers for 19 slew misses and 4 for 9 setup endpoints; 17,532 um² (57 %)
   * - detailed routing
     - 34,324 violations after the first pass (27 minutes), 25,754 at the start of the second

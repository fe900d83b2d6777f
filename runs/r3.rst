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
     - 34,324 violations after the first pass (27 minutes), 6,029, 4,906 and 190 after the next three,
       0 after the fifth; 1 h 57 min at ten threads, 28 GB at the peak; 744,716 um of wire on M2 to M7
       (none on M1, M8 or M9) and 958,039 vias
   * - final
     - 107,108 fillers and decaps, 17,532 um² of cells (57 %), ``final.odb``, ``final.v`` and a 138 MB
       GDS from the platform's merge, with the SRAMs as empty cells
   * - sign-off
     - ``signoff run signoff/sqf.toml`` on the final layout; see below

The layout after detailed routing and fill:

.. image:: figures/r3_final.png
   :width: 600

Own checks after global routing
-------------------------------

The own checks ran on ``5_1_grt.odb`` while detailed routing went on, because routing changes no
logic and no clock arrival beyond the wires:

* ``flow/clock_report.tcl`` in FULL, with global-routing parasitics, passes at SS and FF: clk_core skew
  56.7 and 44.3 ps, insertion from the mux 274.7 and 182.4 ps, clk_fab skew 46.1 and 36.4 ps, clk_core
  port registers 26.8 and 18.7 ps from their mean, the forwarded clocks 1.2 ps apart
  (``runs/excerpts/r3_clock_full_ss.txt``, ``r3_clock_full_ff.txt``). The port registers have only
  3 ps to spare at SS.
* The scan shift passes on all 13 chains, and the four-state reset check finds no unknown control
  output on the RTL or the netlist, the 13 gated ``scan_out`` bits included
  (``runs/excerpts/r3_scan_shift.txt``, ``r3_reset_check.txt``).
* The floorplan check passes: 57.3 % utilization, 40 SLVT cells (0.1 %), all chains.
* ``signoff run --only gatesim,size,equiv,structure,crossings`` on a copy of the configuration that
  names ``5_1_grt.odb`` passed every item: 24 gate-level runs, equivalence with the synthesized netlist
  with scan held off, the structure rules and 11 crossing items. These are probes, not sign-off.

Sign-off so far
---------------

The whole ``signoff run`` was still running when this record was written. Its first results on the
final layout: lock, size, design, frozen (N/A), rebuilt (N/A), and the checks antenna (the kit has no
antenna rules), placement, structure, grid, equiv, crossings and lvs passed every item of their own; each reported
one more failure only because the clone's ``signoff/pending`` still listed it as open, and the
command fails a pending row under which nothing fails. Those rows are removed. Not yet seen when this
was written: gatesim, rtl, routing, power, ir, drc, the timing group, goals and
record, and the own checks that ``make signoff`` runs after the command.

LVS passed with two notes from the command: the five SRAM masters have no layout and were taken as
their LEF pins, and ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
without device extraction.

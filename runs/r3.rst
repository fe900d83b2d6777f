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

Whole sign-off run on the final layout
--------------------------------------

The first ``signoff run`` of ``make signoff`` stopped with the session. The command ran again, whole,
on the same final database and GDS, in the clone brought to e3cb36f (the SDC without the unused
``scan_out`` false paths, and the pending list of that commit); no stage was rebuilt. It took 1 h 57 min
with four jobs. Verdict: SIGNOFF FAIL. Status lines and failed items are in
``runs/excerpts/r3_signoff.txt``.

* Passed every item of their own: lock, placement, size, structure, grid, design, equiv, crossings,
  lvs, coverage, bench (18 runs), gatesim (24 runs), routing, power (123.3 mW), macros, drc (65 of the
  die's 322 windows, the command's default draw), mutants, corners, parasitics, sdc, constrained,
  exceptions and goals. Ten of them still failed, on one item only, because the pending list named
  them; those rows are gone.
* rtl: 1,182 of 10,471 registers differ, as in the probe after global routing (register names).
* slack: hold in FULL and LOW at FF -9.5 ps (14 scan inputs of flip-flops, which FULL times with
  ``scan_en`` low), and in SHIFT -36.3 ps at SS, -28.6 at TT and -27.7 at FF (the ``scan_in`` ports
  into each chain's first flip-flop, which the functional modes cut, so no stage had repaired them).
  Setup passed at every corner: +5.9 ps in FULL at SS.
* electrical: 9 pins over the 320 ps slew limit at SS, the longest 370 ps, all inputs of output port
  buffers (``output1041/A``).
* clocks: clk_fab port registers up to 51.0 ps from their mean at SS against 50 (20 of 1,104), and
  clock-pin slew up to 73.2 ps at TT against 60 on 10 pins of one leaf (``u_completion/port_data``).
* ir: VDD 5.83 % and VSS 4.74 % against 3 %, along the cell band across the middle of the core.
* record: no ``runs/signoff.csv`` yet.

IR drop, where it comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's own solver script for VDD was run again on r3's database with one group of layers made
nearly ideal (resistance 0.0001), or scaled, to find which part of the grid binds. Worst VDD drop:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst drop
   * - none (sign-off)
     - 5.83 %
   * - M5 ideal
     - 3.09 %
   * - M6 ideal
     - 4.97 %
   * - V5 and V6 ideal
     - 5.73 %
   * - M5, M6, V5 and V6 ideal
     - 1.16 %
   * - M7 to M9 with their vias ideal
     - 4.73 %
   * - M1 to M4 with their vias ideal
     - 3.17 %
   * - M5 at a third of its resistance (three times wider)
     - 3.81 %
   * - as above, and M6 at half
     - 3.47 %

The drop hardly changes with the distance from a cell to the nearest M7 and M9 column (2.75 % on
average under a column, 2.84 % 10 um away), so the M6 span between columns is not the cause. The
0.12 um M5 stripes and the 0.288 um M6 stripes, both at a 5.4 um pitch, carry most of it; widening
them alone does not reach 3 %, so the next grid also needs a shorter M5 span between M6 stripes. The
grid is made at the floorplan, which run r4 keeps unchanged.

Sign-off so far (as first recorded)
-----------------------------------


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

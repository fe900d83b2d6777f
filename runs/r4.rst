Run r4: ``make signoff`` from a clean checkout with the RTL's register names kept
===============================================================================

Purpose
-------

The second whole pass from a clean checkout, after r3's sign-off run showed its misses: synthesis now
keeps the RTL's register names (``flow/synth_names.tcl``), and the rtl check lists the constant queue
index bits under ``[[retimed]]``. Everything else is r3's flow: the same outline, grid, scan, clock
trees, hold repair and routing settings.

How it ran
----------

* A clean clone of commit 33965fd, with ``build/`` linked to a folder under ``/var/cache``, started
  ``make signoff`` at 17:41. Later commits that touch only later stages, the sign-off configuration
  and the records were pulled into the clone while it ran (up to 315abf7); none of them touches a stage
  before detailed routing.
* The first detailed route was stopped by the kernel at 19:26, in its second pass, for want of memory:
  the machine's 47 GB were shared with r3's sign-off run, IR probes and ECO trials. ``make signoff``
  started again and routed from the saved global route: 32,504 violations after the first pass (the
  same count as the stopped route), 5,560, 4,462, 7, and 0 after the fifth, in 1 h 52 min at ten
  threads, peak 27.9 GB.
* That make had read an older Makefile, whose ECO steps no longer matched ``flow/eco.tcl``, so a
  helper script stopped it once the route was written and started ``make signoff`` again on the
  pulled checkout (cbd5652). It stopped make one moment too early: make was still finishing the
  routing recipe and deleted ``5_2_route.odb`` as an interrupted target. The third make routed again
  from 21:25.
* The third route was stopped by the kernel at 22:07, at 90 % of its first pass, for want of memory
  again: an ECO trial on r3's database (:doc:`eco-trials`) had grown to 33.6 GB beside it. The trial
  was stopped, and a fourth ``make signoff`` started routing at 22:15 on the same checkout (cbd5652).
* The fourth make routed to 0 violations after five passes (32,504, 5,560, 4,462, 7, 0: the same
  counts as the second make), wrote the final database and the GDS at 00:17, and started the sign-off
  command with six jobs beside the own checks.
* The ECO stage (``flow/eco.tcl``) is not part of the default chain (``ECO=0``): the final views come
  from the detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 70,644 cells, 10,550 flip-flops, 8,881 um² (``reports/unit_cells.txt``); the arbiter is 29,386
   * - floorplan
     - 52.1 % at the frozen outline, core 221.184 x 138.24 um
   * - clock trees and hold (FF)
     - 4,714 hold buffers, FF hold +12.5 ps with placement parasitics (-75.9 before), 57 %
   * - global route
     - no overflow; SS setup -13 ps before repair, met after it
   * - detailed route
     - 0 violations after five passes (fourth make, 22:15 to 00:16), 57 %
   * - final
     - fill, final netlist and GDS; layout below

.. image:: figures/r4_final.png
   :width: 600

Sign-off
--------

The command was still running when this record was written, at 01:11 on 2026-12-21, and the session
ends before it can finish. Reported so far (``runs/excerpts/r4_signoff_partial.txt``):

* Passed: lock, placement, size, structure, grid, design, crossings, lvs, equiv, bench (18 runs),
  parasitics, corners, power, coverage, gatesim (24 runs), macros, routing, drc, mutants, and rtl,
  with the register names kept and the constant qid bits under ``[[retimed]]``.
* electrical: 4 pins over the 320 ps slew limit at SS, up to 334 ps (``output1076/A``; r3: 9 pins,
  370 ps).
* slack: hold in FULL and LOW at FF -6.6 ps (35 endpoints, scan inputs such as
  ``u_dispatcher/ent_data[2]``/SI; r3: -9.5 ps, 14), and in SHIFT -78.5 ps at SS, -65.6 at TT and
  -58.9 at FF (``scan_in[8]`` into the first flip-flop of clk_fab's reset synchronizer; r3: -36.3 at
  SS). Setup passed at every corner.
* ir: VDD 5.51 % and VSS 4.50 % against 3 % (r3: 5.83 and 4.74), with r3's grid.
* Not yet reported: clocks, sdc, constrained, exceptions, goals and record.

Own checks (``runs/excerpts/r4_own_checks.txt``): the clock report in FULL at SS and FF passes with
extracted parasitics (clk_core skew 46.5 and 25.4 ps, insertion from the mux 184.7 and 108.3 ps,
clk_fab skew 18.6 ps, port registers 18.2 ps for clk_core and 11.2 ps for clk_fab at SS); the scan
shift through all 13 chains, the four-state reset check, and the bad cases of the floorplan check,
the clock report and the simulations pass. ``check-final`` failed: the floorplan check had never run
on a final database, and counted the fill (95.2 % utilization) and the routed nets. Commit 782a080
leaves fill out on a routed database; run by hand on r4's final database it then passes (57.5 %
utilization, 30 SLVT cells) and still fails seven times with the bad case.

Before the run, a probe of the rtl check on r4's scan netlist (``3_scan.odb``, same configuration but
for the database) went from 70 registers that differ, with the names kept, to a pass with the constant
queue index bits under ``[[retimed]]``; 1,690 of 34,719 compare points rest on 20,000 random cycles,
and 231 registers behind the list never changed in them. With the old synthesis (r3) the same check
found 1,182 of 10,471 registers wrong.

r17: release 1.0 from a clean checkout
======================================

``make signoff RECORD=1`` on the files of commit d6a9c59, in a checkout with nothing but committed
files (``git status --ignored`` listed only the ``build`` link) and an empty build folder. Every
stage ran, from synthesis to the GDS, then the command's run beside the own checks. No file changed
during the run. It is the signing run of release 1.0.

How it ran
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Figure
   * - synthesis
     - 00:06
     - 70,826 cells
   * - floorplan, scan
     - 00:08
     -
   * - global and detailed placement
     - 00:22
     -
   * - clock trees, hold stage
     - 00:30
     - 4,202 and 49 hold buffers
   * - global routing
     - 00:34
     - 897,404 um, no overflow (as r13 and r15)
   * - detailed routing
     - 01:22
     - 44 min 51 s in the router, its peak 30.2 GB
   * - ECO: clock-pin slew split
     - 01:44
     - ``clknet_leaf_1_u_completion/data_clk``, 8 pins up to 74.0 ps at TT; none over 55 ps after
   * - ECO: repair, then the FF-alone round
     - 02:33
     - 392 cells, then 12 hold buffers (worst -4.87 ps at ``u_completion/port_data[206]``)
   * - port hold stage, final views, GDS
     - 02:37
     - 0 swaps, hold +2.3 ps at FF alone, setup +17.2 ps at SS alone
   * - sign-off and own checks
     - 03:04
     - SIGNOFF PASS, own checks PASS

The run started at 00:03 and ended at 03:04: 2 h 34 min to the GDS and 27 minutes of sign-off. The
ECO's lines::

   ECO: clknet_leaf_1_u_completion\/data_clk, 8 pins up to 74.0 ps at TT, 24 registers over 72.7 um, split
   ECO: 1 leaf nets split for clock-pin slew; 0 leaf nets over 55 ps at TT after
   ECO before repair: worst setup slack -8.5 ps, worst hold slack -32.4 ps, 0 slew and 0 capacitance misses
   ECO: 392 cells added; 833 nets lose their wires
   ECO: 12 FF hold buffers added; 24 nets lose their wires
   ECO after the FF hold buffers: worst setup slack 17.2 ps, worst hold slack 2.4 ps, 0 slew and 0 capacitance misses
   Port hold: FF alone before, worst hold slack 2.3 ps
   Port hold: 0 swaps; FF alone after, worst hold slack 2.3 ps
   Port hold: setup at SS alone after the swaps, worst slack 17.2 ps

Sign-off
--------

``runs/excerpts/r17_signoff.txt`` holds the command's lines::

   PASS  slack        54 of 54 items passed
   PASS  clocks       39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS sqf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``build/checks/summary.txt`` lists every own check as PASS (check-final, clock-report,
scan-shift, reset-check and the bad cases of the floorplan check, the clock report and the
simulations).

Every figure of the command's report equals r16's (``report.json`` compared figure by figure, all
but the time of the RTL simulation), and ``--record`` left ``runs/signoff.csv`` unchanged. The clock
report (``runs/excerpts/r17_clock_report.txt``) reads as r16's, line for line: at SS clk_core skew
41.7 ps, clk_fab 44.8, insertion 276.3, port registers 20.3 (clk_core), 28.4 (clk_fab) and 6.7
(pclk) ps from their means. The final database's file differs from r16's in its SHA-256; where the
bytes differ was not looked into, and no compared figure differs.

Figures: setup +17.2 ps at SS, hold +2.3 ps at FF, clock-pin slew 45.7 ps at TT, static drop 2.27 %
on VDD and 2.21 % on VSS, power 126.7 mW at TT, 757,120 um of wire, 10,515 um² of cells.

Release
-------

``signoff run signoff/sqf.toml -j 10 --release --out build/signoff-release`` on the same build folder
ran from 03:05 to 03:33 (``runs/excerpts/r17_release.txt``)::

   PASS  mutants      2 of 2 items passed
           note: survivor 103 (control): rtl/sqf_arbiter_bank.sv:320: u_arbiter.g_bank[2].u_bank.pending_first stuck at 1
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sqf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the run before, but one: at the release bars only the design's own bench
counts, so the mutants in control read 95 % (19 of 20, bar 70 %) instead of 100 %. The survivor is
mutant 103 (102 before commit ff0afd2), ``pending_first`` of bank 2 stuck at 1, which the
``flag_flood`` run catches; that run is an ``[[extra_bench]]`` because design.json holds the twelve runs that the command allows, so
it does not count at a release (``doc/verification.rst``). The record check compared the run with
``runs/signoff.csv`` and passed.

Hand-off
--------

``make handoff`` on r17's final database wrote every view and passed its checks (``LEF READBACK
PASS``; the bad case fails on its three faults). ``build/handoff/ports_full_ss.txt``
(``runs/excerpts/r17_handoff_ports_full_ss.txt``) equals r16's line for line. ``doc/figures.py``
wrote the generated tables of ``doc/integration.rst`` from these views and the release run's report.

.. image:: figures/r17_final_units.svg
   :alt: r17's final database by unit

The picture is r17's ``final.odb`` by unit (``make unit-map UNIT_DB=build/flow/results/final.odb``):
1.08 um bins in the colour of the unit with the most cell area, macros outlined, black where no cell
stands but taps, fillers and decaps. ``figures/r17_final.png`` is the routed layout drawn by
``flow/image.tcl``.

r24: release 1.2 with the leaves stage, signed off
==================================================

Run r24 lays out release 1.2 (the RTL of commit 8b39cab, as run r23, ``runs/r23.rst``) with one
flow stage more: after the ECO, the leaves stage (``flow/clock_leaves.tcl``) gives leaf buffers on a
slow clock tree net a driver of their own. r23's sign-off had failed on the clocks check alone, with
the completion data registers behind leaves 208, 209, 211 and 212 up to 61.6 ps from the clk_core
port mean at FF.

What changed since r23
----------------------

- Flow (015fd5a, 0977fc7, 5a8bb44): the leaves stage is part of make again, between the ECO and the
  clock trim, and the trim and port hold stages read its database and extraction. Its detailed route
  holds every other routed net as special wires and routes the touched nets alone, with the
  procedures of the metal-change stage (``flow/metal_route.tcl``), and fails if any other wire
  changed. The clock trim's hold pass finds a macro's clock pin.
- RTL, bench, constraints and sign-off configuration: unchanged since r23's sign-off at a09c74c.

Starts
------

The run started from r23's build folder in ``/work/r23``, a worktree of the commit named at each
step, at eight threads (``NUM_CORES``) and twelve for the leaves stage. The stage stamps of synthesis
to the ECO matched by content, so ``make final`` began at the leaves stage on r23's ECO database; a
clean ``make`` at HEAD runs the same stages from synthesis with the same settings and threads.

1. Commit 015fd5a, from 17:11 UTC: the leaves stage with a plain ``detailed_route`` after the
   incremental global route. In its own session the router assigned tracks to all 384,430 vertical
   wires of the block, a full route's work, and stopped three times with DRT-1231 (a pin without
   access point) on scan pins of registers that the stage had not touched, five pins in all
   (``flags_q[2][21]/SE`` of arbiter bank 1, ``loaded_q[0]/SI`` of bank 0, ``data_tail[0]/SI`` of
   queue bank 3, ``answer_result[59]/SE``, ``beats_left[96]/SE``), about seven minutes an attempt.
   Stopped at 17:36 in its fourth attempt. ``runs/metal-change-trial.rst`` had met the same and
   solved it by holding the other nets.
2. Commit 0977fc7, from 17:36: the stage with the other nets held. It ended at 17:42; the clock trim
   then stopped in its hold pass (``invalid command name "NULL"``) on an endpoint whose capture cell
   has no ``CLK`` pin, a flag macro's data input.
3. Commit 5a8bb44, from 17:47: trim, port hold, final stage and GDS, ended 17:56.

The leaves stage
----------------

::

   Leaves: clkbuf_leaf_208_clk_core_regs input slew 240.4 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_209_clk_core_regs input slew 241.5 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_210_clk_core_regs input slew 161.6 ps at SS on clknet_5_31_0_clk_core_regs
   Leaves: clkbuf_leaf_211_clk_core_regs input slew 238.1 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_212_clk_core_regs input slew 235.8 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: 4 leaf buffers on clknet_5_29_0_clk_core_regs get clkbuf_leaf_driver_0 at (169.6, 112.2) um
   Leaves: 1 leaf buffers on clknet_5_31_0_clk_core_regs get clkbuf_leaf_driver_1 at (169.1, 126.6) um
   Leaves: 4 nets touched: clknet_5_29_0_clk_core_regs, clknet_5_31_0_clk_core_regs, clknet_leaf_driver_0, clknet_leaf_driver_1
   Hold: 81073 nets held as special wires of 1923287 shapes
   [INFO DRT-0199]   Number of violations = 0.
   Leaves: 81075 other wires kept as they were
   Leaves: 2 leaf drivers added

The detailed placement moved the two new buffers by 6.4 um at most, with every other cell locked.
The route assigned tracks to 82 vertical and 66 horizontal wires, went from 11 violations to none in
three iterations, and the antenna check found none. The stage took about six minutes, extraction
included.

Clock trim and port hold
------------------------

The trim's first round times the leaves stage's database before any swap; against r23's first round
(``runs/r23.rst``) the late end of the clk_core port registers fell from 70.2 to 14.8 ps at SS and
from 68.1 to 17.0 ps at FF::

   Clock trim: clk_core round 0, ps from the mean: SS registers -33.2 to 22.7, ports -33.2 to 14.8; FF registers -13.8 to 20.1, ports -13.8 to 17.0
   Clock trim: clk_core round 4, ps from the mean: SS registers -28.9 to 22.0, ports -19.1 to 14.1; FF registers -12.5 to 19.8, ports -10.6 to 16.7
   Clock trim: 43 clock buffer swaps
   Clock trim: 1 register endpoints under 2.0 ps at FF
   Clock trim: 0 swaps taken back; FF alone after, worst hold slack 1.6 ps
   Port hold: u_arbiter/g_bank\[1\].u_bank/_06889_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R, u_arbiter/g_bank[1].u_bank/u_flags/u_macro/wd_in[18] at 7.0 ps
   Port hold: 1 swaps; FF alone after, worst hold slack 2.3 ps
   Port hold: setup at SS alone after the swaps, worst slack 15.0 ps

The endpoint under 2 ps was a flag macro's data input in arbiter bank 1, not a completion register:
no swapped clock buffer lies above it, so the trim took none back, and the port hold stage slowed
one data cell. The hold at the completion buffer's macro inputs, which r23's record left open for
this change, did not come under 2 ps at FF. The final database holds 17,869 um² of cells (58 %).

Sign-off
--------

Two ``make signoff RECORD=1`` runs on the same layout, each about 35 minutes beside other work.

The first, at 5a8bb44 from 17:56, ended ``SIGNOFF FAIL sqf (not signed off): 27 passed; failed:
clocks``: every item of the clocks check passed, and the two items that failed were the pending rows
that 10c6d1a had listed for r23, which signoff fails once nothing fails under them::

   FAIL  clocks       39 of 41 items passed, 1925 s
           fail pending/port_skew/full/FF/clk_core: nothing fails under the pending row sqf:clocks:port_skew/full/FF/clk_core: remove the row
           fail pending/port_skew/full/TT/clk_core: nothing fails under the pending row sqf:clocks:port_skew/full/TT/clk_core: remove the row

Commit 8a2c990 empties ``signoff/pending``. The second run, in the worktree moved to 8a2c990 (no
flow stage's input changed, so make ran no stage) from 18:32, ended ``SIGNOFF PASS sqf: 28 passed``
(``runs/excerpts/r24_signoff.txt``, figures in ``runs/signoff.csv``). From its report:

- setup +15.0 ps at SS in FULL, +15.6 ps in LOW; hold +2.3 ps at FF in every mode;
- clocks: clk_core port registers 19.1 ps from the port mean at SS, 12.7 at TT and 16.7 at FF
  (limit 55.6 in FULL), clock-pin slew 46.6 ps at TT (limit 60);
- electrical: no pin over its slew or capacitance limit (worst slew 287.4 ps at SS);
- IR drop 2.28 % on VDD and 2.22 % on VSS; gatesim 24 of 24; crossings 13 of 13; mutants 100 %
  in control; coverage 99.1 % of lines and 98.6 % of branches; rtl with 17 of 35,080 compare points
  on random cycles; drc, lvs and routing passed.

Own checks
----------

All pass in both runs (``runs/excerpts/r24_clock_report.txt`` for the clock report). The clock
report in FULL and LOW: clk_core skew 50.9 ps at SS and 32.3 at FF (limit 80), insertion 300.0 ps
from the mux at SS (limit 350), port registers 19.1 ps from their mean at SS and 16.7 at FF (limit
30; r23: 50.1 and 61.6), the forwarded clocks 3.2 ps apart at SS, clk_fab skew 7.7 ps and its port
registers 4.1 ps. The latest clk_core sink at SS is now a queue-state macro's clock pin
(``u_queue_state/g_bank[2].u_bank/u_state/u_macro/clk``), no longer a completion register.

Release run, hand-off and switch test
-------------------------------------

- ``signoff run signoff/sqf.toml --release -j 10 --out build/signoff-release`` on r24's build folder
  (worktree at 8a2c990), from 19:11, ended ``SIGNOFF PASS sqf: 29 passed``
  (``runs/excerpts/r24_release.txt``).
- ``make handoff`` wrote every view from r24's final database; the abstract reads back and places
  (``LEF READBACK PASS``) and its bad case fails, and the SDC of each mode carries a reason for each
  of its 17, 17 and 18 exceptions (``runs/excerpts/r24_handoff.txt``). ``make doc-figures
  FIGURES_RUN=r24 FIGURES_COMMIT=8a2c990 FIGURES_REPORT=build/signoff-release/report.json`` wrote
  ``doc/generated/``, and ``make forwarded-clock`` (with the leaves stage's extraction, which
  ``flow/traces.mk`` names since 85dc78c) gave the neighbours' insertion in ``doc/integration.rst``:
  160.2 ps north and 163.4 ps south, FULL at SS (r22: 147.8 and 155.3).
- ``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=netlist`` on r24's hand-off netlist
  passed: 10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked,
  no clk_core phase under 555 ps (``runs/excerpts/r24_switch_netlist.txt``). It runs without delays.
- ``make unit-map UNIT_DB=build/flow/results/final.odb`` drew ``runs/figures/r24_final_units.svg``.

The layout picture is ``runs/figures/r24_final.png``.

After sign-off
--------------

- Commit 567c021 gives the leaves stage a test case hook ahead of its comparison of the other wires,
  and ``make leaves-bad-case``. In the worktree at 567c021 it ran the stage on a scratch folder that
  reads r24's ECO database, cut a VDD strap box after the route, and stopped as it must::

     Leaves: applying metal_change_cut_strap.tcl
     Case: VDD box 6540 49893 215724 50181 removed
     Error: clock_leaves.tcl, 144 wires changed outside the touched nets: VDD
     the leaves stage stops on a cut strap, as it must

- The hook changed the leaves stage's script, so ``make final`` at 567c021 ran the leaves stage, the
  trim, port hold, final and GDS stages again on r24's build folder (19:55 to 20:05). Against the
  hashes taken before, ``final.v``, ``6_final.def``, ``5_3_leaves.odb``, ``5_4_hold.odb`` and
  ``final.odb`` are the same byte for byte. ``final.gds`` differs in 1,044 bytes, all inside the
  date fields of its 174 BGNLIB and BGNSTR records (compared against the hand-off's copy of r24's
  GDS with those fields blanked). The stages' stamps saw the extraction as changed because its
  header carries the date. The sign-off above therefore stands for the layout that 567c021 builds.

r22: release 1.1 with the clock mux's power-up mended, signed off
==================================================================

Run r22 lays out release 1.1 again after r21 (``runs/r21.rst``), whose sign-off failed on a
power-up fault of the repaired clock mux (gatesim) and one slew pin on the ``test_mode`` net
(electrical). Its sign-off run ends ``SIGNOFF PASS sqf: 28 passed`` in FULL, LOW and SHIFT on one
layout. The own clock report misses at FF by 0.8 ps (below).

What changed since r21
----------------------

- RTL, ``rtl/sqf_clock_reset.sv`` (commits d7470a0, b390ccb, 4348d92). The mux's handshake registers
  have no reset, so at power-up the two legs' registers can disagree while clk_a is stopped.
  ``pm_low_ack`` is now leg B's enable registered one clk_b edge later and keeps no state of its own;
  leg B holds leg A's clock gate off from its enable's rise until one edge after its fall
  (``leg_b_holds_a``); leg B's enable holds itself once on until leg B sees the request fall; and leg B
  takes leg A's answer only to its own clear (``leg_b_answered``). ``make mux-model`` checks an
  invariant for each new term, so that none of them changes a handshake started from reset (23.9
  million states, passed).
- Tests. ``tests/mux_powerup_tb.sv`` (``make mux-powerup``) runs the mux alone through the
  specification's power-up from zeros, ones and 1,000 random register states. On the mux of 2746470
  it fails from ones (``pm_low_ack`` high at a clk_core edge from clk_a, sign-off's finding on r21)
  and from random states (both legs in one high phase); on the RTL of b390ccb 127 of 1,002 runs failed
  with ``pm_low_ack`` falling while the request stayed high. ``make mux-powerup-bad-case`` keeps the
  first case.
- Tree stage (commit 7eae09a). The entry gate's two nets above its leaves drove 22 and 27 leaf
  buffers over up to 87 um; their far leaves were slow by wire, which shrinks less than cell delay from
  SS to FF, and r21's entry registers stood 41.5 ps after the clk_core mean at FF. Each of those nets
  now drives its leaf buffers through a group buffer for each 30 um group (8 group buffers in r22).
- Global placement (commit 6dcbd57). The two flops of the fabric's reset synchronizer move with the
  fabric registers to the east end. On a first start of r22 they stood at x = 14.9 um and the tree
  stage's estimate read clk_fab skew 80.8 ps at SS and 85.9 at FF (limit 80); with the move it read
  17.5 and 11.2.
- Global placement buffers the ``test_mode`` port (commit 63178a0, landed after r21).

Starts
------

The make was started five times in ``/work/r22``, a worktree with its own build folder; each start
after the first was stopped and the next began from the stage whose inputs had changed:

1. d7470a0 from synthesis, stopped in synthesis when the leg-B hold was added (b390ccb).
2. b390ccb from synthesis, stopped in the detailed route for the tree stage change (7eae09a). Its tree
   stage's estimate read the worst clk_core port register at +38.3 ps at FF; the same stage with the
   group buffers, run on its placement as a trial, read -21.3 ps.
3. 7eae09a from the tree stage, stopped at the hold stage when the gate-level trace found the
   acknowledge fault (runs/excerpts/gate_powerup_b390ccb.txt).
4. 4348d92 from synthesis at 06:22 UTC, in an emptied build folder, stopped when detailed routing
   began for the reset synchronizer move.
5. 6dcbd57 from global placement at 06:57 UTC to the end. The commits from 4348d92 to 6dcbd57 change
   only documents, an excerpt and ``flow/global.tcl``, so synthesis, floorplan and scan are those of
   4348d92.

The flow ran at eight threads (``NUM_CORES``) and the detailed route at twelve.

The run
-------

Global placement moved 72 registers (70 of the fabric, the two synchronizer flops) to the east end.
The tree stage split 22 of the entry gate's leaves and added 8 group buffers. Global routing ended
with no overflow (957,094 um) and met setup. The detailed route ended with no violation after its
passes (810,274 um). The ECO::

   ECO before repair: worst setup slack -20.8 ps, worst hold slack -25.3 ps, 2 slew and 0 capacitance misses
   ECO: 218 cells added; 572 nets lose their wires
   ECO after repair: worst setup slack 9.0 ps, worst hold slack 2.2 ps, 0 slew and 0 capacitance misses
   ECO: 0 endpoints under 2.0 ps of hold at FF alone

The clock trim, timed at SS and FF together::

   Clock trim: clk_core round 0, ps from the mean: SS registers -38.2 to 43.0, ports -38.2 to 43.0; FF registers -15.4 to 36.6, ports -15.4 to 36.6
   Clock trim: clk_core round 3, ps from the mean: SS registers -22.4 to 34.9, ports -18.2 to 25.7; FF registers -14.1 to 30.8, ports -6.9 to 30.8
   Clock trim: 36 clock buffer swaps
   Clock trim: 2 swaps taken back; FF alone after, worst hold slack 2.3 ps
   Port hold: setup at SS alone after the swaps, worst slack 9.0 ps

The final database holds 17,887 um² of cells (59 %). The layout picture is
``runs/figures/r22_final.png``.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS sqf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (``runs/excerpts/r22_signoff.txt``, figures in ``runs/signoff.csv``):

- setup +9.0 ps at SS in FULL (+19.6 in LOW), hold +2.3 ps at FF;
- electrical passes: the ``test_mode`` net is buffered, and no pin is over 320 ps;
- gatesim passes 24 of 24, ``powerup`` included, on the synthesized and the final netlist, from three
  random starts and from all ones;
- crossings passes 12 of 12, with ``u_clock_reset.leg_b_holds_a`` listed as scheme ``other`` (taken on
  its reason, which names ``make mux-model`` and ``make mux-powerup``);
- mutants passes: 50 mutants caught, 3 more proved equivalent and replaced, no survivor (the arbiter
  mutant that survived in r21 is caught by ``arbiter_rows``); drc, lvs, ir (2.29 % drop) and clocks
  (39 of 39; its port_skew figure reads 30.8 ps) pass.

Own checks
----------

All pass but the clock report, which passes FULL and LOW at SS and misses at FF by 0.8 ps
(``runs/excerpts/r22_clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (limit), own clock report, FULL
     - r21, final, SS
     - r21, final, FF
     - r22, final, SS
     - r22, final, FF
   * - clk_core skew (80 ps)
     - 54.2
     - 54.9
     - 57.3
     - 44.9
   * - clk_fab skew (80 ps)
     - 65.1
     - 51.1
     - 18.2
     - 12.4
   * - clk_core insertion from the mux (350 ps)
     - 322.6
     - 225.2
     - 306.4
     - 198.5
   * - forwarded clocks, north against south (30 ps)
     - 2.6
     - 2.3
     - 7.5
     - 6.9
   * - clk_core port registers from their mean (30 ps)
     - 28.8
     - 41.5 (FAIL)
     - 25.7
     - 30.8 (FAIL)
   * - clk_fab port registers from their mean (30 ps)
     - 18.2
     - 11.8
     - 11.2
     - 6.9

The entry registers no longer set the FF figure. The worst port register at both corners is now
``u_completion/port_data[152]`` (+25.7 ps at SS, +30.8 at FF), a completion data register on the
register tree, whose leaf buffers the trim had already set to SLVT, its fastest flavor, in its first
round. The trim only swaps threshold voltage, so it had nothing left for that leaf. Not done: sizing
that leaf buffer up or moving the register to another leaf, each of which needs a placement and
route change on the routed database.

The gate-level trace of the ``powerup`` run on r22's synthesized netlist passed from zeros, ones and
16 random starts (``runs/excerpts/r22_gate_powerup.txt``); sign-off's gatesim is the judge.

Release run, hand-off and switch test
-------------------------------------

- ``signoff run signoff/sqf.toml --release`` on r22's build folder ended ``SIGNOFF PASS sqf: 29
  passed`` (``runs/excerpts/r22_release.txt``).
- ``make handoff`` wrote every view from r22's final database; the abstract reads back and places
  (``LEF READBACK PASS``) and its bad case fails, and the SDC of each mode carries a reason for each
  of its 17, 17 and 18 exceptions (``runs/excerpts/r22_handoff.txt``). ``make doc-figures
  FIGURES_RUN=r22 FIGURES_COMMIT=6dcbd57 FIGURES_REPORT=build/signoff-release/report.json`` wrote
  ``doc/generated/``, and ``make forwarded-clock`` gave the neighbours' insertion in
  ``doc/integration.rst`` (147.8 ps north, 155.3 ps south, FULL at SS).
- ``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=netlist`` on r22's hand-off netlist, with
  clk_b free-running at 300 ppm and 400 withdrawn requests, passed: 10 switches each way, 261
  requests withdrawn before the acknowledge, 7,008 entries checked, no clk_core phase under 555 ps
  (``runs/excerpts/r22_switch_netlist.txt``). On the RTL of 4348d92, ``make switch-test`` passed with
  20,000 withdrawn requests: 71,346 entries checked, shortest phase 555 ps. Both run without delays.

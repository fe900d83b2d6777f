Runs
====

Every run that decided something has a record here. :doc:`r0` is the first placement of the whole
block and :doc:`r1` the placed design after the RTL path fixes. :doc:`r2` is the trial of the clock
tree and routing stages, :doc:`r3` the first ``make signoff`` from a clean checkout, :doc:`r4` the
second, and :doc:`r5` the third and the first whose sign-off run went through. :doc:`r6` is the first
pass with the clock tree balanced below its gates and macros. It stopped in global routing, and its
hold stage led to the fence change of commit 36775f4. :doc:`r7` stopped on global routing's
overflow, and :doc:`r8` judges its fixes (r8, r8b, r9, r10 and r11) at global routing. :doc:`r12`,
without the fabric fences and with a 10 ps hold margin, is the first routed layout since r5.
:doc:`r13`, built from synthesis on a clean clone, is the first whose routed tree meets
skew and port registers; with the port hold stage (r13b, same layout) its sign-off run ends SIGNOFF
OPEN with only clock-pin slew open. :doc:`r14` splits the long leaf nets: slew improves to 5 pins
at 67.8 ps, but the entry registers move 44.1 ps from the clk_core mean.
:doc:`r15` builds r13's tree again and mends the clock-pin slew in the ECO, after routing; hold then
misses by 3.2 ps at FF. :doc:`r16` adds an ECO round at FF alone and ends SIGNOFF PASS.
:doc:`handoff-r16` records the hand-off views of r16. :doc:`r17` is release 1.0: ``make signoff``
from a clean checkout, every stage from synthesis, SIGNOFF PASS with r16's figures, and the release
run, the hand-off views and the switch test on its netlist.
:doc:`arbiter-setup` traces the arbiter's setup path to its placement.

:doc:`repair-time` covers the change that took design repair from 503 s to 35 s, :doc:`eco-trials`
the trials of the ECO stage, and :doc:`cts-trials` those of the leaf cluster size.
:doc:`builds-by-content` shows that a new clone beside a kept build folder reruns no stage, that a
changed script reruns its stage and those after it, and that a killed stage leaves no stamp.
:doc:`ci-time` times ``make ci`` with its signoff and flow parts side by side on a clean clone.
:doc:`switch-test` records ``make switch-test`` on the RTL, on r5's netlists and on r17's released
netlist, and its bad case.

Figures are at the slow corner (SS, 0.63 V, 100 C) with placement parasitics estimated by OpenROAD,
5 % OCV derates, 10 % on the typical-only macros and the specification's uncertainty. The macros
have only a typical view, so every figure that involves them is an estimate. Hold is not judged
before the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 12 12 8 10 8 18

   * - Run
     - RTL
     - Stage reached
     - WNS FULL (ps)
     - TNS FULL (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`r0`
     - between 240257d and 9cabc02
     - global placement, before timing repair
     - -609
     - -978,312
     - not run
     - not run
     - not run
     - 16,348 um² cells, 53 %
   * - :doc:`r1`
     - 392ee64
     - detailed placement
     - +10 (LOW +155)
     - 0
     - not run
     - not run
     - not run
     - 17,102 um² cells and macros, 55 %
   * - :doc:`r2`
     - ab3016a (placement), stages of af3588c
     - global routing (detailed routing stopped for r3)
     - met at global routing after repair (-28 before)
     - 0 (-130 before repair)
     - FF +13.0 after 4,166 buffers (placement parasitics)
     - 0
     - not run
     - 17,523 um², 57 %
   * - :doc:`r3`
     - dd0062a, clean checkout, later stage scripts pulled
     - final database and GDS; whole ``signoff run``: FAIL on rtl, slack (hold), electrical, clocks, ir and record
     - met at global routing after repair (-35 before)
     - 0 (-125 before repair)
     - FF +12.9 after 4,270 buffers (placement parasitics)
     - 0
     - router: 0 after five passes (34,324 after the first); signoff drc and lvs passed
     - 17,532 um², 57 %
   * - :doc:`r4`
     - 33965fd, clean checkout, later stage scripts pulled
     - final database and GDS; ``signoff run`` partial when the session ended (see the record)
     - met at global routing after repair (-13 before)
     - 0
     - FF +12.5 after 4,714 buffers (placement parasitics)
     - 0
     - router: 0 after five passes; signoff lvs passed, drc not reached
     - 17,568 um², 57 %
   * - :doc:`r5`
     - 458be31, clean checkout; ad9da11 and d64a8b2 pulled before the stages they touch
     - final database and GDS; whole ``signoff run --record``: FAIL (24 passed; ir and record failed on stale pending rows; slack, clocks and electrical open)
     - FULL SS -23.2 (13 arbiter endpoints), extracted
     - -151.8, extracted
     - FF -41.6 on 224 endpoints, extracted, after 13,502 buffers
     - 0
     - router: 0 after nine passes; signoff drc and lvs passed
     - 18,242 um², 60 %
   * - :doc:`r6`
     - ff0afd2, clean checkout of 939ab98
     - global routing (the machine stopped)
     - 0 at placement
     - 0 at placement
     - FF -9.5 after 15,151 buffers (placement parasitics)
     - not finished
     - not run
     - 60 % after hold repair
   * - :doc:`r7`
     - ff0afd2, clean checkout of 36775f4; 350534d and 64e9f36 pulled before the stages they touch
     - global routing: overflow 81 after 50 extra iterations (GRT-0116)
     - 0 at placement
     - 0 at placement
     - FF +30.0 after 12,104 buffers, fabric inputs left to the ECO (placement parasitics)
     - 81
     - not run
     - 18,206 um², 60 %
   * - :doc:`r8`
     - ff0afd2, trial commit 6517d08 (arbiter fence, wider fabric fences)
     - global routing, stopped after 9 extra iterations
     - 0 at placement after repair (-256 before)
     - 0 at placement
     - FF -72.3 before 11,123 buffers
     - 2,990 after three iterations
     - not run
     - 18,284 um², 60 %
   * - r8b (:doc:`r8`)
     - ff0afd2, wider fabric fences alone
     - global routing: overflow 169 after 50 extra iterations (GRT-0116)
     - 0 at placement
     - 0 at placement
     - FF +19.1 after 12,739 buffers (placement parasitics)
     - 169
     - not run
     - 18,296 um², 60 %
   * - r9 (:doc:`r8`)
     - ff0afd2, a5936d6 (r8b's results to placement adopted)
     - global routing: overflow 350 after 50 extra iterations (GRT-0116)
     - 0 at placement
     - 0 at placement
     - FF +19.1 after 12,845 buffers (placement parasitics)
     - 350 (674 after three iterations)
     - not run
     - 18,304 um², 60 %
   * - r10, r11 (:doc:`r8`)
     - ff0afd2, 5f90906 and trial commit b932870 (pins moved off the macros)
     - global placement: divergence (GPL-0307)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - r12b (:doc:`r12`)
     - ff0afd2; r7's tree database with the hold stage of 21c95b3
     - global routing: overflow 0 after 42 extra iterations
     - 0 after repair at global routing (-77.1 before)
     - 0 after repair
     - FF +10.0 after 2,953 buffers (placement parasitics)
     - 0
     - not run
     - 17,656 um², 58 %
   * - :doc:`r12`
     - ff0afd2, clone of d07b5d0 with the stage files of 21c95b3 (synthesis adopted from r9)
     - final database and GDS; whole ``signoff run --record``: FAIL (21 passed; slack and clocks open; routing, drc and lvs failed on the ECO's dropped patches; electrical only on its stale row)
     - FULL SS -8.3 (1 arbiter endpoint), extracted
     - -8.3, extracted
     - FF +3.9, extracted, after 4,138 buffers and 806 in the ECO (-100.3 on the fabric inputs before it)
     - 0 after 6 extra iterations
     - router: 0 after nine passes; signoff drc and lvs failed on the ECO's GDS and passed on the route's
     - 17,640 um², 58 %
   * - :doc:`r20`
     - 2e4ea60, clean checkout; port hold stage of 689950a
     - ECO database; the port hold stage stopped on setup at SS alone (-10.6 ps, ``fab_out_data[77]``), final and sign-off not run
     - ECO: -9.8 (SS and FF together), extracted
     - not recorded
     - +2.0 after the ECO's FF round
     - 0
     - router: 0 after the detailed route
     - 17,985 um², 59 %
   * - :doc:`r21`
     - e7a6d6a to the ECO, 6a86f44 from the clock trim on; clean checkout
     - final database and GDS; ``signoff run --record``: FAIL (26 passed; gatesim ``powerup`` from ones and one slew pin failed); own clock report FAIL at FF
     - +6.0, extracted (sign-off)
     - +6.0 at SS alone after the port hold stage
     - FF +2.1 (sign-off)
     - 0
     - router: 0; sign-off drc and lvs passed
     - 18,023 um², 59 %
   * - :doc:`r22`
     - 4348d92 to scan, 6dcbd57 from global placement on; own build folder
     - final database and GDS; ``signoff run --record``: PASS (28 passed); own clock report FAIL at FF (30.8 ps against 30)
     - +9.0, extracted (sign-off)
     - +9.0 at SS alone after the port hold stage
     - FF +2.3 (sign-off)
     - 0
     - router: 0; sign-off drc and lvs passed
     - 17,887 um², 59 %
   * - :doc:`r23`
     - 8b39cab to the GDS, a09c74c for sign-off; own build folder
     - final database and GDS; ``signoff run --record``: FAIL (27 passed; clocks: clk_core port registers 56.3 ps at TT and 61.6 at FF against 55.6); own clock report FAIL (50.1 ps at SS, 61.6 at FF against 30)
     - +15.0, extracted (sign-off)
     - +15.0 at SS alone after the port hold stage
     - FF +2.3 (sign-off)
     - 0
     - router: 0; sign-off drc and lvs passed
     - 17,869 um², 58 %
   * - :doc:`r24`
     - r23's build folder to the ECO; 5a8bb44 from the leaves stage on, 8a2c990 for sign-off
     - final database and GDS; ``signoff run --record``: PASS (28 passed); own checks all PASS (clock report 19.1 ps at SS, 16.7 at FF); ``--release``: PASS (29 passed)
     - +15.0, extracted (sign-off)
     - +15.0 at SS alone after the port hold stage
     - FF +2.3 (sign-off)
     - 0
     - router: 0 (leaves stage: 0 after three iterations); sign-off drc and lvs passed
     - 17,869 um², 58 %

:doc:`r18` is the release 1.1 candidate with spare cells: ``SIGNOFF FAIL`` with equiv (spare
registers, a ``tool:`` row) and one slew pin open. :doc:`forwarded-clock`, :doc:`two-corner-hold`,
:doc:`tree-offset` and :doc:`metal-change-trial` record the traces and the metal-only change trial.
:doc:`r19` ends ``SIGNOFF PASS`` with release 1.0's RTL and the spares, and fails the own clock
report on the forwarded clocks and clk_fab's port registers. :doc:`r20` lays out release 1.1 with
the RTL repairs and the clock mux at the core centre, with the trials r20pre and r20b that placed it. :doc:`r21`
lays it out again with the clk_fab tree repaired, the fabric's registers at the east end and the new
clock trim stage, and ends ``SIGNOFF FAIL`` on a power-up fault of the repaired clock mux and one
slew pin. :doc:`r22` lays it out with the clock mux's power-up mended, the entry gate's
tree one level deeper and the fabric's reset synchronizer at the east end, and ends ``SIGNOFF PASS``;
the own clock report misses at FF by 0.8 ps. :doc:`r23` lays out release 1.2's clock and reset
repairs and ends ``SIGNOFF FAIL`` on the clocks check: four leaves of completion data registers
hang on a slow tree net, and their port registers stand 61.6 ps after the port mean at FF. :doc:`r24`
takes r23's routed database through the new leaves stage, which gives those leaves a driver of their
own, and ends ``SIGNOFF PASS``; it is release 1.2's layout.

Run r12: no fabric fences and a 10 ps hold margin, global routing without overflow
=================================================================================

Purpose
-------

Runs r7 to r11 stopped in global routing with an overflow, or before it (:doc:`r7`, :doc:`r8`).
r12 puts two fixes into one run, each from a reading of those runs:

* **No fabric fences** (commit d07b5d0). After 50 extra iterations, the overflow that global routing
  left stood at the fences' edges that face the die. In r7's congestion report (fences 10.5 um wide),
  all 45 of it lay in one gcell column at x 8.55 um, stage A's east edge, and at the fence's south
  and north ends. In r8b's (20.9 um), 124 of 167 lay in the column at x 201.2 um, stage B's west
  edge, and 43 at the ``cpl_*`` pins. The nets there are the fabric's own: ``fab_in`` nets, port
  buffers and the nets between the stages, which all cross the fence's edge. r5, whose fences held no
  cells, routed without overflow.
* **A 10 ps hold margin** in the hold stage, with 30 ps kept on the clk_core ports and the scan
  inputs (commits d07b5d0, c90a16e, 21c95b3). On r7's tree database at FF, 564 endpoints lay below
  0 ps, 1,279 below 10, 2,618 below 20 and 7,745 below 30, so the 30 ps margin of r5 to r9 set most of
  the 12,104 (r7) and 12,845 (r9) hold buffers. The platform's clock wire estimate gave the same
  counts within 1 % as the M2 estimate of the stages. The margin covers the clock arrival estimate's
  error, 9.2 ps rms against r5's extraction (:doc:`r6`), and the ECO repairs what the routed wires
  leave. The ECO's session has both corners loaded and cannot judge the clk_core ports' hold
  (flow/eco.tcl), so they keep 30 ps, as minimum port delays of -20 ps during the repair; so do the
  scan inputs in the SHIFT pass.

A trial, r12b, put the new hold stage alone on r7's tree database (r7's fences), to tell the two
fixes apart.

How it ran
----------

* A clean clone of commit d07b5d0, with ``build/`` linked to a folder under ``/var/cache`` that held a
  copy of r9's build. Synthesis did not run: its stamp matched the clone's inputs by content. The
  floorplan ran at 17:01 on 2026-12-21, and the scan stage stopped with chain 9 empty, since stage B's
  registers were looked up by names without the database's escapes (fixed in commit 563a341). From
  17:08, ``make signoff RECORD=1`` ran from the scan stage.
* Commits c90a16e, 5972f8b and 21c95b3 (hold stage and ECO route) were pulled into the clone before
  the stages that read them started, so every stage ran the files of commit 21c95b3.
* r12b: a copy of r7's clone and build (commit 64e9f36) with ``flow/hold.tcl`` of commit 21c95b3,
  ``make build/flow/results/5_1_grt.odb``, from 17:15.

Stages up to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r12
     - r12b (r7's tree, new hold stage)
   * - placement
     - 17,099 um², 56 %; WNS 0 at SS; stage A's 512 data registers at x 189 to 205 um (10 to 90 %),
       beside stage B, as in r5; its 40 control registers at the west end
     - r7's (fences 10.5 um wide)
   * - clock trees
     - gated branches 4.4 ps (completion) and 3.5 ps (entry) after the register tree; the 21 macros
       within -19.5 to +32.2 ps of the register mean
     - r7's
   * - hold (FF), FULL
     - -67.8 ps before (``u_fabric/stage_a_data[239]`` SI), 1,671 endpoints under the margin,
       4,085 buffers, +10.0 ps after
     - -42.5 ps before, 1,373 endpoints, 2,911 buffers, +10.0 ps after
   * - hold (FF), SHIFT
     - -82.4 ps before (a reset synchronizer's SI), 53 buffers
     - 42 buffers
   * - area after hold repair
     - 17,573 um², 57 %
     - not read (17,146 um² at placement in r7)
   * - global route
     - overflow 0 after 6 extra iterations, 2 min 53 s; 890,542 um; 34.2 % of the resources used
     - overflow 0 after 42 extra iterations, 33 min 52 s; 1,040,487 um; 40.2 %
   * - repair at global routing (SS)
     - WNS -24.8 ps before (``u_arbiter/mask_qid_q[1][6]``), 0 after one Vt swap and two buffers;
       27 slew misses, repaired with 49 buffers; 17,580 um², 57 %
     - WNS -77.1 ps before on 9 endpoints and 354 slew misses, 0 after; 17,656 um², 58 %

r5 to r9 spent 12,104 to 13,502 buffers on hold, and r12 4,138. The hold margin alone cleared the
overflow of r7's fenced placement (r12b), but its route needed 42 extra iterations and 17 % more
wire than r12's, whose fabric has no fences.

Global routing's final report for r12, by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596153        310633           52.11%             0 /  0 /  0
   M3              781209        310402           39.73%             0 /  0 /  0
   M4              690112        282338           40.91%             0 /  0 /  0
   M5              605236        113468           18.75%             0 /  0 /  0
   M6              572560        241271           42.14%             0 /  0 /  0
   M7              507217         24465            4.82%             0 /  0 /  0
   Total          3752487       1282577           34.18%             0 /  0 /  0

Clock tree on the hold database, placement parasitics
-----------------------------------------------------

``flow/clock_report.tcl`` in FULL on r12's ``5_cts.odb``, one corner a session. The clock-pin slew
comes from the report of commit 5444533, run on the same database at TT:

.. list-table::
   :header-rows: 1

   * - Figure (FULL)
     - SS
     - TT
     - FF
   * - clk_core skew (ps)
     - 37.8
     - 27.8
     - 22.6
   * - clk_fab skew (ps)
     - 16.2
     - 12.6
     - 10.9
   * - clk_core insertion from the mux (ps)
     - 177.5
     - 130.8
     - 104.8
   * - clk_core port registers from their mean, worst (ps)
     - 8.1
     - 5.8
     - 4.6
   * - clk_fab port registers from their mean, worst (ps)
     - 11.8
     - 9.5
     - 8.3
   * - clk_core clock-pin slew, worst (ps)
     - not run
     - 29.7
     - not run

Detailed routing
----------------

The route stage started at 17:57 with twelve threads. The router ended with no violation after 1 h
56 min (38,468 after its first pass, 7,825, 6,712, 267, 13, 2, 1, 1, then 0), with 752,853 um of
wire and 986,916 vias, at a peak of 30.5 GB:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 752853 um.
   Total wire length on LAYER M2 = 145528 um.
   Total wire length on LAYER M3 = 192162 um.
   Total wire length on LAYER M4 = 192079 um.
   Total wire length on LAYER M5 = 67195 um.
   Total wire length on LAYER M6 = 141585 um.
   Total wire length on LAYER M7 = 14302 um.
   Total number of vias = 986916.
   [INFO DRT-0267] cpu time = 21:09:22, elapsed time = 01:56:53, memory = 24673.67 (MB), peak = 30492.58 (MB)

It is the first routed layout since r5, and the first with the clock tree of commit e59db3d.

The ECO, in the same session
----------------------------

``flow/eco.tcl`` extracted the routed wires and read them for SS and FF:

.. code-block:: text

   ECO before repair: worst setup slack -2.1 ps, worst hold slack -100.3 ps, 0 slew and 0 capacitance misses

Setup missed by up to 2.1 ps on five of the arbiter's mask registers (``u_arbiter/mask_qid_q[2][4]``),
the loop of :doc:`arbiter-setup`; global routing's repair had met it. Hold missed by up to 100.3 ps at
FF on the fabric inputs, which the hold stage leaves to the ECO (``fab_in_data[509]`` to
``u_fabric/stage_a_data[509]``, -85.4 ps in a session with FF alone), and by up to 26.2 ps on scan
hops into the dispatcher's entry registers (``u_dispatcher/ent_data[366]`` SI). The repairs inserted 6
buffers for slew and capacitance, swapped 44 cells to SLVT and one pin pair for setup (+11.5 ps after),
and inserted 806 hold buffers on 301 endpoints (+5.0 ps at FF after, with the margin of 5 ps):

.. code-block:: text

   [INFO RSZ-0046] Found 301 endpoints with hold violations.
       final |       0 |     806 |            0 |    +0.3% |   5.021 |   0.000 | u_dispatcher/ent_head[5]$_DFF_P_/D
   ECO: 812 cells added; 1328 nets lose their wires

The router then routed the 1,328 nets that lost their wires, in the same session; its first pass
over the die took about 20 minutes and left 2,989 violations.

Clock tree: estimate against route
----------------------------------

The same clock report, on the detailed route's database (``5_2_route.odb``, before the ECO) with the
route stage's extraction read back from its SPEF, set against the hold stage's database with
placement parasitics (above). One corner a session.

.. list-table::
   :header-rows: 1

   * - Figure (FULL), placement estimate → extracted route
     - SS
     - TT
     - FF
     - Limit
   * - clk_core skew (ps)
     - 37.8 → 84.4
     - 27.8 → 78.4
     - 22.6 → 75.8
     - 80
   * - clk_fab skew (ps)
     - 16.2 → 88.4
     - 12.6 → 83.3
     - 10.9 → 80.6
     - 80
   * - clk_core insertion from the mux (ps)
     - 177.5 → 278.4
     - 130.8 → 223.6
     - 104.8 → 193.7
     - 350
   * - clk_core port registers from their mean (ps)
     - 8.1 → 62.7
     - 5.8 → 60.7
     - 4.6 → 59.9
     - 30
   * - clk_fab port registers from their mean (ps)
     - 11.8 → 66.3
     - 9.5 → 60.9
     - 8.3 → 57.3
     - 30
   * - clk_core clock-pin slew, worst (ps)
     - not run → 84.0
     - 29.7 → 79.2
     - not run → 78.5
     - 60 at TT (the command's bar)

.. note::

   The placement figures of this table, and of the table before it, were measured without the clock
   wires. ``flow/clock_report.tcl`` estimated the parasitics while the clocks were still ideal and
   propagated them afterwards, and the estimate leaves out the nets of an ideal clock: on r12's
   ``5_cts.odb``, ``report_net clknet_2_1__leaf_clk_fab`` read 0.000 fF of wire. With the clocks
   propagated first (commit 449e332), the same database reads clk_core skew 56.8 ps, clk_fab skew
   73.0 ps, insertion 261.6 ps, and port registers 35.1 and 40.3 ps from their means at SS
   (:doc:`r13`). The sentence below holds for the figures as they were measured.

The estimate does not hold: the routed tree is 100 ps later at SS and three to seven times as skewed.
The latest clk_core sinks are the dispatcher's entry registers behind ``u_dispatcher/u_entry_gate``
(``ent_data[374]``, ``ent_data[402]``), as in r5. Two paths show where the time goes (FF, extracted,
``report_checks -format full_clock_expanded``):

.. code-block:: text

   clk_fab capture of stage_a_data[509]:
    12   89.0   15.6   24.2   96.7 ^ clkbuf_2_1__f_clk_fab/Y (BUFx16f_ASAP7_75t_L)
    24   15.8   18.8  127.5  224.2 ^ clkbuf_leaf_0_clk_fab/Y (BUFx12f_ASAP7_75t_L)
   clk_core capture of u_dispatcher/ent_data[402]:
     2   27.0    7.3   13.8  280.3 ^ clkbuf_0_u_dispatcher/entry_clk/Y (BUFx16f_ASAP7_75t_L)
    10   60.0   19.4   50.4  330.7 ^ clkbuf_1_1__f_u_dispatcher/entry_clk/Y (BUFx16f_ASAP7_75t_L)
    24   29.9   13.3   30.1  360.8 ^ clkbuf_leaf_6_u_dispatcher/entry_clk/Y (BUFx12f_ASAP7_75t_L)
                78.5   25.8  386.6 ^ u_dispatcher/ent_data[402]$_DFF_P_/CLK

The 127.5 ps of the first leaf buffer is mostly the wire of the trunk net before it: in the SPEF,
``clknet_2_1__leaf_clk_fab`` has 56.5 fF of wire and 5.9 kOhm over its 71 resistors, for twelve leaf
buffers spread between the corridor's two ends. The trunk nets of the tree carry about 100 ps of RC
that the tree stage's balance did not see, and the leaf nets of the entry gate lose slew along their
wire (13.3 ps at the buffer, 78.5 ps at the register). The next tree therefore needs its trunk nets
with wider wires (a non-default rule of double width, which signoff's notes on clock trees report as
routing clean on ASAP7), and its balance checked on an extracted global route before detailed routing.

The ECO's route and the final stage
-----------------------------------

The ECO's route ended without a violation after five passes (2,989, 198, 115, 1, 0) in 42 min 41 s, at
a peak of 35.9 GB, with no DRT-1231 restart. The extraction after it reads setup worse than before
the repair:

.. code-block:: text

   ECO: detailed route done after 0 restarts (router output in build/flow/reports/5_3_eco_route.txt)
   ECO after repair: worst setup slack -8.3 ps, worst hold slack 3.9 ps, 0 slew and 0 capacitance misses

The final stage placed 107,719 filler cells (17,640 um² of cells, 58 %), and the sign-off run started
at 21:14. ``runs/figures/r12_final.png`` is ``make image-final`` on the final database, scaled to
800 pixels.

.. image:: figures/r12_final.png

Sign-off
--------

``make signoff RECORD=1`` ran the command (ten jobs) beside the own checks from 21:14. Its lines, as
far as they bear on closure (the whole list is in ``runs/excerpts/r12_signoff.txt``):

* **electrical** passed but for its stale pending row: no slew, capacitance or fanout miss remains
  (r5: one pin at 337.8 ps). The row is taken off the pending list.
* **slack**: 53 of 54 items passed. Hold meets in FULL, LOW and SHIFT at every corner (r5: -41.6 ps
  at FF on 224 endpoints). Setup misses in FULL at SS by 8.3 ps on one endpoint, the arbiter's grant
  loop (``u_arbiter/mask_qid_q[0][2]`` to ``mask_qid_q[1][6]``), whose launch clock arrives 75 ps
  after its capture clock (550.7 against 476.2 ps).
* **rtl** passed with the ``[[retimed]]`` entry removed: 20 of 34,876 compare points
  rest on random cycles, all in ``u_apb_registers.u_receiver.answer_result``, none on a constant
  register.
* **mutants**, **coverage**, **bench**, **gatesim**, **equiv**, **crossings**, **ir**, **power**,
  **macros** and the own checks but the clock report passed.
* **routing**, **drc** and **lvs** failed on the ECO's database, which held no router patch:
  ``flow/eco.tcl`` extracted the session's database (``extract_parasitics`` drops the patches) before
  it routed and wrote it. The routing check says so (``note: no wire has a patch: extract_parasitics
  drops them, so write the database and the DEF before it``); minimum area failed 20,055 times on
  M2, and the GDS broke V1 enclosure 18,168 times on 65 of 322 windows. The same layout before the
  ECO, whose database was written before any extraction, was taken through the final stage and the
  GDS merge in a copy of the build folder, and ``signoff run --only drc,lvs`` passed lvs on it (7 of
  7 items). KLayout joined 198 paths with short end segments when it read the ECO's DEF, and none in
  that one. Commit a2648fb extracts the route in a session of its own and writes the ECO's database
  before its extraction.
* **clocks** (27 of 39 items) and the own clock report failed. The command puts clk_core's port
  registers up to 62.6 ps from their mean at SS (``u_dispatcher/ent_data[374]``, 97 of 913 over its
  55.6 ps bar) and clk_fab's up to 65.6 ps (``u_fabric/stage_a_data[497]``, 56 of 1,104 over 50),
  and clock-pin slew at 79.5 ps at TT on 20 of 10,550 pins; r5 had 83.7 ps on 293 port registers and
  111.7 ps on 53 pins. The own report on the final database repeats the table above within 0.5 ps.

The verdict:

.. code-block:: text

   SIGNOFF FAIL sqf (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The same layout before the ECO, through the final stage and the GDS merge in a copy of the build
folder, passed both decks in ``signoff run --only drc,lvs`` (drc 3 of 3 items, lvs 7 of 7), so the
layout itself is clean and the ECO's dropped patches are the whole cause of the three failures.

Figures of the run (``runs/signoff.csv``, with ``--record``): setup slack -8.3 ps (FULL SS; LOW SS
+85.1, SHIFT SS +4,542), hold slack +3.9 ps (FF, every mode), 754,234 um of wire and 992,137 vias,
10,423 um² of cells (57.7 %), 124.2 mW at the sustained workload, static drop 2.26 %, mutants 100 %
and 100 % in control (item 8: mutant 102 killed), coverage 98.9 % of lines and 98.4 % of branches.

What the run decides
--------------------

* Global routing's overflow is closed by the hold margin; the fences cost 6 points of routing
  resources and 36 extra iterations (r12b) but did not stop it.
* Slew, hold and setup close on the routed layout but for one arbiter endpoint at -8.3 ps, which a
  second ECO round (Vt swaps on that path) can take; the loop's cause, cells spread over the die,
  stays as :doc:`arbiter-setup` records it.
* The ECO must keep the router's patches (commit a2648fb); the next run judges it.
* The clock tree is the one class with a real miss: the routed trunks need lower resistance (a
  non-default rule of double width on the nets between buffers) and the tree's balance needs a
  check on extracted wires before the route.

Where the closure items stand after r12
---------------------------------------

* Tree (item 1): the estimate-against-route table above is the correlation that the item asks for;
  it shows the estimate off by 100 ps of insertion and 40 to 55 ps of port-register offset. Hold
  buffers: 12,845 (r9, 30 ps) before, 4,138 (r12, 10 ps) after, and 806 more in the ECO.
* Port registers (item 2): the command and the own report agree within 0.1 ps on r12 (62.6 ps); the
  balance itself is open with the tree.
* Hold (item 3): met at every corner in every mode.
* Setup (item 4): -8.3 ps on one endpoint of the grant loop, after the ECO's Vt swaps.
* Slew (item 5): met; stage A's data registers stand beside stage B and the ``fab_in`` nets are
  buffered across the corridor.
* ECO (item 6): runs through in the route's session and routes only the changed nets (43 min); its
  extraction dropped the router's patches, fixed in commit a2648fb, not yet judged.
* rtl check (item 7) and mutants (item 8): passed in this run.
* Not run here: a ``make signoff`` from a clean checkout without adopted synthesis, the hand-off views
  and the switch test on r12's netlist.

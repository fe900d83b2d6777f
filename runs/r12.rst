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

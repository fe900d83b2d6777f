r1: placed design after the RTL path fixes
==========================================

Commit 392ee64, ``SLOTS`` = 32, ``make place timing`` with four threads, 24 minutes in all.

.. image:: figures/placed.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r0
     - r1
   * - cells after synthesis
     - 70,432 (``SLOTS`` 64)
     - 71,248 (``SLOTS`` 32)
   * - standard cells after placement
     - not counted
     - 73,751 (SLVT 0 %, LVT 63,159, RVT 10,592)
   * - flip-flops, all scanned
     - 11,332
     - 10,541
   * - die
     - not recorded
     - 223.13 x 139.86 um (1.60:1)
   * - utilization (cells and macros over the core)
     - 53 %
     - 55 % after repair (52 % at the floorplan)
   * - FULL setup WNS before timing repair
     - -609 ps
     - not recorded
   * - FULL setup WNS after repair
     - -45 ps (repair's own figure)
     - +10 ps (``flow/timing.tcl``)
   * - LOW setup WNS
     - not run
     - +155 ps

The worst FULL path is inside the arbiter: the plan mask through the weighted round robin into the
grant register, 20 levels at +10 ps. The next are the completion, planner, tags and dispatcher at about
+160 ps each (``runs/excerpts/r1_timing_full.txt``):

.. code-block:: text

   setup worst slack 10.0 ps, TNS 0.0 ps
   u_arbiter      10.0  20  u_arbiter/mask_qid_q[1][4] -> u_arbiter/grant_qid[6]
   u_completion  163.5  14  u_completion/beat_tag[2] -> u_completion/buffer_write_row[6]
   u_dispatcher  159.5  11  u_dispatcher/missed -> u_dispatcher/read_stage1[10]
   u_planner     158.7  11  u_queue_state/g_bank[2].u_bank/plan_empty -> u_planner/rd_addr[20]
   u_tags        162.0  11  u_completion/beat_tag[2] -> u_tags/first_valid

Not checked in this run: hold (no clock tree yet), routing congestion, DRC, and the fast corner. The
placement reached 55 % of the core, three points over the floorplan's 52 %, from repair buffers.

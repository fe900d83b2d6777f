Repair time and the placed flow
===============================

The first placements of the whole block spent 26 minutes in global placement and over eight minutes in
each ``repair_design``, which made ``make ci-flow`` far slower than CI's 20 minutes. These runs found
the cause, kept the placement that closes timing, and measured global routing on the result. All used
four threads on a shared machine; the figures are at SS with placement parasitics unless a line says
otherwise, and rest on the typical-only macro views, so they are estimates.

Cause
-----

A ``repair_design`` after plain global placement took 503 s. Its progress ran at about 1,000 nets a
second and then fell to 1,000 nets in four minutes once it reached the nets around the registers:

.. code-block:: text

   06:45:49     66000 |     +1.0% |     149 |     796 |           300 |     16569
   06:47:46     74000 |     +1.3% |     186 |     965 |           340 |      8569
   06:51:54     75000 |     +1.6% |     272 |    1159 |           428 |      7569

A profile put the time in the timer's reduction of net parasitics (``ReduceToPi::reducePiDfs`` and
``ReduceToPiElmore::reduceElmoreDfs``). Resizing a register changes a load of clk_core, which has no
tree before CTS and 9,500 pins, and the timer then computes that whole net's delays again.

Fix
---

``flow/load.tcl`` now keeps every register, latch and clock gate out of resizing until the clock tree
exists. Repair still buffers their outputs.

.. list-table::
   :header-rows: 1

   * - ``repair_design`` after plain global placement
     - Time
     - Buffers inserted
   * - registers resizable
     - 503 s
     - 2,301
   * - registers kept
     - 35 s
     - 3,693

Placement choice
----------------

With the fix, plain global placement, ``repair_design`` and ``repair_timing`` took 36 s, 35 s and
712 s and ended at WNS -55.7 ps, TNS -6,354 ps in FULL. Global placement driven by timing and
routability took about 20 minutes, because it still runs the resizer inside it, and then needed no
timing repair. The flow keeps the slower placement, because only it closes FULL.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Placement and repair time
     - FULL WNS
     - FULL TNS
   * - plain, then repair
     - 13 min
     - -55.7 ps
     - -6,354 ps
   * - timing and routability driven
     - 21 min
     - +26.4 ps
     - 0

Result
------

The placed design of this run (RTL between commits 392ee64 and 9bf61ec,
``SLOTS`` = 32) has 70,773 cells after synthesis, a core of 221.18 x 138.24 um with a 48.2 um corridor,
55.8 % utilization, 10,592 RVT, 62,930 LVT and no SLVT cells, and 13 chains of 1,150 (eight), 554,
552, 209, 12 and 14 flip-flops. ``tests/check_floorplan.tcl`` passes on it and fails on
``tests/cases/bad_floorplan.tcl`` with six findings. ``flow/ci_checks.tcl`` passes in all three modes,
and ``signoff run --early`` on its global placement ends SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passed.

.. list-table::
   :header-rows: 1

   * - Unit
     - FULL slack (ps)
     - Levels
     - Worst path
   * - arbiter
     - +26.4
     - 19
     - ``mask_qid_q[1][3]`` to ``mask_qid_q[1][6]``
   * - tags
     - +61.2
     - 14
     - ``u_completion/beat_tag[1]`` to ``second_tag[1]``
   * - completion
     - +134.2
     - 14
     - ``beat_tag[1]`` to ``buffer_write_row[6]``
   * - dispatcher
     - +194.1
     - 13
     - ``walk_row[2]`` to ``record_high[69]``
   * - planner
     - +200.9
     - 12
     - ``u_tags/take_previous`` to ``rd_func[5]``
   * - coalescer
     - +216.6
     - 12
     - ``drain_qid[0]`` to ``coalescer_count[6]``
   * - queue state
     - +248.4
     - 11
     - ``compute_tail[14]`` to ``event_set``

LOW has +195.1 ps, set by the fabric input ports. Global routing of the placed design, with clk_core
still unbuffered, found no overflow (34 % of the resources, M7 at 6 %) in 465 s, and with its
parasitics FULL reads WNS -7.3 ps and TNS -12.3 ps.

Not run: the clock tree, hold, the fast corner, detailed routing and SHIFT timing in OpenROAD, which
passes no clock edge through a clock gate whose test enable is held high.

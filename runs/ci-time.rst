CI time
=======

CI runs the README's test command, ``make ci``, which starts its two parts side by side. The signoff
part (``make ci-signoff``: lock, design, bench, coverage and mutants) has four jobs. The flow part
(``make ci-flow ci-check-bad-case``) has eleven threads for the stages through global placement, which
is the flow's own timing- and routability-driven placement. After that, ``signoff run --early`` starts
with seven jobs, and the three modes of ``flow/ci_checks.tcl``, the floorplan check and its bad case
run beside it on one thread each, at most four at a time. The two parts together use at most 15
threads.

The first whole run took 65 minutes, against the 20-minute aim. The chain is the flow part's
synthesis, floorplan, scan, global placement and early run, and the early run and global placement
were then timed step by step to find what can be cut without changing what CI checks.

Whole run at commit 4aa419f
---------------------------

A clean ``git clone /work/main /tmp/ci-clone`` at commit 4aa419f ran
``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`` from 08:49:41 to 09:54:49 UTC, with the early run
at six jobs and make at six jobs in the flow part:

.. code-block:: text

   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 65 min
   ci: passed
   elapsed 3907.15 s, max rss 1467804 kB

Other work ran on the machine throughout, with a load average between 12 and 24 on its 15 cores, so
every step ran slower than on a quiet machine. Both parts report lock as N/A, because a clone in
``/tmp`` has no lock folder beside it. The early run ended SIGNOFF PARTIAL with
placement, exceptions, constrained and sdc passed, and the signoff part with design, bench, coverage
and mutants passed (mutants 100 and 102 survive, as in r5).

Before that run, ``.ci/run`` ran the two parts one after the other, and the checks and the early run
one after the other. Nothing that CI must run was dropped when they went side by side. The separate
``signoff lock`` command went, because ``signoff run --only lock,...`` makes the same comparison.
``.ci/run`` also installs ``g++`` (the bench's Verilator builds) and ``time`` (ORFS synthesis) from
Debian, and the bad case of the floorplan check also fails when the check stops without a finding.

.. list-table::
   :header-rows: 1

   * - Step (minutes)
     - Before: the flow part in ``/var/cache/sqf-ci3`` (two threads), then the signoff part in ``/var/cache/sqf-ci4``
     - This run, side by side
   * - synthesis
     - 5.9
     - 11.8
   * - floorplan
     - 2.2
     - 3.0
   * - scan
     - 1.4
     - 3.2
   * - global placement
     - 25.1
     - 33.4
   * - checks in three modes, floorplan check, bad case
     - 4.2
     - 1.7, beside the early run
   * - ``signoff run --early``
     - 17.6 (two jobs)
     - 13.6 (six jobs)
   * - signoff part
     - 8.0
     - 13.8, beside the flow part
   * - whole
     - about 64, one after the other
     - 65.1

With the parts side by side, the wall time is the flow part's chain alone: synthesis, floorplan, scan,
global placement and the early run. On a quiet machine, with the before column's step times, that
chain comes to about 48 minutes. This is an estimate and was not measured.

Up to commit a65c058 the CI commands did not change after 4aa419f, apart from the check of the stage
inputs that commit f179302 adds, which takes well under a second. Later commits change the design and
the flow scripts, and this run does not time them. A first try, at commit e59db3d, stopped in the scan
stage (``[ERROR GPL-0304] RePlAce diverged at initial iteration``) in the fence regions
``fabric_stage_a`` and ``fabric_stage_b``, which that commit's floorplan makes into groups while scan
rebuilt their flip-flops outside them. Commit 4ac8b53 keeps the rebuilt flip-flops in their groups,
and the scan stage passed at commit 68692d2 with two threads. The first try gives no CI time.

Step times at commit a65c058
----------------------------

A clean clone of commit a65c058 in ``/var/cache/ci-work/base`` ran each step of the flow part alone, at
a pinned thread count, between 10:19 and 11:23 UTC. A flow run of four threads and other work ran
on the machine beside it, with a load average between 3 and 7 on its 15 cores. The session had at most
six threads, so the stages ran at one or two threads rather than CI's eleven, and each early run was
held to three cores with ``taskset``. The commits after a65c058 up to 350534d change no command of
the CI stages.

.. list-table::
   :header-rows: 1

   * - Step (minutes)
     - Whole run at 4aa419f, side by side
     - Alone at a65c058
     - Threads or jobs at a65c058
   * - synthesis
     - 11.8
     - 5.2
     - one thread, beside the signoff part
   * - floorplan
     - 3.0
     - 1.6
     - two threads
   * - scan
     - 3.2
     - 1.2
     - two threads
   * - global placement
     - 33.4
     - 19.2
     - two threads
   * - checks in three modes, floorplan check, bad case
     - 1.7, beside the early run
     - 3.0, beside the early run
     - one thread each, on three cores
   * - ``signoff run --early``, six jobs
     - 13.6
     - 13.5
     - three cores
   * - ``signoff run --early``, seven jobs
     - not run
     - 9.5 alone, 11.6 with the checks beside
     - three cores
   * - signoff part
     - 13.8, beside the flow part
     - 7.0
     - four jobs
   * - whole
     - 65.1
     - about 37 with seven jobs, about 41 with six (estimates)
     -

In the signoff part, design took 12 s, bench 214 s, coverage 216 s and mutants 418 s, side by side,
and all four passed. Synthesis spent 196 s of its 294 s of Yosys in one ABC run. Every check of the
flow part passed on the flow's placement, and the early run ended SIGNOFF PARTIAL with placement,
constrained, exceptions and sdc passed.

The whole figures add the chain's steps: synthesis, floorplan, scan, global placement and the early
run. They are estimates for a machine loaded like this one, because no whole ``.ci/run`` was timed at
a65c058. Global placement gains little from threads (four threads in r5 took 23 minutes, two in ci3
25 and eleven in the 4aa419f run 33 under a heavier load), so the two-thread figure should stand for
CI's eleven.

Early run
---------

The early run first runs a timing session for every mode and corner, and then audits the constraints
of each mode in one OpenROAD session at SS. With six jobs the FULL and LOW audits started together, and the SHIFT
audit, by far the longest, only when the LOW audit had ended. With seven jobs all three start
together, which saves the two to two and a half minutes of the other audits. With two jobs, on the
plain placement below, they ran one after another (2.6, 2.5 and 10.5 min, 18.2 min in all). The
figures in the table come from the flow's placement at a65c058, on three cores.

.. list-table::
   :header-rows: 1

   * - Early run
     - Audits started after (min)
     - SHIFT audit (min)
     - Whole (min)
   * - six jobs
     - 1.7 (FULL, LOW), 4.0 (SHIFT)
     - 9.5
     - 13.5
   * - seven jobs
     - 1.5
     - 7.8
     - 9.5
   * - seven jobs, in ``make -j 5 ci-flow ci-check-bad-case``
     - 2.9
     - 8.6
     - 11.6

``make ci`` now gives the early run seven jobs. The flow part's make runs with five jobs, so that at
most four checks run beside the early run and the part stays within its eleven threads, and
``ci-flow`` lists the early run first, so that it starts as soon as global placement ends. In the
make run above, the three modes, the floorplan check and the bad case had all passed 3.0 min after
the start, long before the SHIFT audit ended.

Global placement without its drive
----------------------------------

CI checks structure, not timing closure, so a global placement without ``-timing_driven`` and
``-routability_driven`` looked like a way to save most of the stage's time. Four settings of the
``global_placement`` line in ``flow/global.tcl`` were run on the same scan database at two threads.
The time covers the whole script, from the port buffers to detailed placement.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time (min)
     - Floorplan check
     - Utilization
     - SLVT cells
   * - timing and routability driven (the flow)
     - 19.2
     - passed
     - 56.1 %
     - 0
   * - timing driven only
     - 15.0
     - passed
     - 55.9 %
     - 0
   * - routability driven only
     - 3.9
     - failed on chains 7 and 9
     - 58.0 %
     - 281
   * - neither
     - 1.8
     - failed on chains 7 and 9
     - 57.8 %
     - 245

On the plain placement the three modes of ``flow/ci_checks.tcl``, the bad case and the early run
passed, but the floorplan check did not:

.. code-block:: text

   Check: chain lengths 1151 1151 1151 1151 1151 1151 1151 1152 554 552 209 12 14
   Check: RVT 10688, LVT 65327, SLVT 245 (0.3 %)
   FAIL: scan chain 7 does not end at scan_out[7]
   FAIL: scan chain 9 does not end at scan_out[9]

The two placements differ in their netlists as well as in their positions. In this OpenROAD (26Q2)
the timing-driven placer keeps the repairs of its two timing-driven iterations (``keep resizer changes
at: 1`` in the log): 2,534 buffers and 582 resized cells in the first, followed by a rebuffering that
removed 6,695 buffers and inserted 3,288, and 302 buffers in the second. After a plain placement,
``repair_design`` puts long-wire repeaters between the last flip-flops of chains 7 and 9 and their
scan output gates. The floorplan check follows at most four cells from a chain's last flip-flop to its
port.

.. list-table::
   :header-rows: 1

   * - Cells from the last flip-flop to the port
     - Chain 7
     - Chain 9
   * - the flow's placement
     - BUFx2, AND2x2, BUFx2
     - BUFx2, BUFx2, AND2x2, BUFx2
   * - plain placement
     - three BUFx4f, AND2x2, BUFx2
     - five BUFx4f, AND2x2, BUFx2

Note that chain 9 of the flow's placement uses all four cells that the check allows, so a small change
in repair can make the check fail there too.

CI therefore keeps the flow's placement. A plain placement would make CI fail on a design that the
flow places correctly, and it would show utilization and SLVT figures that the flow never makes.
Timing-driven placement alone passed here, but it would save only about four minutes, and CI would
then no longer run the placement that ``make signoff`` runs, so a change that breaks or slows its
routability phase would show only there.

What is still over the aim
--------------------------

* Global placement spends about 13 of its 19 minutes in its two timing-driven iterations (15.0 min
  with them and without routability, against 1.8 without either), which repair the netlist as they
  go. Shortening them changes the placement that the flow makes, so that is work on the flow rather
  than on CI.
* The early run's SHIFT audit took 7.8 to 10.5 min in four runs, on one thread. It is the command's
  own work, and it ends the chain.
* Synthesis takes about five minutes, most of it in one ABC run on one thread.

Whole run at cce2c69
--------------------

A clean clone of commit cce2c69 in ``/var/cache/ci-final`` ran ``env -i HOME=$(mktemp -d) PATH=$PATH
bash .ci/run`` from 15:28 to 16:13 UTC on 2026-12-21. One global route of another run used one to two
threads beside it for the whole time. The flow files of cce2c69 differ from a65c058's in the fences
and the stages after placement, which CI does not run past.

.. code-block:: text

   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 45 min
   ci: passed
   elapsed 2709.12 s, max rss 1463528 kB

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - packages and synthesis (one thread for ABC)
     - 6.3
   * - floorplan
     - 2.2
   * - scan
     - 1.9
   * - global placement (eleven threads)
     - 21.6
   * - ``signoff run --early`` (seven jobs), beside the checks
     - 12.7
   * - signoff part beside the flow: design, bench, coverage and mutants (four jobs)
     - the checks' own times add up to 15.9, mutants 9.5

The whole run took 45 minutes, against the estimate of 37 from the step times above and the aim of
20. Global placement took 21.6 minutes at eleven threads against 19.2 at two in the earlier
measurement, so more threads do not shorten it. Both parts passed. lock was N/A in both, as in the earlier run, because
a clone in another folder has no locked file beside it to compare with. The early
run ended SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passed.

Commit 8e21859
--------------

A whole ``.ci/run`` on a clean clone of commit 8e21859 (fabric without fences), run as
``env -i HOME=$(mktemp -d) PATH=$PATH FLOW_HOME=/opt/orfs/flow bash .ci/run`` from 22:12 on
2026-12-21 with nothing else running, passed in 2,443 s (``ci: make ci took 40 min``, ``ci: passed``).

Commit f434b4a (release 1.0)
----------------------------

A whole ``.ci/run`` on a clean clone of commit f434b4a, run as ``env -i PATH=$PATH
HOME=/var/cache/ci-home-empty FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE bash
.ci/run`` with an empty HOME from 03:43 on 2026-12-23, with nothing else running, passed in 1,397 s
(``ci: make ci took 23 min``, ``ci: flow part passed``, ``ci: signoff part passed``, ``ci:
passed``). Both early and signoff parts ended SIGNOFF PARTIAL, as they must with ``--only`` and
``--early``; lock was N/A, since a clone in another folder has no locked file beside it. The
floorplan check's bad case printed its seven FAIL lines and the run passed it; ``doc/figures.py``
stopped on its bad case. The aim of 20 minutes is missed by about 3 minutes.

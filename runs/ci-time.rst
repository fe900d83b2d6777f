CI time
=======

CI runs the README's test command, ``make ci``, which starts its two parts side by side. The signoff
part (``make ci-signoff``: lock, design, bench, coverage and mutants) has four jobs. The flow part
(``make ci-flow`` with the bad cases and the spare report) runs the stages through global placement,
which is the flow's own timing- and routability-driven placement, at two threads. As soon as the scan
stage has written its database, ``signoff run --early`` starts on it with nine jobs and runs beside
global placement. After global placement the three modes of ``flow/ci_checks.tcl``, the floorplan
check and its bad case, and the spare report with its bad cases run side by side on one thread each.
The two parts together use at most 15 threads. The section on commit d1a8a85 below gives the reasons.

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

Commit d1a8a85
--------------

A whole ``.ci/run`` on a clean clone of 6c2c455, whose CI is that of f434b4a, passed in 1,445 s from
08:01 UTC on 2026-12-23. Other runs shared the machine, with a load average of 0.8 at the start and 5
to 24 during the run. Its logs put most of the chain after the scan stage: global placement took 15.4
minutes at eleven threads, and the early run 4.7 minutes after it. Synthesis took 2.5 minutes, 94 s of
them in Yosys's one ABC run, and floorplan and scan 1.5 minutes together. The signoff part had ended
after 3.5 minutes.

Global placement
~~~~~~~~~~~~~~~~

``flow/global.tcl`` was run again on the same scan database, with each line of its output timed. At
four threads, beside the whole run, it took 13.4 minutes, and 8.5 of them went to the rebuffering of
its first timing-driven iteration, which works on one thread:

.. code-block:: text

   08:09:13.251    Iter   |    Area   | Removed | Inserted |   Pins
   08:09:13.261         0 |     +0.0% |       0 |        0 |     69852
   08:13:20.266     34500 |     -0.8% |    2310 |      585 |     35352
   08:17:44.216     final |     -3.0% |    6697 |     3796 |         0

The routability iterations took 2.5 minutes and the rest of the script 2.4. Every run in the table
wrote a ``4_1_global.odb`` byte-identical to r17's (four threads) and to the whole run's (eleven
threads). Floorplan and scan also wrote byte-identical databases at one and two threads, in 47 s and
32 to 35 s, against 54 s and 36 s at eleven in the whole run.

.. list-table::
   :header-rows: 1

   * - Threads
     - Started (UTC)
     - Load average
     - Rebuffering (min)
     - Whole stage (min)
   * - 11, in the whole run
     - 08:05
     - 5 to 24
     - not timed
     - 15.4
   * - 4, beside the whole run
     - 08:08
     - 6 to 24
     - 8.5
     - 13.4
   * - 1 and 2, side by side
     - 08:34
     - 5 to 10
     - 5.3 and 5.8
     - 10.2 and 10.0
   * - 1 and 3, side by side
     - 08:49
     - 4 to 10
     - 5.0 and 5.4
     - 9.9 and 9.6

The figures mix the thread count with the load, but more threads gave no gain in any of them. CI now
runs the flow's stages at two threads, which leaves the cores to the early run and to other work.

Early run beside global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early run spends nearly all its time in the SHIFT audit on one thread (5.7 of 6.3 minutes at
f434b4a), and it could only start when global placement had ended. Global placement changes the
netlist only by port buffers, by the buffers that its repair inserts and removes, and by resized
gates. Registers, clock gates, ports and clocks stay as the scan stage left them. The early run judges the constraints against that netlist
with ideal clocks and no parasitics, and it accepts a database from the floorplan on. On the scan
stage's database, whose cells the scan stage places to order the chains, it gave the same status and
text on all 63 items and the same figures as on the globally placed database, at 6c2c455 and again at
43040b9 with the spare cells:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
           note: only taps were judged, by the rows and by the 71625 of 72128 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  constrained  26 of 26 items passed, 372 s
   PASS  sdc          32 of 32 items passed, 374 s
   figures: timed_endpoints=70923 exceptions=28 excepted_endpoints=3400 max_delays_ns=14.333

The early run therefore reads ``3_scan.odb`` and starts when the scan stage ends, beside global
placement. Its nine jobs start its nine timing sessions at once, since its audits wait for the last
session, which with seven jobs started 14 s after the others. The globally placed database is still
held to the three modes of ``flow/ci_checks.tcl`` (every constraint matches an object in every mode,
no unconstrained endpoint in FULL and LOW, macros and supplies), to the floorplan and scan check with
its bad case, and to the spare report with its bad cases. Two things are now judged on the scan
database alone:

* The tap rule is judged on the scan stage's placement, where 503 of the 72,128 cells lie off a row,
  rather than on the legalized placement.
* The audits read the netlist before global placement's buffers and resizing. A constraint on an
  object that the repair removes still fails the mode checks, but a change to global placement that
  altered the timing graph in another way would show only in ``make signoff``.

Spare report
~~~~~~~~~~~~

At 43040b9 the spare report joined CI. ``ci-spares`` runs ``flow/spare_report.tcl`` six times, one
after another: on the floorplan and the globally placed databases for the report, then on the
floorplan database again and on the three bad cases. A whole ``.ci/run`` on a clean clone of 43040b9
with the thread and job counts above, but with the early run still after global placement, ran from
08:59 to 10:00 UTC with a load average of 2 to 19:

.. code-block:: text

   spare report fails on spare_reach: FAIL: u_queue_state: 2 clusters within reach, under 5
   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 60 min
   ci: passed

The flow part had passed its early run after 20.0 minutes. Four of the report's sessions then took
10.7 to 11.7 minutes each, and the two bad cases that remove spares took 2 and 42 s. The script walks
the net of every pin of the 1,302 spares twice, for the sink count and for the driver, and the VDD and
VSS nets reach 77,453 pins on the floorplan database. One such walk took 0.15 s in a session of its
own (74 ms to fetch the pins, 78 ms to test them), and 1,302 spares with two supply pins and two walks
each come to about 13 minutes. Commit b6cdedb skips the chain walk on the floorplan database, but that dump
still took 643 s at f62509f's script. Counting each net's inputs and finding its driver once per net
wrote the same dumps byte for byte, of both databases and of the three bad cases, and the same report
and bad-case findings, in 2 s for the floorplan database and 3 s for the globally placed one. That
change is to ``flow/spare_report.tcl``, which ``make signoff`` runs too, and no commit up to f62509f
contains it.

Whole runs
~~~~~~~~~~

Every run below is ``env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT
PYTHON_EXE=$PYTHON_EXE bash .ci/run`` on a clean clone. The first had the change to the spare report
applied to d1a8a85 and ran from 09:33 to 09:50 UTC, while a detailed route of another run held twelve
threads, with a load average of 12.4 at the start, 16.8 at the end and 12 to 19 between:

.. code-block:: text

   spare report fails on spare_reach: FAIL: u_queue_state: 2 clusters within reach, under 5
   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 16 min
   ci: passed

It took 1,013 s. The newest commits, with the spare report as committed, ran later: d1a8a85 from 09:52
to 10:54 (3,765 s, load 3 to 19) and f5d3aa1 from 12:38 to 13:36 (3,486 s, load 1 to 7). The last
run, on f62509f, the newest commit, went from 14:52:04 to 16:01:24 UTC with a load average of 1.1 at
the start, 1.0 at the end and 1.0 to 5.8 between, and passed in 4,160 s:

.. code-block:: text

   spare report fails on spare_moved: FAIL: spare_0_10_NAND2xp5_0: NAND2xp5_ASAP7_75t_L MX at (106.542, 9.45), was NAND2xp5_ASAP7_75t_L MX at (106.434, 9.45)
   spare report fails on spare_removed: FAIL: the database has no spare cells
   spare report fails on spare_reach: FAIL: u_queue_state: 2 clusters within reach, under 5
   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 69 min
   ci: passed

Its flow part had passed everything but the spare report after 15.5 minutes. The change to the spare
report, applied to f62509f's script, wrote the same dumps as this run's on all five databases.

In every run the early run ended SIGNOFF PARTIAL with placement, constrained, exceptions and sdc
passed, the signoff part with design, bench, coverage and mutants passed, and lock was N/A in both, as
in every clone. The mode checks passed, the floorplan check failed its bad case with seven FAIL lines,
the spare report failed each of its three bad cases with the finding that the case names, and
``doc/figures.py`` stopped on its bad case.

.. list-table::
   :header-rows: 1

   * - Step (minutes)
     - 6c2c455, CI of f434b4a
     - 43040b9, two threads, nine jobs
     - d1a8a85, spare report changed
     - f62509f
     - 1c90d58
   * - synthesis
     - 2.5
     - 2.3
     - 2.5
     - 2.3
     - 2.5
   * - floorplan and scan
     - 1.5
     - 1.4
     - 1.5
     - 1.5
     - 1.5
   * - global placement
     - 15.4
     - 11.1
     - 12.4
     - 11.2
     - 12.3
   * - ``signoff run --early``
     - 4.7, after global placement
     - 5.1, after global placement
     - 5.2, beside global placement
     - 4.8, beside global placement
     - 4.9, beside global placement
   * - mode checks, floorplan check, bad case
     - 0.6
     - 0.4
     - 0.4
     - 0.5
     - 0.1
   * - spare report and its bad cases
     - none
     - 45.8
     - 0.3
     - 54.0
     - 0.3
   * - signoff part, beside the flow
     - 3.5
     - 2.7
     - 2.9
     - 2.9
     - 3.0
   * - whole
     - 24.1
     - 60.7
     - 16.9
     - 69.3
     - 16.7
   * - load average
     - 1 to 24
     - 2 to 19
     - 12 to 19
     - 1 to 6
     - not sampled

Commit 5f08d13 put the once-per-net walk into ``flow/spare_report.tcl``. A clean clone of commit
1c90d58 in ``/var/cache/ci-clone`` ran the command above from 18:47:28 to 19:04:09 UTC on 2026-12-23
and passed in 1,001 s (16.7 min). Beside it ran run r19's flow at four threads (synthesis to the tree
stage) and, from 18:49 to 19:05, the metal-change trial on r18's database at four threads
(``runs/metal-change-trial.rst``); the load average was not sampled. Its last lines::

   spare report fails on spare_moved: FAIL: spare_0_10_NAND2xp5_0: NAND2xp5_ASAP7_75t_L MX at (106.542, 9.45), was NAND2xp5_ASAP7_75t_L MX at (106.434, 9.45)
   spare report fails on spare_removed: FAIL: the database has no spare cells
   spare report fails on spare_reach: FAIL: u_queue_state: 2 clusters within reach, under 5
   ci: flow part passed
   ci: signoff part passed
   ci: make ci took 16 min
   ci: passed

The step times in the last column come from the clone's log and file times. The spare report's six
sessions took 18 s together.

A clean clone of commit 2e4ea60 ran ``.ci/run`` with an empty HOME from 18:25 to 18:43 UTC on
2026-12-24 and passed in 18 minutes (``ci: make ci took 18 min``). Beside it ran r20's flow at four
threads (synthesis to placement) and ``make switch-test`` with its two bad cases at three. The
signoff part read bench 101 s, coverage 135 s and mutants 330 s; the bench now has the longer
``switch``, ``reset_core,reset_traffic`` and ``single_entry,one_bank`` runs.

Clean clones with an empty HOME passed at commit b5d5d8c in 21 minutes (``ci: make ci took 21 min``,
from 23:50 UTC on 2026-12-24, beside r21's detailed route at twelve threads) and at commit 143d152 in
19 minutes (from 02:50 UTC on 2026-12-25, beside the switch test on r21's netlist and a Verilator
build at three threads each). Both carry the new global placement step, which moves the fabric
registers after global placement; the flow part of CI runs it.
A clean clone of commit 7e054f6, which also buffers the ``test_mode`` port in global placement,
passed in 18 minutes (from 03:29 UTC on 2026-12-25, with no other run on the machine).

A clean clone of commit 6dcbd57, with the clock mux power-up bench and its bad case added to the
flow part, passed in 17 minutes (from 06:57 UTC on 2026-12-25, beside run r22's global placement and
tree stage at eight threads).

A clean clone of commit 3655b29, after run r22, passed in 17 minutes (from 10:08 UTC on 2026-12-25,
with no other run on the machine).

A clean clone of commit a09c74c, with release 1.2's RTL, the three-order power-up bench and its new
bad case, passed in 21 minutes (1,280 s, from 13:37 UTC on 2026-12-25), with run r23's detailed route
and ECO on the machine beside it. A clean clone of commit b8f7f5b, which adds only documents, run
records and the leaves trial's script (outside make) to a09c74c, passed in 18 minutes (1,065 s, from
15:41 UTC), with no other run on the machine.

A clean clone of commit 5a8bb44, which wires the leaves stage into make, passed in 17 minutes (1,012
s, from 17:58 UTC on 2026-12-25) beside run r24's first sign-off run. A clean clone of commit
66a3443, which records run r24 and changes documents and run records against 567c021, passed in 18
minutes (1,062 s, from 20:07 UTC), with no other run on the machine.

Still open
~~~~~~~~~~

* The whole run is within its 20-minute aim since 5f08d13 (16.7 min at 1c90d58, with other runs on
  the machine), but took 21 minutes at a09c74c beside r23's route and 18 at b8f7f5b alone: with the
  power-up bench's three orders and a heavy load beside it, it can go over.
* Global placement is the chain, 10.5 to 12.4 minutes at two threads depending on the load, and its
  first rebuffering takes 5 to 8.5 of them on one thread, in the flow as in CI.
* The early run's tap rule and audits are judged on the scan stage's database, as listed above.

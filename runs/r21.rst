r21: release 1.1 with the clk_fab tree repaired and the fabric at the east end
=============================================================================

Run r21 lays out release 1.1's RTL again, with the tree stage and the global placement changed for
the two faults that r20 left in clk_fab's tree (``runs/r20.rst``). The RTL is the same as r20's
(commit 2e4ea60); the run's commit is e7a6d6a.

What r20's tree did
-------------------

r20's placed database is the same, bit for bit, as this run's first placement of the same netlist
(both ``4_place.odb`` files have the MD5 sum 9f1910ba...), so the trials below ran the tree stage
of the new scripts on r20's placement. Three scripts read the databases: the sinks of each clock
net with their bounding box, the clock tree below ``clk_fab`` net by net with its drivers, and the
clock arrivals of each group of port registers against the clk_core mean (estimated wires, global
routes or the ECO's SPEF). They are trace scripts and are not in the tree.

- clk_fab's registers stood at both ends of the corridor: 78 stage A registers (and the two flops of
  the fabric's reset synchronizer) at x = 1 to 5 um, and the other 1,026 at x = 180 to 217 um. The
  specification's floorplan puts both stages at the east end. The west registers sat at the heads
  of scan chains: ``u_fabric/stage_a_data[13]`` takes its ``SI`` from a ``scan_in`` buffer at the
  south-west pins, and the chains are stitched before placement. r20pre and r20b placed 43 and 44
  there too.
- The tree builder served the west registers through leaf buffers 134 to 142 um from the drivers of
  their tree nets, one of those behind a repair buffer (``wire13458``). Its clustering also made two
  leaves that spanned the corridor: ``clknet_leaf_2_clk_fab`` (24 registers over 190.5 um) and
  ``clknet_leaf_45_clk_fab`` (18 registers at the west end, three at the east end).
- Its long-wire repair put ``wire13457`` on ``clknet_leaf_45_clk_fab`` for the three east registers,
  and the tree stage's lifting step then took that buffer's net as the nearest leaf of the 18 west
  registers. That is the 200 um net of r20's record.
- On clk_core, ``clknet_leaf_210_clk_core_regs`` held 24 registers over 47.8 um, with a spare
  register 32 um from its buffer. The tree stage saw it early and gave it a delay buffer; on the
  global routes it came out late, and ``u_completion/port_data[222]`` on it stood 51.8 ps after the
  port mean (39.6 ps on the ECO's database).

The changes
-----------

- ``flow/cts.tcl`` (commit e7a6d6a): a repair buffer that drives only registers from one of the
  builder's leaves is taken out; a leaf whose registers span over 45 um is cut at its widest gaps
  into groups of at most 40 um, each with a leaf buffer at its centre fed from the nearest tree net
  one level above the leaves; leaf buffers over 90 um from their tree net's driver get a branch of
  their own, with as many buffers as stood on their old path; and the lifting step takes only the
  tree's own buffers as leaves.
- ``flow/global.tcl`` (same commit): after global placement, each fabric register west of the core
  centre is set on an east-end fabric register nearest to it in y and legalised with the repairs.

Trials on r20's placement
-------------------------

Own clock report (``flow/clock_report.tcl``), FULL at SS, on the tree stage's database (wires
estimated) and on the global route's (wires estimated from the global routes). A and B are the
tree stage with the changes to ``flow/cts.tcl`` and r20's placement; A cuts leaves over 60 um, B
over 45 um, as committed.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - r20, global route
     - A, tree stage
     - A, global route
     - B, global route
   * - clk_core skew (80 ps)
     - 82.8 (FAIL)
     - 62.5
     - 75.2
     - 53.5
   * - clk_fab skew (80 ps)
     - 87.0 (FAIL)
     - 22.4
     - 46.4
     - 42.0
   * - clk_core insertion from the mux (350 ps)
     - 361.4 (FAIL)
     - 323.6
     - 345.1
     - 333.8
   * - clk_core port registers from their mean (30 ps)
     - 51.8 (FAIL)
     - 40.2 (FAIL)
     - 37.2 (FAIL)
     - 25.0
   * - clk_fab port registers from their mean (30 ps)
     - 64.9 (FAIL)
     - 12.8
     - 27.4
     - 28.8

The tree stage of A read clk_fab's leaves from 227.5 to 279.3 ps before its leaf balance and 271.5 to
287.0 ps after it; r20's tree stage read 225.0 to 364.7 ps before and up to 421.8 ps after, with
430 ps of slew at the west leaf buffers' inputs. In A, at the tree stage, the entry registers are
aimed 27.8 ps early on purpose (the route offset in ``flow/cts.tcl``), and ``ent_data[70]`` is the
worst port register there. On the global routes, B's port registers by port group stand from
-17.3 to +25.0 ps (``ent_``), -6.9 to +13.8 (``cpl_``) and within 11 ps elsewhere of the clk_core
mean, against -21.3 to +51.8 ps in r20.

Global placement with the fabric at the east end
------------------------------------------------

The global placement stage moved 77 fabric registers from the west half to the east end
(``Fabric: 77 fabric registers moved from the west half to the east end``). The placed database then
has no fabric register west of x = 180 um; the fabric's reset synchronizer (two flops of
``u_clock_reset``) stays at the south-west pins. Setup was met after placement. The trial G ran the
new global placement and tree stage to the global route; its tree and global route are bit for bit
those of the run (same MD5 sums of ``5_1_cts.odb`` and ``5_1_grt.odb``). Own clock report on the
global route, FULL at SS: clk_core skew 76.1 ps, clk_fab 47.2, insertion 337.2, clk_core port
registers 45.8 ps from their mean (FAIL, ``ent_data[409]`` early), clk_fab port registers 18.0. The
entry gate's registers stood 19.2 ps before the clk_core mean there, against 2.0 ps in trial B on
r20's placement, although the tree stage's figures for the gate were the same to 0.1 ps.

The run
-------

``make signoff RECORD=1`` started in a clean checkout at commit e7a6d6a at 23:13 UTC on 2026-12-24
(synthesis to placement had run from an empty build folder at 22:35; those stages' inputs did not
change). Global routing ended with no overflow (959,356 um). The detailed route ended with no
violation (811,797 um) after eight passes. The ECO split two leaf nets for clock-pin slew and read::

   ECO before repair: worst setup slack -40.4 ps, worst hold slack -22.5 ps, 13 slew and 0 capacitance misses
   ECO slew: 31 buffers on nets with a load pin over 290.0 ps at SS
   ECO after repair: worst setup slack 6.0 ps, worst hold slack 2.1 ps, 1 slew and 0 capacitance misses
   ECO: 0 endpoints under 2.0 ps of hold at FF alone

On the routed database before the ECO, the own clock report read clk_core port registers 43.8 ps
from their mean at SS (``ent_data[409]``, early), clk_fab's 17.8 and clk_core skew 69.6. The clock
trim stage (commit b5d5d8c) was written while the route ran, and the make was stopped when the ECO
had ended and started again at its commit. The trim's first version left the scan path into
``u_dispatcher/ent_data[350]/SI`` at -3.4 ps at FF, with no slower flavor on its data path, and the
port hold stage stopped. Commit 6a86f44 gave the trim a session at FF alone that takes back the swaps
that cost hold; it took back three and left 2.1 ps. The make then ran to the end at 6a86f44::

   Clock trim: clk_core round 0, mean 437.8 ps, registers from -43.1 to 25.8 ps, port registers from -43.1 to 24.7 ps
   Clock trim: clk_core round 2, mean 438.5 ps, registers from -23.1 to 25.0 ps, port registers from -19.4 to 13.4 ps
   Clock trim: 40 clock buffer swaps
   Clock trim: 3 swaps taken back; FF alone after, worst hold slack 2.1 ps
   Port hold: 0 swaps; FF alone after, worst hold slack 2.1 ps
   Port hold: setup at SS alone after the swaps, worst slack 6.0 ps

The final database holds 18,023 um² of cells (59 %). The layout picture is
``runs/figures/r21_final.png``.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL sqf (not signed off): 26 passed; failed: gatesim, electrical``
(``runs/excerpts/r21_signoff.txt``). Setup is +6.0 ps and hold +2.1 ps, and slack, clocks (port
skew at every corner included), crossings, equiv, rtl, drc, lvs, routing, ir and mutants pass. The
two failures:

- **electrical.** One pin over the 320 ps slew limit at SS, ``u_clock_reset/u_gate_a/u_icg/SE`` at
  337.7 ps in every mode. The net is the ``test_mode`` port net itself: ``buffer_ports`` leaves an
  input under case analysis unbuffered, so the port's driving cell drives the clock gate at the core
  centre, about 160 um from the pin, and the ECO's slew step does not buffer a net driven by a port.
- **gatesim.** The ``powerup`` run fails on the synthesized and the final netlist with every flop
  started at one: ``pm_low_ack is high while clk_b does not drive clk_core`` at 861 ns. The clock
  mux's handshake registers have no reset of their own, which the specification lists as a power-up
  weakness; with the flops at one, leg A's enable and the acknowledge start high, and clk_core follows
  clk_a while ``pm_low_ack`` is high. The RTL bench starts from zeros and passes. This is a defect of
  the repaired mux (commit 2e4ea60), and a mend changes the RTL.

The mutant check passes at its bars, with one survivor: bit 5 of the arbiter search pointer's next
value stuck at 0 in bank 1, class 2. Commit 2dc8aad, after the run, extends the ``arbiter_rows`` test to
flag 31 of every bank and class; it fails on a hand-made copy of the RTL with that mutation and passes
on the RTL, and the mutant check has not been run on it.

Own checks
----------

All own checks but the clock report pass (``build/checks/summary.txt`` in the excerpt). The clock
report passes FULL and LOW at SS and fails at FF on the clk_core port registers
(``runs/excerpts/r21_clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (limit), own clock report, FULL
     - r20, ECO database, SS
     - r21, final, SS
     - r21, final, FF
   * - clk_core skew (80 ps)
     - 80.0 (FAIL)
     - 54.2
     - 54.9
   * - clk_fab skew (80 ps)
     - 147.9 (FAIL)
     - 65.1
     - 51.1
   * - clk_core insertion from the mux (350 ps)
     - 338.9
     - 322.6
     - 225.2
   * - forwarded clocks, north against south (30 ps)
     - 7.7
     - 2.6
     - 2.3
   * - clk_core port registers from their mean (30 ps)
     - 39.6 (FAIL)
     - 28.8
     - 41.5 (FAIL)
   * - clk_fab port registers from their mean (30 ps)
     - 125.4 (FAIL)
     - 18.2
     - 11.8

The FF miss is the entry registers on long leaf wires: against the clk_core mean they stand up to
30 ps later at FF than at SS (``ent_data[447]``: +11.3 ps at SS, +41.5 at FF), since their wire
delay does not shrink with the cells'. The trim at r21 was timed at SS alone. Commit 67e2a76 times
it at SS and FF together; on r21's ECO database (a trace, not a flow run) it reaches -28.8 to
+13.8 ps at SS and -13.3 to +42.3 ps at FF, because those registers share their branch with
registers at the clock's earliest. The tree stage balances at SS alone; balancing the entry tree at
both corners is not done.

Hand-off and switch test
------------------------

``make handoff`` wrote every view from r21's final database, and the abstract reads back and places
(``LEF READBACK PASS``); its bad case fails. ``signoff run --release`` was not run, because the
sign-off run failed.

``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=netlist`` on r21's hand-off netlist, with
clk_b free-running at 300 ppm and 400 withdrawn requests, passed
(``runs/excerpts/r21_switch_netlist.txt``)::

   SWITCH: switches FULL to LOW 10, LOW to FULL 10, clk_core source changes 20
   SWITCH: requests withdrawn before the acknowledge 261, lowered right after it 139, acknowledges among them 201
   SWITCH: pm_low_req to pm_low_ack at most 13.0 ns rising, 6.6 ns falling, longest clk_core cycle 9.8 ns
   SWITCH: entries checked against the reference model 7008, bench errors 0
   SWITCH: shortest phase clk_core 555 ps, clk_core_north 555 ps, clk_core_south 555 ps, clk_core phases under 555 ps 0
   SWITCH TEST PASS

The netlist runs without delays, as the switch test always has, and from zero-initialised flops.

Not done on r21
---------------

- ``signoff run --release``, because the sign-off run failed.
- A run of the RTL bench from flops at one, to show the power-up fault before the gate level: the
  RTL bench built with ``--x-initial unique`` and run with ``+verilator+rand+reset+1`` stops at 2 ns
  on an assertion of ``sqf_arbiter_bank`` (line 655) before the clock mux is reached, so the fault
  has been seen only in the gate simulations of the sign-off run.
- The fix of the ``test_mode`` slew (a buffer on the port net ahead of the mux) and of the power-up
  fault, both of which need a new layout.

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

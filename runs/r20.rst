r20: release 1.1 with the RTL repairs, the clock mux at the core centre
=======================================================================

Run r20 lays out release 1.1's RTL, the six repairs of the defects found at the ports after release
1.0 together with the spare clusters of r18 and r19. Two trials on the way decided the placement of
the clock mux, and two starts were stopped in the detailed route because of what they or a model
showed.

Trials r20pre and r20b: where the mux stands
--------------------------------------------

r20pre ran commit 74dcc09 (the first handshake mux) from synthesis to the tree stage. Its placed
database put the mux's OR gate at (24.4, 1.6) um and both clock gates beside it, next to the reset
and request synchronizers at the south-west pins. The forwarded clocks' buffers stand at their ports,
x = 110 um on the north and south edges, so the branch from the mux ran 222 um to the north port and
86 um to the south one. That is the cause of r19's 36.0 ps between the forwarded clocks: the flow
assumed the mux midway between the edges and nothing held it there.

Commit 19e13df fixes the two clock gates and the OR gate, FIRM, in the free run of sites nearest the
core centre (109.8 to 112.5 um, 69.66 um) before global placement. r20b reran r20pre's scan database
with that change through the tree stage. The own clock report on the tree databases, estimated wires,
FULL at SS:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - r20pre, mux at the pins
     - r20b, mux at the centre
   * - clk_core skew (80 ps)
     - 76.6
     - 54.4
   * - clk_core insertion from the mux (350 ps)
     - 324.0
     - 320.1
   * - clk_fab skew (80 ps)
     - 53.5
     - 38.4
   * - clk_core port registers from their mean (30 ps)
     - 37.4 (FAIL)
     - 33.6 (FAIL)
   * - clk_fab port registers from their mean (30 ps)
     - 34.1 (FAIL)
     - 10.7

The forwarded clocks read 1.2 and 0.1 ps apart on both, because the estimate leaves the branches'
wire out; only the routed report judges them. Setup and hold were met after the tree stage in both.
The clk_core port registers miss at the tree stage in both; the later stages move them (r19 ended at
26.5 ps from a tree stage that was not measured), so they are judged on the routed database.

First start, commit 19e13df: a tie net across the die
-----------------------------------------------------

The first start of r20 reached the detailed route. Its global route had no overflow (906,386 um) and
met setup after repair (WNS +5.1 ps), but read 800 to 1,066 ps of slew at 22 synchronizer pins against
320 ps, all on one net: a TIELO cell of ``u_clock_reset`` with 24 loads. Hierarchical synthesis kept
each synchronizer's tied-off reset as a gate, and with the mux's synchronizers now at the centre and
the others at the pins, the tie net spanned the die. Commit f0d68a1 removes the unused reset from
``sqf_synchronizer``, so synthesis leaves no tie or gate in it, and the run was stopped.

Second start, commit f0d68a1: the clear of the handshake
--------------------------------------------------------

While the second start was in the detailed route, the Murphi model of the mux (``make mux-model``)
found that the clear of the handshake at a core reset could meet a request in the last clk_b edges of
its 16-edge window and leave both legs on. Commit 2e4ea60 makes the clear a handshake of its own; the
model passes it for up to four request and two reset changes (23,009,889 states), and the run was
stopped and started again from an empty build folder.

The run, commit 2e4ea60
-----------------------

The run started at 18:21 UTC on 2026-12-24 from an empty build folder. Global routing had no overflow
(906,464 um) and met setup after repair; the two slew misses left there (the clock gate's ``SE`` pin at
366.4 ps, on the ``test_mode`` net that now runs to the core centre, and one more at 340.6 ps) were
under the ECO's 290 ps after routing. The detailed route ended with no violation (763,279 um) at
20:00. The ECO then missed (``runs/excerpts/r20_eco.txt``)::

   ECO: clknet_leaf_2_clk_fab, 24 pins up to 184.6 ps at TT, 24 registers over 190.5 um, split
   ECO: net13457, 21 pins up to 125.7 ps at TT, 21 registers over 200.9 um, split
   ECO: 5 leaf nets split for clock-pin slew; 3 leaf nets over 55 ps at TT after
   ECO after the FF hold buffers: worst setup slack -9.8 ps, worst hold slack 2.0 ps, 2 slew and 0 capacitance misses

The port hold stage's session at SS alone then read ``fab_out_data[77]`` at -10.6 ps and stopped the
run at 21:25. Commit 689950a gives that session a round of faster threshold voltages on a missing
path; on r20 it made no swap, because every data cell of the path is already SLVT. The path's own
report shows the cause in the clock: the launching register ``u_fabric/fab_out_data[77]`` is clocked
at 378.6 ps through ``wire13457`` (a BUFx10 that repair put on a clk_fab leaf net, 146.99 ps of slew
at the clock pin), 125 ps after the capturing reference register. The own clock report on the ECO's
database, FULL at SS (``runs/excerpts/r20_clock_report_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - r19, final
     - r20, ECO database
   * - forwarded clocks, north against south (30 ps)
     - 36.0 (FAIL)
     - 7.7
   * - clk_core skew (80 ps)
     - 47.5
     - 80.0 (FAIL)
   * - clk_core insertion from the mux (350 ps)
     - 294.1
     - 338.9
   * - clk_fab skew (80 ps)
     - 63.0
     - 147.9 (FAIL)
   * - clk_core port registers from their mean (30 ps)
     - 26.5
     - 39.6 (FAIL)
   * - clk_fab port registers from their mean (30 ps)
     - 38.0 (FAIL)
     - 125.4 (FAIL)

The mux at the core centre brought the forwarded clocks within 7.7 ps, as intended. clk_fab's tree,
though, has leaf nets that span 190 to 200 um of the corridor, and its port registers fall 125 ps
apart. ``wire13457`` is not in the placed database and is in the tree stage's: the tree builder's
repair of long clock wires put it on ``clknet_leaf_45_clk_fab`` (``RSZ-0047 Found 4 long wires``,
``RSZ-0048 Inserted 7 buffers in 4 nets`` in ``5_1_cts.log``), and the stage's own step that lifts
registers off inner tree nets then moved 18 of stage A's registers (``u_fabric/stage_a_data[...]``)
onto that buffer's output as their nearest leaf (``CTS: ... moved from clknet_leaf_45_clk_fab to the
leaf net13457``). The next run should keep the lifting step to the leaves that the builder made and
keep a leaf net under its clustering diameter. Why the trees of r20b
(clk_fab port registers within 10.7 ps at the tree stage) came out so differently after routing,
was not traced before the session ended. The layout picture of the ECO's database is
``runs/figures/r20_eco.png``.

Not run on r20: the final stage, ``signoff``, the own checks, ``--release``, ``make handoff`` and the
switch test on a netlist. r20 is not signed off, and release 1.1 is not either.

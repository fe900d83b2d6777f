r13: the clock tree balanced on an estimate that has its clock wires
====================================================================

Files of commit 11fe311, whose flow files are those of 9adf9d6, built by ``make signoff RECORD=1``
in a clean clone with an empty build folder, at the pinned thread counts (four, twelve for the
detailed route and its ECO). A first attempt in a copy of r12's build folder was cut off in detailed
routing when its machine restarted; nothing of it is used here. Every stage ran in this run, from
synthesis on.

Why the estimate missed
-----------------------

r12's record set the clock report's placement figures against its route and found them three to seven
times too small. Reading the reports again showed that the figures had no clock wire in them:

* ``flow/clock_report.tcl`` ran ``estimate_parasitics`` while the clocks were ideal and propagated
  them afterwards. The estimate leaves out the nets of an ideal clock. On r12's ``5_cts.odb``,
  ``report_net clknet_2_1__leaf_clk_fab`` read ``Wire capacitance: 0.000`` with that order and
  43.2 fF with the clocks propagated first. The tree stage had the same order before its first
  arrivals (the SRAM re-taps), and the hold stage read its constraints, which pick each clock's
  reference register nearest the mean arrival, before any parasitics existed.
* The same report on r12's global-route database, with the guides read back (``read_guides``), also
  gave the trunk nets no wire, so global routing's estimate could not stand in either.
* ``flow/clock_layers.py`` kept a route segment's first layer after a via, and told leaf nets by
  the word ``leaf`` in their names, which the builder also gives to the trunk nets above the leaf
  buffers. Read again with both fixed, r12's clock wire (20,743 um) lies 31.3 % on M2, 29.7 % on
  M3, 17.2 % on M4, 17.6 % on M5 and 4.0 % on M6; the trunk nets (6,800 um) are on M4 to M6 as set,
  and the leaf nets (13,900 um) are 90 % on M2 and M3.

Commit 449e332 fixed all four. With the clock wires estimated on M2, r12's tree database reads (SS,
FULL):

.. list-table::
   :header-rows: 1

   * - Figure
     - estimate as r12 recorded it
     - estimate with clock wires
     - r12's route
   * - clk_core skew (ps)
     - 37.8
     - 56.8
     - 84.4
   * - clk_fab skew (ps)
     - 16.2
     - 73.0
     - 88.4
   * - clk_core insertion from the mux (ps)
     - 177.5
     - 261.6
     - 278.4
   * - clk_core port registers from their mean (ps)
     - 8.1
     - 35.1
     - 62.7
   * - clk_fab port registers from their mean (ps)
     - 11.8
     - 40.3
     - 66.3

Estimate against route, leaf by leaf
------------------------------------

The register arrivals of r12's routed database (``keep/5_2_route.odb``, extracted in a session of its
own) were set against the M2 estimate on the same database, register by register and leaf net by
leaf net. Against the mean difference of each clock:

.. list-table::
   :header-rows: 1

   * - Registers (clk_core unless named)
     - count
     - route against estimate, mean (ps)
     - sd (ps)
     - range (ps)
   * - register tree
     - 8,406
     - -1.5
     - 5.5
     - -16.3 to +12.3
   * - completion data gate
     - 264
     - -7.7
     - 5.7
     - -16.9 to +2.3
   * - dispatcher entry gate
     - 539
     - +27.8
     - 7.5
     - +16.4 to +55.4
   * - clk_fab, all
     - 1,106
     - 0
     - 16.3
     - -18.9 to +25.7

Almost all of the difference lies above the leaf buffers (trunk sd 8.7 ps for clk_core and 15.6 for
clk_fab; from the leaf buffer to the register, sd 1.3 and 1.4 ps). Estimating the clock wires on
M3, M4 or M5 instead of M2 left the clk_core error at 8.8 to 10.3 ps sd and the clk_fab error at
10.8 to 13.9 ps, so the layer stays M2. The entry gate's registers are the one group that the
estimate misplaces as a whole, by 27.8 ps; the rest is scatter that an estimate-based balance cannot
remove.

Tree trials on r12's placement
------------------------------

Each trial ran ``flow/cts.tcl`` on r12's ``4_place.odb`` at four threads, and the clock report read
its ``5_1_cts.odb`` with the clock wires estimated (SS, FULL). "Predicted spread" adds the entry
gate's 27.8 ps to its registers' estimated arrivals and gives the spread of all clk_core registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core skew
     - clk_fab skew
     - insertion
     - clk_core ports
     - clk_fab ports
     - predicted spread
     - added buffers
   * - r12's tree
     - 57.2
     - 71.7
     - 260.4
     - 35.2
     - 39.9
     - not run
     - 0
   * - diameter 20 um, clock wires buffered at 60 um (449e332)
     - 69.3
     - 108.0
     - 263.3
     - 35.1
     - 41.4
     - not run
     - 22
   * - the same with clusters of 16
     - 67.5
     - 88.6
     - 275.1
     - 30.2
     - 53.8
     - not run
     - not counted
   * - r12's tree, leaves balanced (``ctsleaf``)
     - 57.6
     - 47.3
     - 261.2
     - 25.6
     - 25.0
     - 60.3
     - 333
   * - and the entry gate aimed 27.8 ps early (``ctsleaf2``)
     - 53.4
     - 47.3
     - 270.9
     - 31.5
     - 25.0
     - 32.8
     - 335
   * - and its leaf nets split, SRAMs balanced (``ctsleaf4``, r13)
     - 52.5
     - 47.3
     - 286.7
     - 31.1
     - 25.0
     - 42.6
     - 390 and 22 split buffers

The cluster diameter of 20 um made the same 49 clk_fab and 23 entry leaves as 30 um: the clusters
are bounded by their size of 24, not by the diameter. Buffering wires over 60 um raised clk_fab's
skew to 108 ps, and was dropped. The leaf balance gives each leaf buffer whose registers' mean
arrival is over 6 ps before the 90th percentile of its clock's leaf means one buffer ahead of it a
pass; the percentile is taken before the first pass, since taken afresh it crept up by 8 ps a pass
(1,485 buffers in six passes). In the estimate, the entry gate's registers then sit 31.1 ps before
the mean, as aimed; in the ``ctsleaf4`` report that is the worst clk_core port register.

Splitting the entry gate's 22 leaf nets of more than 12 registers widened the predicted spread from
32.8 to 42.6 ps: the split buffers load the gate's trunk nets, and its latest leaves then stand
above the target that the balance brings the others to. It stays in for the clock-pin slew. r12's
20 clock pins over the command's 60 ps bar at TT were the entry gate's far registers, at the end of
leaf nets up to 28 um long on M2 and M3, and the estimate cannot see that slew (it read at most
44.2 ps at TT on r12's tree), so the split is judged by the route.

How it ran
----------

The run started at 06:06. Synthesis, floorplan and scan took five minutes, and placement ended at
06:25. The tree stage ended at 06:30; its database gives the same clock report as the trial
``ctsleaf4`` above (SS, FULL: clk_core skew 52.5 ps, clk_fab 47.3, insertion 286.7, port
registers 31.1 and 25.0 ps from their means, clock-pin slew 51.1 ps at ``u_completion/
buffer_write_row[2]``), as its files and thread count are the same.

The hold stage, on the estimate with clock wires, started FULL at FF from -60.9 ps on 1,945
endpoints and inserted 4,202 hold buffers (r12: 4,138); SHIFT started from -39.0 ps on 8 endpoints
and took 49 more, for 17,690 um² of cells, 58 % of the core. Global routing ended at 06:38 without
overflow, with 897,404 um of wire and 34.4 % of the resources used; its repair found 45 slew misses
(79 buffers) and setup at -67.4 ps on 5 endpoints, and ended at 0.

Detailed routing started at 06:40 with twelve threads and ended without a violation at 07:46 (39,455
after its first pass, 8,173, 6,787, 298, 15, 6, 2, 2, then 0). On its database, extracted in a
session of its own, ``flow/clock_report.tcl`` read (FULL; SS, then FF):

.. code-block:: text

   PASS clk_core skew (full SS)                          41.7       80
   PASS clk_fab skew (full SS)                           43.3       80
   PASS clk_core insertion from the mux (full SS)       276.4      350
   PASS clk_core port registers from their mean          20.2       30
   PASS clk_fab port registers from their mean           25.9       30
   PASS clk_core skew (full FF)                          29.9       80
   PASS clk_core port registers from their mean          13.1       30
   PASS clk_fab port registers from their mean           12.2       30

Against the tree stage's estimate (52.5, 47.3, 286.7, 31.1 and 25.0 ps at SS) the route now agrees
within 11 ps, where r12's route came out 17 to 28 ps worse than its estimate: the entry gate's
27.8 ps offset and the leaf balance held. The ECO then read setup -8.5 ps and hold -32.4 ps (r12:
-2.1 and -99.3), inserted 9 slew buffers, 32 Vt swaps and 431 hold buffers, and routed the 928
changed nets without a violation in 22 minutes: setup +19.7 ps, hold -4.2 ps with both corners
loaded.

Sign-off of r13 (files of 11fe311): ``SIGNOFF FAIL``, 22 passed. routing, drc and lvs failed only
because their pending rows had nothing left to fail (the patches kept by commit a2648fb); slack was
open on one hold miss, ``cpl_data[206]`` into ``u_completion/port_data[206]`` at -4.0 ps at FF in
FULL and LOW, a clk_core port path that the ECO leaves to the hold stage; clocks were open on
clock-pin slew only, 74.0 ps at TT on 8 of 10,550 pins, all on the completion data gate's leaf
``clknet_leaf_1_u_completion/data_clk`` (24 registers over a 72.7 um box, driver slew 24.9 ps).
Setup met at +19.7 ps at SS.

r13b: the port hold stage on the same layout
--------------------------------------------

Commit 7d7eb10 adds ``flow/port_hold.tcl`` between the ECO and the final views: it times the ECO's
database at FF alone over its extraction, as sign-off does (-4.0 ps against sign-off's -4.019), and
slows the data cells of the 9 paths under 2 ps by threshold voltage, which keeps footprints and
wires. ``make signoff RECORD=1`` in the same clone reran only that stage and those after it:

.. code-block:: text

   Port hold: input170 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_completion/port_data[206]$_DFF_P_/D at 0.8 ps
   Port hold: 4 swaps; FF alone after, worst hold slack 0.6 ps
   Port hold: setup at SS alone after the swaps, worst slack 19.7 ps
   SIGNOFF OPEN sqf (not signed off): 26 passed; open: clocks

Slack, routing, drc, lvs, electrical and the rest pass; hold is +0.6 ps at FF, setup +19.7 ps at SS
(``runs/signoff.csv``). The one open class is the clock-pin slew of the completion data leaf above.
Commit d6ad23e splits every leaf net whose registers span over 45 um (on this placement, the two
completion data leaves of 72.7 and 84.0 um); run r14 judges it from the tree stage on.

.. image:: figures/r13b_final.png
   :alt: r13b's final layout

The picture is r13b's ``final.odb`` drawn by ``flow/image.tcl`` (the recipe of ``make image-final``).

A trial on r13's routed database also showed that ``insert_buffer`` ahead of a leaf buffer on an
extracted trunk net made that leaf 13.1 ps earlier, not later: the edit drops the trunk net's
extracted parasitics. A clock change after routing must therefore be judged after a new extraction,
and none is in the flow.

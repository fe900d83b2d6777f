Integration notes
=================

``sqf`` is a hard block of 222.264 x 139.32 um in ASAP7. It routes its signals on M1 to M7, carries
its supply mesh to M9, and has its pins on all four edges: the PCIe controller's interfaces on the
north edge, the command processor, the completion engine, APB and test on the south edge, and the
buffer fabric's bus from west to east through the corridor. These notes tell you what the chip around
it must provide and what you get from ``make handoff``. The ports themselves are in :doc:`interface`.

The tables under ``.. include::`` are written by ``doc/figures.py`` (``make doc-figures``) from the
hand-off views and the sign-off report of the release run, r24, and each names its run and commit in
its first line. Figures in the text name the run that made them.

Hand-off views
--------------

``make handoff HANDOFF_DB=path/final.odb`` writes these files into ``build/handoff/``. Every timing
view is written in an OpenROAD session of its own, with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Contents
     - Left out
   * - ``sqf.gds``
     - The merged layout of the final database.
     - The SRAM macros are empty cells, because the kit has no layout for them.
   * - ``sqf.v``
     - Functional netlist, flat, with the scan chains stitched.
     - Taps, fillers and decaps (no signal pins). ``sqf_power.v`` keeps them, with the supply
       connections.
   * - ``sqf_scan.def``
     - The 13 scan chains in their routed order (DEF ``SCANCHAINS``, ``ORDERED``), with each chain's
       clock and polarity in a comment.
     - Nothing may be reordered: the chains are stitched and routed.
   * - ``sqf.lef``
     - Abstract: every pin on its edge and layer, VDD and VSS on M9, the block obstructed whole on
       M1 to M7, and on M8 only where its straps are.
     - Antenna data. M9 is free over the block except for the supply pins.
   * - ``sqf.spef``
     - Parasitics of the detailed routing.
     - ASAP7 has one set of extraction rules, so the same SPEF serves every corner.
   * - ``sqf_full.sdc``, ``sqf_low.sdc``, ``sqf_shift.sdc``
     - The constraints of each mode as timed on the layout, every exception with its reason.
     - Port delays are relative to a register clock pin (``-reference_pin``, OpenSTA), chosen at
       the slow corner.
   * - ``sqf_MODE_CORNER.lib``
     - Timing model for FULL, LOW and SHIFT at SS, TT and FF, written from the constraints without
       the outside driving cell and port delays.
     - See below.

The Liberty models carry port arcs only. You must add what they leave out at the chip level:

* The SRAM macros have a typical view only, so every corner's figures that rest on a macro (the
  queue-state and completion paths) are estimates, with the 10 % macro derate of the constraints in
  them.
* The false paths of the SDC are kept, so the scan ports have no arcs in FULL and LOW, and the
  functional ports none in SHIFT. The max-delay bounds are not: the resets and ``pm_low_req`` appear
  with setup arcs against clk_a and clk_b, whose synchronizers they enter, and ``pm_low_ack`` with a
  clock-to-output arc of clk_b. Bound them at the chip level as the block's SDC does.
* clk_core and the forwarded clocks are not generated clocks in a model. The model times every
  clk_core register through the mux from the leg's port clock (clk_a in FULL and SHIFT, clk_b in LOW),
  and ``clk_core_north`` and ``clk_core_south`` appear as clock-to-output arcs of that clock. Define
  them at the chip level as generated clocks on the instance's pins if the neighbours are timed
  against them.
* The LOW model times the core's ports against clk_b, because leg A is cut at its gate. clk_a
  appears in it only at the inputs of leg A's synchronizers. The SHIFT model holds scan_en at the
  flip-flops' own scan enables and lifts the case on ``test_mode``, which therefore has setup and
  hold arcs there. Hold ``test_mode`` static.

The table below sets the FULL model at SS beside the block's own timing, from the routed block with
its SPEF in OpenROAD and the model in OpenSTA, under the same clocks with zero port delays, ideal input
edges and 5 fF on every output (``make handoff-ports``, which writes ``ports_full_ss.txt``). Setup and
hold are slacks in ps against the port's clock with no outside delay, and the output column is the
latest arrival at the pin, clock latency included.

.. include:: generated/ports_full.rst

The sentence under the table gives how far the model is from the block, at SS and, from
``ports_full_ff.txt`` made the same way, at FF. The model is optimistic throughout, for hold the most.
It has a single delay for each arc, which is the likely reason, not a traced one: it cannot carry both
the early and the late 5 % derate of the constraints. Time hold at the chip level with the FF model
and keep the FF margin that the sentence gives. The forwarded clocks' hold figures in the model come from falling-edge arcs of clk_a and are
not usable. Time the neighbours against generated clocks, as above.

Pin map
-------

Positions are measured along the edge from the block's south-west corner. Pins stand two tracks apart
and are 0.2 um deep.

.. include:: generated/pins.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Edge
     - Dir
     - Use
   * - ``clk_a``
     - north
     - in
     - Core PLL, 900 MHz, clk_core's source in FULL. Also the shift clock in SHIFT.
   * - ``clk_b``
     - north
     - in
     - Always-on PLL, 450 MHz, clk_core's source in LOW.
   * - ``clk_fab``
     - north
     - in
     - Buffer fabric, 1.0 GHz, for the fabric pass-through alone.
   * - ``pclk``
     - south
     - in
     - APB, 100 MHz.
   * - ``clk_core_north``
     - north
     - out
     - clk_core for the PCIe controller.
   * - ``clk_core_south``
     - south
     - out
     - clk_core for the command processor and the completion engine.

The forwarded clocks are two matched buffered branches of the clock mux output, ahead of the block's
own tree, so they pause with the block during a clock switch and run on through a core reset. The
block's registers are clocked later than the forwarded pins, so each neighbour must add insertion on
its side until its interface registers are clocked at the block's mean register arrival:

    neighbour insertion = register arrival - forwarded clock arrival

Plan the neighbours' trees on these figures (run r24, ``make forwarded-clock`` on the final
database, runs/forwarded-clock.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Port
     - Insertion the neighbour adds
   * - ``clk_core_north``
     - 160.2 ps
   * - ``clk_core_south``
     - 163.4 ps

Each figure is taken in FULL at SS and counts to the mean arrival of all 9,356 clk_core registers.
Each arrival is the midpoint of the early and the late arrival under the constraints' derates (0.95
early, 1.05 late, on cells and nets), which is how the mean that the port budgets count from is
taken. The register that the hand-off SDC names as the reference pin of the clk_core ports
(``u_dispatcher/record_low[14]``) is clocked within 0.01 ps of that mean at SS, so the
budgets and these figures count from the same point. Take the neighbour's own insertion the same
way, as the midpoint of its early and late delay at SS. The project's clock report
(``make clock-report``) reads the same two figures. In LOW the same tree carries clk_b, so the
insertion is the same.

The table below, written from the hand-off's port tables, gives late arrivals against the reference
register instead. Its insertion rows at SS are 14.7 and 14.9 ps above the figures to plan on,
because a late arrival carries the 1.05 derate (8.3 and 8.5 ps) and takes the upper end of each
pin's capacitance range in the kit's Liberty (6.3 ps). At FF the difference is 7.5 and 7.7 ps
before rounding: the late arrival adds 8.3 and 8.5 ps there, and the reference register, chosen at
SS, is clocked 0.8 ps ahead of the FF mean (run r24, ``make forwarded-clock``). The table's arrivals
leave out the outside driving cell on ``clk_a``, so they are earlier at SS than the block's
constraints give (21.7 ps in r17; not measured on r24); the insertion rows are not affected.

.. include:: generated/forwarded.rst

Port budgets
------------

The budgets are the outside's share of each cycle, counted from the mean clock arrival at the block's
registers, and the minimum outside delay is zero. LOW keeps each share of the period. For an input
the budget is the time from the neighbour's clock edge to the block's pin, for an output the time from
the block's pin to the neighbour's register, setup included. The block keeps the rest of the cycle
less the mode's setup uncertainty (33 ps in FULL, 67 ps in LOW, 30 ps on clk_fab).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Ports
     - Dir
     - FULL
     - LOW
     - Clock
   * - ``db_*``, ``rd_ready``
     - in
     - 450 ps
     - 900 ps
     - clk_core_north
   * - ``db_ready``, ``rd_*``
     - out
     - 450 ps
     - 900 ps
     - clk_core_north
   * - ``cpl_*``
     - in
     - 500 ps
     - 1,000 ps
     - clk_core_north
   * - ``ent_valid``, ``ent_data``, ``ent_qid``
     - out
     - 500 ps
     - 1,000 ps
     - clk_core_south
   * - ``ent_ready``
     - in
     - 500 ps
     - 1,000 ps
     - clk_core_south
   * - ``hd_*``
     - out
     - 610 ps
     - 1,220 ps
     - clk_core_south
   * - ``apb_*``
     - in and out
     - 5.0 ns
     - 5.0 ns
     - pclk
   * - ``fab_in_*``, ``fab_out_*``
     - in, out
     - 500 ps
     - 500 ps
     - clk_fab

The buffer fabric's bus passes in exactly two clk_fab cycles, from ``fab_in_*`` at the west edge to
``fab_out_*`` at the east edge.

ent_ready
~~~~~~~~~

``ent_ready`` is constrained as an input of the entry interface, 500 ps in FULL and 1,000 ps in LOW
against clk_core from the mean register arrival, with a minimum of zero. In the dispatcher it enters
the control registers (``ent_valid``, ``hd_valid``, ``missed``) and, through ``capture``, the enable
of the clock gate of the entry port's output register (``u_entry_gate``), whose clock pin is ahead of
the register mean. Its port timing is described in the
specification's Timing section.

FULL and LOW
------------

The power manager selects clk_core's source with ``pm_low_req`` and sees the result on ``pm_low_ack``.
Both are asynchronous: the block synchronizes the request in each clock leg, and the power manager must
synchronize the acknowledge.

1. To enter LOW, raise ``pm_low_req``. Leg A releases clk_core after its last pulse, leg B then turns
   on, and ``pm_low_ack`` rises once clk_b drives clk_core. Stop the core PLL only after
   ``pm_low_ack`` has risen.
2. To return to FULL, start the core PLL and let clk_a run, then lower ``pm_low_req``.
   ``pm_low_ack`` falls when leg B sees the request fall, leg B returns clk_core after its last
   pulse, and leg A then turns on.

A request that you withdraw before ``pm_low_ack`` rises still completes the handover to leg B and
back, and gives at most one clk_b pulse. At each change of source clk_core stays low for the time that
the specification's Clocks section gives, so no phase of clk_core is shorter than 555 ps, and the
neighbours on the forwarded clocks only pause. Traffic needs no drain before a switch.
``pm_low_ack`` is low at every other time, including while ``test_mode`` is high.

In ``make switch-test`` on the RTL of commit 2e4ea60 (seed 1, clk_b 300 ppm from twice clk_a, ten
switches each way and 20,000 withdrawn requests, runs/switch-test.rst), ``pm_low_ack`` rose at most
13.2 ns after ``pm_low_req`` rose and fell at most 6.0 ns after it fell, and the longest clk_core cycle,
which holds the pause of a switch, was 10.0 ns. The shortest phase of clk_core and of both forwarded
clocks was 555 ps. These times depend on where the request falls against
the two clocks, so the power manager must wait for the acknowledge rather than for a fixed time.

Power-up and reset
------------------

Each reset is asynchronous, active low, and must be held for at least four cycles of its clock. For
``rst_core_n`` these are clk_core edges, which stop during the pause of a switch (see the
specification's Resets). The order is:

1. Assert ``rst_core_n``, ``rst_fab_n`` and ``rst_apb_n`` and hold ``pm_low_req`` high from power-up.
   Hold ``test_mode`` and ``scan_en`` low. The clock mux takes all three resets asserted with
   ``pm_low_req`` high as power-up: it keeps clk_a off clk_core and lets clk_b drive it, so the clocks
   may start in any order.
2. Start clk_b, clk_fab and pclk, and the core PLL. clk_a must have given four rising edges before
   ``pm_low_req`` falls.
3. Release the resets in any order, the first no sooner than 16 ns after clk_b's first edge: the mux
   turns leg B on at clk_b's seventh edge, 13.3 ns after its first. ``rst_core_n`` must also have seen
   four clk_core edges. The block keeps its core reset asserted until the requested leg has driven
   clk_core for a few cycles, so the core reset ends on a running clk_core.
4. Lower ``pm_low_req`` for FULL, or keep it high to stay in LOW.
5. After ``rst_core_n`` rises, the block sweeps its queue state for 256 cycles. ``db_ready`` rises 256
   to 320 clk_core cycles after the release, and a queue command before that answers with an error.
   Firmware then creates the queues.

A reset of one domain alone is allowed at any time. All three resets asserted together are allowed only
while no switch is under way: once ``pm_low_req`` has been steady for 40 ns and ``pm_low_ack`` equals it.
``pm_low_req`` must not change while all three are asserted: the mux takes that state as power-up. clk_core keeps running through a core reset, and a
core reset with ``pm_low_req`` low returns clk_core to clk_a. A core reset deletes every queue, and the
PCIe controller must drop every read that it has outstanding when ``rst_core_n`` is asserted, because a
tag issued after the reset could otherwise meet an old completion. A fabric reset holds ``fab_out_ctl``
low. An APB reset holds ``apb_pready`` low, and a command that clk_core had already taken completes.

Supplies and IR drop
--------------------

VDD and VSS are pins on M9: ten VDD straps and eleven VSS straps, 1.6 um wide, running north to
south at a 21.6 um pitch from y = 0.531 to 138.789 um, so they end 0.53 um short of the north and
south edges. The block's grid runs from M1 and M2 followpins through M5, M6 and M7 straps to an M8 and
M9 mesh. The chip's grid must connect to the M9 pins. M9 is free between them.

The static drop limit is 3 % of the supply on each rail, shared between the block and the chip,
because the two drops add. The table gives the block's own drop, from its M9 pins down to the cells,
in the release run's sign-off (0.70 V at TT, ideal supplies at the pins, 1.5 mW in each 256-word
macro and 1.0 mW in each smaller one), and what is left to the chip's grid between its bumps and the
block's M9 pins.

.. include:: generated/signoff.rst

Power
-----

At the sustained workload (one entry every two cycles at a 120-cycle read latency, 48 queues, FULL)
the block draws the power in the second table above at TT, in the release run's sign-off, from the
activity of that bench run and the routed layout's extracted parasitics. The figure is an estimate: the activity comes from a run
without cell delays, so glitch power is left out, and the SRAM macros' power is only what their
Liberty and the stated macro power give.

Scan and SHIFT
--------------

Every flip-flop is a scan flip-flop, on one of 13 chains, each within one clock domain. The
``scan_in`` and ``scan_out`` pins are on the south edge, and each ``scan_out`` is the last flip-flop's
output ANDed with ``scan_en``, so it is low in functional mode. ``sqf_scan.def`` gives the order.

.. include:: generated/chains.rst

To shift, the tester:

1. holds ``test_mode`` high, which forces leg A of the clock mux on through its gate's test enable and
   leg B off, so clk_core follows clk_a,
2. holds ``scan_en`` high,
3. drives clk_a, clk_b, clk_fab and pclk with the 100 MHz shift clock, and
4. applies ``scan_in`` and samples ``scan_out`` against the clock of each chain, with half of the
   10 ns cycle outside the block on each side.

Capture with ``scan_en`` low and ``test_mode`` high is not constrained by the SHIFT mode's SDC.

Spare cells
-----------

From release 1.1 the block carries spare cells in its base layers, so that a later change to the
clk_core logic can be made in the metal layers alone. The change release is planned to keep the
outline, the pins and every base layer, so the LEF abstract and the pin map stay as they are, while
the netlist, the SPEF, the GDS and the timing models are written again. The floorplan of run r18 holds
93 clusters of 14 cells over the clk_core logic fields, each with a scan flip-flop on clk_core, a tie
cell and twelve logic gates. The specification's Floorplan section gives their contents, places and
names (``spare_*``).

* The spares are ordinary cells in every view. The logic spares' inputs are tied low and their
  outputs are open. Keep them at the chip level: a tool that removes unloaded cells must leave every
  ``spare_*`` instance alone.
* Each spare register is a member of a clk_core chain, after the chain's functional flip-flops, and
  shifts like any other flip-flop. In capture
  it loads its tied-low D. With the spares, the clk_core chains hold 1,162 or 1,163 flip-flops in
  run r18's scan stage, against 1,151 or 1,152 in release 1.0. Since every flip-flop's QN inverts,
  chains 0, 4 and 7 change polarity. Take the order and polarity from the chain table and
  ``sqf_scan.def`` of the release that you integrate.
* Only clk_core has spares. clk_fab and pclk have none, so a change in the fabric pass-through or
  in the APB registers needs a base-layer change, with a new placement and a full hand-off.

What the neighbours must do
---------------------------

PCIe controller
~~~~~~~~~~~~~~~

* The controller must accept ``rd_*`` requests as they come and return every beat of a read exactly once.
  It must not reuse a tag: the block issues each tag again only after its last beat.
* When ``rst_core_n`` is asserted, the controller must drop every read that it has outstanding and
  return no more beats for them.

Command processor
~~~~~~~~~~~~~~~~~

* The command processor maps a queue to its PCIe function from its own copy of the configuration. The
  block sends no function with an entry.
* It may hold ``ent_ready`` low for as long as it needs. The block then stops fetching once its 128
  buffer rows are full.

Power manager
~~~~~~~~~~~~~

* ``pm_low_req`` must be high from power-up until clk_a runs, and clk_a must have given four rising edges
  before ``pm_low_req`` falls. The core PLL may be stopped only after ``pm_low_ack`` has risen.
* ``pm_low_req`` must not change while all three resets are asserted, and the three are asserted
  together only once ``pm_low_req`` has been steady for 40 ns and ``pm_low_ack`` equals it.

Firmware
~~~~~~~~

* After every core reset, every queue is deleted. Wait until ``COMMAND`` completes without error (a
  queue command during the 256-cycle sweep answers with an error), then create the queues again.
* A doorbell with a tail beyond its ring stops the queue. Read the status with the read-status command,
  then delete nothing: create the queue again. The create completes once the stopped ring's reads have
  delivered their entries and head reports.

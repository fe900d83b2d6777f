Integration notes
=================

These notes tell you what the chip around ``sqf`` must provide. The ports themselves are in
:doc:`interface`.

Forwarded clocks
----------------

The PCIe controller on the north edge runs on ``clk_core_north`` and the command processor and the
completion engine on the south edge run on ``clk_core_south``. Both are buffered branches of the clock
mux output, ahead of the block's clock tree, so they pause with the block during a clock switch and during
a core reset. The block's own registers are clocked about 350 ps after the mux output. Each neighbour
must add insertion on its side so that its interface registers are clocked at the same time as the
block's port registers:

    neighbour insertion = block insertion (mux to port registers) - forwarded branch delay (mux to pin)

The routed block's timing report gives both terms for FULL and LOW at every corner, and the figures stand
in the run records. Until the clock tree is built, plan on 350 ps minus the forwarded branch.

The port budgets of the block are counted from the mean clock arrival at its registers. The neighbour's
budget is the rest of the cycle less the uncertainty.

PCIe controller
---------------

* The controller must accept ``rd_*`` requests as they come and return every beat of a read exactly once.
  It must not reuse a tag: the block issues each tag again only after its last beat.
* When ``rst_core_n`` is asserted, the controller must drop every read that it has outstanding and
  return no more beats for them. A tag issued after the reset could otherwise meet an old completion.

Command processor
-----------------

* The command processor maps a queue to its PCIe function from its own copy of the configuration. The
  block sends no function with an entry.
* It may hold ``ent_ready`` low for as long as it needs. The block then stops fetching once its 128
  buffer rows are full.

Power manager
-------------

* ``pm_low_req`` must be high from power-up until clk_a runs, and clk_a must run before ``pm_low_req``
  falls. The core PLL may be stopped only after ``pm_low_ack`` has risen.
* The block keeps its own core reset asserted after power-up until clk_core has run for several cycles,
  so a late clk_a needs no longer ``rst_core_n``.

Firmware
--------

* After every core reset, every queue is deleted. Wait until ``COMMAND`` completes without error (a
  queue command during the 256-cycle sweep answers with an error), then create the queues again.
* A doorbell with a tail beyond its ring stops the queue. Read the status with the read-status command,
  then delete nothing: create the queue again.

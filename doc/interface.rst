Interface
=========

This page gives what you see at the ports and registers of ``sqf``. A transfer on a valid and ready
interface happens in every rising edge of its clock at which both are high. Every synchronous port meets
a register next to its pin, so an input is sampled by a register without logic in front of it and an
output changes only after a clock edge.

Ports
-----

Doorbells (north edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``db_valid``
     - in
     - 1
     - A doorbell is offered.
   * - ``db_ready``
     - out
     - 1
     - Register output. The block takes the doorbell in this cycle. May stay high for up to four
       clk_core edges after ``rst_core_n`` falls, and is then low until the sweep that follows the
       reset ends. Also low while fewer than two slots are free.
   * - ``db_qid``
     - in
     - 10
     - Queue ID.
   * - ``db_tail``
     - in
     - 16
     - New tail index of the ring.

Host reads (north edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rd_valid``
     - out
     - 1
     - A read request is offered.
   * - ``rd_ready``
     - in
     - 1
     - The PCIe controller takes the request in this cycle.
   * - ``rd_addr``
     - out
     - 51:6
     - Host address of the first entry (64-byte aligned).
   * - ``rd_len``
     - out
     - 3
     - Entries in the read minus one (1 to 8 entries, 64 to 512 bytes).
   * - ``rd_tag``
     - out
     - 6
     - Tag that the completions of this read carry.
   * - ``rd_func``
     - out
     - 8
     - PCIe function of the queue.

A read never crosses the ring's wrap or a 4 KiB boundary.

Completions (north edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``cpl_valid``
     - in
     - 1
     - A beat is present. There is no ready: the block takes a beat in every cycle.
   * - ``cpl_tag``
     - in
     - 6
     - Tag of the read.
   * - ``cpl_beat``
     - in
     - 4
     - Beat index within the read: entry ``cpl_beat[3:1]``, half ``cpl_beat[0]``.
   * - ``cpl_data``
     - in
     - 256
     - 32 bytes of the entry, the lower half of the entry for an even beat.

A read of ``N`` entries returns exactly ``2N`` beats, each index once, in any order. Beats of different
tags may interleave. A beat for a tag that is not in flight, or with an index beyond its read's length,
is dropped and counted.

Entries (south edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``ent_valid``
     - out
     - 1
     - An entry is offered.
   * - ``ent_ready``
     - in
     - 1
     - The command processor takes the entry in this cycle.
   * - ``ent_data``
     - out
     - 512
     - The 64-byte submission entry, byte 0 in bits 7:0.
   * - ``ent_qid``
     - out
     - 10
     - Queue of the entry.

The command processor maps a queue to its function from its own copy of the configuration.

Head reports (south edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``hd_valid``
     - out
     - 1
     - One cycle per read, in a later cycle than the transfer of the read's last entry on ``ent_*``
       and at most 32 cycles after it. Head reports of one queue come in read order. No ready.
   * - ``hd_qid``
     - out
     - 10
     - Queue.
   * - ``hd_head``
     - out
     - 16
     - Fetch head of the queue after the read.

APB (south edge, pclk)
~~~~~~~~~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` follow the AMBA APB protocol. Plain register
accesses complete with no wait state, except that the first access after ``rst_apb_n`` rises may take up
to three wait states. A write to ``COMMAND`` holds ``apb_pready`` low until the command has completed in
clk_core.

Buffer fabric (west and east edges, clk_fab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``fab_in_data``
     - in
     - 512
     - Bus from the western neighbour.
   * - ``fab_in_ctl``
     - in
     - 40
     - Control bits from the western neighbour.
   * - ``fab_out_data``
     - out
     - 512
     - ``fab_in_data`` two clk_fab cycles later.
   * - ``fab_out_ctl``
     - out
     - 40
     - ``fab_in_ctl`` two clk_fab cycles later. The reset passes a two-stage synchronizer, so,
       counting the first clk_fab edge after each change of ``rst_fab_n`` as the first, this is zero
       from the third or fourth edge after the fall until the fourth or fifth edge after the rise.
       From then on it is ``fab_in_ctl`` as taken from the third or fourth edge after the rise.

Clocks, resets, power management and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk_a``
     - in
     - 1
     - Core PLL, 900 MHz, clk_core's source in FULL (north).
   * - ``clk_b``
     - in
     - 1
     - Always-on PLL, 450 MHz, clk_core's source in LOW (north).
   * - ``clk_fab``
     - in
     - 1
     - Buffer fabric clock, 1.0 GHz (north).
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz (south).
   * - ``clk_core_north``
     - out
     - 1
     - Forwarded clk_core for the PCIe controller (north).
   * - ``clk_core_south``
     - out
     - 1
     - Forwarded clk_core for the command processor and the completion engine (south).
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_apb_n``
     - in
     - 1 each
     - Asynchronous, active low, at least four cycles of their clock.
   * - ``pm_low_req``
     - in
     - 1
     - Asynchronous. High asks for clk_b as clk_core's source. Held high from power-up until clk_a has
       given four rising edges, and steady while all three resets are asserted.
   * - ``pm_low_ack``
     - out
     - 1
     - High only while clk_b drives clk_core in answer to ``pm_low_req``.
   * - ``test_mode``
     - in
     - 1
     - Static. High selects the scan bypass of the clock mux.
   * - ``scan_en``
     - in
     - 1
     - High shifts the scan chains.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13 each
     - Chains 0 to 7 on clk_core, 8 and 9 on clk_fab (west and east column), 10 on pclk, 11 on
       clk_a and 12 on clk_b.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read zero and ignore writes. A write to
``ID``, ``RESULT0`` or ``RESULT1`` is ignored and completes without ``apb_pslverr``. An access to an
unlisted or unaligned address completes with ``apb_pslverr``. ``QID``, ``BASE_LOW``, ``BASE_HIGH``,
``SIZE``, ``FUNC_CLASS`` and ``WEIGHTS`` have no reset value and keep their contents through
``rst_apb_n``, because a command started before the reset may still be taken by clk_core after it.
Write each of them before you use it.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5351_4601.
   * - 0x004
     - ``COMMAND``
     - RW
     - Write ``[2:0]``: the command to run (1 create, 2 delete, 3 read queue, 4 set weights, 5 read
       status; 0, 6 and 7 complete at once with an error). Read: ``[1]`` error of the last command,
       ``[0]`` busy.
   * - 0x008
     - ``QID``
     - RW
     - ``[9:0]`` queue of the next command.
   * - 0x00C
     - ``BASE_LOW``
     - RW
     - Ring base address bits 43:12.
   * - 0x010
     - ``BASE_HIGH``
     - RW
     - ``[7:0]`` ring base address bits 51:44.
   * - 0x014
     - ``SIZE``
     - RW
     - ``[15:0]`` ring entries minus one; zero is not a valid ring.
   * - 0x018
     - ``FUNC_CLASS``
     - RW
     - ``[7:0]`` PCIe function, ``[9:8]`` class (0 urgent, 1 high, 2 medium, 3 low).
   * - 0x01C
     - ``WEIGHTS``
     - RW
     - ``[7:0]`` high, ``[15:8]`` medium, ``[23:16]`` low: grants in a row for each class of the
       weighted round robin (zero counts as one). Applied by the set-weights command. The arbiter
       starts with 1 for each class after a core reset.
   * - 0x020
     - ``RESULT0``
     - RO
     - Read queue: ``[31:16]`` shadow tail, ``[15:0]`` fetch head. Read status: ``[31:16]`` dropped
       completions, ``[15:0]`` dropped doorbells (both saturating).
   * - 0x024
     - ``RESULT1``
     - RO
     - Read queue: ``[25:24]`` class, ``[23:16]`` function, ``[15:0]`` ring size field. Read status:
       ``[31]`` a queue is stopped, ``[9:0]`` the last queue stopped by a tail beyond its ring.

Commands
~~~~~~~~

A command that fails completes with ``apb_pslverr`` and sets ``COMMAND[1]``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Command
     - Effect
     - Error when
   * - create
     - Waits for the fence of the specification, then writes the ring word from ``BASE_*``, ``SIZE``
       and ``FUNC_CLASS`` and the state word with head and tail zero. Clears the stopped status if it
       names this queue.
     - the queue is enabled, ``SIZE`` is zero, or the core is in reset or sweep
   * - delete
     - Writes ring size zero and clears the flag, then completes after the fence of the specification.
     - the queue is disabled, or the core is in reset or sweep
   * - read queue
     - Copies the ring and state words into ``RESULT0`` and ``RESULT1``.
     - the core is in reset or sweep
   * - set weights
     - Applies ``WEIGHTS`` to the arbiter.
     - the core is in reset or sweep
   * - read status
     - Copies the drop counters and the stopped status into ``RESULT0`` and ``RESULT1``.
     - the core is in reset or sweep

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - Two doorbells for one queue while its slot waits
     - The later tail replaces the earlier one. One tail update reaches the queue.
   * - A doorbell for a queue in the cycle its slot drains
     - The doorbell takes a new slot. Both tails reach the queue in order.
   * - Doorbells for different queues
     - Tail updates reach the banks in the order of the doorbells' first arrival in a slot.
   * - A tail update and a fetch plan on one queue
     - They act in the order in which they enter the bank's pipeline. The later one sees the earlier
       one's result.
   * - A tail update for a queue with a plan in flight
     - The flag is set or kept as the later of the two operations decides. The queue is not granted
       again before its plan has written the head.
   * - Flag events from several banks in one cycle
     - All are applied. Events of one bank are applied in pipeline order.
   * - A queue command and traffic on the same queue
     - The command acts at its place in the bank's pipeline. A create or delete is refused on a queue
       in the wrong state.
   * - A delete with reads of the queue in flight
     - The reads' entries and head reports are delivered before the delete completes.
   * - Beats of one read, or of several reads
     - Any order is accepted. Entries leave in the order in which their reads issued.
   * - A beat for a tag that is not in flight
     - Dropped and counted.
   * - Two queues granted in one cycle
     - Cannot happen: one grant a cycle. The order among classes is admin, urgent, then weighted round
       robin. Within a class, banks take turns. Within a bank, the class's flag rows take turns, and a
       row's turn grants each of its queues once, from the lowest flag up. Every backlogged queue of a
       class in a bank gets the same share.
   * - ``ent_ready`` low
     - The entry waits. Later reads keep filling the 128 buffer rows, then reads stop issuing. A row is
       freed when its entry enters the port register, so up to 129 entries can be read and not yet
       taken.
   * - ``rd_ready`` low
     - The request waits unchanged. Plans wait in the planner, then grants stop.

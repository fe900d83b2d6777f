Wuppertal-SQF specification
===========================

Wuppertal-SQF is the submission-queue front end of an enterprise SSD controller. The host places
64-byte submission entries in rings in its own memory and writes a tail doorbell for a queue. The block
coalesces those doorbells, reads the new entries from host memory through the PCIe controller, and hands
them to the command processor in queue order, one entry at a time, with a head report for every read.
It is one flat hardened block in ASAP7, clocked at 900 MHz (FULL) or 450 MHz (LOW), with about 70,600
standard cells and 21 SRAM macros. The NVMe queue model that it serves is described in *NVMe Protocol
Basics: Queue Mechanism* (section on submission queues and doorbells) and in the *NVMe IP for
Enterprise SSD* white paper (section on queue management).

Every port and register is listed in :doc:`interface`. What the neighbours must do is in
:doc:`integration`. The findings of the design review and the tests that cover them are in
:doc:`design_review`.

Normal operation
----------------

You configure a queue over APB with its ring base, ring size, PCIe function and class, and then the
host rings its doorbell. The block then works as a pipeline of units, all on ``clk_core``:

1. The **coalescer** accepts one doorbell a cycle (``db_valid``, ``db_ready``). A doorbell for a queue
   that already waits in one of the ``SLOTS`` slots overwrites that slot's tail, so the newest tail
   wins. Otherwise it takes a new slot. Slots drain in arrival order.
2. The **queue-state** engine holds 1,024 queues in four banks. Bank ``qid[1:0]`` keeps, at row
   ``qid[9:2]``, the ring word and the state word. A drained doorbell becomes a tail update in its
   bank's read-modify-write pipeline. A tail that leaves entries to fetch sets the queue's non-empty
   flag.
3. The **arbiter** picks the next queue to fetch: the admin queue first, then the urgent class, then
   weighted round robin over the high, medium and low classes. A class keeps its turn while its flags
   sit only in banks that are busy with a plan, and grants to other classes in the meantime do not
   count against its weight.
4. A granted queue passes its bank's pipeline again as a **fetch plan**. The plan takes up to eight
   contiguous entries, split at the ring's wrap and at 4 KiB boundaries, and advances the queue's fetch
   head.
5. The **fetch planner** gives each plan a tag and reserves buffer rows for its entries, writes a release
   record, and issues the host read (``rd_valid``, 512 bytes at most).
6. **Completions** return on a 256-bit port as 32-byte beats in any order, interleaved across tags, up
   to one a cycle. Each beat is written into half a row of the **completion buffer**.
7. The **dispatcher** releases buffer rows in the order in which they were reserved, one entry a cycle
   on ``ent_data``, and sends a head report (``hd_valid``) after the last entry of each read.

A separate **fabric pass-through** carries the buffer fabric's 512-bit bus and 40 control bits from the
west edge to the east edge in exactly two ``clk_fab`` cycles. It shares nothing with the queue logic
except the die.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit (module)
     - Clock
     - Function
   * - Clock and reset (``sqf_clock_reset``)
     - clk_a, clk_b
     - Glitch-free clock mux with a clock gate on each leg, test bypass, forwarded clocks, reset
       synchronizers.
   * - Coalescer (``sqf_coalescer``)
     - clk_core
     - Input register, slot compare and write, drain in arrival order.
   * - Queue state (``sqf_queue_state``, ``sqf_queue_bank``)
     - clk_core
     - One read-modify-write pipeline per bank for tail updates, fetch plans, configuration and the
       reset sweep.
   * - Arbiter (``sqf_arbiter``)
     - clk_core
     - Admin flag, class flag rows and summaries, weighted round robin, grants.
   * - Fetch planner (``sqf_planner``)
     - clk_core
     - Plan queue, tag and row reservation, release records, ``rd_*`` port.
   * - Tags (``sqf_tags``)
     - clk_core
     - Free list of 64 tags, first row and beat count of each tag in flight.
   * - Completion (``sqf_completion``)
     - clk_core
     - ``cpl_*`` port, beat writes into half rows, half-row valid flags.
   * - Dispatcher (``sqf_dispatcher``)
     - clk_core
     - Release in allocation order, ``ent_*`` and ``hd_*`` ports.
   * - Commands (``sqf_command``)
     - clk_core
     - APB commands, weights, drop counters, the delete fence.
   * - APB registers (``sqf_apb_registers``)
     - pclk
     - Register file and the request and acknowledge handshake into clk_core.
   * - Fabric (``sqf_fabric``)
     - clk_fab
     - Two register stages, A after the west pins and B ahead of the east pins.

Memories
--------

Every macro sits behind a wrapper (``sqf_ram_ring``, ``sqf_ram_state``, ``sqf_ram_flags``,
``sqf_rf_records``, ``sqf_rf_buffer``). The fakeram macros are single-port and the fakeregfile macros
have one read and one masked write port. Their read data appears after the clock edge that takes the
address, and is captured by a register at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 42 30

   * - Macro
     - Count
     - Word
     - Address
   * - fakeram_256x64
     - 4
     - ring base address bits 51:12 in [63:24], ring size in entries minus one in [23:8], function in
       [7:0]
     - bank ``qid[1:0]``, row ``qid[9:2]``
   * - fakeram7_256x34
     - 4
     - class in [33:32], shadow tail in [31:16], fetch head in [15:0]
     - bank ``qid[1:0]``, row ``qid[9:2]``
   * - fakeram_32x46
     - 4
     - 32 queue flags of one class in [31:0], bits 45:32 written zero
     - macro ``qid[1:0]``, row ``{class, qid[9:7]}``, bit ``qid[6:2]``
   * - fakeregfile_64x64
     - 1
     - two release records, one in each 32-bit half: queue [9:0], head after the read [25:10],
       entries minus one [28:26]
     - row = first buffer row of the read / 2, half = its bit 0
   * - fakeregfile_128x64
     - 8
     - 64 bits of one 512-bit entry: beat 0's bits ``32m+31:32m`` in [31:0] and beat 1's in [63:32]
       for column ``m``
     - row = buffer row

A ring size of zero marks a disabled queue. Rings therefore hold at least two entries. The admin queue
(qid 0) keeps its non-empty flag in a flip-flop and its class field is ignored.

Rules that keep the state consistent
------------------------------------

1. Every operation on a queue passes the one read-modify-write pipeline of its bank. A write that is
   still in the pipeline is forwarded to a later read of the same row, the newest write first. This is
   the only bypass in the pipeline.
2. The arbiter masks a queue from the cycle it grants it until its plan has written the new head. At
   most one plan per bank is in flight. A plan that leaves entries behind sets the flag again, so the
   queue rejoins the round robin.
3. The non-empty flag is cleared only by the write stage of a plan, which compares the new head with the
   shadow tail that the same stage read or had forwarded.
4. A tail update reads the ring word and the state word in the same pass. A doorbell to a disabled queue
   is dropped and counted. A doorbell whose tail lies beyond the ring (tail greater than the ring size
   field) is dropped and counted, and it also stops its queue: the ring size is written zero, the flag
   is cleared and the queue is reported in the status word until firmware creates it again. Neither
   case writes the tail or sets the flag.
5. A doorbell that meets its queue's slot in the cycle that the slot drains takes a new slot.
6. Buffer rows are reserved when the read issues, so a completion always finds room and the completion
   port needs no ready. A tag returns to the free list with its last beat. The release record sits at
   the read's first buffer row and lives until that row is released.
7. Rows are allocated in issue order and released in the same order, which keeps every queue's entries
   in order. A completion for a tag that is not in flight is dropped and counted.
8. Each bank's pipeline sends flag events only for its own bank's flag macro. The arbiter keeps one
   loaded row for every bank and class (16 rows of 32 flags) in flip-flops as the working copy, so that
   grants and clears inside it need no macro access and fetch plans spread over the four banks. A flag
   set into a row whose summary bit is clear is written without a read. Row loads and write-backs wait
   for a free macro cycle.

Every operation, including a dropped doorbell and an empty plan, writes back in its slot three cycles
after its read, so the select stage never has to look ahead. Forwarding has exactly two sources: the
write in the macro input register and the write of the cycle before, the newer one first.

The flag rows follow four more rules, which the pipeline model showed to be needed:

* A row counts as loaded from the cycle its load read is issued. Events for the incoming row that
  arrive during the load are held in set and clear masks and merged when the row is captured.
* A row load skips a row whose first set is still queued and a row with an update in progress. The
  updates queued for the row that it loads are merged when the row is captured.
* A read-modify-write clear clears the row's summary bit only when no other update of that row is
  queued.
* Each bank sends at most one flag event a cycle, at most (n + 3) / 2 in any n cycles, and none during
  reset or the sweep. The arbiter's queue of updates for rows that are not loaded is sized for that rate
  (see Flag macro order and the update queue).
* A set into an empty row of an idle class takes over the working row with no macro access.

Two details follow from rule 4 and the coalescer. When a bad tail merges into a slot that already held a
good tail for the same queue, the good tail is lost with it, and the queue stops. When a good tail
merges over a bad one, the bad one is never seen or counted. Both are what you expect from a host that
wrote a bad doorbell, and firmware recovers by creating the queue again.

Flag macro order and the update queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arbiter bank has one port to its flag macro. Updates for rows that are not loaded wait in a queue
of eight entries, one for each row and bit, so a second event for a flag that is still queued replaces
the first. An update leaves the queue when its row's merged word is written. A set into a row whose
summary bit was clear (a fresh row) needs that write alone. Every other update needs a read and, three
cycles later, the write. Up to three reads can be in flight on different rows, and all queued updates of
a row leave with the same write.

In every cycle the port takes the first of these that applies:

1. the sweep after a core reset,
2. the write of a merged row,
3. a queued update, when four or more are queued and one of them is ready (its row has no access in
   flight),
4. the write-back of a working row whose turn has ended, lowest class first,
5. a row load for a class whose working row is empty or written back, the classes in turn,
6. a queued update, in slot order from the one after the last taken.

A load takes the next row after the class's current one that holds flags, apart from a fresh row and a
row with an access in flight. So while fewer than four updates are queued, a class's write-back and
load wait only for the writes of accesses already in flight, however many updates arrive for other
rows. With four or more queued, they wait until the queue falls below four or none of its updates is
ready.

A working row's turn starts at its lowest flag when the row is loaded and ends with the grant of its
highest flag. The row is then written back if another row of the class holds flags, and without one
the search wraps to the lowest flag. A load takes the row just written back again only when no other
row of the class holds flags, so it waits for a fresh or busy row rather than pass it over. While a
class waits for its write-back or its load, a set event of the class is not granted directly. Every
backlogged queue of a class in a bank therefore gets the same share of the grants.

The four banks follow this order alike, and only the admin queue (qid 0, in bank 0) sets one apart.
So after a core reset, the same doorbells confined to one bank give the same reads at the same
cycles, counted from the first doorbell, in whichever bank they go to, provided the host answers the
reads with the same latencies and returns their beats in the same order.

Eight entries are enough, by the following argument. From the cycle in which the queue reaches four
entries, the port serves queued updates first, at least one every two cycles, because each needs at most
a read and a write. A write-back or load takes the port then only in a cycle in which every queued
update has its row in flight, and those updates leave within three cycles. Over any n cycles from that
point at most (n + 3) / 2 updates arrive, and at least (n - 3) / 2 leave, because the reads issued in
the first three cycles have their writes within the window. The queue therefore holds at most 4 + 3 = 7
updates before an event arrives, and the update that the event brings finds the eighth entry free. The
argument is written by hand, and no tool has proved it. The bank stress bench (``make bank-stress``)
drives one bank at the event rate limit for 1.2 million cycles, with a swap of a working row asked for
in up to every cycle, and finds at most six entries taken.

The pipeline model keeps a queue of three updates, takes an entry for every event even when the flag is
already queued, and serves one read-modify-write at a time, a new one every four cycles. Without its
room check, which holds back tail updates and grants while the queue could fill, the model overflows
after five events for two flags of the row that is not loaded (queue 0 set and cleared, queue 1 set
twice and cleared) with one read-modify-write in progress. That was found by running the model with
the room check removed. In the RTL those events take two entries, which leave with one write. The RTL
has no room signal and relies on the size argued above.

Fetch plans
~~~~~~~~~~~

For a granted queue with ring size field ``S`` (so ``S + 1`` entries), head ``H`` and shadow tail ``T``:

* available entries ``A = (T - H) mod (S + 1)``,
* entries to the end of the ring ``W = S + 1 - H``,
* entries to the next 4 KiB boundary ``P = 64 - H[5:0]``, because rings start on a 4 KiB boundary,
* entries in the read ``N = min(8, A, W, P)``.

A plan with ``N = 0`` (an empty or disabled queue) issues no read and clears the flag. Otherwise the read
address is ``base * 4096 + H * 64``, ``rd_len = N - 1``, the new head is ``(H + N) mod (S + 1)``, and the
flag stays set exactly when the new head differs from the tail.

Queue commands and the delete fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands written over APB run in clk_core through the bank's pipeline like any other operation. A queue
is created only while it is disabled, and deleted only while it is enabled. A delete writes ring size
zero at once, so every later doorbell and plan for the queue finds it disabled. It completes only after
three steps, each counted from the moment the previous one ended:

1. every slot that was occupied when the delete was written has drained,
2. every plan that was waiting in the planner then has issued,
3. every buffer row that was reserved then has been released.

So entries of the deleted queue that were already being read still reach the command processor, with
their head reports, before the delete completes, and no old doorbell or read can reach a queue that
firmware creates again afterwards. A buffer row counts as released when its entry is taken at the port,
and the last row of a read only once its head report has been sent. A grant that is in flight at the
delete needs no wait, because its plan finds the queue disabled and issues nothing. The host must not
ring a deleted queue before its create has completed, which PCIe's ordering of posted writes gives.

A create runs the same three steps after its check and before it writes the queue. A queue stopped by a
tail beyond its ring has no fence of its own, so its doorbells, plans and reads may still be on their
way when firmware creates it again. During the create's fence its doorbells in slots are dropped,
because the queue is still disabled, and its reads deliver their entries and head reports, so nothing
of the old ring follows the create. A core reset needs no fence, because it clears every slot, plan and
buffer row. Note that a create waits for every read in flight at the time, as a delete does.

Rates and latency
-----------------

The sustained rate is one entry every two cycles at a read latency of 120 cycles, counted from the
clk_core edge that takes a read request to the edge that takes the read's first beat. That needs about 65
entries in flight (120 cycles of read latency and about ten cycles of the block's own stages, at half an
entry a cycle). The 128 buffer rows and their 128 release records hold that twice over. When every read
carries one entry, a read needs its tag for about 126 cycles (issue to last beat), which 64 tags cover at
one read every two cycles. A tag freed at release instead would be held about 130 cycles, which they
would not.

The completion port carries exactly one entry every two cycles at one beat a cycle, so the completion
path accepts a beat in every cycle and the port sets the rate at saturation.

Each bank's state macro takes four accesses for an entry that arrives alone (tail read and write, plan
read and write), and a bank pipeline takes at most one access a cycle. Spread over the four banks, as
consecutive queue IDs are, that is half an access a cycle per bank at two cycles an entry, out of a
possible one, so the sustained rate holds. Because the arbiter keeps a loaded row for every bank and
class, one class of queues spread over the banks also keeps all four pipelines busy.

Traffic confined to one bank is slower, because a bank holds one plan at a time from its grant until its
write. A bank also promises a grant slot only when it took no read in the cycle before, because every
operation writes three cycles after its read. A plan therefore waits one cycle more when its read would
meet the write of a tail update, which happens to about one plan in four. With single-entry reads one
bank gives 5.26 cycles an entry while its queues share one flag row of their class, and 5.50 when they
spread over five rows, because the class then also changes its loaded row. These figures come from the
bench's ``one_bank`` test (run ``single_entry,one_bank``, seed 1), which drives 31 and then 128 two-entry
queues of bank 1 with ``ent_ready`` always high.

The idle-queue latency is at most 12 cycles, from the clk_core edge that takes the doorbell to the first
edge at which ``rd_valid`` is high. Its stages are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage (one clk_core cycle each)
     - Cycles
   * - doorbell input register
     - 1
   * - slot compare and write
     - 1
   * - drain into the bank's macro input register
     - 1
   * - state read, state data register, tail write with the flag event
     - 3
   * - arbiter grant register
     - 1 or 2
   * - plan read, plan data register, size and address
     - 3
   * - tag, row reservation and ``rd_valid`` output register
     - 1
   * - total
     - 11 or 12

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - Clock
     - Source
     - FULL
     - LOW
     - SHIFT
   * - clk_a
     - port, core PLL
     - 1.111 ns
     - stopped (defined for timing)
     - 10 ns from the tester
   * - clk_b
     - port, always-on PLL
     - 2.222 ns
     - 2.222 ns
     - 10 ns from the tester
   * - clk_core
     - mux output
     - from clk_a
     - from clk_b
     - from clk_a through the bypass
   * - clk_fab
     - port, buffer fabric
     - 1.0 ns
     - 1.0 ns
     - 10 ns from the tester
   * - pclk
     - port, APB
     - 10 ns
     - 10 ns
     - 10 ns

clk_a, clk_b, clk_fab and pclk are asynchronous to each other. Setup uncertainty is 33 ps in FULL and
67 ps in LOW and SHIFT, except 30 ps on clk_fab. Hold uncertainty is 8 ps everywhere.

The clock mux gates each leg with the kit's integrated clock gate and ORs the two gated clocks.
``pm_low_req`` high asks for clk_b, and each leg takes the request through a synchronizer in its own
clock. Ownership of clk_core passes between the legs by a four-phase handshake, in which each leg sees
the other's handshake register through a two-flop synchronizer:

1. Leg A releases clk_core one clk_a edge after its enable falls.
2. Leg B turns on only while it sees the release and has not returned clk_core (or on its power-up
   term, see Resets).
3. Leg B returns clk_core one clk_b edge after its enable falls.
4. Leg A takes clk_core back, clearing its release and then raising its enable, only after it sees the
   return. Leg B clears the return when it sees the release fall.

A gate takes its enable while its clock is low, so the last pulse of a leg is never cut short. Leg A's
gate also takes leg B's hold, one clk_b register that is high from the edge at which leg B's enable rises
until one edge after it falls, and the power-up hold, which is high while all three resets are asserted
and ``pm_low_req`` is high, straight from the ports. Both cross into clk_a without a synchronizer. In a
handshake that started from reset, and under the integration notes' rules for the resets, leg A's enable
is already low whenever either is high (``make mux-model`` checks both), so neither changes the gate's
enable there; they act only at power-up (see Resets). The new
leg's first pulse follows two synchronizer edges, its enable register, its gate and, for leg A, its
release register, so clk_core stays low for more than 5.5 ns at every change of source. Counted in
edges, that is more than half a clk_b period and four clk_a periods when clk_a takes over (5.56 ns), and
more than half a clk_a period and three clk_b periods when clk_b takes over (7.22 ns). No phase of
clk_core is therefore shorter than the source's half period, 555 ps. The bench measures the time from
the last rising edge of one source to the first of the other, for which the bound gives more than
6.6 ns. On the RTL of commit 14f13f9 it read at least 8,177 ps over 20 changes in the ``switch`` run and
9,288 ps over 8 in the ``reset_core`` run (seed 1, ``signoff run signoff/sqf.toml --only bench``).

A request withdrawn before leg B turns on completes the handover to leg B and back with no clk_b
pulse. One withdrawn in the clk_b cycle in which leg B turns on gives a single clk_b pulse and no
acknowledge. ``pm_low_ack`` is leg B's enable registered one clk_b edge later while leg B sees the
request: it rises once leg B drives clk_core and falls when leg B sees the request fall, so it is high
only while clk_b drives clk_core, and it keeps no state of its own. clk_a must have given four rising
edges since power-up before ``pm_low_req`` falls. The
neighbours on the north and south edges run on the forwarded clocks, so a switch pauses them with the
block and traffic only pauses.

In SHIFT, ``test_mode`` forces leg A on through its clock gate's test enable and leg B off, so clk_core
follows clk_a, and every clock port carries the 100 MHz shift clock.

clk_core has one tree below the mux, with every register and SRAM clock pin of the core on it. The
targets are 80 ps of skew and 350 ps of insertion from the mux in both FULL and LOW. The forwarded
clocks ``clk_core_north`` and ``clk_core_south`` are two matched buffered branches of the mux output,
ahead of the tree. clk_fab has one tree for both register columns with 80 ps of skew. Port registers
sit within 30 ps of their clock's mean arrival.

Resets
------

Each reset is asynchronous at its port and synchronized in its own domain; the clock mux also takes all
three, with ``pm_low_req``, as its sign of power-up (below). Every flip-flop has a
synchronous reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset. A reset must
be held for at least four cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Ports held off
   * - rst_core_n
     - coalescer, arbiter, tags, buffer flags, planner, dispatcher, command unit; then a 256-cycle
       sweep deletes every queue (ring size zero) and clears every state and flag row
     - ``db_ready``, ``rd_valid``, ``ent_valid`` and ``hd_valid`` low until the sweep ends (see
       below for the first edges). Beats on ``cpl_*`` are ignored until the sweep ends. APB queue
       commands answer with ``apb_pslverr``.
   * - rst_fab_n
     - the fabric's control bits in both stages
     - ``fab_out_ctl`` low, ``fab_in_*`` ignored
   * - rst_apb_n
     - APB registers and the pclk side of the handshake
     - ``apb_pready`` low. A command that clk_core had already taken completes there, and ``COMMAND``
       reads busy until it has. A ``COMMAND`` write while clk_core still runs that command waits
       until it has completed.

clk_core keeps running through a core reset, which reaches the ports through a synchronizer and a
register in clk_core. ``db_ready``, ``rd_valid``, ``ent_valid`` and ``hd_valid`` may therefore stay
high for up to four clk_core edges after rst_core_n falls, and are low from then until the sweep ends.
rst_core_n must be held for at least four clk_core edges. A reset that falls during the pause of a
switch must last until clk_core has resumed and given four edges (the bench holds it 20 ns and more).
``db_ready`` rises 256 to 320 clk_core cycles after rst_core_n rises. A core reset clears the drop
counters and the stopped status. Reading the status does not clear them.

A core reset with FULL requested returns clk_core to leg A through the handshake. Once leg B has seen
the reset and FULL for 16 clk_b edges, it also clears the handshake by a handshake of its own: it holds
its enable and its return low and raises a clear, leg A holds its release low while it sees the clear
and answers, and leg B lowers the clear when it sees the answer and the reset has ended, and starts
again only after the answer has fallen. In a running design the handshake has settled long before, so
the clear changes nothing, but it gives every register of the mux a known value after a reset in FULL.

The mux's registers have no reset of their own and power up at any value. The power-up of the
integration notes asserts all three resets and holds ``pm_low_req`` high, and the mux takes that state
of its ports as power-up:

- The power-up hold keeps leg A's gate off straight from the ports, with no register between, so no
  power-up value of leg A's registers or of leg B's hold passes a clk_a pulse, whichever clock starts
  first.
- Leg B sees the three resets and the request through its synchronizers (one for each). Once it has
  seen all four at five clk_b edges in a row, it turns its enable on and clears its return, its clear
  and its answer, so it drives clk_core and leg A, as the request is high, releases clk_core and answers
  nothing. Five edges keep leg B from acting on views that its synchronizers take at different edges
  when one reset rises as another falls.

Until then only leg B's power-up value can pass clk_b pulses, which alone break no rule of the Clocks
section, and ``pm_low_ack``, which keeps no state, cannot be high at a clk_a edge, as leg A passes
none. clk_core thus runs from clk_b through the power-up reset, and when the first reset rises the
handshake stands as LOW has it after a switch, with leg A's registers settled once clk_a has given
four edges. If clk_a starts only later, leg B's hold keeps leg A's gate off meanwhile. After power-up
the ports show the power-up state only while all three resets are asserted in LOW, where leg A's enable
is already low and leg B already drives clk_core from a settled handshake, so neither term changes
anything (``make mux-model`` checks an invariant for each). A reset of one domain alone leaves both
terms low. Three more terms in leg B change nothing in a handshake started from reset (``make
mux-model`` checks an invariant for each) and keep the legs apart when clk_a starts after the
release with leg A's registers at power-up values: leg B's hold keeps leg A's gate off until leg B has
let clk_core go; leg B's enable, once on, holds itself until leg B sees the request fall; and leg B
takes leg A's answer only while its own clear is up or answered. ``make mux-powerup`` runs the mux
through power-up from zeros, ones and 500 random register states, with clk_a stopped until the resets
have risen, with clk_a starting 1 to 300 ns after clk_b, and with either clock first.

Each leg keeps a count that is loaded while its reset is asserted and runs out only while that leg
drives clk_core (or while it is not the requested leg). While the core is in reset, the core reset is
held until the requested leg's count has run out and eight clk_core cycles more, so the core sees at
least eight cycles of reset on a running clk_core after every reset and after power-up. A leg's count
holds a reset and never starts one: once the core runs, it takes neither leg's count. A leg whose clock
stops before its synchronizer has seen rst_core_n rise keeps its count loaded until its clock runs
again, long after the core has left that reset on the other leg, and a switch to that leg then causes
no core reset.

Software creates its queues again after a core reset. The PCIe controller drops its outstanding reads
when rst_core_n is asserted, because a tag issued after the reset could otherwise meet an old completion.

Floorplan
---------

The die is a landscape rectangle, width to height 1.6, so that the north-to-south data flow is short and
the fabric bus takes the long side with a whole clk_fab cycle to cross it. The macros take
7,063 um²:

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 2,809
   * - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - 1,500
   * - fakeram_32x46
     - 4
     - 6.08 x 11.2
     - 272
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - 234
   * - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - 2,247

With an estimate of 6,100 um² of cells, 52 % utilization (cells and macros over the core) gives a core
of about 25,300 um², about 201 x 126 um at 1.6:1. The synthesized area fixes the outline at RTL freeze.

A horizontal corridor about 36 um tall crosses the middle of the die, which leaves two fields of about
45 um for the 42 um macros and their halos. The fabric pins sit on the corridor's west and east edges on
M4 and M6, two tracks apart: 375 places on M4 (48 nm pitch) and 281 on M6 (64 nm pitch), 656 in all for
the 552 pins of each side, and no M6 strap crosses the pin zones. Both fabric stages stand at the
east end of the corridor (see Fabric placement below), so the bus crosses the die from the west pins
on M4 and M6 and takes no more than half of their tracks. Core cells may be placed in the corridor.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Field
     - Macros
     - Logic
     - Pins
   * - North
     - 4 x fakeram_256x64 and 4 x fakeram7_256x34 along the north edge, the four fakeram_32x46 beside
       the arbiter
     - coalescer under the ``db_`` pins, queue state, arbiter, planner under the ``rd_`` pins
     - ``db_`` west, ``rd_`` centre, ``cpl_`` east, clocks centre
   * - South
     - 8 x fakeregfile_128x64 along the south edge under the ``cpl_`` pins, the fakeregfile_64x64 at
       the corridor's south edge
     - completion write path, dispatcher
     - ``ent_``, ``hd_``, ``clk_core_south`` and ``pclk`` centre; APB, resets, power management and
       test west

The macros' pins lie on their left edge on M4, so the macros stand in mirrored pairs with their pin
edges facing a shared channel. The clock mux sits at the centre of the die under the clock pins.

The synthesized cells came out at about 8,900 um², 45 % above the estimate. The RTL is frozen, and
the outline with it: 8,881 um² of cells and 7,063 um² of macros at 52 % give a core of
221.184 x 138.24 um (1.6:1) and, with a 0.54 um margin for the pins, a die of 222.264 x 139.32 um
(30,966 um²). The floorplan stage stops if a netlist fills this core outside 50 to 54 %. After freeze an
RTL change needs a reason from a report, a review or a failing test, given in its commit. Each field
keeps its 42 um macros and a 3 um halo, so the corridor grows to about 48 um.

The plan's 50,000 cells was an estimate made before the RTL. At ``SLOTS`` = 32, the lowest accepted
value, synthesis gave 70,644 cells in run r5 and gives 70,812 since the queue banks take their index
as a constant (runs r6 and r7). Every unit serves the function, and the arbiter
takes the largest share because it keeps the sixteen loaded flag rows that design review case S3 calls
for, sixteen search units and four update queues. The table gives the synthesized count by unit,
before scan, clock trees and repair, from run r7's ``reports/unit_cells.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16

   * - Unit
     - Cells
     - Registers
     - Area (um²)
   * - ``u_arbiter``
     - 29,386
     - 1,902
     - 3,244
   * - ``u_queue_state``
     - 13,577
     - 2,192
     - 1,826
   * - ``u_planner``
     - 5,595
     - 906
     - 678
   * - ``u_tags``
     - 5,455
     - 1,000
     - 755
   * - ``u_coalescer``
     - 4,723
     - 992
     - 682
   * - ``u_dispatcher``
     - 4,309
     - 1,092
     - 588
   * - ``u_completion``
     - 2,305
     - 791
     - 349
   * - ``u_fabric``
     - 2,253
     - 1,104
     - 379
   * - ``u_apb_registers``
     - 1,993
     - 381
     - 247
   * - ``u_command``
     - 1,038
     - 147
     - 124
   * - ``u_clock_reset`` and the SRAM wrappers
     - 178
     - 43
     - 26
   * - Total
     - 70,812
     - 10,550
     - 8,899

The locked limits allow 100,000 cells as a ceiling, twice the first estimate.

The power grid has M1 and M2 followpins, M5 vertical and M6 horizontal straps, denser over the macros
whose supply pins are on M4, and a mesh on M8 and M9 that carries the block's supply pins. M7 straps
stand 10.8 um apart, one under each M9 strap, which carries the via stack from M6 to M8, and one
between each pair. The M5 straps stand 2.7 um apart in the core and 1.35 um (0.216 um wide) over the
macros. The M6 straps cross the corridor too, but end 6 um short of its west and east edges, so that
none crosses the fabric pin zones. (Run r3 had M5 at 5.4 um, M7 at 21.6 um and no M6 in the
corridor, and read 5.83 % of static drop on VDD; run r5 with this grid reads 2.27 % on VDD and 2.20 %
on VSS, see runs/r5.rst.) Signals stay
on M1 to M7. The static drop limit is 3 % of the supply on each rail, with 1.5 mW in each 256-word macro
and 1.0 mW in each smaller one, 25 mW of macro power in all. The chip's grid above the block gets its
own share of the drop, because the two add.

Fabric placement
~~~~~~~~~~~~~~~~

The fabric's registers are not fenced (since commit d07b5d0), and both stages stand at the east end of
the corridor, stage A beside stage B. Each ``fab_in`` net therefore crosses the die from the west pins
to stage A, buffered by the design repairs, and the hop from stage A to stage B is short. The placer
leaves most of them there by itself, but not all: the scan chains, which are stitched before placement,
enter some fabric registers from the ``scan_in`` pins at the south-west corner, and in release 1.0's
final database (run r17) stage A's 40 control registers and 26 of its data registers stood at the west
pins, and one register of stage B at x 42 um. After global placement the flow therefore moves every
fabric register west of the core centre onto the east end (``flow/global.tcl``), where the repairs
legalise it. The plan first put stage A beside the west pins, which is not done, for three reasons.

* All of clk_fab's 1,104 registers are port registers, so every one of them must be clocked within
  30 ps of their mean. Placed as above, they sit within 28.4 ps at SS (r17). Split between the two
  ends, about 175 um apart, the two stages would hang on separate trunks, balanced on the tree
  stage's wire estimate. On clk_fab that estimate was off the route by -18.9 to +25.7 ps, with a
  standard deviation of 16.3 ps (r13, on r12's route), so the means of the two groups could fall
  about 44 ps apart, 22 ps on each side of the overall mean before any spread within a group.
* A fenced column at the pins overflows in global routing at its inner edge, because the port
  buffers, the hold buffers and the output net of every register in it cross that edge. r7 (fences
  10.5 um wide) left an overflow of 81, and all 45 that its congestion report lists lay at stage A's
  inner edge and at the ends of its fence. r8b (fences 20.9 um wide) left 169, and 124 of the 167 in
  its report lay at stage B's inner edge (runs/r7.rst, runs/r8.rst, runs/r12.rst). With the 10 ps
  hold margin of r12, r7's fenced placement did route globally without overflow (trial r12b), but
  after 42 extra iterations against 6 and with 17 % more wire.
* The input paths do not need stage A at the pins. In r17's port table for FULL at SS
  (``ports_full_ss.txt`` of ``make handoff``, zero port delays), ``fab_in_data[0]``, whose stage A
  register stands at x 202 um, has 852.3 ps of setup slack, which leaves 352 ps after its 500 ps
  budget. The table probes that one data bit, and r17's sign-off times every fabric input against its
  budget and passes.

Spare cells
~~~~~~~~~~~

Release 1.1 adds spare cells to the base layers, so that a later change to the clk_core logic, planned
at about 50 gates and 4 registers inside one unit, can be made in the metal layers alone. The spares
stand in clusters of 14 cells in two rows:

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Row
     - Cells
     - Threshold voltage
   * - lower
     - SDFHx1, TIELOx1, 2 x INVx1, 2 x NAND2xp5
     - RVT register, LVT others
   * - upper
     - 2 x NOR2xp33, AND2x2, OR2x2, AOI22xp5, OAI22xp5, XOR2xp5, BUFx2
     - LVT

A cluster is 2.48 um wide and two rows tall, with 1.28 um² of cells. Note that the plan called a
cluster 15 cells while its list names only these 14, and the clusters hold the 14.

The core is cut into 22 columns and 7 rows of tiles, each 10.05 x 19.75 um. A tile gets one cluster
when at least half of it lies outside the macros and their 1.08 um keep-out, counted on a 10 x 10 grid
of points. The cluster stands at the legal two-row slot nearest the centre of the tile's free part,
clear of taps and end caps. Two areas get no cluster, because no clk_core change reaches them:

* the tiles among the fabric's registers, whose free part has its centre inside the corridor and
  within 40 um of the core's east edge,
* the tiles at the APB, reset and test pins, whose free part has its centre within 40 um of the
  core's south-west corner in both x and y.

The floorplan holds 93 clusters, 1,302 cells (run r18). Their 119 um² of cells add 0.4 % of the core
to the starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Name
     - Object
   * - ``spare_<row>_<column>_<cell>_<n>``
     - a spare cell, with ``<n>`` counting each kind from 0 (``spare_3_12_NAND2xp5_1``)
   * - ``spare_<row>_<column>_tie``
     - the output net of the cluster's TIELOx1
   * - ``spare_<row>_<column>_q``
     - the QN net of the cluster's register

Tile rows count from the south and columns from the west, both from 0, so that a change script can
find the nearest spare of a kind by its name and place.

The TIELOx1 drives every input of the logic spares and the register's D. The logic spares' outputs
are open. The spare register is clocked and scanned like any other: its CLK is a leaf of the clk_core
tree and counts in skew, SE is on ``scan_en``, and SI and QN are in a clk_core chain (see Scan and clock
gating). A change that uses the register therefore finds the next flip-flop's SI already on its QN
net.

Spares are placed FIRM in the floorplan stage, before global placement, and no later stage moves,
resizes, removes or re-creates them. The logic spares, the tie cells and the tie nets are dont_touch,
so that the repairs leave them alone. The spare register is not dont_touch, because the clock tree
builder stops on a dont_touch flip-flop, and its FIRM status alone keeps it in place.

Every clk_core unit (``u_arbiter``, ``u_queue_state``, ``u_planner``, ``u_tags``, ``u_coalescer``,
``u_dispatcher``, ``u_completion`` and ``u_command``) must have at least five clusters whose centre
lies inside the unit's placed area or within 10 um of it. Five clusters hold five registers and 60
logic gates, which covers the planned change. A unit's placed area is made of the 1.08 um bins in which
the unit has the most cell area and fills at least a quarter of the bin. The completion buffer's
wrappers count with ``u_completion``.

Only clk_core has spare registers. clk_fab and pclk get no spares at all, neither registers nor
clusters among their registers, so a change in either domain needs a base-layer change.

``make spare-report SPARE_DB=<database>`` reads the spares of a database against those of the
floorplan: kinds, names, ties, open outputs, supplies, status and place, each spare register's clock,
scan enable and chain, and the clusters within reach of each unit. It fails on a spare that is
missing, moved, resized or wrongly connected, and on a unit under five clusters. It runs on the final
database in ``make signoff``'s own checks, and in CI on the globally placed database, where three bad
cases must fail it.

Timing
------

Port budgets are the outside's share of the cycle, counted from the mean clock arrival at the block's
registers, with a minimum delay of zero. LOW keeps each share of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Interface
     - FULL
     - LOW
     - Applied to
   * - doorbells, host reads
     - 0.45 ns
     - 0.90 ns
     - inputs and outputs, against clk_core
   * - completions
     - 0.50 ns
     - 1.00 ns
     - inputs
   * - entries
     - 0.50 ns
     - 1.00 ns
     - outputs and ``ent_ready``
   * - head reports
     - 0.61 ns
     - 1.22 ns
     - outputs
   * - APB
     - 5.0 ns
     - 5.0 ns
     - against pclk
   * - fabric
     - 0.50 ns
     - 0.50 ns
     - against clk_fab

In SHIFT only the scan ports are constrained, against their domain's shift clock. Every port of a
synchronous interface meets a register next to its pin, and ``db_ready`` is a register output. Two
inputs pass logic first. ``rd_ready`` selects between holding and loading the read request registers,
so that a request that was not taken stays unchanged. ``ent_ready`` reaches, through ``capture`` in the
dispatcher, the enable of the clock gate of the entry port's output register (``u_entry_gate``), which
loads the arriving entry when the register is empty or is being emptied in the same cycle. That is kept
because it lets the port carry one entry a cycle without a 512-bit skid register, and without a hold
multiplexer on each of the register's bits. A registered ``ent_ready`` would need one of the two. The
gate sits on its own branch near the mux, so its clock pin is ahead of the register mean (162.6 ps at
SS and 93.6 ps at FF in r3's clock report), and it latches its enable at that edge. The port's input
budget is therefore timed through the gate's enable. In FULL this leaves 1,111 - 500 - 33 = 578 ps
less that offset, 415 ps with r3's figure at SS, from ``ent_ready`` to the enable, and hold at the
enable gains the same offset. The APB address decode lies in front of the registered ``apb_prdata``,
``apb_pready`` and ``apb_pslverr``, so that plain registers answer with no wait state, which the 5 ns
budget covers. In FULL
this leaves 1,111 - 450 - 33 = 628 ps inside the block for a doorbell or read port path, and 628 - 111 =
517 ps for a head report.

The fakeram and fakeregfile macros have a clock-to-output of 218 ps and only a typical view, so they
carry a 10 % derate on top of the 5 % OCV derate of every cell and net. Their outputs go straight into
registers and their inputs come straight from registers, with hold buffering for their 50 ps hold time.
The two one-cycle loops are the slot compare with its slot write, and the arbiter's next-pointer search
over a 32-bit registered request vector. Flip-flops use RVT, logic and clock buffers LVT, and SLVT is
added only by repair, at most 25 % of cells.

Scan and clock gating
---------------------

Every flip-flop is scanned, with chains inside one clock domain: eight balanced clk_core chains, two
clk_fab chains (one per stage), one pclk chain and one chain for each clock-mux leg. The scan stage
rebuilds each flip-flop as its scan twin under the same name, and keeps the location, orientation and
placement status of one that is already placed. The spare registers are SDFHx1 from the floorplan
stage, so the scan stage does not rebuild them. It cuts the clk_core chains by location as before,
then moves each chain's spare registers to the chain's end, in the same order, so that a spare's QN
reaches only the next spare's SI or the scan output gate. Sign-off's equivalence check decides the
spare registers only so: in run r18, where they stood among the functional flip-flops, it left the 87
whose QN reached a functional SI undecided. With the spares the eight chains hold 1,162 or 1,163
flip-flops each (runs r18 and r19). The ``scan_in`` and ``scan_out`` pins are on the south edge. Each ``scan_out`` is the last
flip-flop's output ANDed with ``scan_en``, so it is low in functional mode. Clock gates use the kit's
ICG cell with ``scan_en`` on its test enable.

Clock trees
-----------

The clock tree stage builds one tree for each clock net from large LVT buffers (BUFx16f at the root,
BUFx12f below), with register clusters of at most 24 sinks and 30 um across. Its own steps follow the
tree builder, because the builder handles macros, clock gates, forwarded clocks and scattered
registers poorly:

* A repair buffer that the builder put on a leaf net for registers alone is taken out. A leaf whose
  registers span over 45 um is cut at its widest gaps into groups of at most 40 um, each with a leaf
  buffer at its centre fed from the nearest tree net one level above the leaves. Leaf buffers over
  90 um from the driver of their tree net get a branch of their own with as many buffers as their
  old path.
* Every SRAM is clocked through two BUFx12f of its own: a tap beside the driver of a tree net two
  levels above the leaves, and a buffer beside the macro's clock pins, so that the macro is clocked
  with the registers. Hung on a leaf net, the macro's clock came about 50 ps late, which the macros'
  50 ps input hold cannot afford.
* The two clock gates of the completion and dispatcher hang near the mux output. Their branches are
  longer than the register tree, so buffers ahead of the register tree's root delay it until the mean
  arrival of the gated registers is within 10 ps of the others. The entry gate's leaves are split in
  two, and leaves that arrive early get delay buffers until they are within 6 ps of the clock's
  target.
* One buffer beside the mux drives both forwarded branches, each about 70 um long to its buffer next to
  the ``clk_core_north`` or ``clk_core_south`` pin. The mux gate is sized up to an OR2x6 for the tree
  roots, and the mux stands FIRM at the core centre from global placement on.

After the detailed route and the ECO, the leaves stage (``flow/clock_leaves.tcl``) gives each group
of leaf buffers whose input slew at SS is over 150 ps on one tree net a BUFx12f SLVT driver of its
own near the group, fed from that net, and routes the changed nets with every other wire held. The
clock trim stage (``flow/clock_trim.tcl``) then times the routed
wires at SS and moves each leaf buffer whose port registers stand over 20 ps from their clock's mean
register arrival one threshold voltage slower or faster. Such a swap keeps the routed wires.

Hold is repaired at the fast corner alone, after setup at the slow corner. With both corners loaded in
one session, the generated clk_core takes the slow latency up to the mux at the fast corner too.

Verification
------------

A reference model of this specification (``tb/sqf_reference.sv``) checks every entry, its queue, its
order and every head report in the self-checking top-level testbench. The runs are listed in
:doc:`verification`, with the two Murphi models that check rules 1 to 3, 6, 7 and 8 and the tag, row and
record life cycles.

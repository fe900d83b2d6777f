Verification
============

The design is checked at three levels: three Murphi models of the ordering rules and the clock mux, a self-checking
top-level testbench against a reference model of the specification, and the sign-off command
``signoff`` with a few scripts of the project's own for what it does not measure.

Models
------

``make model`` builds and runs the three models with rumur (Debian's ``rumur`` package), and the clock
mux model's bad case. They are not run in CI.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - What it checks
   * - ``model/messages.m``
     - Doorbell, read, beat, release, head report and reset messages for two queues, a ring of four
       entries and two tags. Ownership of tags and rows, entry data and order, no loss or repeat, the
       delete fence, and deadlock.
   * - ``model/pipeline.m``
     - One bank's read-modify-write pipeline cycle by cycle, with the state, ring and flag tables, the
       forwarding, the arbiter's mask and the flag row load and write-back stalls. No lost flag, no
       stale state, no double grant, and deadlock.
   * - ``model/clock_mux.m``
     - The two legs of the clock mux with their synchronizers, the ownership handshake and its clear,
       clk_a and clk_b edging in any order within their rates, and ``pm_low_req``, ``rst_core_n`` and
       the other two resets (as one input) changing at any moment, up to four, two and two times,
       under the integration notes' rule for all three resets. Never both gates armed, never both
       gated clocks high, the new leg's first pulse at least one of its periods after the other's
       last, ``pm_low_ack`` low while leg A passes a pulse, and invariants that keep each power-up
       term idle after reset: leg A's enable low while leg B's hold or the power-up hold is high, and
       leg B's power-up term only while leg B drives clk_core from a settled handshake. The model
       starts from a settled state in FULL, so it says nothing about power-up itself, which
       ``make mux-powerup`` simulates. ``make mux-model-bad-case`` runs the mux of commit 6603228
       (``tests/cases/clock_mux_old.m``), which must fail.

Testbench
---------

``tb/sqf_tb.sv`` drives the block at its ports through a host model, a command processor model and an
APB driver, and checks every entry and head report against ``tb/sqf_reference.sv``. Every run prints
``FIGURE core_phase_ps``, the shortest phase seen on ``clk_core_north`` and ``clk_core_south``. The
simulator runs without cell delays, so clk_a is driven with phases of 556 and 555 ps. clk_b runs free,
300 ppm above or below half of clk_a's frequency as the seed decides (``+clk_b_ppm=`` sets it), so its
edges slide past those of clk_a in every run, and clk_a starts again at a random phase after a stop.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Purpose
   * - ``workload``
     - Sustained traffic over many queues at a read latency of 120 cycles. Prints
       ``FIGURE cycles_per_entry`` (at most 2.0).
   * - ``latency``
     - One doorbell to an idle queue. Prints ``FIGURE doorbell_to_read_cycles`` (at most 12).
   * - ``switch``
     - Ten switches from FULL to LOW and back under sustained traffic, with clk_a stopped in LOW. In
       FULL, 400 more requests for LOW (``+withdraw=``), each lowered 0.5 to 14 ns after it rose or
       0.5 to 5 ns after its acknowledge. ``pm_low_req`` never changes in the time step of a clock
       edge. No entry lost or repeated, no phase of either forwarded clock under 555 ps, no high phase
       held by both legs, no fall of ``pm_low_ack`` while the request has stayed high for more than
       three clk_b periods, and after each change of source no rising edge of clk_core for three
       periods of the new clock. ``make switch-test`` runs 20,000 such requests on the RTL.
   * - ``reset_core``, ``reset_fab``, ``reset_apb``
     - Each reset alone in mid-traffic, with an access in the first cycle after it ends. ``reset_apb``
       then resets the APB side while a delete waits for its entries, and ``COMMAND`` must read busy
       until the delete completes (``command_busy`` runs this part alone).
   * - ``reset_core`` (second part, ``reset_traffic`` alone)
     - Core resets in FULL with traffic flowing and ``rd_ready`` and ``ent_ready`` high, asserted at a
       random point of a clk_core cycle and held 20 to 600 ns, then resets of 20 to 30 ns in switches,
       just after ``pm_low_req`` changes and once clk_core has paused. No port transfers anything from
       the rise of ``rst_core_n`` until ``db_ready`` rises after the sweep, and ``db_ready`` and the
       three valids are low from the fifth clk_core edge after the fall. New queues carry the traffic
       after each sweep.
   * - ``single_entry``
     - Single-entry doorbells in one class with completions out of order, tags reused at once and
       all 64 tags in flight. Prints ``FIGURE single_entry_cycles_per_entry``, measured in steady
       state (see below).
   * - ``one_bank``
     - Single-entry reads confined to bank 1 with ``ent_ready`` always high, from a power-up each:
       31 two-entry queues in one flag row of one class, then 128 spread over five rows. Prints
       ``one bank:`` lines with the steady-state rate, which must lie within 5.0 to 5.5 cycles an
       entry in one row and 5.2 to 5.6 over five rows, and be higher over five rows than in one.
   * - ``bad_doorbell``
     - Tails at and beyond the ring, disabled queues, merged bad tails and a beat for each of the 64
       tags while it is not in flight, with the counters and status read over APB. Sets and clears
       into flag rows that are not loaded, with deletes, and every rung entry fetched. Bursts of
       back-to-back doorbells to 64 queues of one bank and class, spread over its eight flag rows, with
       grants held and then flowing, and no entry lost or repeated.
   * - ``apb``
     - Configuration, weights, read-back and command errors. Weighted shares, and round-robin order
       within one bank's flag row and across rows, with no queue passed over by more than one read of
       every other queue of its bank and class.
   * - ``arbiter_rows``
     - Backlogged queues of one class in one bank, with eight-entry reads paced by the completion
       port: four in one flag row (one of them on flag 31) and one in another row, then three in each
       of three rows. Then each class in turn has three queues in every bank: flag 31 and a lower flag
       of one row, and a flag of another row. With the search pointer of any bank and class wrapping
       after flag 31, the row's turn would not end and the queue in the other row would get no read.
       Each queue's reads over a window of 300, 360 or 144 reads must lie within three of an equal
       share.
   * - ``fabric``
     - The exact two-cycle delay and the fabric reset, then ``test_mode`` holding clk_core on clk_a.
       The run ends with a flag flood: doorbells into the six unloaded high-class rows of one bank at
       a bank's event rate limit for 1,500 cycles, while two deep queues in rows 1 and 5 make the
       class swap its row after every grant. The flood runs in bank 0, then after a core reset in
       bank 2, with the completions returned in order, and the two must give the same reads at the
       same cycles. Then bank 2 is flooded with the reads held, and they are released in mid-flood,
       so that the class needs a row load while every macro cycle could serve a queued update. The
       update queue's overflow assertion is on throughout. The run fails on
       ``tests/cases/arbiter_bank2_updates_first.patch`` (mutant 103, the reads of bank 2 differ from
       read 27 on) and on ``tests/cases/arbiter_queue_two_entries.patch`` (the overflow assertion
       fires in bank 0 during its flood).
   * - ``delete``
     - Delete and re-create a queue with reads in flight and a doorbell waiting in a slot. Then four
       deletes with the last entry of a read held at the port for 300 to 2,000 cycles
       (``delete_fence`` alone), and four queues stopped by a tail beyond the ring with reads or
       entries held, then created again (``create_stopped`` alone). No entry or head report of the
       old queue may follow the command's completion.
   * - ``powerup``
     - Power-up with clk_a stopped and ``pm_low_req`` high, reset released before clk_a starts.
   * - ``powerup_return``
     - Power-up in LOW with clk_a running through the reset and stopped up to 1 ns after
       ``rst_core_n`` rises, LOW traffic for 500 to 2,000 cycles, then the return to FULL with
       ``pm_low_req`` lowered 1 ps to 9 ns after clk_a's first edge. From ``db_ready`` low for 200
       clk_core cycles with ``rst_core_n`` high the run reports a core reset that nobody asked for.
       Run before ``delete``.
   * - ``low_reset``
     - In LOW with clk_a running, ``rst_core_n`` held 20 to 60 ns in traffic while the core PLL stops
       during the reset or up to 1 ns after it, then LOW traffic and the return to FULL as in
       ``powerup_return``, with the same watch. Run after ``powerup``. Both runs fail on the RTL of
       commit fa3de5b with that report.

A run may list several tests, separated by commas, which run in turn, each from its own power-up.
``design.json`` runs ``arbiter_rows`` after ``apb`` in one run, because sign-off allows the bench
twelve runs.

The single-entry figure is a steady-state one. The rate is fitted over 2,500 entries that start after
the first 500 and end before the traffic stops, so neither the start nor the drain is in it. It reads
2.02 because the 64 tags run out: in that window no tag is free in half of the cycles, a tag is held
134 cycles on average from the read request to its last beat, against the 128 that 64 tags allow at one
read every two cycles, and the completion port finds no beat due in 46 of 5,040 cycles. The host model
returns the beats of up to 64 due reads in random order, which spreads the two beats of a read apart.
With the beats of each read returned together the same run gives 2.00 (a copy of the bench with
``interleave`` set to 1, not committed). Inside the block a tag is issued again three cycles after its
last beat at the port: the completion port register, the tag free list register and the ``rd_valid``
register.

Sign-off
--------

``signoff run signoff/sqf.toml`` checks the bench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode and corner, the layout and the DRC and LVS
decks. Its configuration is ``signoff/sqf.toml``. Open items stand in ``signoff/pending``.

The clock-domain crossings are listed under ``[[crossing]]`` in the configuration, each with its
reason. The clock mux's ownership handshake is exercised by the ``switch`` run.

Own checks
----------

The command does not measure every target, so ``make signoff`` runs these checks on the final database
after it. Each one fails on a deliberate bad case in ``tests/cases``, which ``make signoff`` applies too.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Check
     - Bad case
   * - outline, utilization, SLVT share, pins, keep-outs, chains, M6 clear of the fabric pins
     - ``tests/check_floorplan.tcl`` (also in CI on the placed design)
     - ``bad_floorplan.tcl``: a turned macro, a moved pin, a cut chain and an M6 strap in a fabric pin zone
   * - skew, insertion, forwarded clocks, port registers
     - ``flow/clock_report.tcl`` in FULL and LOW at SS and FF, one corner a session
     - ``bad_clock_tree.tcl``: a register moved to the mux output
   * - scan shift through every chain
     - ``tests/scan_chains.tcl`` traces the 13 chains from the database and ``tests/scan_shift_tb.sv``
       shifts a pseudo-random stream through all of them in SHIFT (Icarus, zero delay)
     - ``scan_short_chain.tcl``: one flip-flop left out of chain 3
   * - no unknown control output after reset
     - ``tests/reset_check_tb.sv`` in Icarus on the RTL and on the netlist of the database
     - ``reset_check_pready_no_reset.patch``: ``apb_pready`` without reset
   * - clock mux power-up from any register state
     - ``make mux-powerup``: ``tests/mux_powerup_tb.sv`` runs ``sqf_clock_reset`` alone in Verilator
       through the integration notes' power-up (three resets asserted and ``pm_low_req`` high, then
       FULL) in three orders: clk_a stopped until the resets have risen, clk_a starting 1 to 300 ns
       after clk_b with the resets released in random order from 30 to 400 ns, and either clock
       first. Each from zeros, ones and 500 random register states. Every clk_core edge from one of
       the clocks, ``pm_low_ack`` low at every edge from clk_a, never both legs in one high phase, no
       phase under 555 ps, more than 5.5 ns low at a change of source, then FULL on clk_a alone.
       ``tests/mux_cells.sv`` models the mux's cells, with a clock gate latch that follows its input
       from time zero, as signoff's gate simulation does.
     - ``mux_powerup_earlier_mux.patch`` (the mux of commit 2746470, ``mux-powerup-bad-case``) fails
       from ones and from random states with clk_a starting soon after clk_b;
       ``mux_powerup_r22_mux.patch`` (the mux of fa3de5b, ``mux-powerup-r22-case``) fails with less
       than 5.5 ns low at a change of source
   * - no overflow of an arbiter bank's update queue
     - ``make bank-stress``: ``tests/arbiter_bank_stress_tb.sv`` drives one ``sqf_arbiter_bank`` in
       Verilator at the event rate limit, with random swaps and masks, for 1.2 million cycles
     - ``arbiter_queue_two_entries.patch``: the queue cut to two entries, run by ``sims-bad-cases``

The simulations use copies of the kit's cell models with 20 ps on register outputs and no timing
checks, and copies of the fakeram models that write the word instead of ORing it in. They say nothing
about timing. The reset check holds the inputs idle, so it covers reset release, not traffic.

``make bank-stress`` is not among the own checks that ``make signoff`` runs, while its bad case is. Its
swaps and masks are random and not tied to grants, so it asks for more write-backs than the block can.

The leaves stage (``flow/clock_leaves.tcl``) stops when any wire outside the nets that it touched
differs from the ECO's. ``make leaves-bad-case`` runs the stage on a scratch folder that reads the
ECO's database, cuts a VDD strap box after the route (``metal_change_cut_strap.tcl``), and must
stop with that finding. It ran once, on run r24's ECO database (``runs/r24.rst``), and stopped as it
must. It is not among the own checks of ``make signoff``, since it routes again (about six minutes at
twelve threads), nor in CI, which builds no routed database.

Mutants
-------

Before the flag flood was written, the mutant check's draw left two survivors while the check
passed its bars, numbered 100 and 102 before the queue banks took their index from wiring (commit
ff0afd2) and 101 and 103 after it.

Mutant 100 holds the synchronized request high in the condition that captures ``answer_error`` when a
command completes (``rtl/sqf_command_receiver.sv``, line 92). It differs from the RTL only when a
command completes in the first cycle after the request has fallen, which happens only when
``rst_apb_n`` drops the request while clk_core runs the command. The acknowledge stays low then, and
every later rise of the acknowledge captures a new answer in the same cycle, so pclk never reads the
value that the mutant keeps. No bench run can fail on it. The check's proof needs about a minute for
it: in ``signoff run signoff/sqf.toml --only design,bench,mutants`` on commit 477f3a0 it proved the
mutant equivalent and replaced it, while two earlier runs in this session, on the same RTL of that
module and with the machine busier, left it undecided and counted it a survivor.

Mutant 103 (102 before ff0afd2) puts queued updates ahead of write-backs and row loads in bank 2 at
every queue length (``rtl/sqf_arbiter_bank.sv``, line 320). It changes only which cycle a row swap
takes and, at times, which row a load takes, and the RTL varies both with timing as well, so no rule
about one bank's reads alone can tell the two apart. The flag flood at the end of the ``fabric`` run
catches it by comparing bank 2 with bank 0 under the same flood, which the specification requires to
give the same reads. Without the flood, the runs of design.json give the same reads at the same cycles
as the RTL (copies of the bench with the mutant applied and the reads listed, not committed). The
flood first stood in a run of its own under ``[[extra_bench]]``, which does not count at a release, so
r17's release run left this mutant as the one survivor in control (95 % against the 70 % bar). It is
now part of the ``fabric`` run, and the configuration has no extra bench.

``signoff run signoff/sqf.toml --only bench,coverage,mutants -j 4`` gave the results below, before
on commit 6c2c455 with the extra bench taken out of a copy of the configuration, and after on commit
7051e89. Both draws hold the same 52 mutants as r17's release run. With no extra bench, these runs are
the ones that count at a release. ``--release`` itself was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Mutants over all modules
     - 30 of 30
     - 30 of 30
   * - Mutants in control
     - 19 of 20, 103 survives
     - 20 of 20, 103 caught by ``test=fabric``
   * - Replaced as equivalent
     - 2
     - 2
   * - ``fabric`` run
     - 2 us simulated, 0.07 s
     - 18 us simulated, 0.65 s
   * - Twelve runs together (``rtl_simulation_s``)
     - 8.1 s
     - 8.0 s
   * - Lines and branches covered
     - 98.9 % and 98.4 %
     - 98.9 % and 98.4 %

The command's limit for all runs together is 40 s. The times are wall-clock on a machine shared with
a place-and-route run, and the runs that did not change differed by up to 0.44 s between the two.

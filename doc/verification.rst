Verification
============

The design is checked at three levels: two Murphi models of the ordering rules, a self-checking
top-level testbench against a reference model of the specification, and the sign-off command
``signoff`` with a few scripts of the project's own for what it does not measure.

Models
------

``make model`` builds and runs both models with rumur. They are not run in CI.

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

Testbench
---------

``tb/sqf_tb.sv`` drives the block at its ports through a host model, a command processor model and an
APB driver, and checks every entry and head report against ``tb/sqf_reference.sv``. Every run prints
``FIGURE core_phase_ps``, the shortest phase seen on ``clk_core_north``. The simulator runs without cell
delays, so clk_a is driven with phases of 556 and 555 ps.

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
     - Ten switches from FULL to LOW and back under sustained traffic, with clk_a stopped in LOW. No
       entry lost or repeated, no clk_core phase under 555 ps, and after each change of source no
       rising edge of clk_core for three periods of the new clock.
   * - ``reset_core``, ``reset_fab``, ``reset_apb``
     - Each reset alone in mid-traffic, with an access in the first cycle after it ends.
   * - ``single_entry``
     - Single-entry doorbells in one class with completions out of order, tags reused at once and
       all 64 tags in flight. Prints ``FIGURE single_entry_cycles_per_entry``.
   * - ``bad_doorbell``
     - Tails at and beyond the ring, disabled queues, merged bad tails and a beat for each of the 64
       tags while it is not in flight, with the counters and status read over APB. Sets and clears
       into flag rows that are not loaded, with deletes, and every rung entry fetched. Bursts of
       back-to-back doorbells to 64 queues of one bank and class, spread over its eight flag rows, with
       grants held and then flowing, and no entry lost or repeated.
   * - ``apb``
     - Configuration, weights, read-back and command errors. Weighted shares, and round-robin order
       within one bank's flag row and across rows.
   * - ``fabric``
     - The exact two-cycle delay and the fabric reset.
   * - ``delete``
     - Delete and re-create a queue with reads in flight and a doorbell waiting in a slot.
   * - ``powerup``
     - Power-up with clk_a stopped and ``pm_low_req`` high, reset released before clk_a starts.

Sign-off
--------

``signoff run signoff/sqf.toml`` checks the bench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode and corner, the layout and the DRC and LVS
decks. Its configuration is ``signoff/sqf.toml``. Open items stand in ``signoff/pending`` and
``tb/pending``.

The clock-domain crossings are listed under ``[[crossing]]`` in the configuration. The power-up guard
between the two leg enables is listed as ``other`` with its reason, so the command prints it as not
verified; the ``powerup`` and ``switch`` runs exercise it.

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

The simulations use copies of the kit's cell models with 20 ps on register outputs and no timing
checks, and copies of the fakeram models that write the word instead of ORing it in. They say nothing
about timing. The reset check holds the inputs idle, so it covers reset release, not traffic.

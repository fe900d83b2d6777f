Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had no part in it and were
given only the requirements and the plan. Each finding below names the case that failed, its severity,
what was done, and the test or run that covers it. Bench runs are named by their ``+test`` argument
(:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At one-entry reads a tag freed early is issued again within two cycles, and the new read's plan
       overwrote the older read's release data before that read was released. Its entry then left
       with the wrong queue.
     - high
     - Release records are kept per first buffer row in the 64x64 register file, two to a row. Each
       tag keeps only its first row and beat count, and is freed with its last beat.
     - ``single_entry``; the message model
   * - R2
     - With all queues in one class, one flag macro per class took a set and a clear per entry, and
       two banks could write it in one cycle. A lost set strands a queue.
     - high
     - Flag macros are banked like the state macros. Each bank writes only its own. Loaded rows are
       working copies in flip-flops.
     - the pipeline model; ``single_entry``
   * - R3
     - A core reset left ring rows enabled with head and tail zero, so the next doorbell fetched old
       entries again. Ports opened before the sweep had finished.
     - high
     - The sweep writes ring size zero, so a core reset deletes every queue. Ports stay closed and
       queue commands answer with an error until the sweep ends.
     - ``reset_core``
   * - R4
     - A tail beyond the ring, or a doorbell to a disabled queue, set a flag that no plan could clear,
       and the queue was granted for ever.
     - medium
     - A tail update reads the ring word, drops and counts such a doorbell, and writes neither tail
       nor flag.
     - ``bad_doorbell``
   * - R5
     - A core reset fell back to clk_b and raised ``pm_low_ack`` unasked, giving the neighbours two
       clock switches.
     - medium
     - A core reset turns both legs off and turns the requested leg on again. ``pm_low_ack`` answers
       only ``pm_low_req``.
     - ``reset_core``; the four-state simulation
   * - R6
     - 552 fabric pins a side did not fit a 32 um corridor once M6 straps took their share.
     - medium
     - The corridor is about 36 um (656 places on M4 and M6) and no M6 strap crosses the pin zones.
     - floorplan stage; ``tests/check_floorplan.tcl``
   * - R7
     - The 555 ps phase rule leaves 0.56 ps for duty-cycle distortion in a delay-annotated run.
     - medium
     - No change. The simulations run without cell delays, so the rule catches a short phase made by
       the switch. Distortion in the tree is judged by the pulse-width checks of timing sign-off.
     - ``switch`` (``core_phase_ps``); timing sign-off
   * - R8
     - The south neighbours had no clock near them, so they would have taken clk_core around the block.
     - medium
     - Two forwarded clocks on matched branches, ``clk_core_north`` and ``clk_core_south``.
     - timing runs (both ports' latency); :doc:`integration`
   * - S1
     - At power-up with clk_a stopped and ``pm_low_req`` high, a leg-A enable that powers up at one
       blocks leg B, and a reset released before clk_a starts is never seen by the core's synchronous
       resets.
     - high
     - Each leg holds the core reset with a count that runs out only while that leg drives clk_core,
       so the core sees its reset on a running clock after power-up.
     - ``powerup``
   * - S2
     - A queue deleted and created again while its reads are in flight delivered the old ring's
       commands under the new queue and a head report for the wrong ring.
     - high
     - A delete completes only after the slots, the plans waiting in the planner and the buffer rows
       reserved at the time have drained.
     - ``delete``; the message model
   * - S3
     - With one loaded flag row per class, every plan of a class used one bank, so single-entry reads
       in one class ran at 2.67 cycles an entry.
     - medium
     - One loaded row for every bank and class, and grants rotate over the banks.
     - ``single_entry`` (cycles per entry)
   * - S4
     - A bad tail merged into a slot over a good one silently lost the good one's entries.
     - medium
     - A bad tail stops its queue and the status reports it until firmware creates the queue again.
       The specification states that the merged good tail is lost and a merged-over bad tail goes
       uncounted.
     - ``bad_doorbell``

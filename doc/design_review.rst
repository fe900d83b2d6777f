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
     - A core reset changes no leg. The leg that owns clk_core keeps driving it through the reset, and
       ``pm_low_ack`` answers only ``pm_low_req``.
     - ``reset_core``; the four-state simulation; ``make mux-model``; ``make mux-powerup``;
       sign-off's gate simulation of ``powerup`` (on r21's netlists it failed from all ones, with
       ``pm_low_ack`` high while clk_a drove clk_core; the acknowledge now keeps no state of its own).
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
     - The mux takes all three resets asserted with ``pm_low_req`` high as power-up: leg A's gate is
       held off straight from the ports and leg B takes clk_core, so clk_core runs from clk_b through
       the power-up reset whichever clock starts first and whatever the registers power up with. Each
       leg holds a core reset that is under way with a count that runs out only while that leg drives
       clk_core, so the core sees its reset on a running clock; once the core runs, a count starts no
       reset. Leg B holds leg A's gate off while it drives clk_core, keeps clk_core until it sees the
       request fall, and takes leg A's answer only to its own clear, for clk_a starting after the
       release.
     - ``powerup``; ``powerup_return``; ``low_reset``; ``make mux-powerup`` (zeros, ones and 500
       random power-up states in each of three orders of the clocks and resets); ``make mux-model``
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

Release 1.1 plan
----------------

The plan for release 1.1, which adds spare cells to the base layers, was reviewed in the same way by a
reviewer given the requirements, the plan with its release 1.1 section and the records of release 1.0.
The covering run of every finding is r18, a run of release 1.1 (runs/r18.rst). In r18 the global route had no overflow (V1), the spare report found no spare moved on the scan, placed, tree and global-route databases and its bad cases fail (V2, V4), clk_fab port registers stood within 25.3 ps of their mean (V3), and the floorplan check passed (V5). After the run, the spare report passed on r18's routed and final databases too: 1,302 spares FIRM, none moved (runs/excerpts/r18_spares_final.txt).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Stage A's 552 registers in 7 um columns beside the west pins (112 rows of five 1.35 um scan
       flip-flops) leave no site free. About 1,656 nets (port buffers, hold buffers and every
       register's output) then cross the column's inner edge within the corridor's 30 um of pins,
       129 % of the tracks left there. r7 (45 of 81 overflow) and r8b (124 of 167) overflowed at the
       same inner edges.
     - high
     - Both fabric stages stay at the east end, as in release 1.0. The specification's Floorplan
       section says where they stand and why.
     - run r18's global route without overflow; the specification's Floorplan section
   * - V2
     - The scan stage rebuilds each flip-flop as its scan twin, copying connections, region and group
       but not location or placement status. A spare fixed in the floorplan stage would come out
       unplaced and be moved by the stage's rough placement, with no check failing.
     - high
     - No stage moves, resizes, removes or re-creates a spare. The scan stage keeps a placed
       flip-flop's location, orientation and status, and the spare registers, already SDFHx1, are not
       rebuilt. The spare report compares every spare's master, orientation and place with the
       floorplan's.
     - spare report on run r18's placed, tree, routed and final databases; bad case ``spare_moved``
   * - V3
     - All 1,104 of clk_fab's registers are port registers. With stage A at the west and stage B at
       the east, 175 um apart on separate trunks balanced on an estimate whose routed error had a
       16.3 ps standard deviation (r13, -18.9 to +25.7 ps), the two groups' means can fall 44 ps apart
       against 30 ps (release 1.0: 28.4 ps with the stages together).
     - high
     - As V1, the stages stay together at the east end.
     - run r18's clock report (clk_fab port registers within 30 ps)
   * - V4
     - At one cluster per 20 x 20 um, six of the eight clk_core units had fewer than the five
       clusters that 4 registers and about 50 gates need (``u_command`` about 0.6, ``u_coalescer``
       about 3.2, ``u_planner`` about 3.9 on r17's unit map). The rest lay 20 to 60 um away, where
       an xp gate at SS needs 92 to 175 ps to drive the wire. Tiles among the fabric's registers and
       in the APB corner held clk_core spares that no clk_core change reaches.
     - high
     - One cluster per 10 x 20 um tile over the clk_core fields only, none at the fabric's east end or
       in the APB corner (93 clusters in r18's floorplan). The spare report fails when a clk_core unit
       has fewer than five clusters inside its placed area or within 10 um of it. The plan's cluster
       of "15 cells" lists 14, and the clusters hold those 14.
     - spare report on run r18's final database (reach); bad case ``spare_reach``
   * - V5
     - The plan tied every cluster input to its tie cell and left every output open, but also put the
       spare register on the clk_core tree and in a chain. Built by the first rule, the spare registers
       are on no chain and the floorplan check, which wants every scan flip-flop on a chain, fails.
       A register with a tied clock also cannot be used without a change to the clock tree.
     - medium
     - The tie cell drives the logic spares' inputs and the register's D only. The register's CLK is
       on the clk_core tree, SE on ``scan_en``, and SI and QN are in a clk_core chain. Only the logic
       spares' outputs are open. Each chain ends with its spare registers (commit 95be729): in r18,
       where they stood among the functional registers, sign-off's equiv left the 87 whose QN reached
       a functional SI undecided.
     - floorplan check (``tests/check_floorplan.tcl``, every scan flip-flop on a chain) and spare
       report on run r18's final database

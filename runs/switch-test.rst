Switch test on the RTL, r5's netlists and the released netlist
==============================================================

The acceptance test switches clk_core from FULL to LOW and back ten times under sustained traffic. It
must lose or repeat no entry, and no phase of clk_core may be shorter than 555 ps. ``make switch-test``
builds the top-level testbench with Verilator under ``tb/sqf_switch_tb.sv`` and runs its ``switch``
test at the FULL period. With ``NETLIST=`` it takes a functional netlist instead of the RTL, such as
``build/handoff/sqf.v`` from ``make handoff``.

The bench powers up in FULL, creates 24 queues with mixed sizes and classes, and keeps doorbells
coming at a 120-cycle read latency, with ``rd_ready`` high 90 % and ``ent_ready`` 95 % of the cycles.
It then switches ten times each way, stopping clk_a in LOW, drains the traffic and reads the status.
``test_mode`` and ``scan_en`` are held low. The wrapper counts at the ports, apart from the bench:

* switches at ``pm_low_ack`` and the source changes of clk_core that the bench sees,
* entries rung by the doorbells (the tail steps of every accepted doorbell), entries requested on
  ``rd_*``, beats returned on ``cpl_*`` and entries taken on ``ent_*``, which must all agree with
  the entries that the reference model checked one by one for data, queue and order,
* the shortest phase at the mux output (clk_core) and at both forwarded clock pins,
* the delay from ``pm_low_req`` to ``pm_low_ack`` and the longest clk_core cycle.

Runs
----

Each run used seed 1. The netlists are the functional netlists of the hand-off view (taps, fillers and
decaps left out), simulated with the kit's cell models without delays, flip-flop outputs 20 ps late.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - RTL, 02d48f1
     - RTL, 477f3a0
     - r5 netlist
     - r5 netlist with the ECO
     - RTL, bad case
     - Limit
   * - switches to LOW, to FULL
     - 10, 10
     - 10, 10
     - 10, 10
     - 10, 10
     - 10, 10
     - 10, 10
   * - clk_core source changes
     - 20
     - 20
     - 20
     - 20
     - 20
     - 20
   * - doorbells accepted
     - 2,672
     - 2,672
     - 2,607
     - 2,607
     - 2,594
     -
   * - entries rung, read, returned, delivered
     - 3,238
     - 3,238
     - 3,298
     - 3,298
     - 3,254
     - all equal
   * - entries checked by the model
     - 3,238
     - 3,238
     - 3,298
     - 3,298
     - 3,254
     - equal, no error
   * - bench errors
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - shortest phase, clk_core (ps)
     - 555
     - 555
     - 555
     - 555
     - 555
     - 555
   * - shortest phase, clk_core_north and clk_core_south (ps)
     - 555
     - 555
     - 555
     - 555
     - 555
     - 555
   * - ``pm_low_req`` to ``pm_low_ack``, rising, falling (ns)
     - 11.1, 5.6
     - 11.1, 5.6
     - 11.1, 6.7
     - not measured
     - 7.8, 5.6
     -
   * - longest clk_core cycle (ns)
     - 8.9
     - 8.9
     - 8.9
     - not measured
     - 6.7
     -
   * - result
     - pass
     - pass
     - pass
     - pass
     - fail, as it must
     -

The r5 netlist is ``build/handoff/sqf.v`` from r5's ``final.odb`` (the detailed route, without the
ECO). The ECO netlist comes the same way from ``5_5_eco_hold.odb`` of the ECO trial on r5
(runs/eco-trials.rst): both of the ECO's sessions, with its 948 more buffers, before its detailed route,
which changes wires but no cells. Both netlists were built from the RTL of commit 02d48f1, and the
netlist runs used the bench of that commit. The RTL of 477f3a0 has the queue banks' index wired
instead of stored (ff0afd2) and the bench's new ``flag_flood`` test, and gives the same figures as
02d48f1.

Lines from the r5 netlist's log (``build/switch/r5/switch.log``)::

    clock source changes 20, shortest gap 7066 ps
    entries 3298, reads 2349, head reports 2349, doorbells 2607, beats 6596, tags in flight at most 53
    BENCH PASS
    SWITCH: switches FULL to LOW 10, LOW to FULL 10, clk_core source changes 20
    SWITCH: pm_low_req to pm_low_ack at most 11.1 ns rising, 6.7 ns falling, longest clk_core cycle 8.9 ns
    SWITCH: doorbells 2607, entries rung 3298, read 3298, returned 3298 (6596 beats), delivered 3298
    SWITCH: entries checked against the reference model 3298, bench errors 0
    SWITCH: shortest phase clk_core 555 ps, clk_core_north 555 ps, clk_core_south 555 ps
    SWITCH TEST PASS

The netlist counts one more clk_core edge at power-up than the RTL (the sweep ends at cycle 278
against 277, 277 cycles after the reset in both), so its traffic draws other random numbers from then
on. The two runs are not a cycle-for-cycle comparison.

Bad case
--------

``make switch-test-bad-case`` patches a copy of the RTL so that leg B turns on as soon as LOW is asked
for, without waiting for leg A to turn off (``tests/cases/switch_leg_overlap.patch``). The test fails::

    BENCH ERROR cycle 4976 time 5565000: clk_core_north changes to clk_b only 4844 ps after its last clk_a edge, less than 6666 ps
    SWITCH: FAIL, the bench reports 1 errors
    SWITCH TEST FAIL: 1 misses

Note that the shortest phase stays at 555 ps in this case. The bench's clk_b rises 400 ps after clk_a
and both run at fixed phases, so two legs that are on together merge their high phases rather than
cut one short. The failure comes from the bench's check of the gap between the two sources, not from
the phase figure.

Build and run time
------------------

The RTL builds in about 2 minutes and runs in 2 seconds. A netlist builds in 24 to 30 minutes
(Verilator's conversion took 408 s and 6.3 GB, more than the 6 GB that one process should take here,
and the C++ compile in 48 groups at -O1 the rest) and runs in about 10 minutes (17 us simulated). A
first build with two groups at -Os was stopped after 40 minutes in one compile of 6 GB.

RTL at commit ef5d9ab
---------------------

``make switch-test`` on the RTL and bench of commit ef5d9ab (RTL unchanged since ff0afd2, bench since 68692d2), seed 1,
gave the same figures as the RTL runs above (``build/switch/rtl/switch.log``)::

    SWITCH: switches FULL to LOW 10, LOW to FULL 10, clk_core source changes 20
    SWITCH: pm_low_req to pm_low_ack at most 11.1 ns rising, 5.6 ns falling, longest clk_core cycle 8.9 ns
    SWITCH: doorbells 2672, entries rung 3238, read 3238, returned 3238 (6476 beats), delivered 3238
    SWITCH: entries checked against the reference model 3238, bench errors 0
    SWITCH: shortest phase clk_core 555 ps, clk_core_north 555 ps, clk_core_south 555 ps
    SWITCH TEST PASS

Released netlist, r17
---------------------

``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=release`` on the netlist that ``make
handoff`` wrote from r17's final database (the released layout, runs/r17.rst), seed 1, with
``test_mode`` and ``scan_en`` low. The netlist carries the ECO's changes: the split clock leaf
(``split_*``) and the twelve hold buffers of its round at FF alone (``hold_ff_*``) are in it. It was
built from the RTL of ef5d9ab and run with the bench of d6a9c59 (``build/switch/release/switch.log``)::

    clock source changes 20, shortest gap 8177 ps
    entries 3313, reads 2430, head reports 2430, doorbells 2707, beats 6626, tags in flight at most 54
    BENCH PASS
    SWITCH: test switch, netlist yes
    SWITCH: switches FULL to LOW 10, LOW to FULL 10, clk_core source changes 20
    SWITCH: pm_low_req to pm_low_ack at most 12.2 ns rising, 5.6 ns falling, longest clk_core cycle 8.9 ns
    SWITCH: doorbells 2707, entries rung 3313, read 3313, returned 3313 (6626 beats), delivered 3313
    SWITCH: entries checked against the reference model 3313, bench errors 0
    SWITCH: shortest phase clk_core 555 ps, clk_core_north 555 ps, clk_core_south 555 ps
    SWITCH TEST PASS

Ten switches each way, 3,313 entries rung, read, returned and delivered, all 3,313 checked by the
reference model with no error, and no phase of clk_core or of the forwarded clocks under 555 ps. The
build took 360 s in Verilator (6.55 GB, of which its conversion took 110 s) and the run about two
minutes. This build was much faster than the 24 to 30 minutes that the section above gives for r5's
netlists, with the same Verilator command; why was not looked into.

Free-running clocks and withdrawn requests
------------------------------------------

Release 1.0's bench drove clk_a and clk_b phase-locked and changed ``pm_low_req`` in the same time
step as a clock edge, so it could not show the race of the old mux. The bench now lets clk_b run
300 ppm from twice clk_a's period (sign from the seed), moves the request between edges, and adds
withdrawn requests: 400 in the bench's ``switch`` run and 20,000 in ``make switch-test`` on the RTL.
On the RTL of commit 2e4ea60 (seed 1, 24 December 2026)::

    withdrawn requests 13362, returns right after the acknowledge 6638, acknowledges after the request fell 3137
    clock source changes during withdrawn requests 18844, clock legs overlapped 0, short phases 0
    SWITCH: switches FULL to LOW 10, LOW to FULL 10, clk_core source changes 20
    SWITCH: entries checked against the reference model 71346, bench errors 0
    SWITCH TEST PASS

``make switch-test-withdrawn-case`` builds the same RTL with the mux of commit 6603228 patched back
in (``tests/cases/switch_withdrawn_request.patch``) and fails, as it must: clk_core low phases of
148, 68 and 54 ps, ``SWITCH TEST FAIL: 4 misses``. ``make switch-test-bad-case`` (leg B turning on
without the handshake) fails with ``SWITCH TEST FAIL: 3 misses``. The switch test on the final
netlist of r20 is recorded in ``runs/r20.rst``.

What is open
------------

* The ECO run's acknowledge delay and longest cycle were not measured: its wrapper waited on
  ``pm_low_req`` through a hierarchical reference, which Verilator did not wake at the request's
  changes, so it printed times counted from the start of the run. The wrapper now waits on a wire,
  as in the other runs. The pass criteria do not use them.
* The netlists simulate without delays, so the phase figures check the mux's sequencing, not pulse
  widths on silicon. Pulse widths and the clock paths are timed by sign-off.
* One seed per run.

On r21's hand-off netlist (commit 6a86f44's layout, seed 1, 400 withdrawn requests) the test passed:
10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked, and no
clk_core phase under 555 ps (``runs/excerpts/r21_switch_netlist.txt``).

On r22's hand-off netlist (commit 6dcbd57's layout, seed 1, 400 withdrawn requests) the test passed:
10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked, and no
clk_core phase under 555 ps (``runs/excerpts/r22_switch_netlist.txt``).

The two bad-case patches were written again for the mux of 4348d92, which they no longer applied
to (commit after dc6a4a6): ``make switch-test-withdrawn-case`` then failed with ``SWITCH TEST FAIL: 4
misses`` (a clk_core phase under 555 ps among them) and ``make switch-test-bad-case`` with ``SWITCH
TEST FAIL: 3 misses``, each as it must.

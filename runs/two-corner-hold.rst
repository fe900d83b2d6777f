Two-corner hold: the ECO's +5.1 ps against FF alone
===================================================

The ECO (``flow/eco.tcl``) repairs the routed layout in the detailed route's session, with SS and FF
loaded and the extracted SPEF read for each corner (``read_spef -corner``). In r15 its hold repair
ended at +5.1 ps, and the port hold stage and sign-off, each with FF alone, then read -3.2 ps on the
scan path from ``u_completion/buffer_write_data[185]`` (QN) into ``u_tags/first_row[367]`` (SI).
r17 repeats it exactly (``build/flow/logs/5_2_route.log``)::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 310 endpoints with hold violations.
       final |       0 |     383 |            0 |    +0.2% |   5.057 |   0.000 | u_fabric/stage_a_data[474]$_DFF_P_/SI
   ECO after repair: worst setup slack 17.2 ps, worst hold slack -5.0 ps, 0 slew and 0 capacitance misses
   ECO: u_tags/first_row[367]$_DFFE_PP_/SI at -3.25 ps at FF alone gets 1 hold buffer(s)

r15's databases are gone, so the trace ran on r17's: ``5_3_clock.odb`` with ``5_3_clock.spef``, the
ECO's state before its repairs, and ``5_3_eco.odb`` with ``5_3_eco.spef``, after them and after the
FF-alone round. ``make hold-corners`` (``flow/hold_corners.tcl``) times each once with FF alone, as
``flow/hold_list.tcl`` does, and once with SS and FF loaded and the SPEF read for each corner, as the
ECO does, lists the FF hold slack of every endpoint under 20 ps in both, and expands the path into
``first_row[367]/SI`` with ``-format full_clock_expanded -fields {slew capacitance input_pin}``::

   make hold-corners HOLD_DB=build/flow/results/5_3_eco.odb HOLD_SPEF=build/flow/results/5_3_eco.spef \
     HOLD_NETS=u_completion/_0704_
   make hold-corners HOLD_DB=build/flow/results/5_3_clock.odb HOLD_SPEF=build/flow/results/5_3_clock.spef \
     HOLD_NETS=u_completion/_0704_
   make hold-corners HOLD_DB=build/flow/results/5_3_clock.odb HOLD_SPEF=build/flow/results/5_3_clock.spef \
     HOLD_NETS=u_completion/_0704_ HOLD_REPAIR=1 TRACE_DIR=build/traces/replay

The two-corner session took 4.7 GB and, with the replayed repairs, 7 minutes at four threads.

The two sessions agree
----------------------

.. list-table:: FF hold slack with FF alone and with SS and FF loaded (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Database
     - ``first_row[367]/SI``, FF alone and SS+FF
     - Largest difference, scan endpoints
     - Largest difference, any endpoint
   * - ``5_3_clock.odb``
     - +8.21 and +8.21
     - 0.01
     - 0.95 (fabric inputs)
   * - ``5_3_eco.odb``
     - +12.01 and +12.01
     - 0.01
     - 0.65 (fabric inputs)

The clk_core port paths differ by at most 0.34 ps, and the fabric inputs by 0.65 to 0.95 ps, because
the constraints pick each port's reference register nearest the mean at every corner loaded. On the
path itself, every data delay, derate, slew and capacitance is the same in both sessions, and so is
the clock tree below the mux. The capture clock differs above the mux: with both corners loaded,
the generated clk_core takes the SS latency from ``clk_a`` to the mux output at FF too (``clk_a``
slew 33.87 ps against 15.83, the mux output at 327.60 ps against 199.50), so the capture clock pin
is reached 128.10 ps later. The pessimism removal is taken at the mux output, where launch and
capture part, and it grows by exactly as much::

   FF alone                                 SS and FF loaded
     374.59 ^ u_tags/first_row[367]/CLK       502.69 ^ u_tags/first_row[367]/CLK
     -25.20   clock reconvergence pessimism  -153.30   clock reconvergence pessimism
      12.01   slack (MET)                      12.01   slack (MET)

The mixing that ``flow/eco.tcl`` and ``flow/hold_list.tcl`` name is real, but between two clk_core
registers it cancels. Reading the SPEF once for both corners (the script run with ``SPEF_READ=once``),
which the ECO does not do, moved the FF figures by up to 6.7 ps the other way (pessimistic; 5.9 ps on a scan endpoint,
0.55 ps on this one).

Cause
-----

The repair judged the nets that it edited on their old extracted wire. Replayed with the ECO's
commands and margins on ``5_3_clock.odb`` in the two-corner session (``HOLD_REPAIR=1``), it made the
ECO's moves again: 9 slew buffers, 32 threshold voltage swaps, 310 hold endpoints, 383 buffers, final
+5.057 ps. One of those buffers, ``u_completion/hold17816``, went on the QN net of
``buffer_write_data[185]`` (``u_completion/_0704_``) ahead of its other load,
``u_completion/_2131_``, about 16 um to the south. The resizer has no estimate for the nets that it edits
(EST-0027), and the QN net keeps the extracted wire that ran to ``_2131_``: 3.42 fF after the split
against 3.90 before. The session therefore saw QN as loaded almost as before and the scan path at
+6.39 ps, above the 5 ps margin, and left it. Routed and extracted, that wire belongs to the
buffer's net and the path reads -3.25 ps. In the final extraction QN drives 1.24 fF of wire.

.. list-table:: QN of ``buffer_write_data[185]`` and the hold slack at ``first_row[367]/SI``, FF
   :header-rows: 1
   :widths: 40 15 15 15

   * - Session and state
     - QN load (fF)
     - QN delay (ps)
     - Slack (ps)
   * - before the repairs, either session
     - 4.98
     - 48.59
     - +8.21
   * - the repair's session, after its buffers (replayed)
     - 4.44
     - 47.26
     - +6.39
   * - routed and extracted, FF alone (r17's FF-alone round)
     - not kept
     - not kept
     - -3.25
   * - after the FF-alone round, either session
     - 2.15
     - 40.65
     - +12.01, with a 16.80 ps buffer

The 8 ps of r15 are two figures of different kinds: +5.1 ps was the repair's worst endpoint
(``u_fabric/stage_a_data[474]/SI``), and this path stood at +6.4 ps in the repair's view. From there
to -3.25 ps is 9.6 ps, all of it the QN net's wire.

Decision
--------

Keep the FF-alone round. The two-corner session reads hold as FF alone does once the SPEF is read
again for each corner, which ``flow/eco.tcl`` already does, so nothing in its corner set-up needs a
fix. What misleads is the repair's view of the nets that it splits, and only a route and a fresh
extraction correct it. The round times exactly that, after the ECO's extraction, and in r16 and r17
it cleared every endpoint under 2 ps. The comments of ``flow/eco.tcl`` and ``flow/hold_list.tcl``
that give the generated clock's mixed latency as the reason for the round are wrong on this evidence.

Not traced
----------

The state between the ECO's route and its FF-alone round was overwritten by the round, so the routed
QN load before the round (the third row) was not read, and the two-corner session was not run on
it. Only FULL was timed. Whether re-estimating the edited nets in the repair's session would have
caught the path was not tried: ``estimate_parasitics -placement`` replaces every net's extracted
parasitics, not only the edited ones.

Forwarded clocks: the table against the clock report
====================================================

The integration notes of release 1.0 gave the neighbours an insertion for ``clk_core_north`` and
``clk_core_south`` from the hand-off's port tables (153.4 and 137.8 ps at SS in run r17), while the
clock report put the two ports 140.8 and 125.9 ps ahead of the registers. The two differ in the
arrival that they take (late against the midpoint of early and late) and in what they count to (the
register nearest the mean against the mean of all clk_core registers). This record computes all
four combinations on one database and one set of parasitics.

Parasitics
----------

Neither source reads sign-off's SPEF or the ECO's. Both extract r17's ``final.odb`` in their own
session with ``flow/extract.tcl``: the hand-off writes ``build/handoff/sqf.spef``, and the clock
report extracts in each of its sessions and writes ``build/flow/reports/clock_MODE_CORNER.spef``.
After the header, the hand-off's file and the clock report's of FULL at FF and LOW at SS are the same
byte for byte. The FULL at SS file is not the one that the report read: the report's bad case
(``make clock-report-bad-case``) runs later under the same mode and corner and writes its
extraction, one register moved onto the mux output, to the same name. Sign-off's
``parasitics/SS.spef`` differs from the hand-off's only in how names are escaped, and
``5_3_eco.spef`` only in the fillers of its name map, so every one of these files carries the same
values. The trace reads ``5_3_eco.spef`` with ``final.odb``.

Trace
-----

``make forwarded-clock`` (``flow/forwarded_clock.tcl``) loads one corner in each session, reads the
FULL constraints with the tree built and propagated clocks, and takes the early and late rising
arrival at every clk_core register clock pin (9,230, clock gates left out), at the reference
register that ``at_mean_arrival`` picks for the port budgets, and at the two ports. It then times
the same pins with the derates removed. It writes ``forwarded_ss.txt`` and ``forwarded_ff.txt`` into
``TRACE_DIR`` (``build/traces`` unless named). At SS::

   arrival                      early      late  midpoint     early      late   (no derates)
   clk_core register mean       520.4     602.4     561.4     547.8     573.7
   reference register           521.2     601.6     561.4     548.7     572.9
   clk_core_north               393.0     448.2     420.6     413.7     426.8
   clk_core_south               407.1     463.8     435.5     428.6     441.7

   reference register u_arbiter/g_bank[1].u_bank/summary_q[7]$_SDFF_PP0_/CLK, -0.01 ps from the mean at its midpoint

.. list-table:: Insertion at SS in ps (register less port)
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Port
     - Counted to
     - Late
     - Midpoint
     - Late, no derates
   * - ``clk_core_north``
     - reference register
     - 153.4 (table)
     - 140.8
     - 146.1
   * - ``clk_core_north``
     - register mean
     - 154.3
     - 140.8 (report)
     - 146.9
   * - ``clk_core_south``
     - reference register
     - 137.8 (table)
     - 125.9
     - 131.2
   * - ``clk_core_south``
     - register mean
     - 138.6
     - 125.9 (report)
     - 132.0

The late figure against the reference register equals the generated table, and the midpoint
against the mean equals the clock report, both to 0.1 ps. The session's absolute arrivals are 21.7
ps later than the table's, at the registers and at the ports alike. The hand-off's port session
drops the outside driving cell on ``clk_a``, whose late delay is 15.0 ps at the pin in this session;
the rest of the offset was not split further.

Cause
-----

The arrival makes the whole difference. Taking the late arrival instead of the midpoint adds 12.61
ps at ``clk_core_north`` and 11.85 ps at ``clk_core_south``. Of that, the late derate gives 7.31 and
6.56 ps. The rest, 5.30 ps, remains with the derates removed: the kit's Liberty gives each input pin a
capacitance range, and the late arrival takes its upper end, so early and late differ by about 25 ps
at the registers even without derates. The reference makes none of it at SS. The register that
``at_mean_arrival`` picks is clocked 0.01 ps from the mean at its midpoint, and 0.83 ps early on
late arrivals.

At FF, timed against the SS reference register as the hand-off's FF table is, the late figures
(99.1 and 88.8 ps in this session, 88.9 in the table) stand 5.00 and 4.50 ps above the report's 94.1
and 84.3. There the late arrival adds 7.43 and 6.93 ps, and the reference register is clocked
2.43 ps ahead of the FF mean, which takes that much off again.

Figure for the neighbours
-------------------------

The integration notes now give one insertion for each port, in FULL at SS, counted to the mean of
all clk_core registers, each arrival the midpoint of early (0.95) and late (1.05). The port budgets
count from a mean taken the same way, and their reference register sits on it at SS. The generated
table stays in the notes, with the reason why its insertion rows are higher.

.. list-table:: Insertion the neighbours plan on (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Integration notes
     - ``clk_core_north``
     - ``clk_core_south``
   * - release 1.0: late, reference register
     - 153.4
     - 137.8
   * - now: midpoint, register mean
     - 140.8
     - 125.9

Not traced
----------

The FF figures against the FF mean (94.1 and 84.3 ps) are not given to the neighbours, because how
their trees scale from SS to FF is theirs to judge. LOW was not timed; the notes keep their statement
that the same tree gives the same insertion. ``doc/figures.py`` still writes the late figures into
the generated table.

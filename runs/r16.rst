r16: hold at FF alone in the ECO
================================

Files of commit 962ee09, built by ``make signoff RECORD=1`` in r15's build folder: the stamps kept
every stage up to global routing, and the detailed route with its ECO and every stage after it ran
again. The detailed route, the ECO's clock-pin slew step and the ECO's repair repeat r15's to the
figure, since their files and thread counts are the same.

What changed
------------

In r15 the ECO repaired hold to +5.1 ps in its session, which loads SS and FF together, and sign-off,
one corner at a time, read -3.2 ps at FF (runs/r15.rst). Commit 962ee09 adds a last round to the
ECO: the extracted ECO database is timed at FF alone in FULL, LOW and SHIFT, each in a session of
its own (``flow/hold_list.tcl``), and each register pin under 2 ps gets a BUFx2 of RVT ahead of it
(one for every 10 ps short), placed with every other cell locked, routed in the ECO's session and
extracted again. The port hold stage then times the result at FF alone once more.

How it ran
----------

Detailed routing ran from 20:58 to about 21:45 and gave r15's result, and the ECO's steps read as in
r15 (the split of ``clknet_leaf_1_u_completion/data_clk`` at 74.0 ps, then setup -8.5 and hold
-32.4 ps before its repair, 392 cells added, setup +17.2 and hold -5.0 ps after, in its two-corner
session). The new round::

   Hold list: full at FF alone, 12 endpoints under 2.0 ps, worst slack -4.87 ps
   Hold list: low at FF alone, 12 endpoints under 2.0 ps, worst slack -4.87 ps
   Hold list: shift at FF alone, 8 endpoints under 2.0 ps, worst slack 0.38 ps
   ECO: 12 endpoints under 2.0 ps of hold at FF alone
   ECO: u_completion/port_data[206]$_DFF_P_/D at -4.87 ps at FF alone gets 1 hold buffer(s)
   ECO: u_tags/first_row[367]$_DFFE_PP_/SI at -3.25 ps at FF alone gets 1 hold buffer(s)
   ...
   ECO: 12 FF hold buffers added; 24 nets lose their wires
   ECO hold: detailed route done after 0 restarts
   ECO after the FF hold buffers: worst setup slack 17.2 ps, worst hold slack 2.4 ps, 0 slew and 0 capacitance misses
   Port hold: FF alone before, worst hold slack 2.3 ps
   Port hold: 0 swaps; FF alone after, worst hold slack 2.3 ps
   Port hold: setup at SS alone after the swaps, worst slack 17.2 ps

The ten other endpoints were scan paths (SI) and one fabric data input, between 0.08 and 1.99 ps.
The round's route took 14 minutes (the router's passes over the whole design; 24 nets changed).
The ECO database grew from 141 to 225 MB, because the session had extracted the first ECO result
before the round wrote it again; the routing and DRC checks below passed on it.

Sign-off
--------

``runs/excerpts/r16_signoff.txt`` holds the command's lines; its verdict::

   PASS  slack        54 of 54 items passed
   PASS  clocks       39 of 39 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PASS sqf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +2.3 ps at FF, setup +17.2 ps at SS, the worst clock-pin slew 45.7 ps at TT, the static drop
2.27 % on VDD and 2.21 % on VSS, power 126.7 mW at TT, and 757,120 um of wire (``runs/signoff.csv``).
The own checks all passed. The clock report on the final database
(``runs/excerpts/r16_clock_report.txt``) reads at SS clk_core skew 41.7 ps, clk_fab 44.8, insertion
276.3, port registers 20.3 (clk_core), 28.4 (clk_fab) and 6.7 (pclk) ps from their means against 30.
The sign-off ran from 23:00 to 23:28.

This is the first SIGNOFF PASS of the block. It was not a run from a clean checkout: r15's stages up
to global routing came from a new checkout with an empty build folder, and after r15's interrupted
first sign-off attempt its later stages were adopted by their stamps (runs/r15.rst); release 1.0
asks for one ``make signoff`` from a clean checkout.

.. image:: figures/r16_final.png
   :alt: r16's final layout

The picture is r16's ``final.odb`` drawn by ``flow/image.tcl``, scaled to 900 pixels wide with
64 colours.

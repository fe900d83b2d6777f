r15: clock-pin slew mended after routing
========================================

Files of commits ef5d9ab and de32b1d, built by ``make signoff RECORD=1`` in a new checkout with an
empty build folder, at the pinned thread counts (four, twelve for the detailed route and its ECO).
Every stage ran in this run, from synthesis on.

What changed
------------

r14 split the long leaf nets in the tree stage, ahead of the tree's balance, and the entry
registers then came out 44.1 ps from the clk_core port mean. Commit ef5d9ab gives the tree stage
r13's files again (the split procedures move to ``flow/clock_split.tcl`` unchanged) and mends the
clock-pin slew where it can be read, on the routed wires:

* ``flow/clock_slew.tcl`` times the routed database over its extraction at TT alone, in a session of
  its own, and lists every leaf net with a register or macro clock pin over 55 ps (the command's bar
  is 60 ps at TT).
* The ECO, in the detailed route's session, splits each listed leaf as the tree stage splits the
  entry gate's leaves (the half of its registers beyond the median along the longer side gets a
  buffer of its own, fed from the leaf driver's input net), places the new buffer with every other
  cell locked, routes the changed clock nets, extracts again and reads the slew again, all before
  its own repairs, which therefore time the new clock arrivals over their wires.

How it ran
----------

The run started at 17:56. Synthesis, floorplan, scan and placement ended at 18:19, the tree stage at
18:23 (22 entry gate leaf nets split, as in r13), the hold stage at 18:26 (49 SHIFT hold buffers, as
in r13), global routing at 18:29 without overflow and with 897,404 um of wire, the same figure as
r13's. Detailed routing ended at 19:16 without a violation (39,455 after its first pass, then 8,173,
as in r13). Then the ECO's new step::

   Clock slew: u_completion/buffer_write_data[48]$_DFF_P_/CLK 74.0 ps on clknet_leaf_1_u_completion\/data_clk
   Clock slew: 10601 clock pins at TT, worst 74.0 ps at u_completion/buffer_write_data[48]$_DFF_P_/CLK; 1 leaf nets over 55.0 ps
   ECO: clknet_leaf_1_u_completion\/data_clk, 8 pins up to 74.0 ps at TT, 24 registers over 72.7 um, split
   ECO clock: detailed route done after 0 restarts
   Clock slew: 10601 clock pins at TT, worst 45.7 ps at u_coalescer/write_pointer[11]$_SDFFE_PP0P_/CLK; 0 leaf nets over 55.0 ps
   ECO before repair: worst setup slack -8.5 ps, worst hold slack -32.4 ps, 0 slew and 0 capacitance misses
   ECO: 392 cells added; 833 nets lose their wires
   ECO after repair: worst setup slack 17.2 ps, worst hold slack -5.0 ps, 0 slew and 0 capacitance misses
   Port hold: FF alone before, worst hold slack -4.9 ps
   Port hold: u_tags/first_row[367]$_DFFE_PP_/SI stays at -3.2 ps, no slower flavor left on its path
   Port hold: 5 swaps; FF alone after, worst hold slack -3.2 ps
   Port hold: setup at SS alone after the swaps, worst slack 17.2 ps

The TT session read the same 8 pins at 66.8 to 74.0 ps that sign-off had reported on r13b's
layout, so its figures and the command's agree on this net. The split's route took 14 minutes and 25
seconds. The ECO's repair itself was r13's (9 slew buffers, 32 threshold voltage swaps, then 383 hold
buffers to +5.1 ps in its session).

Sign-off
--------

``runs/excerpts/r15_signoff.txt`` holds the command's verdict lines::

   FAIL  slack        51 of 54 items passed
         fail hold/full/FF: -0.003248 ns (at least 0), u_completion/buffer_write_data[185]$_DFF_P_/QN to u_tags/first_row[367]$_DFFE_PP_/SI; 2 of 22993 endpoints miss, by 0.003338 ns in all
         (the same in LOW; in SHIFT 1 endpoint)
   FAIL  clocks       39 of 40 items passed
         fail pending/*: nothing fails under the pending row sqf:clocks: remove the row
   SIGNOFF FAIL sqf (not signed off): 26 passed; failed: slack, clocks

The clock-pin slew is mended: clocks failed only because its pending row had nothing left to fail.
Setup was +17.2 ps at SS, and every other check passed. The own checks all passed; the clock report
on the final database (``runs/excerpts/r15_clock_report.txt``) reads at SS clk_core skew 41.7 ps,
clk_fab 44.7, insertion 276.3, port registers 20.3 (clk_core), 28.3 (clk_fab) and 6.7 (pclk) ps
from their means against 30, and at FF 29.9, 23.1, 174.8, 13.0 and 11.8.

Hold missed at FF on two endpoints: the scan path from ``u_completion/buffer_write_data[185]`` into
``u_tags/first_row[367]`` at -3.2 ps, whose QN drives SI directly, with no cell that a threshold
voltage swap could slow, and the clk_core port path into ``u_completion/port_data[206]`` at -0.1 ps,
whose input buffer was already RVT. The ECO had repaired hold to +5.1 ps in its session, which loads
SS and FF together; the port hold stage and sign-off, at FF alone, read -4.9 and -3.2 ps. The launch
register's leaf, ``clknet_leaf_2_u_completion/data_clk``, is not the one that was split. Why the two
sessions differ by 8 ps on this path between two clk_core registers was not traced further; the one
difference that ``flow/eco.tcl`` names is the slow corner's latency up to the mux, which the
two-corner session takes at FF too.

Commit 962ee09 (run r16) adds a last round to the ECO: the extracted ECO is timed at FF alone in each
mode, and each endpoint under 2 ps gets a buffer, which is then routed and extracted.

A failed first sign-off attempt
-------------------------------

``flow/clock_split.tcl`` was changed (commit de32b1d) while the run was past the tree stage. The
sign-off target's own-checks part, a make of its own, found the tree stage's stamp out of date and
started the tree stage again beside the command, and the attempt stopped with ORD-0007 once the tree
database had been deleted. The change added a procedure that the tree stage does not call. The tree
stage was then run alone with the committed files: its database's SHA-256
(``ce5f5ae8...``) equals the one that the hold stage's stamp had recorded as its input, so
``make adopt-results`` stamped the later stages' results as they were, and the sign-off ran again
from the same results. A stage's inputs must not change while ``make signoff`` runs.

.. image:: figures/r15_final.png
   :alt: r15's final layout

The picture is r15's ``final.odb`` drawn by ``flow/image.tcl``, scaled to 900 pixels wide with
64 colours.

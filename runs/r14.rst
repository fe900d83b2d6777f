r14: long leaf nets split
=========================

Files of commit d6ad23e, built by ``make signoff RECORD=1`` in a clone whose build folder held r13's
stages up to placement, which the stamps kept; the tree stage and every stage after it ran. The
tree stage split the entry gate's 22 leaf nets as before and, new in d6ad23e, the completion data
gate's two leaf nets of 72.7 and 84.0 um.

How it ran
----------

.. code-block:: text

   CTS: clknet_leaf_1_u_completion\/data_clk spans 72.7 um over 24 registers, split
   CTS: clknet_leaf_10_u_completion\/data_clk spans 84.0 um over 24 registers, split
   ECO before repair: worst setup slack -8.3 ps, worst hold slack -28.4 ps, 0 slew and 0 capacitance misses
   ECO: 456 cells added; 930 nets lose their wires
   ECO after repair: worst setup slack 5.0 ps, worst hold slack -1.0 ps, 0 slew and 0 capacitance misses
   Port hold: 2 swaps; FF alone after, worst hold slack 3.3 ps
   SIGNOFF OPEN sqf (not signed off): 26 passed; open: clocks

Sign-off: clocks open on clock-pin slew only, 67.8 ps at TT on 5 of 10,550 pins, now on the entry
gate's registers (``u_dispatcher/ent_data[366]`` worst); the completion data leaf no longer appears.
Every other check passed. The own check ``clock-report`` failed: clk_core port registers 44.1 ps
from their mean at SS (``u_dispatcher/ent_data[381]``, early), against the specification's 30 ps;
skew 63.6 ps, clk_fab port registers 22.2 ps, and at FF 25.4 ps. r13 read 20.2 ps on the same
figure. The two extra splits changed the tree above the entry gate's leaves, and the entry gate's
fixed 27.8 ps route offset, taken from r12, no longer matches this tree.

r13b stays the layout that the README describes: it meets the port registers, and its one miss is
the clock-pin slew of 8 pins. r14's sign-off figures are not in ``runs/signoff.csv``, which holds
r13b's.

Next
----

Measure the entry gate's route offset on r14's routed tree rather than r12's, or aim the entry
registers by their own leaf means after the splits, and split the entry leaves whose far register
lies over 20 um from its driver. Judge both on r14's placement with the clock report before routing.

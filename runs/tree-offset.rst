The entry gate's route offset on r17
====================================

The tree stage (``flow/cts.tcl``) balances the registers behind each functional clock gate against
the register tree on placement estimates, with the clock wires estimated on M2. It adds 27.8 ps to
the estimated arrivals of the entry gate's registers (``u_dispatcher/u_entry_gate/u_icg``), so the
balance aims them that much early. The figure is how much later than the estimate r12's route put
those 539 registers, against the mean of all clk_core registers.

``make tree-offset`` (``flow/tree_offset.tcl``) measures the same shift on any run. It times the
tree stage's database at SS as the tree stage does (propagated clocks, placement estimate, clock
wires on M2), then the routed database over its extraction, and takes the mean clock arrival
(midpoint of early and late rise) of three groups of clk_core registers: the entry gate's, found
through the buffers below its clock output; the port registers, found as the clock report finds
them; and all of them. On r17, with ``5_1_cts.odb`` and ``5_3_eco.odb`` with ``5_3_eco.spef``::

   Tree offset: 5_1_cts.odb at SS, parasitics estimated from placement, clock wires on M2
   Tree offset: gate    539 registers, mean arrival 662.8 ps
   Tree offset: ports   913 registers, mean arrival 671.9 ps
   Tree offset: all    9230 registers, mean arrival 682.2 ps
   Tree offset: 5_3_eco.odb at SS, parasitics read from 5_3_eco.spef
   Tree offset: gate    539 registers, mean arrival 550.2 ps
   Tree offset: ports   913 registers, mean arrival 555.7 ps
   Tree offset: all    9230 registers, mean arrival 561.4 ps

.. list-table:: Entry gate's register mean against two means at SS, r17 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Against
     - Tree estimate
     - Routed
     - Difference
     - Difference less 27.8
   * - port-register mean (913)
     - -9.1
     - -5.5
     - +3.6
     - -24.2
   * - mean of all clk_core registers (9,230)
     - -19.4
     - -11.2
     - +8.2
     - -19.6

Routing moved the entry registers 8.2 ps later against all clk_core registers, not 27.8 ps, so the
offset aims them about 20 ps further early than the route brings back. They come out 11.2 ps ahead
of the mean of all registers, and they hold the earliest clk_core sink: the clock report of r17
puts ``u_dispatcher/ent_data[403]`` 20.3 ps ahead of the mean, the worst clk_core port register
against the 30 ps limit. Against the port registers, which include them, they sit 5.5 ps early.

r12's tree had the entry gate's leaf nets whole. The tree stage has split every entry leaf of over
12 registers since then, and a shorter leaf leaves less of the estimate's error on the M2 wire.
Whether that is why the shift fell from 27.8 to 8.2 ps was not traced.

For release 1.1, run ``make tree-offset`` with ``TREE_DB``, ``ROUTED_DB`` and ``ROUTED_SPEF`` on its
route. The offset in ``flow/cts.tcl`` holds only if the difference column stays near 27.8 ps. On r17
it reads 8.2 ps. A tree stage aimed at 8.2 ps was not run, and the spread of the shift over the 539
registers was not measured, only the means.

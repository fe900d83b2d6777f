r2: first clock trees and routing
=================================

Run r2 took r1's placed design of the frozen RTL (netlist and placement of commit ab3016a, before the
scan output gates of 004b8c6) through the new clock tree, hold, global and detailed routing and final
stages. It is the trial of those stages; the record run from a clean checkout is :doc:`r3`. OpenROAD
ran with four threads, detailed routing with ten.

Clock trees
-----------

The tree builder with its defaults and BUFx4 to BUFx12f buffers gave about 600 ps of register
insertion. With BUFx16f at the root and BUFx12f below, insertion from the mux fell to about 200 ps at
SS, but three faults showed in the clock report and the hold paths:

* The SRAM clock pins, hung on the nearest leaf net, arrived about 50 ps after the registers at the
  end of long leaf wires, and 528 hold misses at FF fell on the register-file inputs alone (worst
  -59 ps against the macros' 50 ps hold).
* The two clock gates sit on the tree builder's macro tree near the mux, and their registers were
  clocked up to 46 ps after the register mean, over the 30 ps allowed for port registers.
* A clk_fab leaf cluster stretched along its column gave 70 ps between two fabric registers.

The stage now gives each SRAM a BUFx12f beside its clock pins, driven from the net that feeds the
nearest leaf buffer, delays the register tree's root until the gated registers are within 10 ps of
the others (6.9 ps here, so no buffer was needed), and limits clusters to 30 um across. The clock
report (``flow/clock_report.tcl``, placement parasitics) then passes in FULL and LOW at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Target
     - SS
     - FF
     - Limit
   * - clk_core skew (ps)
     - 41.8
     - 26.6
     - 80
   * - clk_core insertion from the mux (ps)
     - 191.1
     - 110.8
     - 350
   * - clk_fab skew (ps)
     - 32.2
     - 21.0
     - 80
   * - clk_core port registers from their mean (ps)
     - 19.8
     - 15.5
     - 30
   * - forwarded clocks, north against south (ps)
     - 0.0
     - 0.0
     - 30

Hold
----

Hold repair with both corners loaded ran ten minutes without finishing its first pass over 2,803
endpoints. With both corners in one session the generated clk_core takes the slow corner's latency up
to the mux at the fast corner too, so the session saw misses that the fast corner alone does not have.
Hold is now repaired in a session with only the FF libraries: 2,086 endpoints (15 ps margin), worst
-48.6 ps, TNS -12.6 ns, fixed with 4,166 buffers (+1.8 % area) in about five minutes
(``runs/excerpts/r2_hold.txt``).

Global routing
--------------

With the stage's 25 % track reserve on every layer, global routing still had overflow after 21 extra
iterations of about a minute each. A trial with five iterations left an overflow of 57, on M2, M4
and M6 where the 256 ``cpl_data`` nets leave their north-edge pins above the queue-state macros, and
beside the queue-state macros' pin channel. With 15 % reserve on M4 and M6 the route ended with no
overflow after seven extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596113        298785           50.12%             0 /  0 /  0
   M4              705797        281874           39.94%             0 /  0 /  0
   M6              600915        243875           40.58%             0 /  0 /  0
   Total          3931675       1271234           32.33%             0 /  0 /  0

Setup at SS with global-routing parasitics was -28.4 ps (TNS -130 ps, 20 endpoints) before repair and
met after it. The mux output net kept 349 to 356 ps of slew at SS against the 320 ps limit, on the two
tree roots and the two forwarded clock buffers, all driven by the mux's OR2x2. Commit 257156b sized the
gate up and put one buffer beside the mux for both forwarded branches; r2 kept the old net.

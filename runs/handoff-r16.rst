Hand-off views of r16
=====================

``make -j4 handoff`` on r16's ``final.odb`` (commit 09daa4e, the files of 962ee09 for every stage)
wrote ``build/handoff/`` in about eight minutes, each timing view in a session of its own with one
corner loaded: the GDS, the netlist and its power netlist, the scan DEF, the LEF abstract, the SPEF,
the SDC of FULL, LOW and SHIFT and a Liberty model for each mode at SS, TT and FF.

The abstract read back with the kit and placed and routed as a macro in the test floorplan::

   LEF: 2135 signal pins, shapes by layer: M5 510 M7 521 M4 630 M6 474
   LEF: VDD, M9 10
   LEF: VSS, M9 11
   LEF: routed the test floorplan, 0 violations, 0 nets without wires
   LEF READBACK PASS

and the check failed on its bad case, as it must. ``runs/excerpts/r16_handoff_ports_full_ss.txt``
(``make handoff-ports``) sets the FULL model at SS beside the block's own timing for ports of every
interface and the forwarded clocks. Setup agrees within 3 to 46 ps and the outputs' arrival within
3 to 27 ps; the model's hold figures are 8 to 81 ps off on the data ports, as in r5's views, which
``doc/integration.rst`` explains (one delay for each arc), and the forwarded clocks' model hold
figures come from falling-edge arcs, as it also says.

Not done: ``doc/integration.rst`` still gives r5's figures, the switch test has not run on this
netlist (``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=release``), and these views are
not from a release run, which needs one ``make signoff`` from a clean checkout.

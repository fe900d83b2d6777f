Metal-only changes
==================

From release 1.1 the base layers of ``sqf`` carry clusters of spare cells over the clk_core logic
fields. A metal-only change uses them: it connects spares into the logic and cuts and joins nets on
the wiring layers, while every cell, every fill cell, the pins and the outline stay exactly where
the released database has them. ``make metal-change`` applies such a change to the final database
and writes its views into a folder of its own, and ``eco/sqf.toml`` signs the result off against the
database that it started from.

Spare cells
-----------

Each cluster holds these cells. Their names follow ``spare_<row>_<column>_<cell>_<n>``, where row and
column give the cluster's tile, so that ``spare_3_7_NAND2xp5_1`` is the first NAND2 of the cluster in
row 3, column 7.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Connections in the base layers
   * - ``INVx1``, ``NAND2xp5``, ``NOR2xp33`` (LVT)
     - 2 each
     - Every input on the cluster's tie net, output open.
   * - ``AND2x2``, ``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``BUFx2`` (LVT)
     - 1 each
     - Every input on the cluster's tie net, output open.
   * - ``SDFHx1`` (RVT)
     - 1
     - D on the tie net, CLK on a clk_core leaf, SE on ``scan_en``, SI and QN in a clk_core scan chain.
   * - ``TIELOx1`` (LVT)
     - 1
     - L drives the cluster's tie net.

Every spare is placed fixed, and the logic spares are dont_touch. A spare register is already clocked
and scanned, so a change only moves its D and adds loads to its QN. The clusters serve clk_core
logic only: a change in the clk_fab or pclk domain needs a change of the base layers.

To find the spares of one kind nearest to a cell, open the final database in OpenROAD and sort them
by distance. A logic spare whose output already drives a net was used by an earlier change.

.. code-block:: tcl

   read_db build/flow/results/final.odb
   set block [ord::get_db_block]
   lassign [[$block findInst {u_coalescer/coalescer_count\[0\]$_SDFFE_PP0P_}] getLocation] x y
   set found {}
   foreach inst [$block getInsts] {
     if {![string match spare_*_NAND2xp5_* [$inst getName]]} continue
     lassign [$inst getLocation] spare_x spare_y
     lappend found [list [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0}] [$inst getName]]
   }
   puts [join [lrange [lsort -real -index 0 $found] 0 4] \n]

Writing a patch
---------------

A patch is a text file with one edit on each line. Text after ``#`` is a comment. Instances, pins and
nets are named as the database prints them, escaped brackets included, and a pin is written
``INSTANCE/PIN``. The lines are applied in order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Line
     - Effect
   * - ``use SPARE as NAME``
     - Lets later lines write ``NAME/PIN`` for a pin of ``SPARE``. ``SPARE`` must be a fixed spare of
       the kind that its name gives, and a logic spare must still have its output open.
   * - ``create net NET``
     - Creates a net. The name must be new.
   * - ``cut NET at INSTANCE/PIN``
     - Disconnects the pin, which must be on ``NET``.
   * - ``connect INSTANCE/PIN to NET``
     - Connects a pin that is on no net. An output can only be connected to a net without a driver.
   * - ``join NET into OTHER``
     - Moves every pin of ``NET`` onto ``OTHER`` and removes ``NET``. At most one of the two may be
       driven, and ``NET`` must not reach a port.

Supply pins and nets cannot be edited, and no line places, moves or resizes a cell. To tie a pin low,
connect it to a cluster's tie net (the net on its ``TIELOx1``). The first line that cannot be applied
stops the stage with the file name, the line number and the reason.

This patch, from the trial in ``runs/metal-change-trial.rst``, feeds a spare NAND2 from a register's
QN and puts its output on the D of the cluster's spare register. The register reaches the new net
through a net of its own and a ``join``, only to try that line:

.. code-block:: text

   use spare_90_5_NAND2xp5_1 as nand
   use spare_90_5_SDFHx1_1 as register
   create net metal_trial_y
   create net metal_trial_d

   cut spare_90_5_tie at nand/A
   connect nand/A to u_coalescer/_0038_
   connect nand/Y to metal_trial_y

   cut spare_90_5_tie at register/D
   connect register/D to metal_trial_d
   join metal_trial_d into metal_trial_y

Running the change
------------------

Put the patch in ``eco/`` and run:

.. code-block:: sh

   make metal-change CHANGE_PATCH=eco/change.txt

``CHANGE_START`` names the database to start from (``build/flow/results/final.odb`` unless you give
another) and ``CHANGE_DIR`` the folder for the results (``build/change``). The stage
(``flow/metal_change.tcl``) applies the edits, finds every net whose pins changed, removes the wires
of those nets only, routes them globally and then in detail, and writes
``CHANGE_DIR/results/7_change.odb``. While the detailed router runs, every other routed net is held as
fixed metal (``flow/metal_route.tcl``), so that the router neither rips it up nor computes its pin
access. The stage stops when a net is left unrouted, when the router leaves a violation, or when any
wire outside the touched nets differs from the start's, shape by shape. Its log ends with the number
of touched nets, the wires kept, the cells moved or added and the fill cells before and after. It then
writes these files into ``CHANGE_DIR/results``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``final.odb``, ``6_final.def``
     - The changed layout, from the flow's final stage (``flow/final.tcl``). Its filler placement
       finds no gap, because the start's fill stays.
   * - ``final.v``, ``final_power.v``
     - The changed netlist, without and with supply pins.
   * - ``final.gds``
     - The merged layout from the platform's stream script.
   * - ``final.spef``
     - The extraction of ``final.odb`` (``flow/spef.tcl``).

A touched net is routed whole again. Adding a load to a clock leaf therefore moves the arrival at
every register of that leaf, and sign-off must time it. The stage runs ``check_antennas`` and keeps
its report in ``CHANGE_DIR/reports``, but it cannot repair antennas, because a diode is a new cell.
It clears the pin access that the start database stored, since the router crashed while writing
its own access points beside those of the start, and the next detailed route computes it again.

Like any detailed route on this block, the stage must not start while ``/var/cache/sqf-route.lock``
exists or with less than 15 GB of memory free.

Sign-off
--------

``eco/sqf.toml`` is the sign-off configuration of a change release. It includes the locked limits of
``sqf`` (``signoff/sqf.limits.toml``), so every limit of the release applies unchanged, and it judges
the change's views against its start database. Its ``[frozen]`` table keeps the base layers (the same
cells in the same places, fill included), the ports, the pins, their order and the outline of the
start, and its own targets allow no cell to be added, removed, resized or moved. Run the whole
sign-off with:

.. code-block:: sh

   make metal-change-signoff

which passes ``-D change=CHANGE_DIR -D start=CHANGE_START`` to the command. When a change alters the
function, its RTL change is a patch in ``eco/`` applied to a copy of ``rtl/``. Give the netlist
synthesized from that copy as ``-D synth=...``, so that equivalence compares the changed layout with
the changed RTL.

``make metal-change-bad-case`` runs the same patch twice on bad inputs. With
``tests/cases/metal_change_moved_cell.tcl``, which swaps one logic cell with the one-site filler
beside it, it passes only when the frozen check fails on the result. With
``tests/cases/metal_change_cut_strap.tcl``, which removes one box of a VDD strap, it passes only when
the stage itself stops on the changed wire.

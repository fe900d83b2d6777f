r23: release 1.2, the clock and reset repairs
=============================================

Run r23 lays out the RTL of commit 8b39cab, which mends two defects of ``sqf_clock_reset`` found at
the ports after release 1.1 (run r22, ``runs/r22.rst``): a core reset that nobody asked for on the
return to FULL, and the clock mux's power-up state.

What changed since r22
----------------------

- RTL, ``rtl/sqf_clock_reset.sv`` (8b39cab).

  1. The legs' hold counts keep a core reset going and start none: the core takes a leg's hold only
     while it is itself still in reset (``~core_running``), for both legs. Before, a core reset in
     LOW whose end leg A did not see, because the core PLL stopped during it or just after it, left
     leg A's hold high, and a return to FULL within about 12 ns of clk_a's first edge took it as a
     new core reset.
  2. The mux takes all three resets asserted with ``pm_low_req`` high, the integration notes'
     power-up, as power-up. The power-up hold keeps leg A's clock gate off straight from the ports,
     and leg B, once it has seen the same through its synchronizers at five clk_b edges in a row,
     takes clk_core and clears its return, clear and answer. Two synchronizers bring ``rst_fab_n``
     and ``rst_apb_n`` into clk_b. No power-up value of leg A's registers or of leg B's hold passes
     a clk_a pulse, whichever clock starts first.

- Bench (8b39cab, 60fef5c). New tests ``low_reset`` and ``powerup_return`` (design.json runs
  ``powerup,low_reset`` and ``powerup_return,delete``); both fail on the RTL of fa3de5b with
  ``db_ready`` low for 200 clk_core cycles while ``rst_core_n`` is high, and pass on 8b39cab. The
  two power-up tests check that clk_b drives clk_core once the resets are released, which catches
  mutant 98 (``leg_b_reset_n`` stuck at 1 in leg B's power-up term), the one survivor of
  ``signoff --only coverage,mutants`` on 8b39cab.
- Power-up bench (8b39cab). ``make mux-powerup`` runs three orders of the clocks and resets from
  zeros, ones and 500 random states each, with the rule that clk_core is low for more than 5.5 ns at
  a change of source; the mux of fa3de5b fails 43 of 502 runs with clk_a 1 to 300 ns after clk_b and
  71 of 502 with either clock first, and 8b39cab passes all 1,506.
- Model. ``make mux-model`` takes the two other resets as an input under the integration notes' rule
  and checks that the power-up hold is high only while leg A's enable is low and that leg B's
  power-up term acts only while leg B drives clk_core from a settled handshake.

Starts
------

One start: ``make signoff RECORD=1`` in ``/work/r23``, a worktree of commit 8b39cab with its own,
empty build folder, from 11:32 UTC. The flow ran at eight threads (``NUM_CORES``) and the detailed
route at twelve.

The run
-------

Global placement moved 39 fabric registers to the east end. The tree stage split 22 of the entry
gate's leaves and added 11 group buffers. Global routing ended with no overflow (957,158 um) and met
setup after its repair. The detailed route ended with no violation (811,092 um). The ECO::

   ECO: 3 leaf nets split for clock-pin slew; 0 leaf nets over 55 ps at TT after
   ECO before repair: worst setup slack -33.8 ps, worst hold slack -55.1 ps, 8 slew and 0 capacitance misses
   ECO: 263 cells added; 500 nets lose their wires
   ECO after repair: worst setup slack 15.0 ps, worst hold slack -38.6 ps, 0 slew and 0 capacitance misses
   ECO: 37 endpoints under 2.0 ps of hold at FF alone
   ECO: 106 FF hold buffers added; 142 nets lose their wires
   ECO after the FF hold buffers: worst setup slack 15.0 ps, worst hold slack 1.6 ps, 0 slew and 0 capacitance misses

The 37 endpoints under 2 ps at FF alone were completion data registers behind the ``cpl_data`` port
(the worst ``u_completion/port_data[216]`` at -37.8 ps), whose clock arrives late (below). r22 had
none. The clock trim, timed at SS and FF together::

   Clock trim: clk_core round 0, ps from the mean: SS registers -34.3 to 70.2, ports -34.3 to 70.2; FF registers -14.7 to 68.1, ports -14.7 to 68.1
   Clock trim: clk_core round 3, ps from the mean: SS registers -29.7 to 50.1, ports -19.9 to 50.1; FF registers -13.3 to 61.6, ports -11.4 to 61.6
   Clock trim: 55 clock buffer swaps
   Clock trim: 0 swaps taken back; FF alone after, worst hold slack 2.3 ps
   Port hold: setup at SS alone after the swaps, worst slack 15.0 ps

The final database holds 17,869 um² of cells (58 %).

Late completion port registers
------------------------------

The own clock report puts ``u_completion/port_data[98]`` 50.1 ps after the clk_core register mean at
SS and 61.6 ps after it at FF, against the specification's 30; it is also the latest clk_core sink,
which sets the skew at 79.9 ps at SS (limit 80). Its clock path, traced on the final database at SS
with the ECO's extraction (``report_checks -format full_clock_expanded``, a session by hand, not in
the tree): ``clkbuf_5_29_0_clk_core_regs`` (BUFx12f, SLVT after the trim) at (153.1, 115.6) um drives
nine loads with 65.1 fF: four delay buffers and a CKINVDCx20 load cell (``clkload29``) that the tree
builder left near it, and the four leaf buffers of the completion data registers (208, 209, 211 and
212) about 22 um east, at x = 173 to 177 um. At ``clkbuf_leaf_208``'s input the net gives 78.3 ps of
wire delay and 237.9 ps of slew, and the leaf, already SLVT, adds 34.8 ps. The trim swaps only
threshold voltage, and both the leaves and their driver were already at the fastest flavor. r22's
worst port register sat on leaf 209 of the same group, at +25.7 ps (SS) and +30.8 (FF).

Not done: an ECO on the routed database that drives the four leaves from a buffer of their own near
them, or takes the load cell off the net, with the route, extraction, hold and trim stages after it.
The session's time did not allow that ECO and a second sign-off, release run and hand-off.

Sign-off
--------

Before sign-off the worktree was moved to commit a09c74c, whose changes since 8b39cab are the bench's
power-up check (60fef5c), the switch test's withdrawn-case patch (ac6b7df), the mux model and
documents: no input of a flow stage. ``signoff run`` ended ``SIGNOFF FAIL sqf (not signed off): 27
passed; failed: clocks`` (``runs/excerpts/r23_signoff.txt``, figures in ``runs/signoff.csv``)::

   fail port_skew/full/TT/clk_core: 0.056321 ns (at most 0.05555), u_completion/port_data[98]$_DFF_P_/CLK at 0.3822, mean 0.3258; 2 of 914 port registers over
   fail port_skew/full/FF/clk_core: 0.061647 ns (at most 0.05555), u_completion/port_data[98]$_DFF_P_/CLK at 0.3219, mean 0.2603; 26 of 914 port registers over

The command's bar for port registers on ASAP7 is 5 % of the period (55.6 ps in FULL); at SS the same
registers stand within it. Every other check passes: setup +15.0 ps at SS, hold +2.3 ps at FF,
electrical, gatesim 24 of 24 (the new runs ``powerup_return,delete`` and ``powerup,low_reset``
among them, from three random starts and from all ones, on the synthesized and the final netlist),
crossings 13 of 13 (the power-up hold's entry of scheme ``other`` matched the four ports' paths into
``u_clock_reset.u_gate_a.u_icg.ENA``), mutants (no survivor), equiv, rtl, drc, lvs and ir.

The release run (``--release``) was not started, since sign-off failed.

Own checks
----------

All pass but the clock report (``runs/excerpts/r23_clock_report.txt``), which misses the port
registers' 30 ps in FULL and LOW at SS and FF: clk_core port registers 50.1 ps from their mean at SS
and 61.6 ps at FF, on ``u_completion/port_data[98]``. clk_core skew is 79.9 ps at SS (limit 80) and
75.0 at FF, insertion 329.0 ps from the mux at SS, the forwarded clocks 3.2 ps apart at SS, clk_fab
skew 7.7 ps and its port registers 4.1 ps. The power-up bench and both of its bad cases pass as they
must (``mux-powerup``, ``mux-powerup-bad-case``, ``mux-powerup-r22-case``).

Hand-off and switch test
------------------------

- ``make handoff`` wrote every view from r23's final database; the abstract reads back and places
  (``LEF READBACK PASS``) and its bad case fails, and the SDC of each mode carries a reason for each
  of its 17, 17 and 18 exceptions (``runs/excerpts/r23_handoff.txt``). ``doc/integration.rst`` keeps
  its tables from r22, the signed-off layout.
- ``make switch-test NETLIST=build/handoff/sqf.v SWITCH_NAME=netlist`` on r23's hand-off netlist
  passed: 10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked,
  no clk_core phase under 555 ps (``runs/excerpts/r23_switch_netlist.txt``).

The layout picture is ``runs/figures/r23_final.png``.

Leaves trial
------------

After sign-off, ``flow/clock_leaves.tcl`` was written and started on r23's ECO database (commits
002c485 to 39ccf73, in the run's worktree, wired into make before the clock trim). It found the
leaf buffers whose input slew at SS was over 150 ps::

   Leaves: clkbuf_leaf_208_clk_core_regs input slew 240.4 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_209_clk_core_regs input slew 241.5 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_210_clk_core_regs input slew 161.6 ps at SS on clknet_5_31_0_clk_core_regs
   Leaves: clkbuf_leaf_211_clk_core_regs input slew 238.1 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: clkbuf_leaf_212_clk_core_regs input slew 235.8 ps at SS on clknet_5_29_0_clk_core_regs
   Leaves: 4 leaf buffers on clknet_5_29_0_clk_core_regs get clkbuf_leaf_driver_0 at (169.6, 112.2) um
   Leaves: 1 leaf buffers on clknet_5_31_0_clk_core_regs get clkbuf_leaf_driver_1 at (169.1, 126.6) um

Its first start read the slews 1e12 times too large and was stopped while it began to give every
leaf a driver (77d2453 mends the unit). The third start's detailed route stopped twice on DRT-1231,
at pins of nets that the stage had not touched (``flags_q[2][21]/SE`` of arbiter bank 1 and
``data_tail[0]/SI`` of queue bank 3), and was in its third attempt at 15:41 UTC when it was stopped:
with extraction, the trim, the port hold stage, the final stage and a 36-minute sign-off still to
come, it could not end before the session had to land. No timing of the changed tree was read. When
this record was written the script stood outside make (fbdca35); run r24 (``runs/r24.rst``) runs
it as a stage after the ECO, with its route changed, and signs off.

Left for the trial's next run: the new drivers move the completion data registers earlier by an
amount not yet measured, and those registers launch into the completion buffer's macro inputs,
whose hold at FF the ECO's round had already repaired by 1 to 4 buffers a pin; the trim moves a
port register that ends up more than 20 ps early to a slower flavor, and the port hold stage swaps
data cells, but whether that covers the hold is open.

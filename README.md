# Wuppertal-SQF

Wuppertal-SQF is the NVMe submission-queue doorbell coalescer and entry fetcher of an enterprise SSD
controller. It takes tail doorbells from the PCIe controller, reads the new 64-byte submission entries
from host memory, and hands them to the command processor in queue order. It is one flat block in
ASAP7 at 900 MHz (450 MHz in its low-power mode) with 21 SRAM macros, built from SystemVerilog RTL to a
routed layout and GDS with OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Units of the released layout, run r24](runs/figures/r24_final_units.svg)

The picture shows the released layout, run r24's final database (release 1.2), by unit (`make unit-map
UNIT_DB=build/flow/results/final.odb`, 1.08 um bins in the colour of the unit with the most cell
area, macros outlined): the queue-state macros and the arbiter's four flag macros along the north
edge, the completion buffer's register files and the release records along the south edge, and
between them the corridor, where the fabric's registers stand at the east end.

## Targets and results

Each figure names the run that made it (`runs/index.rst`). The table gives release 1.2's figures,
run r24 (`runs/r24.rst`): the layout that HEAD builds, signed off by `make signoff RECORD=1` at
commit 8a2c990 (see Release 1.2 below). Releases 1.0 (run r17, commit 6c2c455) and 1.1 (run r22,
commit fa3de5b) were signed off before; `make` at HEAD builds neither of their layouts. Sign-off
figures are extracted, and every figure that involves a macro rests on its typical-only model, so
those are estimates.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Setup at SS in FULL, 1.111 ns | +15.0 ps | r24 sign-off | met |
| Setup in LOW, 2.222 ns | +15.6 ps at SS, +126.9 at TT, +191.2 at FF, worst path of every clock timed in LOW | r24 sign-off | met |
| Hold at every corner | +2.3 ps at FF, after the ECO's round and the port hold stage at FF alone | r24 sign-off | met |
| Slew 320 ps | no pin over; worst 287.4 ps at SS | r24 sign-off (electrical) | met |
| Skew 80 ps on clk_core, FULL and LOW | 50.9 ps at SS, 32.3 at FF | r24, `flow/clock_report.tcl` on the final database | met |
| clk_core insertion 350 ps from the mux, skew 80 ps on clk_fab | insertion 300.0 ps at SS; clk_fab skew 7.7 ps at SS | r24, `flow/clock_report.tcl` | met |
| Port registers within 30 ps of their clock's mean | clk_core 19.1 ps, clk_fab 4.1 ps, pclk 4.9 ps at SS; clk_core 16.7 ps at FF | r24, `flow/clock_report.tcl`; r24 sign-off passes port skew (clk_core 19.1, 12.7 and 16.7 ps at SS, TT and FF, against 55.6) | met |
| Clock-pin slew 60 ps at TT (the command's ASAP7 bar) | 46.6 ps worst | r24 sign-off | met |
| Forwarded clocks matched | north and south 3.2 ps apart at SS, within the own report's 30 ps | r24, `flow/clock_report.tcl` | met |
| Static IR drop 3 % per rail | 2.28 % on VDD, 2.22 % on VSS | r24 sign-off | met |
| Sustained rate, at most 2.0 cycles an entry | 2.00 | bench `workload` (r24 sign-off) | met |
| Doorbell to first read, at most 12 cycles | 12 | bench `latency` (r24 sign-off) | met |
| Ten switches FULL to LOW and back under traffic, no entry lost or repeated, no clk_core phase under 555 ps | 7,008 entries checked on the hand-off netlist with 261 requests withdrawn before the acknowledge, shortest phase 555 ps | `make switch-test` on r24's netlist; gatesim (24 runs) on r24's final netlist | met |
| Cells: 70,812 planned (first estimate about 50,000) | the command counts 71,655 in r24's synthesized netlist (70,826 in r17's, before the repairs of releases 1.1 and 1.2) | r24 sign-off | under the locked 100,000 |
| SLVT at most 25 % of cells | 98 cells (0.1 %) | r24, `check-final` | met |
| Rectangle 1.6:1 at 52 % starting utilization | core 221.184 x 138.24 um, die 222.264 x 139.32 um, 52.1 % from the synthesized cells and macros; 58.4 % after routing in r24 | r5, r24 | met, frozen |
| Full scan, chains inside one clock domain | 10,711 scan flip-flops (spare registers included) on 13 chains, all 13 shift in simulation | r24, `scan-shift` | met |
| No control output unknown after reset (Icarus) | none on the RTL or the final netlist | r24, `reset-check` | met |
| Signals on M1 to M7 | routed on M2 to M7, routing check passed | r24 sign-off | met |
| DRC and LVS | both passed | r24 sign-off | met |
| RTL matches the netlist (rtl check) | passed without `[[retimed]]`; 17 of 35,080 compare points on random cycles | r24 sign-off | met |
| Mutants: 85 % of 30, 70 % of 20 in control | 100 % and 100 % in control | r24 sign-off | met |
| Coverage: 90 % of lines and branches | 99.1 % of lines, 98.6 % of branches | r24 sign-off | met, in CI |

## Release 1.0

Release 1.0 is commit 6c2c455. Its layout is run r17's (`runs/r17.rst`): `make signoff RECORD=1` in a
clean checkout of commit d6a9c59 with an empty build folder built every stage from synthesis to the
GDS, ECO included, in 2 h 34 min, and sign-off ran on it in 27 minutes. The commits from d6a9c59 to
6c2c455 change documents, the unit map, the documents' table generator and CI, and no stage's input.
To rebuild release 1.0, check out commit 6c2c455 and run `make signoff`. A tag `v1.0` was named here
earlier, but no tag is part of the landed repository, so the commit is the record.

| Verdict | Run | Result |
|---|---|---|
| `make signoff RECORD=1` (command and own checks) | r17, files of d6a9c59 | `SIGNOFF PASS sqf: 28 passed`; own checks all PASS |
| `signoff run signoff/sqf.toml --release` | r17's build folder, `runs/excerpts/r17_release.txt` | `SIGNOFF PASS sqf: 29 passed` |
| Switch test on the released netlist, `test_mode` and `scan_en` low | r17's `build/handoff/sqf.v` | PASS: 10 switches each way, 3,313 entries in, out and checked, shortest phase 555 ps |
| `make handoff` | r17's final database | every view written; the abstract reads back and places (`LEF READBACK PASS`), its bad case fails |

Signed off in FULL, LOW and SHIFT on one layout: every row of the table above that names r17. The
integration notes (`doc/integration.rst`) took their tables from r17's views and release report at
release 1.0, from r22's at release 1.1, and from r24's since release 1.2.

Open at the release, none of them a sign-off failure:

- At the release bars one mutant in control survives (95 % against 70 %): `pending_first` of bank 2
  stuck at 1, which only the `flag_flood` run, an `[[extra_bench]]`, catches.
- Why the ECO's two-corner session reads hold 8 ps better than FF alone was not traced; the ECO's
  round at FF alone covers it.
- The forwarded clocks' offset from the register mean differs by up to 12.6 ps between the own clock
  report and the hand-off's port tables; the cause was not traced.
- SRAM timing is typical only, so every figure that rests on a macro is an estimate, and the switch
  test and gate simulations run without delays.
- The rtl check leaves 20 of 34,876 compare points on random cycles.
- CI takes 23.3 minutes on a clean clone of f434b4a with an empty HOME (1,397 s, `runs/ci-time.rst`),
  against its 20-minute aim. This commit differs from f434b4a only in the README and that record.

## Release 1.1

Release 1.1 adds 93 spare clusters of 14 cells to the base layers (specification, Floorplan and
Scan), the metal-only change stage for the next change (`doc/metal-change.rst`), and the repairs of
six RTL defects found at the ports after release 1.0 (below), with the clock mux's power-up mended.
The outline, macros, pins and locked limits are those of 1.0. The clock mux stands at the core centre
(commit 19e13df).

Its layout run is r22 (`runs/r22.rst`): `make signoff RECORD=1` in a worktree with its own build
folder, synthesis to scan at commit 4348d92 and every stage from global placement on at commit
6dcbd57 (the commits between change no input of synthesis, floorplan or scan). The commits from
6dcbd57 to fa3de5b change documents, run records and CI's time record only, so `make signoff` at
commit fa3de5b rebuilds r22's layout (the flow is pinned to eight threads, the detailed route to
twelve). Release 1.2's RTL changes that layout.

| Verdict | Run | Result |
|---|---|---|
| `make signoff RECORD=1`, sign-off command | r22 | `SIGNOFF PASS sqf: 28 passed` (`runs/excerpts/r22_signoff.txt`) |
| `make signoff`, own checks | r22 | all pass but the clock report, which misses at FF by 0.8 ps (below) |
| `signoff run signoff/sqf.toml --release` | r22's build folder | `SIGNOFF PASS sqf: 29 passed` (`runs/excerpts/r22_release.txt`) |
| Switch test on r22's hand-off netlist | `make switch-test NETLIST=build/handoff/sqf.v` | PASS: 10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked, shortest clk_core phase 555 ps (`runs/excerpts/r22_switch_netlist.txt`) |
| `make handoff` | r22's final database | every view written; the abstract reads back and places (`LEF READBACK PASS`), its bad case fails; `doc/integration.rst` took its tables and forwarded-clock figures from r22 at release 1.1 |

Signed off in FULL, LOW and SHIFT on one layout: setup +9.0 ps at SS in FULL and +19.6 ps in LOW,
hold +2.3 ps at FF, no slew pin over 320 ps, static IR drop 2.29 %, gatesim 24 of 24 (`powerup`
included, from three random starts and from all ones, on the synthesized and the final netlist),
crossings 12 of 12, mutants with no survivor, drc and lvs.

What r22 changed against r21, whose sign-off failed on gatesim and electrical (`runs/r21.rst`):

- The clock mux's handshake registers have no reset, so at power-up the legs' registers can disagree
  while clk_a is stopped. `pm_low_ack` keeps no state of its own; leg B holds leg A's clock gate off
  while it drives clk_core; leg B's enable holds itself once on until it sees the request fall; and
  leg B takes leg A's answer only to its own clear. `make mux-model` checks an invariant for each
  term, so none changes a handshake started from reset, and `make mux-powerup` runs the mux through
  the power-up from zeros, ones and 1,000 random states (commits d7470a0, b390ccb, 4348d92).
- Global placement buffers the `test_mode` port (63178a0) and moves the fabric's reset synchronizer
  to the east end with the fabric (6dcbd57).
- The tree stage gives the entry gate's tree one more level, so that no net above its leaves carries
  a long wire with many loads (7eae09a).

The own clock report on r22's final database (`runs/excerpts/r22_clock_report.txt`):

| Figure (limit), own clock report, FULL | r21, final, SS | r21, final, FF | r22, final, SS | r22, final, FF |
|---|---|---|---|---|
| clk_core skew (80 ps) | 54.2 | 54.9 | 57.3 | 44.9 |
| clk_fab skew (80 ps) | 65.1 | 51.1 | 18.2 | 12.4 |
| clk_core insertion from the mux (350 ps) | 322.6 | 225.2 | 306.4 | 198.5 |
| forwarded clocks, north against south (30 ps) | 2.6 | 2.3 | 7.5 | 6.9 |
| clk_core port registers from their mean (30 ps) | 28.8 | 41.5, FAIL | 25.7 | 30.8, FAIL |
| clk_fab port registers from their mean (30 ps) | 18.2 | 11.8 | 11.2 | 6.9 |

![r22's final database](runs/figures/r22_final.png)

RTL repairs, each with the bench run that failed on commit 6603228 (release 1.0's RTL) and passes now:

| Defect | Repair | Run that fails on 6603228 |
|---|---|---|
| A port transferred at the first clk_core edge after `rst_core_n` rose, with state from before the reset, because the clock legs stopped before the core reset reached the port registers | clk_core keeps running through a core reset (commit 74dcc09) | `reset_core` (second part, `reset_traffic`): 46 errors, the first at edge 1 after the rise |
| A request for LOW withdrawn before `pm_low_ack` cut a clk_core phase to as little as 2 ps | ownership of clk_core passes by a four-phase handshake, and its clear at reset is a handshake of its own (74dcc09, 2e4ea60); `make mux-model` checks it exhaustively for up to four request and two reset changes | `switch`: phases of 8 to 331 ps over seeds 1 to 10, with clk_b free-running at 300 ppm |
| A queue on flag 31 starved its class's other rows in a bank, and each row's lowest queue had a double share | a six-bit search pointer, a row's turn ends at its highest flag, and the load and fast path wait for a row in flight (5866d21) | `apb,arbiter_rows`: 3 of 300 reads against 60 expected |
| The delete fence ended while the last entry of a read still waited at the entry port | rows count until their entry is taken at the port (fcdb34c) | `delete` (`delete_fence`): delete completed with entries still owed |
| A stopped queue created again received reads and head reports of its old ring | a create runs the same three-step fence before its write (2cf7d4b) | `delete` (`create_stopped`) |
| `COMMAND` read not busy after an APB reset while clk_core still ran the command | the receiver's busy level reaches pclk through a synchronizer (8a7fe75) | `reset_apb` (`command_busy`) |

The switch test now lets clk_b run free at 300 ppm from twice clk_a and changes `pm_low_req`
between clock edges, with 400 withdrawn requests in the bench run and 20,000 in `make switch-test`;
the phase-locked clocks of release 1.0's bench could not show the fault. The crossing of the two leg
enables, listed as `other` in release 1.0, is gone with the direct term it described; the handshake's
registers enter two-flop synchronizers and are listed with them in `signoff/sqf.toml`. One crossing
of scheme `other` is listed: `u_clock_reset.leg_b_holds_a`, leg B's hold on leg A's clock gate, whose
reason is the model's invariant (leg A's enable is low whenever the hold is high) and the power-up
bench that exercises it. The constraints' crossing comment and the hand-off SDC's reason name it.

## Release 1.2

Release 1.2 mends two defects of the clock and reset unit found at the ports after release 1.1,
with no other change to the RTL, and adds the leaves stage to the flow. The outline, macros, pins
and locked limits are those of 1.1.

Release 1.2 is commit d55ce35; the commits after it change the README alone. To rebuild it, check
out d55ce35 and run `make signoff`.

| Defect | Repair (commit 8b39cab) | Run that fails on fa3de5b (release 1.1) and passes now |
|---|---|---|
| A core reset in LOW whose end leg A did not see (the core PLL stopped during it or just after it) left leg A's hold high, and a return to FULL within about 12 ns of clk_a's first edge reset the core: every queue deleted, reads and entries lost | the core takes a leg's hold only while it is itself in reset, for both legs: the holds keep a reset going and start none | bench `low_reset` and `powerup_return`: `db_ready` low for 200 clk_core cycles with `rst_core_n` high (`signoff --only bench` on fa3de5b's mux: 16 of 18 items) |
| With clk_a starting soon after clk_b, power-up values of both legs' registers passed pulses together: phases under 555 ps, clk_core on clk_a with `pm_low_ack` high, less than 5.5 ns low at a change of source | all three resets asserted with `pm_low_req` high is the mux's power-up state: leg A's gate is held off straight from the ports, and leg B, after five clk_b edges of seeing it, takes clk_core and clears its side of the handshake | `make mux-powerup`, orders `early` and `either`: 43 and 71 of 502 runs fail on fa3de5b's mux (`make mux-powerup-r22-case`), none of 1,506 on 8b39cab |

The two release 1.1 power-up exposures that the specification listed are gone with the power-up
hold: no power-up value of leg A's registers or of leg B's hold passes a clk_a pulse while the ports
show power-up. The integration notes gain two rules that the hold needs (all three resets together
only with the request steady for 40 ns and `pm_low_ack` equal to it, and `pm_low_req` steady while
they are; the first reset released no sooner than 16 ns after clk_b's first edge), and clk_a must
have given four rising edges before `pm_low_req` falls. `make mux-model` checks that neither new term
changes a handshake started from reset (227.4 million states, 3,316 s on four threads). The
crossing from the four ports to leg A's clock gate is listed as scheme `other` with that reason.

The leaves stage (`flow/clock_leaves.tcl`, after the ECO) gives each group of clock tree leaf
buffers whose input slew at SS is over 150 ps on one net a BUFx12f SLVT driver of its own near the
group, and routes the changed nets with every other wire held, as the metal-change stage does. It
answers the miss of run r23, the first layout of this RTL (`runs/r23.rst`): the completion data
registers' leaves 208, 209, 211 and 212 hung 22 um from their driver with 237.9 ps of input slew,
and their port registers stood 61.6 ps from the clk_core port mean at FF, over the command's 55.6.

Its layout run is r24 (`runs/r24.rst`): r23's build folder, whose stages from synthesis to the ECO
(commit 8b39cab's RTL) matched by content, taken on by `make final` from the leaves stage on
(the leaves stage at commit 0977fc7, the stages after it at 5a8bb44), then `make signoff RECORD=1` at 8a2c990. Commit 567c021 changed the leaves stage's
script (a test case hook), and `make final` at 567c021 ran the leaves stage and every stage after it
again on r24's build folder: the final netlist, DEF and databases came out the same byte for byte,
and the GDS apart from its date fields. The commits after 567c021 change documents and run records
only, so `make signoff` at HEAD rebuilds r24's layout.

| Verdict | Run | Result |
|---|---|---|
| `make signoff RECORD=1`, sign-off command | r24 | `SIGNOFF PASS sqf: 28 passed` (`runs/excerpts/r24_signoff.txt`) |
| `make signoff`, own checks | r24 | all pass (`runs/excerpts/r24_clock_report.txt` for the clock report) |
| `signoff run signoff/sqf.toml --release` | r24's build folder | `SIGNOFF PASS sqf: 29 passed` (`runs/excerpts/r24_release.txt`) |
| Switch test on r24's hand-off netlist | `make switch-test NETLIST=build/handoff/sqf.v` | PASS: 10 switches each way, 261 requests withdrawn before the acknowledge, 7,008 entries checked, shortest clk_core phase 555 ps (`runs/excerpts/r24_switch_netlist.txt`) |
| `make handoff` | r24's final database | every view written; `LEF READBACK PASS`, its bad case fails (`runs/excerpts/r24_handoff.txt`); `doc/integration.rst` takes its tables and forwarded-clock figures from r24 |

Signed off in FULL, LOW and SHIFT on one layout: setup +15.0 ps at SS, hold +2.3 ps at FF,
electrical, gatesim 24 of 24 (with `powerup_return,delete` and `powerup,low_reset`, from three random
starts and all ones, on both netlists), crossings 13 of 13, mutants with no survivor, equiv, rtl, drc,
lvs and IR. The own clock report puts clk_core's port registers within 19.1 ps of their mean at SS and
16.7 at FF (r23: 50.1 and 61.6), and clk_core skew at 50.9 ps at SS (r23: 79.9).

r24's first sign-off run, at 5a8bb44, ended `SIGNOFF FAIL` on the clocks check alone, because
`signoff/pending` still held r23's two port_skew rows and nothing failed under them; 8a2c990 empties
the list, and the second run on the same layout is the one above.

![r24's final database](runs/figures/r24_final.png)

## What is closed and what is open

**Signed off.** Release 1.2, run r24 (`runs/r24.rst`), the layout that HEAD builds: `SIGNOFF PASS
sqf: 28 passed` in FULL, LOW and SHIFT on one layout, every own check passing, and `signoff/pending`
empty. Its first layout of the same RTL, run r23 (`runs/r23.rst`), failed the clocks check on the
completion port registers, which the leaves stage mended.

**Signed off before.** Release 1.1, run r22 (`runs/r22.rst`, commit fa3de5b): `SIGNOFF PASS sqf: 28 passed` in FULL, LOW
and SHIFT on one layout, with one own check missed by 0.8 ps (the clock report's port registers at
FF, closed in release 1.2). Release 1.0, run r17 (`make signoff RECORD=1` in a clean checkout of commit d6a9c59 with an
empty build folder, `runs/r17.rst`) ends `SIGNOFF PASS sqf: 28 passed` in FULL, LOW and SHIFT on one
layout, ECO included, and every own check passes: setup +17.2 ps at SS, hold +2.3 ps at FF, no clock
pin over 60 ps at TT, and the routed tree meets skew, insertion and the port registers' 30 ps,
with `signoff/pending` empty. Its figures equal those of r16, which was built on r15's global route.
Two changes since r13b closed the last misses: the ECO splits each leaf net whose routed clock pins
exceed 55 ps at TT, read in a TT session of its own, and routes and extracts the split before its
repairs (r15); and after its route it times the result at FF alone in each mode and buffers each
endpoint under 2 ps (r16).

Runs r6 to r11 stopped in or before global routing (`runs/r6.rst`, `runs/r7.rst`, `runs/r8.rst`).
Their overflow stood at the edges of the fabric fences, while the hold stage spent about 12,000
buffers at its 30 ps margin. With the new hold stage alone, r7's fenced placement also routed globally
without overflow (trial r12b in `runs/r12.rst`), so the plan's placement of stage A at the west pins,
which r12 does not keep, is not taken up: release 1.1 keeps both stages at the east end (see the
specification, Floorplan).

The RTL was frozen at commit 5b8455d for release 1.0, and changed again for the six repairs of release
1.1 above and the clock mux's power-up terms (4348d92), and for release 1.2's two repairs (8b39cab). The outline is unchanged (see the specification, Floorplan).
Closed: the specification and interface, two Murphi models (`make model`), the RTL at full size with
all 21 macros, the self-checking testbench, coverage and mutants at their bars, constraints for FULL,
LOW and SHIFT, the flow from synthesis to the GDS, static IR drop, the switch test and the hand-off
views. Since r5 these have landed:

- Stages rebuild by content. Each stage's stamp in `build/flow/stamps/` holds the hashes of its
  scripts, constraints, settings and the result before it, so a new checkout beside a kept `build/`
  reruns nothing. `make adopt-results` stamps a build folder made before the stamps. The tools and the
  kit are not hashed, so a new release of them needs `make clean-flow` (`runs/builds-by-content.rst`).
- `make switch-test` runs the ten switches on the RTL or, with `NETLIST=`, on a netlist, and its bad
  case fails. It passed on the RTL, on r5's netlist with and without the ECO's buffers, and on the
  released netlist of r17 (`runs/switch-test.rst`).
- `make handoff` writes the GDS, netlist, scan DEF, LEF abstract, SPEF, the SDC of each mode and a
  Liberty model for each mode and corner, and checks that the abstract reads back and places.
  `doc/integration.rst` gives what the chip must provide; its tables are written by
  `doc/figures.py` (`make doc-figures`) from r24's views and the release run's report.
- Each queue bank now takes its index from wiring into `event_qid`, `plan_qid` and `drop_qid` instead
  of flip-flops that only ever loaded a constant (commit ff0afd2), and the `[[retimed]]` entry that r5's
  rtl check needed for them is removed from `signoff/sqf.toml`.
- The specification states the order in which each arbiter bank's flag macro port serves its requests
  and argues by hand that the eight-entry update queue cannot overflow at the event rate bound. The
  `fabric` bench run ends with a flood of one bank at that rate with the overflow assertion on, and
  `make bank-stress` drives one bank for 1.2 million cycles and takes at most six of the eight
  entries. With the queue cut to two entries in a copy, both trip the assertion. No tool has proved
  the argument.
- The rtl check of r12's sign-off run passed without the `[[retimed]]` entry: 20 of 34,876 compare
  points rest on random cycles, all in the APB command receiver's answer register.
- The single-entry run reads 2.02 cycles an entry in steady state because the 64 tags run out while the
  host model interleaves the beats of up to 64 reads. With each read's beats returned together it
  reads 2.00 (`doc/verification.rst`). The locked goal is on the sustained workload, which measures
  2.00.
- `ent_ready` reaches the enable of the entry port's clock gate, which lets the port take one entry a
  cycle without a 512-bit skid register. The specification (Timing) gives its budget, timed through
  the gate's enable.
- The specification (Floorplan) now plans the 70,812 cells that synthesis gives at `SLOTS` = 32, with
  the count by unit (run r7). The first estimate of 50,000 was made before the RTL, and the arbiter takes 29,386
  cells for its sixteen loaded flag rows, sixteen search units and four update queues.

Closed for release 1.1:

- **Arbiter mutant.** The mutant that survived in r21 (bit 5 of the search pointer's next value stuck
  at 0 in bank 1, class 2) is caught by `arbiter_rows`, which grants flag 31 in every bank and class
  (commit 2dc8aad); r22's mutant check caught 50 of 50 with no survivor.

- **Mutants.** The flag flood now ends the `fabric` run, one of design.json's twelve, and the
  `[[extra_bench]]` is removed (commit 7051e89): `--only bench,coverage,mutants` reads 20 of 20 in
  control with mutant 103 caught by `test=fabric`, and r18's sign-off passes mutants. `--release` was
  not run on 1.1.
- **Two-corner hold.** The 8 ps was traced: the repair times the nets that it edits on their old
  extracted wire, not the two corners loaded together (`runs/two-corner-hold.rst`); the FF-alone round
  stays.
- **Forwarded clocks.** The 12.6 and 11.9 ps are the late arrival against the midpoint of early and
  late (`runs/forwarded-clock.rst`); `doc/integration.rst` gives one figure a clock with its reference,
  corner and derate.
- **CI time.** A whole `.ci/run` on a clean clone with an empty HOME passed in 18 minutes at commit
  2e4ea60 and in 16.7 minutes at 1c90d58 (`runs/ci-time.rst`), within the 20-minute aim, with other
  runs on the machine. The spare report now walks each net once (commit 5f08d13); its six sessions took 18 s,
  against 54 minutes at f62509f.
- **Fabric placement.** Both stages stand at the east end, because clk_fab's port registers must stay
  within 30 ps of their mean, fenced columns at the pins overflowed (r7, r8b), and the inputs cross the
  die within their budget (specification, Floorplan). Since r21 the flow moves the fabric registers
  that the scan chains pull to the west pins onto the east end after global placement, and clk_fab's
  port registers stand within 18.2 ps of their mean at SS.

Closed for release 1.2:

- **Own clock report at FF, run r22.** clk_core's port registers stood 30.8 ps from their mean at FF
  against 30, on a completion register leaf whose buffer was already SLVT; r23 put the same group at
  61.6 ps. The leaves stage gave those leaves a driver of their own, and r24 reads 16.7 ps at FF and
  19.1 at SS.

Open:

- **Leaves stage reach.** Its 150 ps threshold of leaf input slew at SS was set from r23's figures,
  and it has run on one layout (r23's ECO database, in r24), where it gave five leaves under two
  tree nets two drivers. It places each driver a quarter of the way from the group's centre toward
  the net's driver and does not size it. In a session of its own a plain `detailed_route` routed
  the whole block again and stopped on DRT-1231 at untouched scan pins, so the stage holds every
  other routed net as special wires; its `make leaves-bad-case` runs outside `make signoff` and CI.
- **Clock mux power-up evidence.** `make mux-model` starts from a settled state and does not cover
  power-up itself; the power-up bench runs the mux alone, without delays, from 1,506 sampled
  starts, not every one. A reset released sooner than the integration notes allow, before leg B has
  taken clk_core, leaves a clk_a start at power-up values to the three terms of leg B, which the
  bench exercises but no proof covers.
- **Run r19** (`runs/r19.rst`, commit c36995c, release 1.0's RTL with the spares) ended `SIGNOFF PASS
  sqf: 28 passed`, but the own clock report failed at SS on the forwarded clocks (36.0 ps apart) and
  clk_fab's port registers (38.0 ps from their mean). r21 answers both at SS (2.6 and 18.2 ps).
- **Mux model bounds.** `make mux-model` covers any order of clock edges within the rates and any
  moments of up to four changes of `pm_low_req` and two of `rst_core_n`; unbounded, the search did not
  end in 25 minutes (over 800 million states, no error found). Its handover check (the requested leg
  drives clk_core within 17 rounds) passed on the mux of 74dcc09 but was not run on the current one.
  The bounded run of the current mux, with the other two resets as a third input changing up to
  twice, took 3,316 s on four threads (227.4 million states, no error found).
- **One-bank rate over several rows.** `one_bank` reads 5.50 cycles an entry over five flag rows, within
  0.1 of its 5.6 bar; the arbiter repair costs about 0.07 there (specification, Rates and latency).
- **Tree offset.** The tree stage aims the entry gate's registers 27.8 ps early (from r12). The route
  moved them +8.2 ps in r17 and +14.5 ps in r18 against the mean of all clk_core registers
  (`runs/tree-offset.rst`, `runs/r18.rst`), and r21's global route put them 19.2 ps early, so the
  offset does not hold. The clock trim stage corrects the port registers after routing.
- **Setup.** On r7's placed database the arbiter's grant loop has 17 levels and 282 ps of wire, and
  its cells are spread over 213 um of hops between registers 79 um apart (`runs/arbiter-setup.rst`).
  A fence for the loop gained 130 ps on that path at placement but, in r8, tripled the overflow at the
  core centre, so it is not in the flow.
- **Routed clk_core skew** grew from 41.7 ps (r17) to 67.8 ps (r18) and 79.9 ps (r23) at SS, inside
  the 80 ps limit; r24 reads 50.9 ps, since its latest sink is no longer a completion register.
  Traced on r18: the latest sink, one queue-state macro's clock pin, hangs below a tap net that the
  router took 140 um for 48 um between its pins, with 123.7 ps of slew at the delay buffer
  (`runs/r18.rst`). The flow has no rule against that detour yet.

## Using the repository

You need the installed EDA tools of this machine: Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog 13, KLayout, Python 3, and the sign-off
command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
`rumur` (Debian package) runs the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutants, beside the flow through global placement with its checks, `signoff --early`, the floorplan check on its bad case and the clock mux power-up bench with its two bad cases. `.ci/run` runs it in an empty `build/`. |
| `make synth`, `make floorplan`, `make scan`, `make place` | The flow stages, each from the database of the one before, in `build/flow/`. A stage runs when the content of its inputs or settings has changed. |
| `make adopt-results`, `make clean-flow` | Stamp the results of a build folder made before the stamps, or remove `build/flow/`. |
| `make timing` | Placed timing in FULL and LOW at the slow corner. |
| `make model` | The three Murphi models and the clock mux model's bad case (not in CI). `make mux-model` runs the clock mux model alone, in about an hour on four threads. |
| `make cts`, `make route`, `make final` | Clock trees with hold repair, global and detailed routing with the ECO in the same session (`make eco` names its database), the leaves stage (own drivers for leaf buffers on a slow tree net, routed with every other wire held; `make leaves-bad-case` must stop on a cut strap), the clock trim and port hold stages (threshold voltage swaps on the routed wires), fill, the final netlist and the GDS (`build/flow/results/final.*`). With `ECO=0` the final views come from the detailed route. |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/sqf.toml` (ten jobs) beside the own checks with their bad cases (summary in `build/checks/summary.txt`). `RECORD=1` adds `--record`, which rewrites `runs/signoff.csv`. r17 took 2 h 34 min from synthesis to the GDS and its sign-off 27 minutes, with 45 minutes in the detailed router; r15's route session took up to 38 GB, so nothing else may run beside it. A stage's inputs must not change while it runs (`runs/r15.rst`). |
| `make clock-report`, `make scan-shift`, `make reset-check`, `make check-final` | The own checks one at a time, on `CLOCK_DB` (by default the clock-tree database) or `DB` (by default the final database). `make signoff` runs them on the final database. |
| `make bank-stress` | The arbiter bank's update queue at the event rate bound for 1.2 million cycles. |
| `make mux-powerup` | The clock mux alone through the integration notes' power-up in three orders of the clocks and resets, each from zeros, ones and 500 random register states (Verilator, about 3 minutes, the three side by side); `make mux-powerup-bad-case` and `make mux-powerup-r22-case` run it on the muxes of commits 2746470 and fa3de5b, where it must fail. All three are in `make ci` and the own checks. |
| `make switch-test` | Ten switches FULL to LOW and back under traffic, on the RTL or on `NETLIST=`. |
| `make handoff` | The hand-off views of `HANDOFF_DB` (by default the final database) in `build/handoff/`. |
| `make doc-figures FIGURES_RUN=NAME` | The generated tables of `doc/integration.rst` (`doc/generated/`) from `build/handoff/` and `FIGURES_REPORT` (by default `build/signoff/report.json`). `make doc-figures-bad-case`, part of `make ci`, shows the generator stopping on a bad port table. |
| `make unit-map` | A picture of the units on `UNIT_DB` (by default the placed database), `build/flow/reports/units.svg`. |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip around the block must provide, and the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the models, the bench runs, the mutants and the sign-off configuration.
- `runs/`: the table of runs and a record of each run that decided something.

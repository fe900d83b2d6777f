# Wuppertal-SQF

Wuppertal-SQF is the NVMe submission-queue doorbell coalescer and entry fetcher of an enterprise SSD
controller. It takes tail doorbells from the PCIe controller, reads the new 64-byte submission entries
from host memory, and hands them to the command processor in queue order. It is one flat block in
ASAP7 at 900 MHz (450 MHz in its low-power mode) with 21 SRAM macros, built from SystemVerilog RTL to a
routed layout and GDS with OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Units of run r12 after placement](runs/figures/r12_placed_units.svg)

The picture shows run r12's placed database by unit (`make unit-map`, 1.08 um bins in the colour of
the unit with the most cell area): the queue-state macros and the arbiter's four flag macros along the
north edge, the completion buffer's register files and the release records along the south edge, and
between them the corridor, where the fabric's registers stand at the east end.

## Targets and results

Each figure names the run that made it (`runs/index.rst`). The figures of r16 come from
`make signoff RECORD=1`: r15 built every stage from synthesis in a new checkout with an empty build
folder (files of commits ef5d9ab and de32b1d, `runs/r15.rst`), and r16 reran the detailed route with
its ECO, and every stage after it, on r15's global route with the files of commit 962ee09
(`runs/r16.rst`); its sign-off run wrote `runs/signoff.csv`. `make` at HEAD builds r16's layout.
Rows that r16 did not measure keep the figures of the run they name. Sign-off figures are extracted,
and every figure that involves a macro rests on its typical-only model, so those are estimates.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Setup at SS in FULL, 1.111 ns | +17.2 ps | r16 sign-off | met |
| Setup in LOW, 2.222 ns | +85.1 ps at SS, met at every corner | r12 sign-off | met |
| Hold at every corner | +2.3 ps at FF, after the ECO's round at FF alone (r15 without it: -3.2 ps on one scan path) | r16 sign-off | met |
| Slew 320 ps | no pin over | r16 sign-off (electrical) | met |
| Skew 80 ps on clk_core, FULL and LOW | 41.7 ps at SS, 29.9 at FF | r16, `flow/clock_report.tcl` on the final database | met |
| clk_core insertion 350 ps from the mux, skew 80 ps on clk_fab | insertion 276.3 ps at SS; clk_fab skew 44.8 ps at SS | r16, `flow/clock_report.tcl` | met |
| Port registers within 30 ps of their clock's mean | clk_core 20.3 ps, clk_fab 28.4 ps, pclk 6.7 ps at SS | r16, `flow/clock_report.tcl`; r16 sign-off passes port skew | met |
| Clock-pin slew 60 ps at TT (the command's ASAP7 bar) | 45.7 ps worst; the ECO split the one leaf net with pins over 55 ps (74.0 ps before) | r16 sign-off | met |
| Forwarded clocks matched | north and south 12.9 ps apart at SS, within the own report's 30 ps | r12, `flow/clock_report.tcl` | met |
| Static IR drop 3 % per rail | 2.27 % on VDD, 2.21 % on VSS | r16 sign-off | met |
| Sustained rate, at most 2.0 cycles an entry | 2.00 | bench `workload` (r12 sign-off) | met |
| Doorbell to first read, at most 12 cycles | 12 | bench `latency` (r12 sign-off) | met |
| Ten switches FULL to LOW and back under traffic, no entry lost or repeated, no clk_core phase under 555 ps | every entry delivered and checked, shortest phase 555 ps | `make switch-test` on the RTL and r5's netlist; gatesim (24 runs) on r5's final netlist | met |
| Cells: 70,812 planned (first estimate about 50,000) | 70,644 after synthesis in r5, 70,812 since the wired bank index of commit ff0afd2 | r5, r7 | under the locked 100,000 |
| SLVT at most 25 % of cells | 88 cells (0.1 %) | r12, `check-final` | met |
| Rectangle 1.6:1 at 52 % starting utilization | core 221.184 x 138.24 um, die 222.264 x 139.32 um, 52.1 % from the synthesized cells and macros | r5 | met, frozen |
| Full scan, chains inside one clock domain | 10,550 flip-flops on 13 chains, all 13 shift in simulation | r12, `scan-shift` | met |
| No control output unknown after reset (Icarus) | none on the RTL or the final netlist | r12, `reset-check` | met |
| Signals on M1 to M7 | routed on M2 to M7, routing check passed | r16 sign-off | met |
| DRC and LVS | both passed | r16 sign-off | met |
| RTL matches the netlist (rtl check) | passed without `[[retimed]]`; 20 of 34,876 compare points on random cycles | r12 sign-off | met |
| Mutants: 85 % of 30, 70 % of 20 in control | 100 % and 100 % in control | r12 sign-off | met |
| Coverage: 90 % of lines and branches | 98.9 % of lines, 98.4 % of branches | signoff coverage, d03e7c8; passed again in r12's run | met, in CI |

## What is closed and what is open

**Signed off.** Run r16 (files of commit 962ee09 on r15's global route,
`runs/r16.rst`) ends `SIGNOFF PASS sqf: 28 passed` in FULL, LOW and SHIFT on one layout, and every own
check passes: setup +17.2 ps at SS, hold +2.3 ps at FF, no clock pin over 60 ps at
TT, and the routed tree meets skew, insertion and the port registers' 30 ps. `signoff/pending` is
empty. Two changes since r13b closed the last misses: the ECO splits each leaf net whose routed clock
pins exceed 55 ps at TT, read in a TT session of its own, and routes and extracts the split before
its repairs (r15); and after its route it times the result at FF alone in each mode and buffers each
endpoint under 2 ps (r16). r16 was not a run from a clean checkout: release 1.0, the hand-off views
of this layout and the switch test on its netlist are still to be made (issue 11).

Runs r6 to r11 stopped in or before global routing (`runs/r6.rst`, `runs/r7.rst`, `runs/r8.rst`).
Their overflow stood at the edges of the fabric fences, while the hold stage spent about 12,000
buffers at its 30 ps margin. With the new hold stage alone, r7's fenced placement also routed globally
without overflow (trial r12b in `runs/r12.rst`), so the plan's placement of stage A at the west pins,
which r12 does not keep, can come back once a routed run judges it.

The RTL is frozen since commit 5b8455d, and the outline with it (see the specification, Floorplan).
Closed: the specification and interface, two Murphi models (`make model`), the RTL at full size with
all 21 macros, the self-checking testbench, coverage and mutants at their bars, constraints for FULL,
LOW and SHIFT, the flow from synthesis to the GDS, static IR drop, the switch test and the hand-off
views. Since r5 these have landed:

- Stages rebuild by content. Each stage's stamp in `build/flow/stamps/` holds the hashes of its
  scripts, constraints, settings and the result before it, so a new checkout beside a kept `build/`
  reruns nothing. `make adopt-results` stamps a build folder made before the stamps. The tools and the
  kit are not hashed, so a new release of them needs `make clean-flow` (`runs/builds-by-content.rst`).
- `make switch-test` runs the ten switches on the RTL or, with `NETLIST=`, on a netlist, and its bad
  case fails. It passed on the RTL and on r5's netlist with and without the ECO's buffers
  (`runs/switch-test.rst`).
- `make handoff` writes the GDS, netlist, scan DEF, LEF abstract, SPEF, the SDC of each mode and a
  Liberty model for each mode and corner, and checks that the abstract reads back and places.
  `doc/integration.rst` gives what the chip must provide, from r5's views without the ECO.
- Each queue bank now takes its index from wiring into `event_qid`, `plan_qid` and `drop_qid` instead
  of flip-flops that only ever loaded a constant (commit ff0afd2), and the `[[retimed]]` entry that r5's
  rtl check needed for them is removed from `signoff/sqf.toml`.
- The specification states the order in which each arbiter bank's flag macro port serves its requests
  and argues by hand that the eight-entry update queue cannot overflow at the event rate bound. The
  bench run `flag_flood` floods one bank at that rate with the overflow assertion on, and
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

Open:

- **Release 1.0** needs `make signoff` from a clean checkout with SIGNOFF PASS, then
  `signoff run signoff/sqf.toml --release` and the switch test on the released netlist. `make
  handoff` has run on r16's layout, and its abstract reads back and routes in the test floorplan
  (`runs/handoff-r16.rst`); the switch test has not run on r16's netlist, and
  `doc/integration.rst` still gives r5's figures.
- **Hold and the two-corner ECO session.** With SS and FF loaded together, the ECO read +5.1 ps of
  hold where FF alone read -3.2 ps (r15); the ECO's last round at FF alone now catches that, but why
  the two sessions differ by 8 ps on a path between two clk_core registers was not traced.
- **Clock tree** skew, insertion and port registers are met after routing (r16's clock report). The
  one clock change after routing, the ECO's leaf split, is judged on a new extraction.
- **Fabric placement.** The fabric's registers are not fenced since commit d07b5d0, and r12 places
  stage A beside stage B at the east end, where the plan puts it at the west pins. r12b shows the
  fenced placement routing globally too, with the new hold stage.
- **Setup.** On r7's placed database the arbiter's grant loop has 17 levels and 282 ps of wire, and
  its cells are spread over 213 um of hops between registers 79 um apart (`runs/arbiter-setup.rst`).
  A fence for the loop gained 130 ps on that path at placement but, in r8, tripled the overflow at the
  core centre, so it is not in the flow.
- **Mutants.** r5's draw left two survivors, 100 (the command receiver's answer capture) and 102
  (`pending_first` stuck at 1 in bank 2). r12's sign-off run reads 100 % of the draw and 100 % in
  control. `flag_flood`, which compares a flood into bank 2 with the same flood into bank 0 and
  catches 102, is an `[[extra_bench]]` run, which does not count at a release (`doc/verification.rst`).
- **CI time.** `make ci` runs its signoff and flow parts side by side. A whole `.ci/run` on a clean
  clone of commit 8e21859 with an empty HOME passed in 40.7 minutes (2,443 s; cce2c69 took 45),
  against the 20-minute aim; global placement and the early run are the chain (`runs/ci-time.rst`).

## Using the repository

You need the installed EDA tools of this machine: Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog 13, KLayout, Python 3, and the sign-off
command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
`rumur` (Debian package) runs the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutants, beside the flow through global placement with its checks, `signoff --early` and the floorplan check on its bad case. `.ci/run` runs it in an empty `build/`. |
| `make synth`, `make floorplan`, `make scan`, `make place` | The flow stages, each from the database of the one before, in `build/flow/`. A stage runs when the content of its inputs or settings has changed. |
| `make adopt-results`, `make clean-flow` | Stamp the results of a build folder made before the stamps, or remove `build/flow/`. |
| `make timing` | Placed timing in FULL and LOW at the slow corner. |
| `make model` | The two Murphi models (not in CI). |
| `make cts`, `make route`, `make final` | Clock trees with hold repair, global and detailed routing with the ECO in the same session (`make eco` names its database), fill, the final netlist and the GDS (`build/flow/results/final.*`). With `ECO=0` the final views come from the detailed route. |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/sqf.toml` (ten jobs) beside the own checks with their bad cases (summary in `build/checks/summary.txt`). `RECORD=1` adds `--record`, which rewrites `runs/signoff.csv`. r15 took 2 h 13 min from synthesis to the GDS and its sign-off about 25 minutes; its detailed route took 46 minutes and the route's session up to 38 GB, so nothing else may run beside it. A stage's inputs must not change while it runs (`runs/r15.rst`). |
| `make clock-report`, `make scan-shift`, `make reset-check`, `make check-final` | The own checks one at a time, on `CLOCK_DB` (by default the clock-tree database) or `DB` (by default the final database). `make signoff` runs them on the final database. |
| `make bank-stress` | The arbiter bank's update queue at the event rate bound for 1.2 million cycles. |
| `make switch-test` | Ten switches FULL to LOW and back under traffic, on the RTL or on `NETLIST=`. |
| `make handoff` | The hand-off views of `HANDOFF_DB` (by default the final database) in `build/handoff/`. |
| `make unit-map` | A picture of the units on `UNIT_DB` (by default the placed database), `build/flow/reports/units.svg`. |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip around the block must provide, and the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the models, the bench runs, the mutants and the sign-off configuration.
- `runs/`: the table of runs and a record of each run that decided something.

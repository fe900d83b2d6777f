# Wuppertal-SQF

Wuppertal-SQF is the NVMe submission-queue doorbell coalescer and entry fetcher of an enterprise SSD
controller. It takes tail doorbells from the PCIe controller, reads the new 64-byte submission entries
from host memory, and hands them to the command processor in queue order. It is one flat block in
ASAP7 at 900 MHz (450 MHz in its low-power mode) with 21 SRAM macros, built from SystemVerilog RTL to a
placed design with OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout of run r3](runs/figures/r3_final.png)

The picture shows run r3 after detailed routing and fill: the queue-state and arbiter macros along the
north edge, the register files along the south edge, and the fabric corridor across the middle.

## Targets and results

Each figure names the run that made it (`runs/index.rst`). Figures before detailed routing use
OpenROAD's placement or global-routing parasitics, not extraction, and every figure that involves a
macro rests on its typical-only model, so all of them are estimates.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Setup at SS in FULL, 1.111 ns | met after repair at global routing (WNS -35 ps before it) | r3 | sign-off open: not routed |
| Setup at SS in LOW, 2.222 ns | +155 ps placed | r1 | sign-off open |
| Hold at FF, 8 ps uncertainty | +12.9 ps after 4,270 buffers (placement parasitics) | r3 | sign-off open |
| Skew 80 ps on clk_core, FULL and LOW | 56.7 ps at SS, 44.3 ps at FF (global-routing parasitics) | r3, `flow/clock_report.tcl` | met before extraction |
| clk_core insertion 350 ps from the mux | 274.7 ps at SS, 182.4 ps at FF | r3 | met before extraction |
| Skew 80 ps on clk_fab | 46.1 ps at SS | r3 | met before extraction |
| Port registers within 30 ps of the mean | 26.8 ps at SS (clk_core), 24.7 ps (clk_fab) | r3 | met before extraction, 3 ps to spare |
| Forwarded clocks matched | north and south 1.2 ps apart, 119 ps ahead of the register mean | r3 | met |
| Sustained rate, at most 2.0 cycles an entry | 2.00 | bench `workload`, d03e7c8 | met |
| Doorbell to first read, at most 12 cycles | 12 | bench `latency`, d03e7c8 | met |
| Shortest clk_core phase, at least 555 ps | 555 ps | bench on RTL, d03e7c8 | met on RTL; the 24 gate-level runs pass on the r3 netlist after global routing |
| About 50,000 cells | 70,802 after synthesis | r3 | missed: the arbiter takes 29,826 |
| SLVT at most 25 % of cells | 0.1 % (40 cells) | r3 after global routing, floorplan check | met |
| Rectangle 1.6:1 at 52 % starting utilization | core 221.184 x 138.24 um, die 222.264 x 139.32 um, 52 % at the floorplan, 57 % after hold repair | r3 | met, frozen |
| Full scan, chains inside one clock domain | 10,550 flip-flops on 13 chains, all 13 shift in simulation | r3 after global routing | met |
| No control output unknown after reset (Icarus) | none on the RTL or the netlist | r3 after global routing | met |
| Static IR drop 3 % per rail | not run | | open: not routed |
| Signals on M1 to M7 | routed on M2 to M7 with 0 router violations after five passes, nothing on M8 or M9 | r3 | met in the router; the command's routing and DRC checks not yet seen |
| DRC and LVS | LVS passed (metal traced to cell pins; SRAMs as LEF black boxes); DRC not yet seen | r3 | LVS met; DRC open |
| Mutants: 85 % of 30, 70 % of 20 in control | 30 of 30, 18 of 20 | signoff mutants, d03e7c8 | met |
| Coverage: 90 % of lines and branches | 98.9 % of lines, 98.4 % of branches | signoff coverage, d03e7c8 | met, in CI |

## What is closed and what is open

The RTL is frozen as it stands since commit 5b8455d, and the outline with it (see the specification,
Floorplan). Closed: the specification and interface, two Murphi models (`make model`), the RTL at full
size with all 21 macros, the self-checking testbench (all 12 runs pass under `signoff run --only
design,bench`), coverage and mutants at their bars, constraints for FULL, LOW and SHIFT, and the flow
through synthesis, floorplan, scan, placement, clock trees, hold repair and global routing, where both
functional modes meet setup and the clock targets hold at both corners. The own checks pass on
r3's database after global routing: the clock report in FULL at SS and FF, the scan shift through all
13 chains, the four-state reset check on the RTL and on the netlist (no control output unknown, the
`scan_out` gates included), and the floorplan check (57.3 %, SLVT 0.1 %).

On the netlist of r3 after global routing, which detailed routing and fill leave unchanged in logic,
`signoff run --only gatesim,size,equiv,structure,crossings` passed (24 gate-level runs, equivalence with
the synthesized netlist, 11 crossing items). These are not sign-off figures, because the final database
did not exist yet. The same probe's `rtl` check failed: 1,182 of 10,471 registers were unmatched or
differed from the RTL, all in the arbiter's unpacked arrays (`pending_bit_q`, `flags_q` and others),
which synthesis flattened under other flip-flop names. The gate-level runs and the netlist equivalence
pass on that netlist, so the miss is one of register naming until shown otherwise; synthesis must keep
the RTL's register names for the check to judge it.

Open, and listed in `signoff/pending`:

- **Not signed off.** Run r3 (`make signoff` from a clean checkout) routed with no router violation
  and wrote the final database and the GDS; its `signoff run` in three modes was still running at the
  time of writing. So far lock, size, design, antenna, placement, structure, grid, equiv, crossings and LVS passed on the
  final layout (each also failed one item only because the clone's pending list still named it; those
  rows are gone). The timing group, gatesim, rtl, routing, power, IR drop and DRC, the
  own checks on the final database and the hand-off views were not seen.
- The cell count is 40 % over the plan. The arbiter keeps 16 working flag rows, 16 search units and
  four update queues, which cost about 30,000 cells; `SLOTS` was set to its lowest accepted value, 32.
- The single-entry run in one class measures 2.02 cycles an entry, against 2.67 before the flag rows
  were kept per bank; the locked goal is on the sustained workload, which measures 2.00.
- The arbiter's eight-entry update queue for flag rows that are not loaded has no room signal back to
  the queue-state banks. No bench run comes near filling it: the bursts of `bad_doorbell`, back to back
  into the eight flag rows of one bank and class, reach three entries, and random bursts over four
  classes reached four once. With the queue cut to two entries in a copy, the same burst trips the
  overflow assertion. Whether eight entries can overflow at all rests on the event rate bound in the
  specification; the assertion stays in every run.
- `ent_ready` drives the enable of the dispatcher's clock gate, whose clock pin is about 120 ps ahead
  of the register mean, so that port does not meet a register first.
- `make` rebuilds stages by file dates, not content.
- CI takes about 45 minutes, over its 20-minute aim: timing- and routability-driven global placement
  takes about 20 minutes and `signoff --early` about 14.

## Using the repository

You need the installed EDA tools of this machine: Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Icarus Verilog 13, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `rumur` (Debian package) runs the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks and `signoff --early`, and the floorplan check on its bad case. `.ci/run` runs it. |
| `make synth`, `make floorplan`, `make scan`, `make place` | The flow stages, each from the database of the one before, in `build/flow/`. |
| `make timing` | Placed timing in FULL and LOW at the slow corner. |
| `make model` | The two Murphi models (not in CI). |
| `make cts`, `make route`, `make final` | Clock trees with hold repair, global and detailed routing, fill, the final netlist and the GDS (`build/flow/results/final.*`). |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/sqf.toml` and the own checks with their bad cases (summary in `build/checks/summary.txt`). It takes about three hours. |
| `make clock-report`, `make scan-shift`, `make reset-check`, `make check-final` | The own checks one at a time, on `CLOCK_DB` or `DB` (default: the final database). |
| `make handoff` | The hand-off views in `build/handoff/`: netlist, LEF abstract, SPEF, the SDC of each mode and a Liberty model for each mode and corner. |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip around the block must provide.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the models, the bench runs and the sign-off configuration.
- `runs/`: the table of runs and a record of each run that decided something.

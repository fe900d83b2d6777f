# Wuppertal-SQF

Wuppertal-SQF is the NVMe submission-queue doorbell coalescer and entry fetcher of an enterprise SSD
controller. It takes tail doorbells from the PCIe controller, reads the new 64-byte submission entries
from host memory, and hands them to the command processor in queue order. It is one flat block in
ASAP7 at 900 MHz (450 MHz in its low-power mode) with 21 SRAM macros, built from SystemVerilog RTL to a
placed design with OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Placed layout](runs/figures/placed.png)

## Targets and results

Measured figures come from the run named beside them (see `runs/index.rst`); the placed figures are
estimates from placement parasitics and typical-only macro models, before the clock tree.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Setup at SS in FULL, 1.111 ns | WNS +10 ps, TNS 0 (placed) | r1, 392ee64 | met at placement; sign-off open |
| Setup at SS in LOW, 2.222 ns | WNS +155 ps (placed) | r1, 392ee64 | met at placement; sign-off open |
| Hold at SS and FF, 8 ps uncertainty | not run | | open: no clock tree |
| Sustained rate, at most 2.0 cycles an entry | 2.00 | bench `workload`, 392ee64 | met |
| Doorbell to first read, at most 12 cycles | 12 | bench `latency`, 392ee64 | met |
| Shortest clk_core phase, at least 555 ps | 555 ps | bench, all 12 runs, 392ee64 | met (RTL only) |
| About 50,000 cells | 71,248 after synthesis, 73,751 placed | r1, 392ee64 | missed: the arbiter takes 30,169 |
| SLVT at most 25 % of cells | 0 % | r1, 392ee64 | met at placement |
| Rectangle 1.6:1 at 52 % starting utilization | 223.13 x 139.86 um, 52 % at the floorplan, 55 % placed | r1, 392ee64 | met; outline not yet frozen |
| Full scan, chains inside one clock domain | 10,541 flip-flops in 13 chains | r1, 392ee64 | stitched; shift not simulated |
| Skew 80 ps, insertion 350 ps | not built | | open |
| Static IR drop 3 % per rail | not run | | open |
| Signals on M1 to M7 | set for routing | | open: not routed |
| DRC and LVS | not run | | open |
| Mutants: 85 % of 30, 70 % of 20 in control | 26 of 30, 17 of 20 | signoff mutants, 392ee64 | met; the new tests of 9bf61ec catch 30 of 30 and 19 of 20 on a copy |
| Coverage: 90 % of lines and branches | 98.9 % of lines, 98.4 % of branches | signoff coverage, 9bf61ec | met |

## What is closed and what is open

Closed: the specification and interface, two Murphi models (`make model`), the whole RTL at full size with
all 21 macros, the self-checking testbench with its reference model (all 12 runs pass under
`signoff run --only design,bench`), mutants at the bars, constraints for FULL, LOW and SHIFT, and the
flow through synthesis, floorplan, power grid, scan stitching and placement, where both functional modes
meet setup at the slow corner.

Open, and listed in `signoff/pending`:

- The flow ends at placement. Clock tree, routing, the GDS and the final netlist are not built, so
  `signoff run signoff/sqf.toml` as a whole cannot pass yet, and the design is **not signed off**.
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
- `make` rebuilds stages by file dates, not content.
- CI takes about 45 minutes, over its 20-minute aim: timing- and routability-driven global placement
  takes about 20 minutes and `signoff --early` about 10.

The figures above come from run r1 at commit 392ee64 and the sign-off bench, coverage and mutants runs
named in the table. At commit bc1220a, `make ci-flow` passes its checks in all three modes, the
floorplan check (55.8 % utilization, 0 % SLVT, all 10,550 flip-flops on 13 chains) and
`signoff --early` (lock, placement, sdc, constrained and exceptions).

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

#!/usr/bin/env python3
"""Spare-cell report from flow/spare_report.tcl's dump."""

import math
import re
import sys
from collections import Counter, defaultdict

CLUSTER = {
    "INVx1": 2, "NAND2xp5": 2, "NOR2xp33": 2, "AND2x2": 1, "OR2x2": 1, "AOI22xp5": 1,
    "OAI22xp5": 1, "XOR2xp5": 1, "BUFx2": 1, "SDFHx1": 1, "TIELOx1": 1,
}
FLAVOR = {"SDFHx1": "R"}
CORE_UNITS = ["u_arbiter", "u_queue_state", "u_planner", "u_tags", "u_coalescer", "u_dispatcher",
              "u_completion", "u_command"]
CORE_CHAINS = range(8)
REACH_UM = 10.0
MIN_CLUSTERS = 5
BIN = 1.08
NAME = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")


def read(path):
    data = {"spares": {}, "pins": defaultdict(dict), "chains": {}, "lengths": {}, "cells": []}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "spare":
                name, master, status, orient = words[1:5]
                box = tuple(float(w) for w in words[5:9])
                data["spares"][name] = (master, status, orient, box, words[9] == "1")
            elif kind == "pin":
                data["pins"][words[1]][words[2]] = (words[3], words[4], int(words[5]))
            elif kind == "chain":
                data["chains"][words[2]] = int(words[1])
            elif kind == "length":
                data["lengths"][int(words[1])] = (int(words[2]), words[3])
            elif kind == "cell":
                data["cells"].append((words[1], words[2] == "1", *(float(w) for w in words[3:7])))
            elif kind != "die":
                raise SystemExit(f"spare_report.py: unreadable line in {path}: {line.strip()}")
    return data


def placed_bins(cells):
    """Bins of 1.08 um where a unit has the most cell area and fills at least a quarter."""
    area = defaultdict(Counter)
    for unit, is_macro, x0, y0, x1, y1 in cells:
        if is_macro:
            continue
        if unit.startswith("g_buffer"):
            unit = "u_completion"
        area[(int((x0 + x1) / 2 // BIN), int((y0 + y1) / 2 // BIN))][unit] += (x1 - x0) * (y1 - y0)
    bins = defaultdict(list)
    for key, units in area.items():
        unit, value = units.most_common(1)[0]
        if value >= 0.25 * BIN * BIN:
            bins[unit].append(key)
    return bins


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: spare_report.py DUMP [REFERENCE_DUMP]")
    data = read(sys.argv[1])
    reference = read(sys.argv[2]) if len(sys.argv) == 3 else None
    findings = []
    spares = data["spares"]
    pins = data["pins"]

    # clusters and kinds
    clusters = defaultdict(Counter)
    for name, (master, status, orient, box, dont_touch) in spares.items():
        match = NAME.match(name)
        if not match:
            findings.append(f"{name}: name is not spare_<row>_<column>_<cell>_<n>")
            continue
        kind = match.group(3)
        clusters[(int(match.group(1)), int(match.group(2)))][kind] += 1
        expected = f"{kind}_ASAP7_75t_{FLAVOR.get(kind, 'L')}"
        if master != expected:
            findings.append(f"{name}: master {master}, not {expected}")
        if status != "FIRM":
            findings.append(f"{name}: placement status {status}, not FIRM")
        if kind != "SDFHx1" and not dont_touch:
            findings.append(f"{name}: not dont_touch")
    if not spares:
        findings.append("the database has no spare cells")
    for key, kinds in sorted(clusters.items()):
        if kinds != Counter(CLUSTER):
            findings.append(f"cluster spare_{key[0]}_{key[1]}: {dict(kinds)}, not {CLUSTER}")
    kinds = Counter()
    for counter in clusters.values():
        kinds.update(counter)
    print(f"Spare cells: {len(spares)} in {len(clusters)} clusters")
    print("  " + ", ".join(f"{kind} {kinds[kind]}" for kind in CLUSTER))
    statuses = Counter(value[1] for value in spares.values())
    print("  placement status: " + ", ".join(f"{status} {count}" for status, count in sorted(statuses.items())))

    # ties and open outputs
    tied = open_outputs = 0
    for name, (master, *_rest) in spares.items():
        match = NAME.match(name)
        if not match:
            continue
        prefix = f"spare_{match.group(1)}_{match.group(2)}"
        kind = match.group(3)
        tie = f"{prefix}_TIELOx1_0/L"
        if kind == "TIELOx1":
            continue
        inputs = ["D"] if kind == "SDFHx1" else [pin for pin in pins[name] if pin not in ("Y", "VDD", "VSS")]
        for pin in inputs:
            net, driver, _sinks = pins[name].get(pin, ("-", "-", 0))
            if driver == tie:
                tied += 1
            else:
                findings.append(f"{name}/{pin}: driven by {driver}, not {tie}")
        if kind != "SDFHx1":
            net, _driver, sinks = pins[name].get("Y", ("-", "-", 0))
            if sinks == 0:
                open_outputs += 1
            else:
                findings.append(f"{name}/Y: drives {sinks} pins on {net}, not open")
    print(f"  tied inputs: {tied}, open logic outputs: {open_outputs}")

    # supplies
    unpowered = 0
    for name in spares:
        for pin in ("VDD", "VSS"):
            net = pins[name].get(pin, ("-", "-", 0))[0]
            if net != pin:
                unpowered += 1
                findings.append(f"{name}/{pin}: on {net}, not {pin}")
    print(f"  supply pins off their rail: {unpowered}")

    # spare registers: clock, scan enable and chain
    chain_of = data["chains"]
    per_chain = Counter()
    for name in sorted(spares):
        match = NAME.match(name)
        if not match or match.group(3) != "SDFHx1":
            continue
        clock = pins[name].get("CLK", ("-", "-", 0))[1]
        enable = pins[name].get("SE", ("-", "-", 0))[1]
        if not clock.endswith(":clk_core"):
            findings.append(f"{name}/CLK: reaches {clock}, not the clk_core root")
        if enable != "port:scan_en":
            findings.append(f"{name}/SE: reaches {enable}, not scan_en")
        chain = chain_of.get(name)
        if chain is None:
            findings.append(f"{name}: on no scan chain")
        elif chain not in CORE_CHAINS:
            findings.append(f"{name}: on chain {chain}, not a clk_core chain")
        else:
            per_chain[chain] += 1
    print("  spare registers by clk_core chain: " + ", ".join(f"{chain}: {per_chain[chain]}" for chain in CORE_CHAINS))
    lengths = data["lengths"]
    if not lengths:
        findings.append("no scan chain found")
    for chain, (length, ended) in sorted(lengths.items()):
        if ended == "-":
            findings.append(f"chain {chain}: the walk stopped after {length} flip-flops before its output gate")
    core_lengths = [lengths[chain][0] for chain in CORE_CHAINS if chain in lengths]
    if core_lengths:
        print(f"  clk_core chain lengths: {min(core_lengths)} to {max(core_lengths)}")

    # places against the start database
    if reference is not None:
        moved = 0
        for name, (master, status, orient, box, _touch) in reference["spares"].items():
            now = spares.get(name)
            if now is None:
                findings.append(f"{name}: removed since the start database")
            elif (now[0], now[2], now[3]) != (master, orient, box):
                findings.append(f"{name}: {now[0]} {now[2]} at {now[3][:2]}, was {master} {orient} at {box[:2]}")
                moved += 1
        for name in spares:
            if name not in reference["spares"]:
                findings.append(f"{name}: not in the start database")
        print(f"  against the start database: {len(reference['spares'])} spares there, {moved} moved or resized")

    # reach of each clk_core unit
    centres = {}
    for name, (_master, _status, _orient, box, _touch) in spares.items():
        match = NAME.match(name)
        if match:
            centres.setdefault((match.group(1), match.group(2)), []).append(box)
    centres = {key: ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                     (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2) for key, boxes in centres.items()}
    bins = placed_bins(data["cells"])
    print(f"Reach: clusters inside each clk_core unit's placed area or within {REACH_UM:g} um of it")
    for unit in CORE_UNITS:
        unit_bins = bins.get(unit, [])
        count = 0
        for x, y in centres.values():
            for bx, by in unit_bins:
                dx = max(bx * BIN - x, 0.0, x - (bx + 1) * BIN)
                dy = max(by * BIN - y, 0.0, y - (by + 1) * BIN)
                if math.hypot(dx, dy) <= REACH_UM:
                    count += 1
                    break
        print(f"  {unit:<16} {len(unit_bins) * BIN * BIN:8.0f} um2  {count:3d} clusters")
        if not unit_bins:
            findings.append(f"{unit}: no placed cells")
        elif count < MIN_CLUSTERS:
            findings.append(f"{unit}: {count} clusters within reach, under {MIN_CLUSTERS}")

    for finding in findings[:40]:
        print(f"FAIL: {finding}")
    if len(findings) > 40:
        print(f"FAIL: ... and {len(findings) - 40} more")
    print("SPARE REPORT FAIL" if findings else "SPARE REPORT PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())

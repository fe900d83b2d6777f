#!/usr/bin/env python3
"""Clock wire length by layer"""
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_layers.py DEF")
    units = None
    lengths = defaultdict(float)
    leaf_lengths = defaultdict(float)
    in_nets = False
    statement = ""
    nets = 0
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if "+ USE CLOCK" in statement:
                nets += 1
                # a leaf net clocks a register or a macro: some pin of it is neither A nor Y
                pins = re.findall(r"\(\s*\S+\s+(\S+)\s*\)", statement.split("+")[0])
                leaf = any(pin not in ("A", "Y") for pin in pins)
                add_wires(statement, lengths, leaf_lengths if leaf else None)
            statement = ""
    if units is None or not in_nets:
        sys.exit("clock_layers: FAIL no UNITS or NETS section in " + sys.argv[1])
    if nets == 0:
        sys.exit("clock_layers: FAIL no clock nets")
    total = sum(lengths.values())
    print(f"clock nets {nets}, wire {total / units:.0f} um")
    print(f"{'layer':6s} {'um':>9s} {'share':>6s} {'leaf um':>9s}")
    for layer in sorted(lengths):
        print(f"{layer:6s} {lengths[layer] / units:9.0f} {100 * lengths[layer] / total:5.1f}% "
              f"{leaf_lengths[layer] / units:9.0f}")


def add_wires(statement, lengths, leaf_lengths):
    # each routed segment: LAYER ( x y ) ( x y ) VIAab ( x y ) ..., with * for a repeated coordinate;
    # a via moves the wire that follows it to the via's other layer
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = re.findall(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|\S+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        for token in tokens[1:]:
            via = re.fullmatch(r"VIA(\d)(\d)", token)
            if via:
                lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = upper if layer == lower else lower
                continue
            point = re.fullmatch(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", token)
            if not point:
                continue
            x = previous[0] if point.group(1) == "*" else int(point.group(1))
            y = previous[1] if point.group(2) == "*" else int(point.group(2))
            if previous is not None:
                length = abs(x - previous[0]) + abs(y - previous[1])
                lengths[layer] += length
                if leaf_lengths is not None:
                    leaf_lengths[layer] += length
            previous = (x, y)


if __name__ == "__main__":
    main()

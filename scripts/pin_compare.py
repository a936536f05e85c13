#!/usr/bin/env python3
"""Compare the pin order files of two blocks (scripts/pin_order.tcl): the same ports with the same
direction, side, layer and interface, and how far each side's pins moved along their edge.
Exit 1 when the port sets or any pin's side, layer, direction or interface differ."""
import sys
from collections import defaultdict


def load(path):
    pins = {}
    supplies = defaultdict(list)
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:5] != ["port", "dir", "side", "layer", "position_um"]:
        sys.exit(f"pin_compare: {path} has no pin order header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"pin_compare: unread line in {path}: {line}")
        if fields[5] == "supply":
            supplies[fields[0]].append(float(fields[4]))
        else:
            pins[fields[0]] = (fields[1], fields[2], fields[3], float(fields[4]), fields[5])
    return pins, supplies


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_compare.py FIRST_PINS SECOND_PINS")
    (first, first_supplies), (second, second_supplies) = load(sys.argv[1]), load(sys.argv[2])
    bad = 0
    for name in sorted(set(first_supplies) | set(second_supplies)):
        a, b = first_supplies.get(name, []), second_supplies.get(name, [])
        if not a or not b:
            print(f"supply {name} only in one block")
            bad += 1
            continue
        print(f"supply {name}: {len(a)} and {len(b)} pins, pitch {a[1] - a[0] if len(a) > 1 else 0:.3f} and "
              f"{b[1] - b[0] if len(b) > 1 else 0:.3f} um, first at {a[0]:.3f} and {b[0]:.3f} um")
    for port in sorted(set(first) ^ set(second)):
        print(f"only in {'first' if port in first else 'second'}: {port}")
        bad += 1
    shifts = defaultdict(list)
    for port in sorted(set(first) & set(second)):
        a, b = first[port], second[port]
        if (a[0], a[1], a[2], a[4]) != (b[0], b[1], b[2], b[4]):
            print(f"differs: {port} {a} {b}")
            bad += 1
        shifts[a[1]].append(b[3] - a[3])
    print(f"{'side':8} {'pins':>5} {'unmoved':>8} {'shift min um':>13} {'shift max um':>13}")
    for side in sorted(shifts):
        values = shifts[side]
        print(f"{side:8} {len(values):5d} {sum(1 for v in values if abs(v) < 1e-6):8d} {min(values):13.3f} {max(values):13.3f}")
    print("PIN COMPARE", "FAIL" if bad else "PASS", f"({len(set(first) & set(second))} ports in both, {bad} differences)")
    sys.exit(1 if bad else 0)


main()

"""Writes the [frozen] except list of the ECO's sign-off configuration from the ECO run's change reports.

Usage: python3 eco/except_list.py BUILD/reports/eco_cones_changes.txt BUILD/reports/eco_repair_changes.txt

The frozen placement counts a removed release cell, and the frozen clock tree a new flop; new cells
that are no clock sinks and Vt swaps in the same footprint are neither. The cones stage lists the cells
that it added and removed, the repair stage its Vt swaps and hold buffers. The output replaces the
except list in signoff/melkweg_wc_zero_counters.toml.
"""
import sys


def main():
    removed = []
    for path in sys.argv[1:]:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            name = fields[1].strip("{}")
            if fields[0] == "removed":
                removed.append(name)
            elif fields[0] == "resized":
                continue
            elif fields[0] == "added":
                if not (name.startswith("eco_zero_counters_") or name.startswith("u_lite_regs.zero_counters")
                        or name.startswith("u_lite_regs.command_zeroed_q")):
                    raise SystemExit("except_list: added cell %s has no ECO name" % name)
            else:
                raise SystemExit("except_list: cannot read line in %s: %s" % (path, line.strip()))

    def block(names):
        lines = []
        for start in range(0, len(names), 8):
            lines.append("    " + " ".join('"%s",' % name for name in names[start:start + 8]))
        return lines

    out = ["except = [",
           "    # new flops",
           '    "u_lite_regs.zero_counters*",',
           '    "u_lite_regs.command_zeroed_q*",',
           "    # %d cells removed with the counters' old next-state and reset gates" % len(removed)]
    out += block(sorted(removed))
    out.append("]")
    print("\n".join(out))


if __name__ == "__main__":
    main()

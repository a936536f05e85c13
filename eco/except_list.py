"""Writes the [frozen] except list of the ECO's sign-off configuration from the ECO run's change reports.

Usage: python3 eco/except_list.py BUILD/reports/eco_cones_changes.txt BUILD/reports/eco_repair_changes.txt

The cones stage lists the cells that it added and removed, the repair stage the cells that it swapped
to another Vt and the hold buffers that it added. New cells all carry the ECO's prefix, so one pattern
covers them; removed and resized cells are named one by one. The output replaces the except list in
signoff/melkweg_wc_zero_counters.toml.
"""
import sys


def main():
    removed = []
    resized = []
    for path in sys.argv[1:]:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            name = fields[1].strip("{}")
            if fields[0] == "removed":
                removed.append(name)
            elif fields[0] == "resized":
                resized.append(name)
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
           "    # new flops and new cells (cone gates, their buffer trees, hold buffers)",
           '    "u_lite_regs.zero_counters*",',
           '    "u_lite_regs.command_zeroed_q*",',
           '    "eco_zero_counters_*",',
           "    # %d cells removed with the counters' old next-state and reset gates" % len(removed)]
    out += block(sorted(removed))
    out.append("    # %d cells swapped from RVT to LVT by the setup repair" % len(resized))
    out += block(sorted(resized))
    out.append("]")
    print("\n".join(out))


if __name__ == "__main__":
    main()

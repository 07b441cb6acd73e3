#!/usr/bin/env python3
"""Summarise a table of scripts/clock_probe.tcl: the clock nets with the worst
slew, the nets that hold both register or macro clock pins and other loads
(which the global router takes for leaf nets and routes on the signal layers),
and the earliest and latest leaf nets of a clock by mean sink arrival.

usage: clock_probe.py TABLE [CLOCK] [COUNT]
"""
import collections
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    table = sys.argv[1]
    clock = sys.argv[2] if len(sys.argv) > 2 else "clk_cap"
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 12
    nets = collections.defaultdict(list)
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"{table}:{number}: expected 9 fields, got {len(fields)}")
            name, net, pin, direction, x, y, time, slew, master = fields
            nets[net].append((name, pin, direction, float(x), float(y), float(time), float(slew), master))
    if not nets:
        sys.exit(f"{table}: no rows")

    def is_sink(row):
        # a register or macro clock pin; clock gates and buffers pass the clock on
        return row[2] == "in" and row[1].endswith("CLK") and not row[7].startswith(("sg13g2_slgcp", "sg13g2_buf"))

    summary = []
    for net, rows in nets.items():
        drivers = [row for row in rows if row[2] == "out"]
        loads = [row for row in rows if row[2] == "in"]
        if not drivers or not loads:
            continue
        driver = drivers[0]
        far = max(abs(row[3] - driver[3]) + abs(row[4] - driver[4]) for row in loads)
        sinks = [row for row in loads if is_sink(row)]
        summary.append((max(row[6] for row in loads), net, len(sinks), len(loads) - len(sinks), far, driver[7]))
    summary.sort(reverse=True)
    print("worst slew (ns)  net  sinks  other loads  farthest load (um)  driver")
    for row in summary[:count]:
        print("%.3f %s %d %d %.0f %s" % row)
    print("\nnets with sinks and other loads")
    for row in summary:
        if row[2] and row[3] and row[4] > 150:
            print("%.3f %s %d %d %.0f %s" % row)

    leaves = collections.defaultdict(list)
    for net, rows in nets.items():
        for row in rows:
            if row[0] == clock and is_sink(row) and "drn_divider" not in row[1]:
                leaves[net].append(row[5])
    if not leaves:
        sys.exit(f"{table}: no sinks of {clock}")
    times = sorted(t for values in leaves.values() for t in values)
    print("\n%s: %d sinks, %.3f to %.3f ns, mean %.3f" % (clock, len(times), times[0], times[-1], sum(times) / len(times)))
    means = sorted((sum(v) / len(v), net, len(v)) for net, v in leaves.items())
    print("earliest leaf nets")
    for row in means[:count]:
        print("%.3f %s %d" % row)
    print("latest leaf nets")
    for row in means[-count:]:
        print("%.3f %s %d" % row)


if __name__ == "__main__":
    main()

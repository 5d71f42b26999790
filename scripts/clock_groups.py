#!/usr/bin/env python3
"""Clock arrival per group (gate, free-running root, memories) from flow/clock_groups.tcl's report."""
import collections
import sys

groups = {"core_clk": collections.defaultdict(list), "rx_fwd_clk": collections.defaultdict(list)}
lines = 0
with open(sys.argv[1]) as report:
    for line in report:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"clock_groups: unparsed line: {line.rstrip()}")
        name, pin, group, core, receive = fields
        if ".u_flit.u_clock_gate." in group:
            group = "flit gates (12)"
        if pin != "CLK":
            group = f"memories below {group}"
        for clock, value in (("core_clk", core), ("rx_fwd_clk", receive)):
            if value != "-":
                groups[clock][group].append(float(value))
        lines += 1
if not lines:
    sys.exit("clock_groups: no register in the report")

for clock, by_group in groups.items():
    every = [value for values in by_group.values() for value in values]
    if not every:
        continue
    print(f"{clock}: {len(every)} pins, {min(every):.1f} to {max(every):.1f} ps, mean {sum(every) / len(every):.1f}")
    for group, values in sorted(by_group.items(), key=lambda item: -len(item[1])):
        print(f"  {group:58s} {len(values):5d}  {min(values):6.1f} {max(values):6.1f} {sum(values) / len(values):6.1f}")

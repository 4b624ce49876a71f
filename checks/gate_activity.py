#!/usr/bin/env python3
"""Share of clock edges that each clock gate passes in sign-off's workload activity"""

import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def main():
    if len(sys.argv) != 2:
        print("usage: gate_activity.py ACTIVITY_TCL")
        return 2
    pins = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                pins[name] = (float(match.group(2)), float(match.group(3)))

    # Pair each gate's clock input with its gated output
    gates = sorted(name[:-len(".GCLK")] for name in pins if name.endswith(".GCLK"))
    if not gates:
        print("gate activity: FAIL no clock gate output in the activity")
        return 1
    missing = [gate for gate in gates if gate + ".CLK" not in pins]
    if missing:
        print(f"gate activity: FAIL {len(missing)} gates without clock input activity, first {missing[0]}")
        return 1

    # Print each gate's share of passed edges, most open first
    rows = []
    for gate in gates:
        clock = pins[gate + ".CLK"][0]
        passed = pins[gate + ".GCLK"][0]
        rows.append((passed / clock if clock else 0.0, gate))
    print(f"{'passed':>8}  gate")
    for share, gate in sorted(rows, reverse=True):
        print(f"{100 * share:7.2f}%  {gate}")
    print(f"gate activity: {len(rows)} gates, {sum(1 for share, _ in rows if share < 0.05)} pass under 5% of edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())

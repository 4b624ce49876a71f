#!/usr/bin/env python3
"""Slack and router markers of the flow's last stage against the pending list."""

import fnmatch
import os
import re
import sys

DESIGN = "uhp_chip"

# Lines of a stage summary after the stage's name
SETUP = re.compile(r"setup (slow|fast) (\S+) wns (\S+) tns (\S+) failing (\d+)")
HOLD = re.compile(r"hold (slow|fast) wns (\S+)(?: group (\S+) endpoint (\S+))?")
DRC = re.compile(r"drc (\d+)")
INFO = [re.compile(pattern) for pattern in (
    r"cells \d+ area \d+",
    r"core skew (slow|fast) -?\d+\.\d+",
    r"leads outside \d+",
)]

# Groups besides the clocks' that every summary must give
REQUIRED_GROUPS = ("asynchronous", "path_delay")


def pending_keys(path):
    keys = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(key == f"{DESIGN}:{check}" or key.startswith(f"{DESIGN}:{check}:") for key in keys)


def slack_key(kind, corner, group):
    return f"flow_slack/{kind}/{corner}/{group}"


def slack_listed(keys, key):
    """A negative group passes only where a row names it, as flow_slack/KIND/CORNER/GROUP with * allowed."""
    return any(row.startswith("flow_slack/") and fnmatch.fnmatchcase(key, row) for row in keys)


def number(text):
    if text == "none":
        return None
    return float(text)


def main():
    summary_path, pending_path = sys.argv[1:3]
    if not os.path.isfile(summary_path):
        print(f"flow check: no summary {summary_path}")
        sys.exit(1)
    keys = pending_keys(pending_path)
    failures = 0
    figures = 0
    groups = set()
    used = set()

    with open(summary_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for line in lines:
        print(f"  {line}")
        stage, _, text = line.partition(": ")
        setup = SETUP.fullmatch(text)
        hold = HOLD.fullmatch(text)
        drc = DRC.fullmatch(text)
        try:
            if setup:
                corner, group, wns = setup.group(1), setup.group(2), number(setup.group(3))
                groups.add(group)
                if wns is None:
                    continue
                figures += 1
                key = slack_key("setup", corner, group)
                if wns < 0:
                    if slack_listed(keys, key):
                        print(f"  miss  setup of group {group} at {corner} misses by {wns:.3f} ns, pending as {key}")
                        used.add(key)
                    else:
                        print(f"  FAIL  setup of group {group} at {corner} misses by {wns:.3f} ns, not pending ({key})")
                        failures += 1
            elif hold:
                corner, wns, group = hold.group(1), number(hold.group(2)), hold.group(3)
                if wns is None:
                    continue
                figures += 1
                key = slack_key("hold", corner, group or "none")
                if wns < 0:
                    if group and slack_listed(keys, key):
                        print(f"  miss  hold of group {group} at {corner} misses by {wns:.3f} ns, pending as {key}")
                        used.add(key)
                    else:
                        print(f"  FAIL  hold of group {group} at {corner} misses by {wns:.3f} ns, not pending ({key})")
                        failures += 1
            elif drc:
                figures += 1
                if int(drc.group(1)) > 0 and not listed(keys, "routing"):
                    print(f"  FAIL  {drc.group(1)} router markers, not pending")
                    failures += 1
            elif not any(pattern.fullmatch(text) for pattern in INFO):
                print("  FAIL  line not understood")
                failures += 1
        except ValueError:
            print("  FAIL  figure not understood")
            failures += 1

    # Every path group of the timer reports setup, so a summary without these is an old or cut one
    for group in REQUIRED_GROUPS:
        if group not in groups:
            print(f"  FAIL  no setup line for the {group} group")
            failures += 1
    if figures == 0:
        print("  FAIL  no slack figures in the summary")
        failures += 1
    for row in keys:
        if row.startswith("flow_slack/") and not any(fnmatch.fnmatchcase(key, row) for key in used):
            print(f"  note  pending row {row} names no negative group of this summary")
    print(f"flow check: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

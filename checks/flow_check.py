#!/usr/bin/env python3
"""Slack and router markers of the flow's last stage against the pending list."""

import os
import re
import sys

DESIGN = "uhp_chip"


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


def main():
    summary_path, pending_path = sys.argv[1:3]
    if not os.path.isfile(summary_path):
        print(f"flow check: no summary {summary_path}")
        sys.exit(1)
    keys = pending_keys(pending_path)
    failures = 0
    figures = 0
    with open(summary_path) as handle:
        for line in handle:
            line = line.strip()
            print(f"  {line}")
            setup = re.search(r"setup \S+ (\S+) wns (\S+)", line)
            hold = re.search(r"hold (\S+) wns (\S+)", line)
            drc = re.search(r": drc (\d+)", line)
            if setup and setup.group(2) != "none":
                figures += 1
                if float(setup.group(2)) < 0 and not listed(keys, "slack"):
                    print(f"  FAIL  setup of {setup.group(1)} misses by {setup.group(2)} ns, not pending")
                    failures += 1
            if hold and hold.group(2) != "none":
                figures += 1
                if float(hold.group(2)) < 0 and not listed(keys, "slack"):
                    print(f"  FAIL  hold at {hold.group(1)} misses by {hold.group(2)} ns, not pending")
                    failures += 1
            if drc:
                figures += 1
                if int(drc.group(1)) > 0 and not listed(keys, "routing"):
                    print(f"  FAIL  {drc.group(1)} router markers, not pending")
                    failures += 1
    if figures == 0:
        print("  FAIL  no slack figures in the summary")
        failures += 1
    print(f"flow check: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# check_flow.py : pass or fail of a routed flow run
# ===========================================================================
"""Judge a routed run from two reports.

The route checks report (flow/route_checks.tcl) holds one "name value" line for each of
unmatched_constraints, unconstrained_endpoints, macros, illegal_macros, unconnected_supply_pins,
power_grid_faults, unrouted_nets, extraction_failures, setup_slack_slow_ps, hold_slack_slow_ps, setup_slack_fast_ps and
hold_slack_fast_ps. The router's report holds one "violation type: RULE" line for each marker left
after detailed routing, followed by its "bbox = ... on Layer LAYER" line.

Negative slack and router markers pass only where signoff/pending lists them, under the keys that
sign-off gives them (DESIGN:slack:setup/func/slow, DESIGN:routing:rules/RULE/LAYER, or a pattern or
shorter key that covers them). Every other fault fails.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

COUNTS = [
    "unmatched_constraints",
    "unconstrained_endpoints",
    "illegal_macros",
    "unconnected_supply_pins",
    "power_grid_faults",
    "unrouted_nets",
    "extraction_failures",
]
SLACKS = {
    "setup_slack_slow_ps": "setup/func/slow",
    "hold_slack_slow_ps": "hold/func/slow",
    "setup_slack_fast_ps": "setup/func/fast",
    "hold_slack_fast_ps": "hold/func/fast",
}


def read_checks(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected 'name value', read {line!r}")
        values[fields[0]] = float(fields[1])
    missing = [name for name in COUNTS + ["macros"] if name not in values]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return values


def read_markers(path):
    markers = []
    rule = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            rule = line.split(":", 1)[1].strip()
            continue
        match = re.search(r"bbox = .* on Layer (\S+)", line)
        if match:
            if rule is None:
                raise ValueError(f"{path}:{number}: a box without a violation type")
            markers.append((rule.replace(" ", "_"), match.group(1)))
            rule = None
        elif line.strip() and not line.strip().startswith("srcs:"):
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
    if rule is not None:
        raise ValueError(f"{path}: the last violation has no box")
    return markers


def read_pending(path):
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, pending):
    """A pending key covers an item when it matches it, or names its check or a pattern of its items."""
    for row in pending:
        if fnmatch.fnmatchcase(key, row):
            return True
        if ":" in row and key.startswith(row + ":"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="pwe")
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--drc", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    options = parser.parse_args()

    try:
        values = read_checks(options.checks)
        markers = read_markers(options.drc)
    except (OSError, ValueError) as error:
        print(f"check_flow: FAIL: {error}")
        return 1
    pending = read_pending(options.pending)

    faults = []
    for name in COUNTS:
        if values[name] != 0:
            faults.append(f"{name} {values[name]:g}")
    if values["macros"] == 0:
        faults.append("no macros in the database")

    for name, item in SLACKS.items():
        key = f"{options.design}:slack:{item}"
        if name not in values:
            faults.append(f"{name} missing")
        elif values[name] < 0 and not listed(key, pending):
            faults.append(f"{name} {values[name]:g} ({key} is not pending)")

    unlisted = {}
    for rule, layer in markers:
        key = f"{options.design}:routing:rules/{rule}/{layer}"
        if not listed(key, pending):
            unlisted[key] = unlisted.get(key, 0) + 1
    for key, count in sorted(unlisted.items()):
        faults.append(f"{count} router markers {key} (not pending)")

    for name in COUNTS + list(SLACKS):
        shown = f"{values[name]:g}" if name in values else "missing"
        print(f"check_flow: {name:26s} {shown}")
    print(f"check_flow: {'router_violations':26s} {len(markers)}")
    for fault in faults:
        print(f"check_flow: fault: {fault}")
    print("check_flow: FAIL" if faults else "check_flow: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# compare_trace.py : port traces of two testbench runs compared
# ===========================================================================

import argparse
import re
import sys

TRACE = re.compile(r"^TRACE (\d+) (AW|B|AR|R|IRQ|HO) (.*)$")
NOTE = re.compile(r"^NOTE [0-9.]+ ns: (.*)$")


def read_log(path):
    run = {"trace": [], "notes": [], "fails": 0, "verdict": None}
    try:
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                match = TRACE.match(line)
                if match:
                    run["trace"].append((int(match[1]), match[2], match[3]))
                    continue
                match = NOTE.match(line)
                if match:
                    run["notes"].append(match[1])
                elif line.startswith("FAIL "):
                    run["fails"] += 1
                elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                    run["verdict"] = line
    except OSError as error:
        sys.exit(f"compare_trace: {error}")
    return run


# ---------------------------------------------------------------------------
# Outcome views of a trace
# ---------------------------------------------------------------------------

def handoff_words(trace):
    return [fields for _, kind, fields in trace if kind == "HO"]


def writes(trace):
    return [(kind, fields) for _, kind, fields in trace if kind in ("AW", "B")]


# Reads of one address with no write between them are a poll, and only the
# value that ended it counts: the number of tries follows the asynchronous
# crossings, which a layout may move by a cycle.
def read_results(trace):
    results = []
    address = None
    for _, kind, fields in trace:
        if kind == "AW":
            address = None
        elif kind == "AR":
            if fields != address:
                results.append([fields, None])
            address = fields
        elif kind == "R" and results:
            results[-1][1] = fields
    return [tuple(result) for result in results]


def interrupts(trace):
    levels = []
    for _, kind, fields in trace:
        if kind == "IRQ" and (not levels or levels[-1] != fields):
            levels.append(fields)
    return levels


def first_difference(reference, candidate):
    for index, (left, right) in enumerate(zip(reference, candidate)):
        if left != right:
            return f"item {index}: {left} against {right}"
    if len(reference) != len(candidate):
        return f"{len(reference)} items against {len(candidate)}"
    return ""


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="compare the port traces of two testbench runs")
    parser.add_argument("--reference", required=True, help="log of the reference run")
    parser.add_argument("--candidate", required=True, help="log of the run checked against it")
    parser.add_argument("--name", default="run", help="name printed with the verdict")
    args = parser.parse_args()

    reference = read_log(args.reference)
    candidate = read_log(args.candidate)
    misses = []

    for label, run in (("reference", reference), ("candidate", candidate)):
        if run["verdict"] != "BENCH PASS" or run["fails"]:
            misses.append(f"{label} run: {run['verdict'] or 'no verdict'}, {run['fails']} FAIL lines")
        if not any(kind == "AW" for _, kind, _ in run["trace"]):
            misses.append(f"{label} run: no trace of a register write")

    views = [
        ("hand-off words", handoff_words),
        ("writes and responses", writes),
        ("register reads", read_results),
        ("cfg_irq levels", interrupts),
    ]
    print(f"{'check':<22} {'reference':>9} {'candidate':>9}  result")
    for label, view in views:
        left = view(reference["trace"])
        right = view(candidate["trace"])
        difference = first_difference(left, right)
        print(f"{label:<22} {len(left):>9} {len(right):>9}  {'same' if not difference else 'differ'}")
        if difference:
            misses.append(f"{label} differ at {difference}")
    difference = first_difference(reference["notes"], candidate["notes"])
    print(f"{'testbench notes':<22} {len(reference['notes']):>9} {len(candidate['notes']):>9}  "
          f"{'same' if not difference else 'differ'}")
    if difference:
        misses.append(f"testbench notes differ at {difference}")

    # Lines on the same clk_cfg or clk_dmd edge, for the record only.
    same_edge = sum(1 for left, right in zip(reference["trace"], candidate["trace"]) if left == right)
    print(f"trace lines on the same edge: {same_edge} of {len(reference['trace'])} "
          f"and {len(candidate['trace'])}")
    first = first_difference(reference["trace"], candidate["trace"])
    if first:
        print(f"first line apart: {first}")

    for miss in misses:
        print(f"MISS {args.name}: {miss}")
    print(f"TRACE {'MATCH' if not misses else 'MISMATCH'} {args.name}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())

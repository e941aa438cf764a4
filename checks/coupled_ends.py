#!/usr/bin/env python3
"""Compares the hold ends below a margin that the top's repairs under coupling see with those that the crosstalk
check reports at the same corner, functional and shift mode together (make check-coupled-ends)."""

import argparse
import re
import sys

MODES = ("func", "shift")


def stage_ends(path):
    ends = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            # a Tcl list: check, slack, start, end, then the path's nets and cells
            found = re.match(r"(min|max) (\S+) (\{[^}]*\}|\S+) (\{[^}]*\}|\S+)", line)
            if not found:
                raise SystemExit(f"FAIL coupled ends: {path}:{number}: line not understood")
            check, slack, _, end = found.groups()
            end = end.strip("{}")
            if check == "min":
                ends[end] = min(float(slack), ends.get(end, float("inf")))
    return ends


def check_ends(folder, corner, margin):
    ends = {}
    for mode in MODES:
        path = f"{folder}/top_{mode}_{corner}.txt"
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines or lines[-1] != "done":
            raise SystemExit(f"FAIL coupled ends: {path} is not complete")
        for line in lines:
            words = line.split()
            if words[0] == "fail" and words[1] == "min" and float(words[2]) < margin:
                ends[words[4]] = min(float(words[2]), ends.get(words[4], float("inf")))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="the ends that the repairs' timing lists at a corner")
    parser.add_argument("--crosstalk", required=True, help="folder of the crosstalk check's sessions")
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--tolerance", type=float, default=0.5)
    args = parser.parse_args()

    problems = []
    for corner, path in args.stage:
        stage = {end: slack for end, slack in stage_ends(path).items() if slack < args.margin}
        check = check_ends(args.crosstalk, corner, args.margin)
        only_stage = sorted(set(stage) - set(check))
        only_check = sorted(set(check) - set(stage))
        worst_stage = min(stage.values(), default=None)
        worst_check = min(check.values(), default=None)
        spread = max((abs(stage[end] - check[end]) for end in set(stage) & set(check)), default=0.0)
        print(f"coupled ends: {corner}: repairs {len(stage)}, check {len(check)}, common {len(set(stage) & set(check))}, "
              f"worst {worst_stage} and {worst_check} ps, largest difference on a common end {spread:.3f} ps")
        for end in only_stage[:5]:
            problems.append(f"{corner}: {end} only in the repairs' timing ({stage[end]:+.3f} ps)")
        for end in only_check[:5]:
            problems.append(f"{corner}: {end} only in the check ({check[end]:+.3f} ps)")
        if spread > args.tolerance:
            problems.append(f"{corner}: slacks of a common end differ by {spread:.3f} ps")
    for problem in problems:
        print(f"FAIL coupled ends: {problem}")
    if problems:
        return 1
    print("PASS coupled ends: the repairs and the check report the same ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner of a sign-off run, from its timing tables, for run records.

Reads SIGNOFF_RUN/timing/MODE/CORNER/sta.tsv (rows: slack, max or min, check, ..., slack in ns, endpoint, start)
and prints the worst late (setup, recovery) and early (hold, removal) slack in ps. Stops on a table without
slack rows or a row it cannot read.
"""

import argparse
import pathlib
import sys


def worst(table):
    late = early = None
    rows = 0
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in ("max", "min"):
            raise ValueError(f"{table} line {number}: unread slack row")
        slack = float(fields[4]) * 1000.0
        rows += 1
        if fields[1] == "max":
            late = slack if late is None else min(late, slack)
        else:
            early = slack if early is None else min(early, slack)
    if rows == 0 or late is None or early is None:
        raise ValueError(f"{table}: no setup or no hold slack rows")
    return late, early


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run's folder")
    args = parser.parse_args()
    tables = sorted(pathlib.Path(args.run).glob("timing/*/*/sta.tsv"))
    if not tables:
        print(f"FAIL slack table: no timing tables under {args.run}")
        return 1
    try:
        for table in tables:
            late, early = worst(table)
            print(f"{table.parent.parent.name} {table.parent.name}: setup {late:.1f} hold {early:.1f}")
    except ValueError as error:
        print(f"FAIL slack table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

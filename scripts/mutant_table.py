#!/usr/bin/env python3
"""Prints a reStructuredText table of two or more sign-off runs' mutant verdicts, row by row."""
import argparse
import csv
import re
import sys


def load(path):
    with open(path) as handle:
        return {int(row["number"]): row for row in csv.DictReader(handle)}


def place(change):
    match = re.match(r"(rtl/[\w.]+:\d+)", change)
    return match.group(1) if match else change.split(", in the logic of")[0]


def verdict(row):
    if row["verdict"] == "caught":
        return f"caught ({row['run']})"
    return row["verdict"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="TITLE=PATH/mutants/mutants.csv")
    parser.add_argument("--before", type=int, default=1, help="how many of the first runs are the reference")
    args = parser.parse_args()
    titles, runs = [], []
    for entry in args.runs:
        title, path = entry.split("=", 1)
        titles.append(title)
        runs.append(load(path))
    numbers = sorted(runs[0])
    for run, title in zip(runs[1:], titles[1:]):
        if sorted(run) != numbers or any(run[n]["change"] != runs[0][n]["change"] for n in numbers):
            sys.exit(f"{title}: not the same draw as {titles[0]}")
    before, after = runs[:args.before], runs[args.before:]
    lost = [n for n in numbers if any(r[n]["verdict"] == "caught" for r in before)
            and any(r[n]["verdict"] != "caught" for r in after)]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mutant\n     - Draw\n     - Place")
    for title in titles:
        print(f"     - {title}")
    for n in numbers:
        row = runs[0][n]
        print(f"   * - {n}\n     - {row['draw']}\n     - ``{place(row['change'])}``")
        for run in runs:
            print(f"     - {verdict(run[n])}")
    print()
    for title, run in zip(titles, runs):
        counts = {draw: sum(1 for r in run.values() if r["draw"] == draw and r["verdict"] == "caught") for draw in ("all", "control")}
        print(f"{title}: {counts['all']} caught in all, {counts['control']} in control")
    print(f"caught in {', '.join(titles[:args.before])} and not caught in {', '.join(titles[args.before:])}: "
          f"{lost if lost else 'none'}")
    sys.exit(1 if lost else 0)


if __name__ == "__main__":
    main()

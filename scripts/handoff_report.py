#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys


def short(path):
    return os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Failure(Exception):
    pass


def check(args, text):
    if not re.search(args.pass_line, text, re.M):
        raise Failure(f"no line matching '{args.pass_line}' in {args.log}")
    notes = [f"its PASS line ({args.target})"]

    # A database must be the one the log names, and older than the log.
    for database in args.database:
        named = re.findall(r"^read (\S+)", text, re.M)
        if os.path.realpath(database) not in {os.path.realpath(path) for path in named}:
            raise Failure(f"{args.log} did not read {database}")
        if os.path.getmtime(args.log) < os.path.getmtime(database):
            raise Failure(f"{args.log} is older than {database}")
        notes.append(f"read {os.path.basename(database)} after it was written")

    # Netlists are matched by content, through the sums that the check
    # keeps of the netlists it ran on.
    if args.sums:
        with open(args.sums) as handle:
            sums = handle.read().split()
        netlists = [sha256(path) for path in args.sums_of]
        if sums != netlists:
            raise Failure(f"{args.sums} does not hold the sums of {', '.join(short(path) for path in args.sums_of)}")
        if os.path.getmtime(args.log) < os.path.getmtime(args.sums):
            raise Failure(f"{args.log} is older than {args.sums}")
        notes.append(f"ran on netlists with the content of {' and '.join(short(path) for path in args.sums_of)}")
    named = []
    for pattern in args.named:
        found = re.search(pattern, text, re.M)
        if not found:
            raise Failure(f"{args.log} names no input matching '{pattern}'")
        named.append("/".join(found.group(0).split()[1].split("/")[-3:]))
    if named:
        notes.append(f"read {' and '.join(named)}")
    return "; ".join(notes)


def report_text(args, text):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if re.search(args.start, line):
            return lines[number:]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--target", required=True, help="the make target that wrote the log")
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--start", required=True, help="copy from the first line matching this to the end")
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("--sums")
    parser.add_argument("--sums-of", nargs="+", default=[])
    parser.add_argument("--named", action="append", default=[], help="a pattern that a read line of the log must match")
    parser.add_argument("--out", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.log):
            raise Failure(f"no log {args.log}; run make {args.target}")
        with open(args.log) as handle:
            text = handle.read()
        note = check(args, text)
        lines = report_text(args, text)
        if not lines:
            raise Failure(f"no report text in {args.log}")
    except Failure as failure:
        print(f"FAIL  {short(args.out)}: {failure}")
        with open(args.result, "a") as out:
            out.write(f"FAIL\t{short(args.out)}\t{failure}\n")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    text = f"copied from {os.path.basename(args.log)}, which has {note}"
    print(f"PASS  {short(args.out)}: {text}")
    with open(args.result, "a") as out:
        out.write(f"PASS\t{short(args.out)}\t{text}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

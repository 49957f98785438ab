#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^CHECK (PASS|FAIL) ")


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="a project check's verdict, excused only by its pending row")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True, help="the check's key in the pending list, without a colon")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    args = parser.parse_args()

    text = Path(args.log).read_text(errors="replace") if Path(args.log).exists() else ""
    verdicts = [line for line in text.splitlines() if VERDICT.match(line)]
    rows = {key: reason for key, reason in pending_rows(args.pending).items()
            if ":" not in key and fnmatch.fnmatchcase(args.key, key)}
    if not verdicts:
        print(f"FAIL     {args.key}  no verdict in {args.log} (status {args.status})")
        return 1
    last = verdicts[-1]
    passed = last.startswith("CHECK PASS") and args.status == 0
    if passed and rows:
        print(f"FAIL     {args.key}  passes, so its pending row must go: {last}")
        return 1
    if passed:
        print(f"pass     {args.key}  {last}")
        return 0
    if rows:
        print(f"pending  {args.key}  {last}  ({next(iter(rows.values()))})")
        return 0
    print(f"FAIL     {args.key}  {last}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

"""Set the flat timing of the hierarchy beside the top's timing through the partition's view."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (flat_timing|view_timing)_(\w+?)_(\w+?)_(setup|hold)_(wns|tns)_ps (-?[\d.]+)$")
BOUNDARY = re.compile(r"^BOUNDARY (\w+) (\w+) (setup|hold) (\S+) (input|output) (-?[\d.]+|none)$")


def read_log(path, label):
    slacks = {}
    boundary = {}
    verdicts = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"CHECK FAIL flat_compare: cannot read {path} ({error.strerror})")
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) == label:
            slacks[match.group(2, 3, 4, 5)] = float(match.group(6))
            continue
        match = BOUNDARY.match(line)
        if match:
            # a direction that no timed path crosses, such as hold in shift mode through the view, reads as none
            key = match.group(1, 2, 3, 5)
            slack = None if match.group(6) == "none" else float(match.group(6))
            known = boundary.get(key)
            boundary[key] = slack if known is None else known if slack is None else min(known, slack)
            continue
        if line.startswith("CHECK "):
            verdicts.append(line)
    if not verdicts:
        sys.exit(f"CHECK FAIL flat_compare: {path} has no verdict")
    return slacks, boundary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="logs of the flat runs, one a mode")
    parser.add_argument("--view", nargs="+", required=True, help="logs of the runs through the view, one a mode")
    args = parser.parse_args()

    flat_slacks, flat_boundary, view_slacks, view_boundary = {}, {}, {}, {}
    for path in args.flat:
        slacks, boundary = read_log(path, "flat_timing")
        flat_slacks.update(slacks)
        flat_boundary.update(boundary)
    for path in args.view:
        slacks, boundary = read_log(path, "view_timing")
        view_slacks.update(slacks)
        view_boundary.update(boundary)

    if not flat_slacks or not view_slacks:
        sys.exit("CHECK FAIL flat_compare: a run gives no slack")
    missing = sorted(set(flat_slacks) ^ set(view_slacks)) + sorted(set(flat_boundary) ^ set(view_boundary))
    if missing:
        sys.exit(f"CHECK FAIL flat_compare: the runs do not cover the same checks, such as {missing[0]}")

    def slack(value, width):
        return f"{'none':>{width}}" if value is None else f"{value:{width}.1f}"

    print(f"{'mode':6} {'corner':6} {'check':5} {'WNS flat':>9} {'view':>9} {'TNS flat':>10} {'view':>10}"
          f" {'into partitions':>16} {'view':>9} {'out of them':>12} {'view':>9}")
    for mode, corner, check, kind in sorted(key for key in flat_slacks if key[3] == "wns"):
        key = (mode, corner, check)
        into = (mode, corner, check, "input")
        out = (mode, corner, check, "output")
        print(f"{mode:6} {corner:6} {check:5} {flat_slacks[key + ('wns',)]:9.1f} {view_slacks[key + ('wns',)]:9.1f}"
              f" {flat_slacks[key + ('tns',)]:10.1f} {view_slacks[key + ('tns',)]:10.1f}"
              f" {slack(flat_boundary.get(into), 16)} {slack(view_boundary.get(into), 9)}"
              f" {slack(flat_boundary.get(out), 12)} {slack(view_boundary.get(out), 9)}")


if __name__ == "__main__":
    main()

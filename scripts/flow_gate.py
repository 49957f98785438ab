#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Hold is repaired with the clock tree, so it is judged from that stage on.
HOLD_FROM_STAGE = 4
ROUTED_FROM_STAGE = 5
SHOWN = 10
UNMATCHED = re.compile(r"not found|does nothing|names nothing|matches nothing|nothing is named")


def sections(lines):
    found = {}
    name = None
    for line in lines:
        match = re.match(r"gate: (.+) (begin|end)$", line)
        if match and match.group(2) == "begin":
            name = match.group(1)
            found[name] = []
        elif match:
            name = None
        elif name:
            found[name].append(line)
    return found


def slacks(lines, kind):
    results = []
    group = None
    for line in lines:
        match = re.match(r"^(?:max_delay/setup|min_delay/hold) group (.+)$", line.strip())
        if match:
            group = match.group(1).replace(" ", "_")
            continue
        match = re.search(r"(-?\d+(?:\.\d+)?) \((?:VIOLATED|MET)\)$", line)
        if match and group:
            results.append((f"{kind}.{group}", float(match.group(1)), line.split()[0]))
            group = None
    return results


def read_level(level, path):
    lines = Path(path).read_text(errors="replace").splitlines()
    found = sections(lines)
    stage = next((line.split()[-1] for line in lines if line.startswith("gate: stage ")), "")
    stage_number = int(stage.split("_")[0]) if stage[:1].isdigit() else 0
    failures = []
    excusable = []
    notes = []

    def fail(check, item, detail):
        failures.append((f"flow.{level}.{check}.{item}", detail))

    expected = ["unconstrained", "setup", "hold"] + [f"constraints {mode}" for mode in ("all", "full", "half", "shift")]
    missing = [name for name in expected if name not in found]
    if missing or not any(line.startswith("gate: macros ") for line in lines):
        fail("report", "incomplete", f"{path} lacks {', '.join(missing) or 'the macro count'}")

    # endpoints with no check; scan outputs wait for the chains, as in the early sign-off
    unstitched = "gate: scan unstitched" in lines
    unconstrained = [line.split()[0] for line in found.get("unconstrained", []) if line.startswith("  ")]
    for endpoint in unconstrained:
        if unstitched and re.match(r"^scan_out\b", endpoint):
            continue
        fail("unconstrained", endpoint, "an endpoint with no timing check")
    if unstitched:
        notes.append(f"{level}: scan chains unstitched, scan outputs not judged")

    # constraints that match nothing, in any mode
    for name, body in found.items():
        if name.startswith("constraints "):
            for line in body:
                if "WARNING" in line and UNMATCHED.search(line):
                    fail("constraints", name.split()[1], line.strip())

    # placement legality
    if not any(line == "gate: placement legal" or line.startswith("gate: placement illegal") for line in lines):
        fail("placement", "report", f"{path} gives no verdict on legal placement")
    for line in lines:
        if line.startswith("gate: placement illegal"):
            fail("placement", "legal", line.split(":", 2)[2].strip())

    # macros and supplies
    for line in lines:
        match = re.match(r"gate: macro (\S+) (.+)$", line)
        if match:
            fail("macro", match.group(1), match.group(2))
        match = re.match(r"gate: supply (\S+) (is on no net|fails the grid check.*)$", line)
        if match:
            fail("supply", match.group(1), match.group(2))
        match = re.match(r"gate: supply net (\S+) (fails the grid check.*)$", line)
        if match:
            fail("supply", match.group(1), match.group(2))

    # routing, once there is any
    if stage_number >= ROUTED_FROM_STAGE:
        match = next((re.match(r"gate: unrouted (\d+)", line) for line in lines if line.startswith("gate: unrouted")), None)
        if match is None:
            fail("routing", "report", "no count of unrouted nets")
        elif int(match.group(1)):
            fail("routing", "unrouted", f"{match.group(1)} nets without wires")
        drc = next((re.match(r"gate: drc (\d+)", line) for line in lines if line.startswith("gate: drc")), None)
        if drc is None:
            fail("routing", "report", "no count of the router's DRC violations")
        elif int(drc.group(1)):
            excusable.append((f"flow.{level}.drc", f"{drc.group(1)} violations left by the router"))
    else:
        notes.append(f"{level}: stage {stage} has no routing to judge")

    # slack, which the pending list may excuse
    for key, slack, endpoint in slacks(found.get("setup", []), "setup"):
        if slack < 0:
            excusable.append((f"flow.{level}.{key}", f"{slack:.1f} ps at {endpoint}"))
    for key, slack, endpoint in slacks(found.get("hold", []), "hold"):
        if slack < 0 and stage_number >= HOLD_FROM_STAGE:
            excusable.append((f"flow.{level}.{key}", f"{slack:.1f} ps at {endpoint}"))
        elif slack < 0:
            notes.append(f"{level}: hold {key.split('.', 1)[1]} {slack:.1f} ps, judged from the clock tree on")
    return failures, excusable, notes


def read_pending(path):
    rows = []
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+", help="LEVEL=gate report of its last stage")
    args = parser.parse_args()

    pending = [(key, reason) for key, reason in read_pending(args.pending) if ":" not in key]
    used = set()
    bad = 0
    for report in args.reports:
        level, _, path = report.partition("=")
        failures, excusable, notes = read_level(level, path)
        shown = {}
        for key, detail in failures:
            check = key.rsplit(".", 1)[0] if ".unconstrained." in key else key
            shown[check] = shown.get(check, 0) + 1
            if shown[check] <= SHOWN:
                print(f"FAIL     {key}  {detail}")
        for check, count in shown.items():
            if count > SHOWN:
                print(f"FAIL     {check}.*  {count - SHOWN} more")
        for key, detail in excusable:
            rows = [row for row in pending if fnmatch.fnmatchcase(key, row[0])]
            if rows:
                used.update(row[0] for row in rows)
                print(f"pending  {key}  {detail}  ({rows[0][1]})")
            else:
                print(f"FAIL     {key}  {detail}")
        bad += len(failures) + sum(1 for key, _ in excusable if not any(fnmatch.fnmatchcase(key, row[0]) for row in pending))
        for note in notes:
            print(f"note     {note}")
        if not failures and not excusable:
            print(f"pass     {level}")
    for key, _ in pending:
        if key.startswith("flow.") and key not in used:
            print(f"note     pending row {key} covers nothing that fails")
    print(f"flow gate: {'FAIL' if bad else 'PASS'}, {bad} unexcused")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

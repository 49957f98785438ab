"""Verdict of a rate switch run on a netlist with the layout's delays.

The run must pass the bench, and each receive clock point must show phases from a switch. A phase during a switch
must be no narrower than 400 ps, or than the narrowest phase of the same point in steady running where the tree's
own rise and fall delays already take the steady phases below 400 ps.
"""

import argparse
import re
import sys
from collections import defaultdict

PULSE = re.compile(r"^PULSE \S+\.u_pulse_probes\.(\S+) (steady|switch) (high|low) (\d+) (\d+)$")
LIMIT_PS = 400


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    narrowest = defaultdict(lambda: None)
    counts = defaultdict(int)
    passed = False
    violations = None
    for line in open(args.log):
        line = line.rstrip()
        if match := PULSE.match(line):
            point, kind, phase, width, count = match[1], match[2], match[3], int(match[4]), int(match[5])
            key = (point, kind, phase)
            if narrowest[key] is None or width < narrowest[key]:
                narrowest[key] = width
            counts[(point, kind)] += count
        elif line == "BENCH PASS":
            passed = True
        elif match := re.match(r"^\[tchk\] .*: (\d+) violation", line):
            violations = int(match[1])
        elif re.match(r"^port \d: \d+ rate switches", line):
            print(f"FIGURE {args.label} {line}")

    failed = []
    if args.status != 0 or not passed:
        failed.append(f"the bench did not pass (status {args.status})")
    points = sorted({key[0] for key in narrowest})
    if not points:
        failed.append("no pulse widths in the log")
    for point in points:
        steady = min(width for (name, kind, _), width in narrowest.items() if name == point and kind == "steady"
                     and width is not None)
        for phase in ("high", "low"):
            width = narrowest[(point, "steady", phase)]
            print(f"FIGURE {args.label} {point} steady {phase} {width} ps")
        switch = [narrowest[(point, "switch", phase)] for phase in ("high", "low")]
        print(f"FIGURE {args.label} {point} switch high {switch[0]} ps, low {switch[1]} ps, "
              f"{counts[(point, 'switch')]} phases")
        if point.endswith("_mux") and counts[(point, "switch")] == 0:
            failed.append(f"{point} shows no phase during a switch")
        bound = min(LIMIT_PS, steady)
        for phase, width in zip(("high", "low"), switch):
            if width is not None and width < bound:
                failed.append(f"{point}: a {phase} phase of {width} ps during a switch, under {bound} ps")
    if violations is not None:
        print(f"FIGURE {args.label} timing_check_violations {violations}")

    if failed:
        print(f"CHECK FAIL {args.label}: {'; '.join(failed)}")
        return 1
    print(f"CHECK PASS {args.label}: {len(points)} points, no phase during a switch narrower than its point's "
          f"steady phases or {LIMIT_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

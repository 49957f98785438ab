#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HEADER = """# Mean arrival of the partition's receive clocks at its receive registers, in ps, from the clock pin, at each
# corner. Written by scripts/write_clock_arrival.py from the partition's timing-view runs ({source});
# make clock-arrival writes it again.
"""
CORNERS = ("slow", "typical", "fast")


def read_arrival(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a clock and a time, got {line!r}")
        values[fields[0]] = float(fields[1])
    for clock in ("lnk_clk_full", "lnk_clk_half"):
        if clock not in values:
            raise ValueError(f"{path}: no arrival of {clock}")
        if values[clock] <= 0:
            raise ValueError(f"{path}: arrival of {clock} is {values[clock]}, so the tree was not read")
    return values


def main():
    parser = argparse.ArgumentParser(description="write the top's receive-clock arrival file")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    parser.add_argument("--source", required=True, help="the run or commit that the views come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        arrivals = {corner: read_arrival(getattr(args, corner)) for corner in CORNERS}
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL clock_arrival: {error}")
        return 1
    lines = [HEADER.format(source=args.source)]
    for rate in ("full", "half"):
        for corner in CORNERS:
            lines.append(f"set rx_arrival({rate},{corner}) {arrivals[corner][f'lnk_clk_{rate}']:.1f}\n")
    Path(args.out).write_text("".join(lines))
    print("clock_arrival: " + ", ".join(f"{corner} {arrivals[corner]['lnk_clk_full']:.1f}/{arrivals[corner]['lnk_clk_half']:.1f} ps"
                                        for corner in CORNERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

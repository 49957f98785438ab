#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_scan_chains import Fault, read_def, read_netlist

SLVT_LIMIT_PCT = 28.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
THRESHOLDS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
MACROS = ["fakeram_\\w+", "fakeregfile_\\w+", "rsl_port"]


def check(args):
    if not Path(args.design).is_file():
        raise Fault(f"{args.design} is missing")
    design = read_def(args.design) if args.design.endswith(".def") else read_netlist(args.design, args.top)
    macros = [re.compile(pattern) for pattern in args.macro or MACROS]

    counts = dict.fromkeys(THRESHOLDS.values(), 0)
    physical = 0
    blocks = 0
    for instance, master in design.masters.items():
        if PHYSICAL.match(master):
            physical += 1
        elif match := KIT_CELL.match(master):
            counts[THRESHOLDS[match.group(1)]] += 1
        elif any(pattern.fullmatch(master) for pattern in macros):
            blocks += 1
        else:
            raise Fault(f"{instance} is a {master}, neither a kit cell nor a macro")
    cells = sum(counts.values())
    if not cells:
        raise Fault("no standard cell")

    print(f"FIGURE cells {cells}")
    print(f"FIGURE excluded_physical {physical}")
    print(f"FIGURE excluded_macros {blocks}")
    shares = {name: 100.0 * count / cells for name, count in counts.items()}
    for name in THRESHOLDS.values():
        print(f"FIGURE {name}_pct {shares[name]:.2f}")
    if shares["slvt"] > args.limit:
        raise Fault(f"slvt share {shares['slvt']:.2f}% of {cells} cells, limit {args.limit:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF (.def) or flat netlist")
    parser.add_argument("--top", help="netlist module, by default the one that no other instantiates")
    parser.add_argument("--macro", action="append", help="master pattern of the macros, which are not counted")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT share limit in percent")
    args = parser.parse_args()
    try:
        check(args)
    except Fault as fault:
        print(f"CHECK FAIL vt: {fault}")
        return 1
    print("CHECK PASS vt")
    return 0


if __name__ == "__main__":
    sys.exit(main())

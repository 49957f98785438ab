"""Add a clock's latency to the wires from a level's data inputs in its SDF.

The testbench and the top's RTL launch the partition's inputs at their ideal clock edges, while the routed partition's
registers see each edge behind their tree. Each input that a pattern names is delayed by the latest register clock
arrival of its clock, as the launching side's own tree would delay it, so that no register sees its data change
before its own edge.
"""

import argparse
import fnmatch
import re

WIRE = re.compile(r"^(\s*\(INTERCONNECT\s+)(\S+)(\s+\S+\s+)(.*)\)\s*$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--latencies", required=True, help="clock and latest arrival in ps, a line each")
    parser.add_argument("--inputs", action="append", required=True, help="CLOCK=PATTERN,... of input ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    latency = {}
    for line in open(args.latencies):
        clock, value = line.split()
        latency[clock] = float(value)
    patterns = []
    for entry in args.inputs:
        clock, names = entry.split("=", 1)
        patterns += [(pattern, latency[clock]) for pattern in names.split(",")]

    def shift(value, delay):
        return f"{float(value) + delay:.4f}" if value else value

    counts = {}
    with open(args.sdf) as source, open(args.out, "w") as out:
        for line in source:
            match = WIRE.match(line)
            if match:
                port = match[2].split("[")[0]
                delay = next((value for pattern, value in patterns if fnmatch.fnmatchcase(port, pattern)), None)
                if delay is not None:
                    values = TRIPLE.sub(lambda triple: "(" + ":".join(shift(part, delay) for part in triple.groups()) + ")",
                                        match[4])
                    line = f"{match[1]}{match[2]}{match[3]}{values})\n"
                    counts[port] = counts.get(port, 0) + 1
            out.write(line)
    for pattern, delay in patterns:
        wires = sum(count for port, count in counts.items() if fnmatch.fnmatchcase(port, pattern))
        print(f"FIGURE sdf_latency {pattern} {delay:.1f} ps on {wires} wires")
        if wires == 0:
            raise SystemExit(f"CHECK FAIL sdf_port_latency: no wire from an input named {pattern}")


if __name__ == "__main__":
    main()

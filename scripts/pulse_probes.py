"""Write the pulse checkers of the routed partition's receive clocks, bound into the testbench.

Each partition copy gets a checker at the glitch-free multiplexer's output, at the test multiplexer's output and at
the latest leaf of each receive tree branch that scripts/partition_sdf.tcl found.
"""

import argparse

POINTS = [
    ("mux", r"\u_rx_clk.u_gf.u_join ", "Y"),
    ("test_mux", r"\u_rx_clk.u_test.u_mux ", "Y"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--leaves", required=True, help="branch, leaf pin and arrival, a line each")
    parser.add_argument("--copies", nargs="+", required=True, help="the partition copies under the design")
    parser.add_argument("--design", required=True, help="the design's instance in the testbench")
    parser.add_argument("--switching", required=True,
                        help="expression of a port's switch in the testbench, with PORT for its number")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = list(POINTS)
    for line in open(args.leaves):
        branch, pin = line.split()[:2]
        instance, port = pin.rsplit("/", 1)
        points.append((f"{branch}_leaf", f"\\{instance} ", port))
    if len(points) != len(POINTS) + 2:
        raise SystemExit(f"{args.leaves} must name an ungated and a gated leaf")

    with open(args.out, "w") as out:
        out.write("// written by scripts/pulse_probes.py\n")
        out.write("module rsl_pulse_probes;\n\n")
        for number, copy in enumerate(args.copies):
            switching = args.switching.replace("PORT", str(number))
            for name, instance, port in points:
                out.write(f"  rsl_pulse_widths {copy}_{name} (\n")
                out.write(f"    .clk       ({args.design}.{copy}.{instance}.{port}),\n")
                out.write(f"    .switching ({switching})\n")
                out.write("  );\n")
            out.write("\n")
        out.write("endmodule\n\n")
        top = args.design.split(".")[0]
        out.write(f"bind {top} rsl_pulse_probes u_pulse_probes ();\n")


if __name__ == "__main__":
    main()

"""Write the kit's cell models in a form whose every cell the simulator records activity inside, for each threshold.

The simulator records no activity inside a module with a specify block or a cell mark, so both are taken out, with
the gates that only served the timing checks. The checks drove the delayed copies of the inputs, which now follow
their inputs at once.
"""

import argparse
import re

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_([A-Za-z0-9]+)\b")


def convert(text):
    text = re.sub(r"^`(end)?celldefine.*\n", "", text, flags=re.M)

    def module(match):
        name, ports, body = match.groups()
        body = SPECIFY.sub("", TIMING.sub("", body))
        port_names = {port.strip() for port in ports.split(",")}
        follows = sorted({signal for signal in DELAYED.findall(body) if signal in port_names})
        assigns = "".join(f"\tassign delayed_{signal} = {signal};\n" for signal in follows)
        return f"module {name} ({ports});{body}{assigns}endmodule"

    return MODULE.sub(module, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's models of the RVT cells")
    args = parser.parse_args()

    converted = "".join(convert(open(path).read()) for path in args.models)
    with open(args.out, "w") as out:
        out.write("// written by scripts/activity_models.py from the kit's cell models\n")
        for threshold in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", converted))


if __name__ == "__main__":
    main()

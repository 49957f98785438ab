#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

# cells without pins, such as taps and fillers
PINLESS = re.compile(r"^[ \t]*(?!module\b)[A-Za-z_]\w*[ \t]+(?:\\\S+|[\w$\[\].]+)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


class JobError(Exception):
    pass


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def without_ports(text, top, ports):
    # Each port leaves the top module's header, and its declaration becomes a wire, so that the cells that drive
    # it stay connected.
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S | re.M)
    match = header.search(text)
    if not match:
        raise JobError(f"module {top} not found in the netlist")
    body_end = text.find("\nendmodule", match.end())
    if body_end < 0:
        raise JobError(f"module {top} has no end")
    names = [name.strip() for name in match.group(1).split(",")]
    head = match.group(0)
    body = text[match.end():body_end]
    for port in ports:
        if port not in names:
            raise JobError(f"port {port} is not in the header of {top}")
        names.remove(port)
        declaration = re.compile(r"^([ \t]*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
        if count != 1:
            raise JobError(f"output {port} is not declared in {top}")
    head = head.replace(match.group(1), ",\n    ".join(names), 1)
    return text[:match.start()] + head + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prepare(args):
    # The checker refuses a path through a symbolic link and inputs in its working folder.
    out = Path(args.out).resolve()
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in ("report.json", "eqcheck.log", "eqcheck.out", "difference.vcd"):
        (out / name).unlink(missing_ok=True)

    for path in (args.reference, args.netlist, *args.lib):
        if not Path(path).is_file():
            raise JobError(f"{path} is missing")
    if not (Path(args.stages) / "hints.lec").is_file():
        raise JobError(f"{args.stages} holds no hints.lec")

    # Black boxes are read from their timing views, so that the stages of synthesis find them too.
    link_or_copy(args.reference, inputs / "ref.v")
    netlist = Path(args.netlist).read_text()
    netlist, pinless = PINLESS.subn("", netlist)
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages", copy_function=link_or_copy)

    clocks = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
    constants = dict(item.split("=") for item in args.constant)
    lines = [
        "input_paths: ['in/ref.v', 'in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "no_guess: true",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"{args.netlist}: {pinless} cells without pins left out, ports taken off: {' '.join(args.remove_port) or 'none'}")
    print(out)


def verdict(args):
    job = Path(args.job)
    report_file = job / "report.json"
    output = job / "eqcheck.out"
    lines = output.read_text(errors="replace").splitlines() if output.is_file() else []
    for line in lines:
        for word in ("Verdict:", "ladder left out"):
            if word in line:
                print(line[line.index(word):])
    if not report_file.is_file():
        print(f"CHECK FAIL equiv {args.level}: exit {args.status} and no report, see {output}")
        return 1
    report = json.loads(report_file.read_text())
    seconds = report.get("resources", {}).get("wall_s")
    counted = report.get("counted", {})
    print(f"FIGURE equiv_seconds {seconds:.1f}" if seconds is not None else "FIGURE equiv_seconds unknown")
    print(f"FIGURE outputs_compared {counted.get('outputs_compared')}")
    print(f"FIGURE registers {' '.join(str(count) for count in counted.get('stores', []))}")
    if "ladder: it served" not in str(report.get("hints")):
        print(f"note: the stages did not serve ({report.get('hints')})")
    if args.status == 0 and report.get("exit_code") == 0 and report.get("verdict") == "EQUIVALENT":
        print(f"CHECK PASS equiv {args.level}: equivalent to the RTL")
        return 0
    words = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}
    reason = words.get(args.status, "ended abnormally")
    print(f"CHECK FAIL equiv {args.level}: {reason} (exit {args.status}, {report.get('verdict')}), see {job}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a netlist with the RTL: the job and its verdict.")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("prepare")
    job.add_argument("--top", required=True)
    job.add_argument("--design", required=True, help="the level's design file, which lists its clocks")
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--stages", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--out", required=True)

    result = commands.add_parser("verdict")
    result.add_argument("level")
    result.add_argument("job")
    result.add_argument("status", type=int)

    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else verdict(args)
    except JobError as error:
        print(f"CHECK FAIL equiv {getattr(args, 'top', '')}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main() or 0)

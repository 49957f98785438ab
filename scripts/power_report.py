"""Tables of the idle power run: power by level, clock domain and class at each corner, and the root clock gates.

Reads the workload's log, with the rates of its full-load window and the events of scripts/root_gates.sv, and the
power log of each corner, whose POWER lines give a window, level, class, domain and the internal, switching,
leakage and total power in mW. The full-load window must hold one flit a receive cycle on every port.
"""

import argparse
import re
import sys
from collections import defaultdict

MEASURE = re.compile(r"^\[(\S+) ns\] (.*): flits per 1000 receive cycles (\d+) (\d+) (\d+) (\d+) over (\d+) cycles")
GATE = re.compile(r"^GATE (\S+ \S+) (open|close) (\S+)(?: last_edge (\S+))?")
FLIT = re.compile(r"^FLIT (\d) last (\S+)")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
POWER = re.compile(r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
CORNER = re.compile(r"^(?:CHECK (?:PASS|FAIL) idle_power |note: )(\w+): ")

CLASSES = ["clock_tree", "register", "logic", "memory"]
CLASS_NAMES = {"clock_tree": "clock tree", "register": "registers", "logic": "logic", "memory": "memories"}


class Failure(Exception):
    pass


def read_workload(path, start_name, end_name):
    figures = {}
    measures = []
    gates = defaultdict(list)
    flits = defaultdict(list)
    for line in open(path):
        if match := FIGURE.match(line.strip()):
            figures[match[1]] = float(match[2])
        elif match := MEASURE.match(line):
            measures.append((float(match[1]), match[2], [int(match[i]) for i in range(3, 7)], int(match[7])))
        elif match := GATE.match(line):
            gates[match[1]].append((match[2], float(match[3]), float(match[4]) if match[4] else None))
        elif match := FLIT.match(line):
            flits[int(match[1])].append(float(match[2]))
    for name in ("full_start_ns", start_name, end_name):
        if name not in figures:
            raise Failure(f"no figure {name} in {path}")
    return figures, measures, gates, flits


def check_load(figures, measures):
    full_end = figures["full_end_ns"]
    closing = [measure for measure in measures if abs(measure[0] - full_end) < 1.0]
    if not closing:
        raise Failure(f"no rate measured over the full-load window, which closes at {full_end:.0f} ns")
    when, name, rates, cycles = closing[0]
    for port, rate in enumerate(rates):
        print(f"FIGURE full_load_port{port}_flits_per_kcycle {rate}")
    print(f"FIGURE full_load_receive_cycles {cycles}")
    short = [f"port {port} takes {rate}" for port, rate in enumerate(rates) if rate < 1000]
    if short:
        raise Failure(f"full-load window ({name}): {', '.join(short)} flits per 1000 receive cycles")
    return name, cycles


def gate_table(figures, gates, flits, start_name, end_name):
    start = figures[start_name]
    end = figures[end_name]
    if not gates:
        raise Failure("no root gate events in the workload log")
    rows = []
    for gate, events in sorted(gates.items(), key=lambda item: (item[0] != "top line", item[0])):
        level, kind = gate.split()
        ports = range(4) if level == "top" else [int(level[-1])]
        last_flits = [time for port in ports for time in flits[port] if time <= end]
        last_flit = max(last_flits) if last_flits else None

        # state over the window, from the last event before it
        closed = False
        since = start
        closed_ns = 0.0
        first_close = None
        period = None
        for event, time, last_edge in events:
            if event == "close" and last_edge is not None:
                period = time - last_edge
            if time <= start:
                closed = event == "close"
                continue
            if time > end:
                break
            if closed:
                closed_ns += time - since
            if event == "close" and last_flit is not None and time > last_flit and first_close is None:
                first_close = time
            closed = event == "close"
            since = time
        if closed:
            closed_ns += end - since
        delay = first_close - last_flit if first_close is not None and last_flit is not None else None
        rows.append((gate, closed, closed_ns / (end - start), last_flit, first_close, delay, period))
    return rows


def read_power(path):
    corner = None
    lines = defaultdict(float)
    figures = {}
    for line in open(path):
        if match := POWER.match(line.strip()):
            window, level, kind, domain = match[1], match[2], match[3], match[4]
            lines[(window, level, kind, domain)] += float(match[8])
        elif match := FIGURE.match(line.strip()):
            figures[match[1]] = match[2]
        elif match := CORNER.match(line):
            corner = match[1]
    if corner is None or not lines or "idle_power_ratio" not in figures:
        raise Failure(f"{path} holds no finished power report")
    return corner, lines, figures


def total(lines, window, **keys):
    names = ("level", "kind", "domain")
    result = 0.0
    for key, value in lines.items():
        if key[0] != window:
            continue
        fields = dict(zip(names, key[1:]))
        if all(fields[name] in wanted for name, wanted in keys.items()):
            result += value
    return result


def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="power logs, the judged corner first")
    parser.add_argument("--full", required=True, help="name of the full-load window")
    parser.add_argument("--idle", required=True, help="name of the idle window")
    parser.add_argument("--start", required=True, help="figure of the idle window's start")
    parser.add_argument("--end", required=True, help="figure of the idle window's end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        figures, measures, gates, flits = read_workload(args.workload, args.start, args.end)
        load_name, cycles = check_load(figures, measures)
        gate_rows = gate_table(figures, gates, flits, args.start, args.end)
        corners = [read_power(path) for path in args.logs]
    except (Failure, OSError) as error:
        print(f"CHECK FAIL power_report: {error}")
        return 1

    cells = [kind for kind in CLASSES if kind != "memory"]
    levels = sorted({key[1] for _, lines, _ in corners for key in lines}, key=lambda level: (level != "top", level))
    domains = sorted({key[3] for _, lines, _ in corners for key in lines})
    header = ["Part"]
    for corner, _, _ in corners:
        header += [f"{corner} full (mW)", f"{corner} idle (mW)"]

    def rows_of(keys, select, cell_only=True):
        rows = []
        for key in keys:
            row = [key]
            for _, lines, _ in corners:
                for window in (args.full, args.idle):
                    extra = {"kind": cells} if cell_only else {}
                    row.append(f"{total(lines, window, **select(key), **extra):.3f}")
            rows.append(row)
        return rows

    out = []
    summary = ["Corner", "Full load (mW)", "Idle (mW)", "Idle over full", "Memories, full (mW)", "Memories, idle (mW)"]
    summary_rows = []
    for corner, lines, corner_figures in corners:
        full = total(lines, args.full, kind=cells)
        idle = total(lines, args.idle, kind=cells)
        summary_rows.append([corner, f"{full:.3f}", f"{idle:.3f}", f"{100 * idle / full:.1f}%",
                             f"{total(lines, args.full, kind=['memory']):.3f}",
                             f"{total(lines, args.idle, kind=['memory']):.3f}"])
        print(f"FIGURE idle_power_{corner}_standard_cells_full_mw {full:.3f}")
        print(f"FIGURE idle_power_{corner}_standard_cells_idle_mw {idle:.3f}")
        print(f"FIGURE idle_power_{corner}_ratio {idle / full:.4f}")
    out.append("Standard cells by corner\n\n" + table(summary, summary_rows))
    out.append("Standard cells by level\n\n" + table(header, rows_of(levels, lambda level: {"level": [level]})))
    out.append("Standard cells by clock domain\n\n" + table(header, rows_of(domains, lambda domain: {"domain": [domain]})))
    class_rows = rows_of(CLASSES, lambda kind: {"kind": [kind]}, cell_only=False)
    for row in class_rows:
        row[0] = CLASS_NAMES[row[0]]
    out.append("By class, memories outside the figure\n\n" + table(header, class_rows))

    gate_header = ["Root gate", "Closed at the window's end", "Closed share of the window", "Last flit (ns)",
                   "Closes (ns)", "After the last flit (ns)", "Cycles"]
    rows = []
    for gate, closed, share, last_flit, close, delay, period in gate_rows:
        cycles_after = f"{delay / period:.0f}" if delay is not None and period else "-"
        rows.append([gate, "yes" if closed else "no", f"{100 * share:.1f}%",
                     f"{last_flit:.3f}" if last_flit is not None else "-", f"{close:.3f}" if close is not None else "-",
                     f"{delay:.3f}" if delay is not None else "-", cycles_after])
        name = gate.replace(" ", "_")
        print(f"FIGURE root_gate_{name}_closed_at_end {int(closed)}")
        if delay is not None:
            print(f"FIGURE root_gate_{name}_close_after_last_flit_ns {delay:.3f}")
    out.append(f"Root gates in the idle window ({figures[args.start]:.0f} to {figures[args.end]:.0f} ns)\n\n"
               + table(gate_header, rows))

    with open(args.out, "w") as stream:
        stream.write(f"Written by scripts/power_report.py. Full-load window: {load_name}, "
                     f"{figures['full_start_ns']:.0f} to {figures['full_end_ns']:.0f} ns, {cycles} receive cycles.\n\n")
        stream.write("\n".join(out))
    print(f"CHECK PASS power_report: every port takes 1000 flits per 1000 receive cycles at full load, "
          f"{sum(row[1] for row in gate_rows)} of {len(gate_rows)} root gates closed at the idle window's end")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_scan_chains import PORT, Fault, read_netlist

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
MEMORY = re.compile(r"^fake(ram|regfile)_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CONE_LIMIT = 2000

# purpose by instance name, first match wins
PURPOSES = [
    ("clock tree", r"clkbuf_|clkload|scan_trunk_"),
    ("scan stitch buffers", r"scan_\w+_buffer_"),
    ("link port buffers", r"port_buffer_"),
    ("port buffers", r"(input|output)\d+$"),
    ("repeaters", r"(load_slew|max_length|max_cap|wire|split)\d+$"),
    ("rebuffers", r"rebuffer\d+$"),
    ("hold cells", r"hold\d+$"),
    ("rebuilt logic", r"remap\d+$"),
]
ORDER = [label for label, _ in PURPOSES] + ["tie cells", "others", "fill, tap, decap"]


def purpose(name, master):
    if PHYSICAL.match(master):
        return "fill, tap, decap"
    if TIE.match(master):
        return "tie cells"
    for label, pattern in PURPOSES:
        if re.match(pattern, name):
            return label
    return "others"


def bus(name):
    return re.sub(r"\d+", "*", re.sub(r"\[\d+\]$", "", name))


def module(instance):
    return bus(instance.split(".")[0]) if "." in instance else "top"


def read_physical(path):
    masters = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if PHYSICAL.match(words[2]):
                    masters[words[1]] = words[2]
    raise Fault(f"{path} has no COMPONENTS section")


class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
        self.design = read_netlist(path, None)
        self.masters = self.design.masters
        self.pins_of = defaultdict(list)
        for key, net in self.design.pins.items():
            self.pins_of[key[0]].append((key[1], net))

        # kit outputs and input ports drive, and a block pin drives only a net that nothing else drives
        self.driver = {}
        blocks = defaultdict(list)
        for (instance, pin), net in self.design.pins.items():
            if instance == PORT:
                if self.design.ports.get(pin) == "input":
                    self.driver[net] = (instance, pin)
            elif KIT_CELL.match(self.masters[instance]):
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
            else:
                blocks[net].append((instance, pin))
        for net, pins in blocks.items():
            if net not in self.driver and len(pins) == 1:
                self.driver[net] = pins[0]

    def kind(self, instance, pin):
        if instance == PORT:
            return f"{self.design.ports.get(pin)} {bus(pin)}"
        master = self.masters[instance]
        if MEMORY.match(master):
            return "memory"
        if not KIT_CELL.match(master):
            return f"{bus(instance)}/{bus(pin)}"
        if REGISTER.match(master):
            if pin == "SI":
                return "SI"
            return f"{module(instance)} registers" if pin in OUTPUT_PINS else f"{module(instance)} {pin}"
        if CLOCK_GATE.match(master):
            return f"{module(instance)} clock gate {pin}"
        if TIE.match(master):
            return "constant"
        return "logic"

    # the first pin ahead of a cell's input that is no buffer's or inverter's output
    def feeder(self, instance):
        for _ in range(1000):
            net = dict(self.pins_of[instance]).get("A")
            if net not in self.driver:
                return "undriven"
            instance, pin = self.driver[net]
            if instance == PORT or not BUFFER.match(self.masters[instance]):
                return self.kind(instance, pin)
        return "buffer loop"

    # the clock gate, multiplexer or port at the head of a clock net's buffers
    def clock_head(self, net):
        for _ in range(100):
            if net not in self.driver or self.driver[net][0] == PORT:
                return net
            instance, _ = self.driver[net]
            if not BUFFER.match(self.masters[instance]):
                return instance
            net = dict(self.pins_of[instance]).get("A")
        return net

    # register, memory, partition and port pins that a cell reaches through logic
    def cone(self, instance, forward):
        found = defaultdict(set)
        cells = [instance]
        seen = set()
        while cells:
            cell = cells.pop()
            for pin, net in self.pins_of[cell]:
                if (pin in OUTPUT_PINS) != forward or net in seen:
                    continue
                seen.add(net)
                if len(seen) > CONE_LIMIT:
                    found["wide cone"].add(instance)
                    return found
                if forward:
                    ends = [end for end in self.design.loads.get(net, []) if end != self.driver.get(net)]
                else:
                    ends = [self.driver[net]] if net in self.driver else []
                    if not ends:
                        found["constant" if net.startswith("'const") else "undriven"].add(net)
                for end in ends:
                    kind = self.kind(*end)
                    if kind == "logic":
                        cells.append(end[0])
                    else:
                        found[kind].add(end)
        return found


# The class names the most telling source and sink of a hold cell: a port before a partition pin, a memory, a
# unit's registers and last the reset synchronizers, whose paths reach nearly every register. Kinds of one rank go
# by the number of pins reached.
SOURCE_RANKS = [r"input ", r"u_port\*/", r"memory", r"(?!u_\w+_rst_sync)\S+ registers", r"\S+ registers"]
SINK_RANKS = [r"SI$", r"output ", r"u_port\*/", r"memory", r"(?!top )\S+ D$", r"\S+ D$"]


def telling(found, ranks):
    def key(kind):
        order = next((index for index, pattern in enumerate(ranks) if re.match(pattern, kind)), len(ranks))
        return order, -len(found[kind]), kind
    return min(found, key=key)


def hold_class(netlist, instance):
    sinks = netlist.cone(instance, True)
    if not sinks:
        return ("no sink", "", ""), set()
    shift = {kind for kind in sinks if kind in ("SI", "output scan_out", "u_port*/scan_in")}
    mode = "shift" if shift == set(sinks) else "operation" if not shift else "both"
    sources = netlist.cone(instance, False)
    source = telling(sources, SOURCE_RANKS) if sources else "none"
    ends = set().union(*sinks.values())
    return (mode, source, telling(sinks, SINK_RANKS)), ends


def hold_table(netlist, names):
    cells = Counter()
    ends = defaultdict(set)
    for name in names:
        key, reached = hold_class(netlist, name)
        cells[key] += 1
        ends[key] |= reached
    order = {"shift": 0, "both": 1, "operation": 2}
    return [[mode, source, sink, count, len(ends[(mode, source, sink)])]
            for (mode, source, sink), count in sorted(cells.items(), key=lambda item: (order.get(item[0][0], 3),
                                                                                       -item[1]))]


# Each scan link between two flops of the level, by the hold cells on it and by where the two clock pins part: on
# one leaf net, under one clock gate, or under different gates. Links to and from ports and partitions are left out.
def scan_links(netlist, holds):
    links = Counter()
    for flop, master in netlist.masters.items():
        net = dict(netlist.pins_of[flop]).get("SI") if REGISTER.match(master) else None
        driver = None
        cells = 0
        while net in netlist.driver and netlist.driver[net][0] != PORT:
            driver = netlist.driver[net][0]
            if not BUFFER.match(netlist.masters[driver]):
                break
            cells += driver in holds
            net = dict(netlist.pins_of[driver]).get("A")
        if driver is None or not REGISTER.match(netlist.masters[driver]):
            continue
        launch = dict(netlist.pins_of[driver]).get("CLK")
        capture = dict(netlist.pins_of[flop]).get("CLK")
        if launch == capture:
            branch = "one leaf"
        elif netlist.clock_head(launch) == netlist.clock_head(capture):
            branch = "one gate"
        else:
            branch = "two gates"
        links["with hold cells" if cells else "without", branch] += 1
    return [[label] + [links[label, branch] for branch in ("one leaf", "one gate", "two gates")]
            for label in ("with hold cells", "without")]


def print_table(title, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if re.fullmatch(r"[\d.%]+", cell) else cell.ljust(width)
                        for cell, width in zip(row, widths)).rstrip())
    print()


def vt_counts(masters):
    counts = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[THRESHOLDS[match.group(1)]] += 1
    return counts


def census(args):
    synthesized = Netlist(args.synthesized)
    finished = Netlist(args.finished)
    added = sorted(set(finished.masters) - set(synthesized.masters))
    gone = set(synthesized.masters) - set(finished.masters)
    print(f"instances: {len(synthesized.masters)} synthesized, {len(finished.masters)} finished, "
          f"{len(added)} added, {len(gone)} gone")
    print()

    # added cells by purpose
    groups = defaultdict(list)
    for name in added:
        groups[purpose(name, finished.masters[name])].append(finished.masters[name])
    if args.def_file:
        groups["fill, tap, decap"] += read_physical(args.def_file).values()
    rows = []
    for label in ORDER:
        counts = vt_counts(groups[label])
        rows.append([label, len(groups[label]), counts["RVT"], counts["LVT"], counts["SLVT"]])
    print_table("Added cells by purpose", ["Purpose", "Cells", "RVT", "LVT", "SLVT"], rows)
    others = [f"{name} ({finished.masters[name]})" for name in added
              if purpose(name, finished.masters[name]) == "others"]
    if others:
        print("others: " + ", ".join(others[:10]) + (", ..." if len(others) > 10 else ""))
        print()

    # buffers by the signal they carry
    rows = []
    for label in ("port buffers", "repeaters", "rebuffers"):
        feeders = Counter()
        for name in added:
            if purpose(name, finished.masters[name]) == label:
                kind = finished.feeder(name)
                feeders["line" if kind.startswith("u_port*/ln_") else "scan" if "scan_" in kind else "other"] += 1
        rows.append([label, feeders["line"], feeders["scan"], feeders["other"]])
    print_table("Buffers by the signal they carry", ["Purpose", "Line broadcast", "Scan", "Other"], rows)

    # hold cells by mode and path class
    holds = [name for name in added if purpose(name, finished.masters[name]) == "hold cells"]
    header = ["Mode", "From", "To", "Cells", "Ends"]
    print_table(f"Hold cells by mode and path class ({len(holds)})", header, hold_table(finished, holds))

    print_table("Scan links by where their clock pins part", ["Links", "One leaf", "One gate", "Two gates"],
                scan_links(finished, set(holds)))

    if args.eco_log:
        removed = re.findall(r"^eco: removed (\S+) \S+$", Path(args.eco_log).read_text(), re.M)
        if not removed:
            raise Fault(f"{args.eco_log} lists no removed cell")
        present = [name for name in removed if name in finished.masters]
        print_table(f"Cells that the ECO log lists as removed ({len(removed)}, {len(present)} in this netlist)",
                    header, hold_table(finished, present))

    # threshold voltage of the logic cells, blocks left out
    counts = vt_counts(finished.masters.values())
    cells = sum(counts.values())
    if not cells:
        raise Fault(f"{args.finished} holds no logic cell")
    print_table("Threshold voltage of the logic cells", ["Cells", "RVT", "LVT", "SLVT", "SLVT share"],
                [[cells, counts["RVT"], counts["LVT"], counts["SLVT"], f"{100.0 * counts['SLVT'] / cells:.2f}%"]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized", help="flat netlist from synthesis")
    parser.add_argument("finished", help="flat netlist of the finished layout")
    parser.add_argument("--def", dest="def_file", help="finished DEF, for its fill, tap and decap cells")
    parser.add_argument("--eco-log", help="timing ECO log, whose removed cells are classed in the second netlist")
    args = parser.parse_args()
    try:
        census(args)
    except Fault as fault:
        print(f"cell census: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

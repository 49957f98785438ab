#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 700
# the first stage of rsl_sync2 and rsl_rst_sync, which no chain may end on
FIRST_STAGE = r"(.*\.)?stage1(\[\d+\])?(\$\S*)?"
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
# cells that pass a scan or clock signal on unchanged, with their input and output pin
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
# latches on a chain, of which only one transparent while its clock is low can serve as a lockup latch behind a
# flop of the rising edge
LATCHES = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$")
LOCKUP_LATCHES = re.compile(r"^DLLx\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PORT = "PIN"
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][\w?]+|\d+)|(.)",
                   re.S)


class Fault(Exception):
    pass


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}
        self.drivers = {}

    def connect(self, instance, pin, net):
        self.pins[(instance, pin)] = net
        self.loads.setdefault(net, []).append((instance, pin))


# netlist reader
def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            yield escaped[1:], "name", line
        elif word:
            yield word, "name", line
        elif number:
            yield number, "number", line
        elif mark:
            yield mark, "mark", line
        line += match.group(0).count("\n")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def take(self, wanted=None):
        value, kind, line = self.peek()
        if value is None:
            raise Fault("netlist ends early")
        if wanted is not None and value != wanted:
            raise Fault(f"unparsed netlist text at line {line}: '{value}' where '{wanted}' belongs")
        self.index += 1
        return value

    def step_back(self, wanted):
        self.index -= 1
        self.take(wanted)

    def until(self, stop):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == stop and depth == 0:
                return


def read_range(reader):
    if reader.peek()[0] != "[":
        return None
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def bits_of(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_expression(reader, widths):
    value, kind, line = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, widths)
            if reader.take() == "}":
                return bits
    if value == ")":
        return []
    if kind == "number":
        constant = reader.take()
        size = int(constant.split("'")[0]) if "'" in constant and constant.split("'")[0] else 1
        return [f"'const{index}" for index in range(size)]
    if kind != "name":
        raise Fault(f"unparsed netlist text at line {line}: '{value}'")
    name = reader.take()
    if reader.peek()[0] == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek()[0] == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            return bits_of(name, (high, low))
        reader.take("]")
        return [f"{name}[{high}]"]
    return bits_of(name, widths.get(name))


def read_netlist(path, top):
    reader = Reader(Path(path).read_text())
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        name = reader.take()
        if reader.peek()[0] == "#":
            reader.take("#")
            reader.take("(")
            reader.until(")")
        module = {"ports": [], "directions": {}, "widths": {}, "instances": [], "assigns": []}
        modules[name] = module
        if reader.peek()[0] == "(":
            reader.take("(")
            direction = width = None
            while reader.peek()[0] != ")":
                word = reader.take()
                if word in ("input", "output", "inout"):
                    direction = word
                    while reader.peek()[0] in ("wire", "logic", "reg", "signed"):
                        reader.take()
                    width = read_range(reader)
                    word = reader.take()
                if word == ",":
                    continue
                module["ports"].append(word)
                if direction:
                    module["directions"][word] = direction
                    module["widths"][word] = width
            reader.take(")")
        reader.take(";")
        while True:
            value, kind, line = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "logic", "reg"):
                reader.take()
                while reader.peek()[0] in ("wire", "logic", "reg", "signed"):
                    reader.take()
                width = read_range(reader)
                while True:
                    declared = reader.take()
                    module["widths"][declared] = width
                    if value in ("input", "output", "inout"):
                        module["directions"][declared] = value
                    if reader.peek()[0] == "=":
                        reader.take("=")
                        module["assigns"].append((bits_of(declared, width), read_expression(reader, module["widths"])))
                    if reader.take() == ";":
                        break
                    reader.step_back(",")
            elif value == "assign":
                reader.take()
                while True:
                    left = read_expression(reader, module["widths"])
                    reader.take("=")
                    module["assigns"].append((left, read_expression(reader, module["widths"])))
                    if reader.take() == ";":
                        break
                    reader.step_back(",")
            elif kind == "name":
                master = reader.take()
                if reader.peek()[0] == "#":
                    reader.take("#")
                    reader.take("(")
                    reader.until(")")
                instance = reader.take()
                reader.take("(")
                connections = {}
                while reader.peek()[0] != ")":
                    if reader.take() != ".":
                        raise Fault(f"unparsed netlist text at line {line}: {instance} is connected by position")
                    pin = reader.take()
                    reader.take("(")
                    connections[pin] = read_expression(reader, module["widths"])
                    reader.take(")")
                    if reader.peek()[0] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module["instances"].append((instance, master, connections))
            else:
                raise Fault(f"unparsed netlist text at line {line}: '{value}'")

    if not modules:
        raise Fault(f"{path} holds no module")
    top = top or next(iter(modules.keys() - {master for module in modules.values()
                                             for _, master, _ in module["instances"]}), None)
    if top not in modules:
        raise Fault(f"{path} has no module {top}")
    module = modules[top]
    inner = [master for _, master, _ in module["instances"] if master in modules]
    if inner:
        raise Fault(f"{top} is hierarchical ({inner[0]} inside), give a flat netlist")

    # nets joined by assignments are one net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module["assigns"]:
        if len(left) != len(right):
            raise Fault(f"{top}: an assignment joins {len(right)} bits to {len(left)}")
        for a, b in zip(left, right):
            a, b = find(a), find(b)
            if a != b:
                parent[a] = b

    design = Design()
    for port in module["ports"]:
        direction = module["directions"].get(port)
        if direction is None:
            raise Fault(f"{top}: port {port} has no direction")
        for bit in bits_of(port, module["widths"].get(port)):
            design.ports[bit] = direction
            design.connect(PORT, bit, find(bit))
    for instance, master, connections in module["instances"]:
        design.masters[instance] = master
        for pin, bits in connections.items():
            if len(bits) == 1:
                design.connect(instance, pin, find(bits[0]))
            else:
                for index, bit in enumerate(bits):
                    design.connect(instance, f"{pin}[{len(bits) - 1 - index}]", find(bit))
    return design


# DEF reader
def def_section(text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise Fault(f"no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise Fault(f"{name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Fault(f"unparsed component '{statement[:60]}'")
        design.masters[words[1].replace("\\", "")] = words[2]
    for statement in def_section(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if len(words) < 2 or words[0] != "-" or not direction:
            raise Fault(f"unparsed pin '{statement[:60]}'")
        if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
            design.ports[words[1].replace("\\", "")] = direction.group(1).lower()
    for statement in def_section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Fault(f"unparsed net '{statement[:60]}'")
        net = words[1].replace("\\", "")
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise Fault(f"unparsed connection of net {net}")
            design.connect(words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""), net)
            index += 4
        if index < len(words) and words[index] != "+":
            raise Fault(f"unparsed net {net} at '{words[index]}'")
    return design


# the scan inputs, scan outputs, latches and partition scan pins that a net reaches through buffers
def chain_steps(design, net):
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net.startswith("'const"):
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == PORT:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if match and design.ports.get(pin) == "output":
                    found.append(("out", pin, int(match.group(1))))
                continue
            master = design.masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, None))
            elif LATCHES.match(master) and pin == "D":
                found.append(("latch", instance, None))
            elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A" and (instance, "Y") in design.pins:
                nets.append(design.pins[(instance, "Y")])
            elif not KIT_CELL.match(master):
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", instance, int(match.group(1))))
    return found


# A chain's flops, and its steps in order: flops, latches and passes through a partition.
def trace(design, index, owner):
    net = design.pins.get((PORT, f"scan_in[{index}]"))
    where = f"scan_in[{index}]"
    chain = []
    steps = []
    passed = set()
    while True:
        if net is None:
            return chain, steps, f"{where} has no net"
        found = chain_steps(design, net)
        if len(found) != 1:
            return chain, steps, f"{where} reaches {len(found)} scan inputs"
        kind, name, number = found[0]
        if kind == "out":
            return chain, steps, None if number == index else f"scan_in[{index}] ends at {name}"
        if kind == "block":
            if (name, number) in passed:
                return chain, steps, f"scan_in[{index}] passes {name} scan_in[{number}] twice"
            passed.add((name, number))
            steps.append(("block", f"{name} scan_in[{number}]"))
            net = design.pins.get((name, f"scan_out[{number}]"))
            where = f"{name} scan_out[{number}]"
        elif kind == "latch":
            if name in owner or ("latch", name) in steps:
                return chain, steps, f"scan_in[{index}] runs into {name} a second time"
            steps.append(("latch", name))
            net = design.pins.get((name, "Q"))
            where = name
        else:
            if name in owner or name in chain:
                return chain, steps, f"scan_in[{index}] runs into {name} a second time"
            chain.append(name)
            steps.append(("flop", name))
            net = design.pins.get((name, "QN"), design.pins.get((name, "Q")))
            where = name


# Links that cross between clock domains, or between this level and a partition, with the latches between their
# ends. A crossing holds only with a lockup latch clocked by the launching flop's domain.
def crossings(design, index, steps, domain_of, clocks, registers):
    found = []
    launch = None
    latches = []
    for kind, name in steps:
        if kind == "latch":
            latches.append(name)
            continue
        if launch is not None:
            launch_kind, launch_name = launch
            if launch_kind == "block" or kind == "block" or domain_of[launch_name] != domain_of[name]:
                found.append((launch, (kind, name), latches))
        launch = (kind, name)
        latches = []
    faults = []
    for (launch_kind, launch_name), (capture_kind, capture_name), latches in found:
        launch_domain = domain_of.get(launch_name) if launch_kind == "flop" else "partition"
        capture_domain = domain_of.get(capture_name) if capture_kind == "flop" else "partition"
        link = f"chain {index} from {launch_name} ({launch_domain}) to {capture_name} ({capture_domain})"
        lockups = [latch for latch in latches if LOCKUP_LATCHES.match(design.masters[latch])]
        if not lockups:
            faults.append(f"{link} has no lockup latch")
        elif launch_kind == "flop" and clock_domain(design, lockups[0], clocks, registers) != launch_domain:
            faults.append(f"{link} has its lockup latch {lockups[0]} on another clock")
    return len(found), faults


def driver(design, net):
    if net not in design.drivers:
        design.drivers[net] = None
        for instance, pin in design.loads.get(net, []):
            if instance == PORT and design.ports.get(pin) == "input" or \
                    instance != PORT and KIT_CELL.match(design.masters.get(instance, "")) and pin in OUTPUT_PINS:
                design.drivers[net] = (instance, pin)
                break
    return design.drivers[net]


def clock_domain(design, flop, clocks, registers):
    for pattern, domain in registers:
        if pattern.fullmatch(flop):
            return domain
    net = design.pins.get((flop, "CLK"))
    for _ in range(256):
        if net is None:
            return None
        source = driver(design, net)
        names = [net] + ([source[1] if source[0] == PORT else source[0]] if source else [])
        for pattern, domain in clocks:
            if any(pattern.fullmatch(name) for name in names):
                return domain
        if source is None or source[0] == PORT:
            return None
        master = design.masters[source[0]]
        if BUFFERS.match(master) or INVERTERS.match(master):
            net = design.pins.get((source[0], "A"))
        elif CLOCK_GATES.match(master):
            net = design.pins.get((source[0], "CLK"))
        else:
            return None
    return None


def scan_enabled(design, flop):
    net = design.pins.get((flop, "SE"))
    inverted = False
    for _ in range(64):
        source = driver(design, net) if net is not None else None
        if source is None:
            return False
        if source[0] == PORT:
            return source[1] == "scan_en" and not inverted
        master = design.masters[source[0]]
        if INVERTERS.match(master):
            inverted = not inverted
        elif not BUFFERS.match(master):
            return False
        net = design.pins.get((source[0], "A"))
    return False


def mapping(entries, option):
    pairs = []
    for entry in entries:
        pattern, separator, domain = entry.rpartition("=")
        if not separator or not pattern or not domain:
            raise Fault(f"{option} {entry} is not PATTERN=DOMAIN")
        pairs.append((re.compile(pattern), domain))
    return pairs


def check(args):
    if not Path(args.design).is_file():
        raise Fault(f"{args.design} is missing")
    if args.design.endswith(".def"):
        design = read_def(args.design)
    else:
        design = read_netlist(args.design, args.top)
    clocks = mapping(args.clock, "--clock")
    registers = mapping(args.register, "--register")

    inputs = sorted(int(match.group(1)) for port, direction in design.ports.items()
                    if direction == "input" and (match := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    if not inputs:
        raise Fault("the design has no scan_in port")
    flops = sorted(instance for instance, master in design.masters.items() if SCAN_FLOP.match(master))
    print(f"FIGURE chains {len(inputs)}")
    print(f"FIGURE scan_flops {len(flops)}")

    owner = {}
    broken = []
    chains = {}
    chain_steps_of = {}
    for index in inputs:
        chain, steps, problem = trace(design, index, owner)
        if problem:
            broken.append(problem)
        else:
            chains[index] = chain
            chain_steps_of[index] = steps
        for flop in chain:
            owner.setdefault(flop, index)

    print(f"FIGURE chains_traced {len(chains)}")
    longest = max((len(chain) for chain in chains.values()), default=0)
    print(f"FIGURE longest_chain_flops {longest}")
    off = [flop for flop in flops if flop not in owner]
    print(f"FIGURE flops_off_chains {len(off)}")

    domain_of = {flop: clock_domain(design, flop, clocks, registers) for flop in flops}
    unknown = [flop for flop in flops if domain_of[flop] is None]
    for domain in sorted({domain for domain in domain_of.values() if domain}):
        print(f"FIGURE flops_{domain} {sum(1 for value in domain_of.values() if value == domain)}")
    mixed = []
    chains_of = {}
    longest_of = {}
    for index, chain in sorted(chains.items()):
        domains = {domain_of[flop] for flop in chain if domain_of[flop]}
        if len(domains) > 1:
            mixed.append(f"chain {index} holds {' and '.join(sorted(domains))}")
        elif domains:
            domain = domains.pop()
            chains_of[domain] = chains_of.get(domain, 0) + 1
            longest_of[domain] = max(longest_of.get(domain, 0), len(chain))
    for domain in sorted(chains_of):
        print(f"FIGURE chains_{domain} {chains_of[domain]}")
        print(f"FIGURE longest_chain_{domain} {longest_of[domain]}")
    print(f"FIGURE mixed_domain_chains {len(mixed)}")
    own = sum(1 for chain in chains.values() if chain)
    print(f"FIGURE chains_with_flops {own}")
    first_stage = re.compile(args.first_stage)
    synchronizer_ends = [f"chain {index} ends on {chain[-1]}" for index, chain in sorted(chains.items())
                         if chain and first_stage.fullmatch(chain[-1])]
    print(f"FIGURE chains_ending_on_first_stage {len(synchronizer_ends)}")
    print(f"FIGURE flops_without_domain {len(unknown)}")
    disabled = [flop for flop in flops if not scan_enabled(design, flop)]
    print(f"FIGURE flops_without_scan_en {len(disabled)}")
    crossing_count = 0
    unlocked = []
    for index, steps in sorted(chain_steps_of.items()):
        count, faults = crossings(design, index, steps, domain_of, clocks, registers)
        crossing_count += count
        unlocked += faults
    print(f"FIGURE chain_crossings {crossing_count}")
    print(f"FIGURE lockup_latches {sum(1 for steps in chain_steps_of.values() for kind, _ in steps if kind == 'latch')}")
    print(f"FIGURE crossings_without_lockup {len(unlocked)}")

    faults = []
    if broken:
        faults.append(f"chains not traced {len(broken)} of {len(inputs)} ({broken[0]})")
    if off:
        faults.append(f"scan flops on no chain {len(off)} ({off[0]})")
    if longest > args.limit:
        faults.append(f"longest chain {longest} flops, limit {args.limit}")
    if mixed:
        faults.append(f"chains across clock domains {len(mixed)} ({mixed[0]})")
    if args.chains is not None and own != args.chains:
        faults.append(f"chains with flops {own}, expected {args.chains}")
    if synchronizer_ends:
        faults.append(f"chains ending on a synchronizer's first stage {len(synchronizer_ends)} ({synchronizer_ends[0]})")
    if unknown:
        faults.append(f"scan flops in no given clock domain {len(unknown)} ({unknown[0]})")
    if disabled:
        faults.append(f"scan flops without scan_en {len(disabled)} ({disabled[0]})")
    if unlocked:
        faults.append(f"chain crossings without a lockup latch {len(unlocked)} ({unlocked[0]})")
    if not flops:
        faults.append("no scan flop")
    if faults:
        raise Fault(", ".join(faults))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stitched DEF (.def) or flat netlist")
    parser.add_argument("--top", help="netlist module, by default the one that no other instantiates")
    parser.add_argument("--clock", action="append", default=[],
                        help="NET_OR_DRIVER=DOMAIN, a clock net or the instance that drives it")
    parser.add_argument("--register", action="append", default=[], help="FLOP_NAME=DOMAIN")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    parser.add_argument("--chains", type=int, help="number of chains that hold this level's own flops")
    parser.add_argument("--first-stage", default=FIRST_STAGE, help="names of synchronizer first stages")
    args = parser.parse_args()
    try:
        check(args)
    except Fault as fault:
        print(f"CHECK FAIL scan_chains: {fault}")
        return 1
    print("CHECK PASS scan_chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

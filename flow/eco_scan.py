#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{},]+|\{[^}]*\})?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$", re.S)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


class ScanError(Exception):
    pass


def net_name(text):
    # Writers differ in which names they escape, so names are compared without the escape.
    return text.strip().lstrip("\\") if text else ""


def statements(text):
    # Statements end at semicolons, and escaped names never hold one in these netlists. Comments are blanked
    # in place, so that positions stay those of the text.
    body = re.sub(r"/\*.*?\*/", lambda found: " " * len(found.group(0)), text, flags=re.S)
    position = 0
    for match in re.finditer(";", body):
        yield position, match.end(), body[position:match.end() - 1]
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        for start, end, statement in statements(self.text):
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            master, name = match.group(1), net_name(match.group(2))
            connections = PIN.findall(match.group(3))
            pins = {pin: net_name(net) for pin, net in connections}
            raw = {pin: net.strip() for pin, net in connections}
            self.instances[name] = {"master": master, "pins": pins, "raw": raw, "span": (start, end)}
            for pin in ("Y", "QN"):
                if pins.get(pin):
                    self.drivers[pins[pin]] = name

    def registers(self, pattern):
        return {name for name, inst in self.instances.items() if pattern.match(inst["master"])}

    def trace(self, net):
        # back through buffers and inverters to a register's output or a port
        inverted = False
        for _ in range(200):
            net = self.aliases.get(net, net)
            name = self.drivers.get(net)
            if name is None:
                return ("port", net, inverted)
            inst = self.instances[name]
            if SCAN_FLOP.match(inst["master"]) or PLAIN_FLOP.match(inst["master"]):
                return ("register", name, inverted)
            if INVERTING.match(inst["master"]):
                inverted = not inverted
            elif not PASSING.match(inst["master"]):
                raise ScanError(f"net {net} reaches the scan path through {name} ({inst['master']})")
            net = inst["pins"].get("A", "")
        raise ScanError(f"net {net} has no source within 200 cells")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def connect(statement, pins):
    # the pin list gains or replaces the given connections
    head, _, tail = statement.rpartition(")")
    for pin, net in pins.items():
        pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s{},]+)?\s*\)" % pin)
        if pattern.search(head):
            head = pattern.sub(lambda _: f".{pin}({net})", head, count=1)
        else:
            head = head.rstrip() + f",\n    .{pin}({net})\n  "
    return head + ")" + tail


def prepare(args):
    routed = Netlist(args.routed)
    changed = Netlist(args.netlist)

    routed_flops = routed.registers(SCAN_FLOP)
    changed_flops = changed.registers(PLAIN_FLOP)
    added = sorted(changed_flops - routed_flops)
    removed = sorted(routed_flops - changed_flops)
    if added or removed:
        raise ScanError(f"{len(added)} registers added ({' '.join(added[:5])}) and {len(removed)} removed "
                        f"({' '.join(removed[:5])}); the chains cannot follow")

    edits = {}
    new_wires = []

    def output_of(register):
        net = changed.instances[register]["raw"].get("QN", "")
        if not net:
            net = escaped(f"{register}_scan_qn")
            changed.instances[register]["raw"]["QN"] = net
            new_wires.append(net)
            edits.setdefault(register, {})["QN"] = net
        return net

    def source(net, what):
        kind, name, inverted = routed.trace(net)
        if inverted:
            raise ScanError(f"{what} reaches {name} through an odd number of inverters")
        if kind == "register":
            return output_of(name)
        if kind == "port" and (name.startswith("scan_in[") or name == "scan_en"):
            return name
        raise ScanError(f"{what} comes from {name}, not a register or a scan port")

    links = 0
    for register in sorted(routed_flops):
        pins = routed.instances[register]["pins"]
        if source(pins["SE"], f"{register}/SE") != "scan_en":
            raise ScanError(f"{register}/SE is not driven by scan_en")
        edit = edits.setdefault(register, {})
        edit["SE"] = "scan_en"
        edit["SI"] = source(pins["SI"], f"{register}/SI")
        links += 1

    # each scan output's buffer takes its chain's last register in place of the tie
    outputs = 0
    for name, inst in changed.instances.items():
        port = inst["pins"].get("Y", "")
        if not port.startswith("scan_out[") or not PASSING.match(inst["master"]):
            continue
        edits.setdefault(name, {})["A"] = source(port, port)
        outputs += 1
    if not outputs:
        raise ScanError("the changed netlist has no scan output buffers")

    # the new text, statement by statement
    pieces = []
    position = 0
    first_instance = None
    for name in sorted(edits, key=lambda item: changed.instances[item]["span"][0]):
        inst = changed.instances[name]
        start, end = inst["span"]
        statement = changed.text[start:end - 1]
        if name in routed_flops:
            statement = statement.replace(inst["master"], routed.instances[name]["master"], 1)
        statement = connect(statement, edits[name])
        pieces.append(changed.text[position:start])
        pieces.append(statement + ";")
        position = end
        if first_instance is None:
            first_instance = start
    pieces.append(changed.text[position:])
    text = "".join(pieces)
    if new_wires:
        declarations = "".join(f"  wire {wire};\n" for wire in new_wires)
        anchor = text.find("\n", text.find(");")) + 1
        text = text[:anchor] + declarations + text[anchor:]
    Path(args.out).write_text(text)
    print(f"FIGURE scan_flops {links}")
    print(f"FIGURE scan_outputs {outputs}")
    print(f"FIGURE new_wires {len(new_wires)}")


def main():
    parser = argparse.ArgumentParser(
        description="Give a synthesized netlist the scan flops and chains of the routed design, register by name.")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, plain registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args)
    except ScanError as error:
        print(f"CHECK FAIL eco_scan: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

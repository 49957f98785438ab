#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.63
ASPECT = 2.0
DIE_MARGIN = 1.08
MACRO_GAP = 1.08
TAP_DISTANCE = 25.0
EDGE_KEEP = 2.0

INGRESS_RAM = "fakeregfile_64x64"
TABLE_RAM = "fakeram_256x64"

# the line goes out from a register bank along the south edge
FENCES = [("line_out", "south", "ln_*")]

# registers that are swapped for scan flops after the floorplan, with their scan twin
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def read_lefs(paths):
    masters = {}
    site = None
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                name = "site:" + words[1]
                masters[name] = {"size": None, "class": "SITE", "pins": {}}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name.split(":")[-1]:
                if name.startswith("site:") and site is None:
                    site = masters[name]["size"]
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, site


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = tuple(float(match.group(i)) for i in range(2, 6))
    return tracks


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip()
            if msb == "":
                ports.append((port, direction, port))
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports.append((f"{port}[{bit}]", direction, port))
    masters = collections.Counter(re.findall(r"^\s+([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", body, re.M))
    return ports, masters


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def pin_edge(master):
    # the side of the outline that holds the macro's signal pins
    width, height = master["size"]
    sides = collections.Counter()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distance = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            sides[min(distance, key=distance.get)] += 1
    return sides.most_common(1)[0][0]


def cell_areas(masters, lefs):
    standard = 0.0
    scan_extra = 0.0
    macros = collections.Counter()
    for name, count in masters.items():
        if name not in lefs:
            continue
        width, height = lefs[name]["size"]
        if lefs[name]["class"].startswith("BLOCK"):
            macros[name] += count
            continue
        standard += count * width * height
        match = SCAN_TWIN.match(name)
        if match:
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            twin_width, twin_height = lefs[twin]["size"]
            scan_extra += count * (twin_width * twin_height - width * height)
    return standard, scan_extra, macros


def outline(area_without_taps, site, tap):
    # taps follow the rows: an endcap at each end and one every TAP_DISTANCE
    site_width, row_height = site
    core_area = area_without_taps / UTILIZATION
    for _ in range(4):
        width = math.sqrt(core_area / ASPECT)
        rows = ASPECT * width / row_height
        taps = rows * (2 + width / TAP_DISTANCE) * tap
        core_area = (area_without_taps + taps) / UTILIZATION
    width = snap_up(math.sqrt(core_area / ASPECT), site_width)
    height = snap_up(core_area / width, row_height)
    return width, height, taps


def partition_macros(core, lefs, macros, site):
    site_width, row_height = site
    llx, lly, urx, ury = core
    slots = []
    ingress = INGRESS_RAM
    table = TABLE_RAM
    width, height = lefs[ingress]["size"]
    facing = pin_edge(lefs[ingress])
    per_column = (macros[ingress] + 1) // 2
    pitch = snap_up(height + MACRO_GAP, row_height)
    top = snap_down(ury - height - lly, row_height) + lly
    east_x = snap_down(urx - width - llx, site_width) + llx
    for index in range(macros[ingress]):
        column, row = divmod(index, per_column)
        y = top - row * pitch
        if column == 0:
            slots.append((ingress, round(llx, 3), round(y, 3), "MY" if facing == "west" else "R0"))
        else:
            slots.append((ingress, round(east_x, 3), round(y, 3), "R0" if facing == "west" else "MY"))
    y = top - (per_column - 1) * pitch
    table_height = lefs[table]["size"][1]
    table_y = snap_down(y - MACRO_GAP - table_height - lly, row_height) + lly
    facing = pin_edge(lefs[table])
    for _ in range(macros[table]):
        slots.append((table, round(llx, 3), round(table_y, 3), "MY" if facing == "west" else "R0"))
        table_y -= table_height + MACRO_GAP
    return slots


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def spread(count, start, end):
    step = (end - start) / count
    return [start + (index + 0.5) * step for index in range(count)]


def partition_pins(ports, die, tracks, slots):
    width, height = die
    names = [name for name, _, _ in ports]
    base = {name: group for name, _, group in ports}
    placed = []

    def bits(group):
        return [name for name in names if base[name] == group]

    # north: the link, receive clocks in the middle, data bits 0 to 255 west of them
    data = bits("lnk_flit_data")
    middle = ["lnk_flit_valid", "lnk_flit_head", "lnk_rst_n", "lnk_rate_half",
              "lnk_clk_full", "lnk_clk_half",
              "lnk_credit", "lnk_credit_ready", "lnk_credit_half"]
    order = data[:len(data) // 2] + middle + data[len(data) // 2:]
    offset, pitch = tracks["M5"][0], tracks["M5"][1]
    gaps = [4 if name.startswith("lnk_clk") or (index and order[index - 1].startswith("lnk_clk")) else 2
            for index, name in enumerate(order)]
    span = sum(gaps[1:]) * pitch
    x = on_track(width / 2 - span / 2, offset, pitch)
    for index, name in enumerate(order):
        if index:
            x += gaps[index] * pitch
        placed.append((name, "north", "M5", round(x, 3), round(height, 3)))

    # south: line bytes with their enables from west to east, request and line header in the middle
    line_data = bits("ln_data")
    enables = bits("ln_be")
    header = (["ln_req_valid"] + bits("ln_req_bank") + ["ln_valid", "ln_grant"] + bits("ln_slot")
              + bits("ln_addr") + bits("ln_group") + bits("ln_pieces"))
    lanes = []
    for byte in range(len(enables)):
        lanes += line_data[byte * 8:byte * 8 + 8] + [enables[byte]]
    order = lanes[:len(lanes) // 2] + header + lanes[len(lanes) // 2:]
    for index, (name, x) in enumerate(zip(order, spread(len(order), EDGE_KEEP, width - EDGE_KEEP))):
        layer = "M3" if index % 2 == 0 else "M5"
        offset, pitch = tracks[layer][0], tracks[layer][1]
        placed.append((name, "south", layer, round(on_track(x, offset, pitch), 3), 0.0))

    # west, below the segment table: clock, reset and test pins amid configuration and scan
    table_bottom = min(y for master, _, y, _ in slots if master == TABLE_RAM)
    control = ["scan_clk", "test_mode", "scan_en", "core_rst_n", "core_clk"]
    order = (bits("scan_in") + bits("scan_out") + control
             + ["cfg_valid", "cfg_write", "cfg_drop", "cfg_done"] + bits("cfg_index") + bits("cfg_wdata")
             + bits("cfg_rdata"))
    offset, pitch = tracks["M4"][2], tracks["M4"][3]
    gaps = [4 if name in ("core_clk", "scan_clk") or (index and order[index - 1] in ("core_clk", "scan_clk")) else 2
            for index, name in enumerate(order)]
    span = sum(gaps[1:]) * pitch
    top = table_bottom - EDGE_KEEP
    y = on_track((top + EDGE_KEEP) / 2 + span / 2, offset, pitch)
    if y > top or y - span < EDGE_KEEP:
        sys.exit("floorplan: the west pins do not fit below the segment table")
    for index, name in enumerate(order):
        if index:
            y -= gaps[index] * pitch
        placed.append((name, "west", "M4", 0.0, round(y, 3)))

    missing = sorted(set(names) - {name for name, *_ in placed})
    if missing:
        sys.exit("floorplan: ports with no place: " + " ".join(missing[:10]))
    return placed


def write_outputs(args, die, core, slots, pins, figures):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    llx, lly, urx, ury = core
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {llx:.3f} {lly:.3f} {urx:.3f} {ury:.3f}\n")

    lines = ["set block [ord::get_db_block]", ""]
    for name, edge, pattern in FENCES:
        lines.append(f"fence_port_registers {name} {edge} {{{pattern}}}")
    lines.append("")
    masters = sorted({master for master, *_ in slots})
    for master in masters:
        places = [slot[1:] for slot in slots if slot[0] == master]
        lines += [
            f"set places {{{' '.join('{%s %s %s}' % place for place in places)}}}",
            f"set instances {{}}",
            "foreach inst [$block getInsts] {",
            f"  if {{[[$inst getMaster] getName] eq \"{master}\"}} {{",
            "    lappend instances [$inst getName]",
            "  }",
            "}",
            "if {[llength $instances] != [llength $places]} {",
            f"  error \"[llength $instances] instances of {master} for [llength $places] places\"",
            "}",
            "foreach name [lsort -dictionary $instances] place $places {",
            "  lassign $place x y orientation",
            "  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact",
            "}",
            "",
        ]
    (out / "floorplan.tcl").write_text("\n".join(lines))

    lines = []
    for name, _, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    order = [f"{'edge':<6} {'layer':<5} {'x_um':>9} {'y_um':>9}  port"]
    for name, edge, layer, x, y in pins:
        order.append(f"{edge:<6} {layer:<5} {x:9.3f} {y:9.3f}  {name}")
    Path(args.pin_order).write_text("\n".join(order) + "\n")

    report = [f"{key:<24} {value}" for key, value in figures.items()]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    lefs, site = read_lefs(args.lef)
    tracks = read_tracks(args.tracks)
    ports, masters = read_netlist(args.netlist, args.top)
    standard, scan_extra, macros = cell_areas(masters, lefs)
    macro_area = sum(count * lefs[name]["size"][0] * lefs[name]["size"][1] for name, count in macros.items())
    tap = lefs["TAPCELL_ASAP7_75t_R"]["size"]
    width, height, taps = outline(standard + scan_extra + macro_area, site, tap[0] * tap[1])

    margin_x = snap_up(DIE_MARGIN, site[0])
    margin_y = snap_up(DIE_MARGIN, site[1])
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
    slots = partition_macros(core, lefs, macros, site)
    pins = partition_pins(ports, die, tracks, slots)

    figures = collections.OrderedDict([
        ("standard_cells", sum(count for name, count in masters.items()
                               if name in lefs and not lefs[name]["class"].startswith("BLOCK"))),
        ("standard_area_um2", round(standard, 1)),
        ("scan_extra_area_um2", round(scan_extra, 1)),
        ("macro_area_um2", round(macro_area, 1)),
        ("tap_area_um2", round(taps, 1)),
        ("core_um", f"{width:.3f} x {height:.3f}"),
        ("die_um", f"{die[0]:.3f} x {die[1]:.3f}"),
        ("utilization", round((standard + scan_extra + macro_area + taps) / (width * height), 3)),
    ])
    write_outputs(args, die, core, slots, pins, figures)


if __name__ == "__main__":
    main()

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

# Synthesis may move the cell area by a few percent without a new outline. Outside this band the outline no
# longer stands for the netlist: below it the partition wastes area against its 63%, and above it placement
# (about 2 points of buffers and repair) would leave the 60 to 70% band of the placed check.
OUTLINE_BAND = (0.60, 0.66)

INGRESS_RAM = "fakeregfile_64x64"
TABLE_RAM = "fakeram_256x64"
COUNTER_RAM = "fakeregfile_32x46"
PARTITION = "rsl_port"

# the line goes out from a register bank along the south edge
FENCES = [("line_out", "south", "ln_*")]

# top: partitions in a row along the north edge above the line broadcast band
PARTITION_GAP = 5.0
PARTITION_MARGIN = 5.0
BROADCAST_HEIGHT = 130.0
PORTS = 4
CHANNELS = 8
COUNTER_ROWS = 4
REGISTER_ACCESS_HEIGHT = 12.0
# rows left free of unit regions, for the port buffers, the top's own registers and repair buffers
SOUTH_FREE = 6.48
NORTH_FREE = 8.1
WEST_FREE = 4.32
CHANNEL_GAP = 2.16
# Each link port gets one buffer in a strip of rows between the partitions and the north edge, held at about this
# density under the span of its partition's link pins so that the buffers' pins stay reachable. The receive clocks
# take the smallest buffer of the clock tree's list, and the data the slower RVT BUFx2, so that the partition's
# capture clock gains no more delay than its data and hold at the link inputs keeps its margin.
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
PORT_CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"
STRIP_DENSITY = 0.5
# between each channel's queue and its select, for the queue control and the outstanding lines
MIDDLE_FREE = 12.15
# units held in a region are placed at about this density, and a region fails at more than REGION_LIMIT
UNIT_DENSITY = 0.45
REGION_LIMIT = 0.60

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
    instances = collections.defaultdict(list)
    for master, name in re.findall(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        instances[master].append(name.lstrip("\\"))
    return ports, masters, instances


def read_outline(path):
    text = Path(path).read_text()
    die = [float(value) for value in re.search(r"DIE_AREA\s*=\s*(.*)", text).group(1).split()]
    core = [float(value) for value in re.search(r"CORE_AREA\s*=\s*(.*)", text).group(1).split()]
    settled = {name: tuple(float(value) for value in values.split())
               for name, values in re.findall(r"^([A-Z_]+)\s*=\s*(.*)$", text, re.M)}
    return (die[2], die[3]), tuple(core), settled


def write_outline(path, die, core, settled=()):
    # the die and core for the flow, then the figures that the rest of the floorplan was settled with
    lines = ["# written by flow/floorplan.py --write-outline",
             f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}",
             f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}"]
    for name, values in settled:
        lines.append(f"{name} = {' '.join(f'{value:.3f}' for value in values)}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_pin_order(path):
    pins = []
    for line in [line for line in Path(path).read_text().splitlines() if not line.startswith("#")][1:]:
        edge, layer, x, y, name = line.split()
        pins.append((name, edge, layer, float(x), float(y)))
    return pins


def write_pin_order(path, pins):
    order = ["# written by flow/floorplan.py --write-outline",
             f"{'edge':<6} {'layer':<5} {'x_um':>9} {'y_um':>9}  port"]
    for name, edge, layer, x, y in pins:
        order.append(f"{edge:<6} {layer:<5} {x:9.3f} {y:9.3f}  {name}")
    Path(path).write_text("\n".join(order) + "\n")


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def common_pitch(pitches):
    # the least length that is a whole number of each pitch, on a 1 nm grid
    result = 1
    for pitch in pitches:
        result = math.lcm(result, round(pitch * 1000))
    return result / 1000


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


def unit_area(instances, lefs, prefix):
    # cell area of the instances under a prefix, as scan flops
    area = 0.0
    for master, names in instances.items():
        if master not in lefs or lefs[master]["class"].startswith("BLOCK"):
            continue
        count = sum(1 for name in names if name.startswith(prefix))
        match = SCAN_TWIN.match(master)
        size = lefs[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master]["size"]
        area += count * size[0] * size[1]
    return area


def tap_area(width, height, site, tap):
    # taps follow the rows: an endcap at each end and one every TAP_DISTANCE
    return height / site[1] * (2 + width / TAP_DISTANCE) * tap


def outline(area_without_taps, site, tap):
    site_width, row_height = site
    core_area = area_without_taps / UTILIZATION
    for _ in range(4):
        width = math.sqrt(core_area / ASPECT)
        taps = tap_area(width, ASPECT * width, site, tap)
        core_area = (area_without_taps + taps) / UTILIZATION
    width = snap_up(math.sqrt(core_area / ASPECT), site_width)
    height = snap_up(core_area / width, row_height)
    return width, height


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def spread(count, start, end):
    step = (end - start) / count
    return [start + (index + 0.5) * step for index in range(count)]


def gapped(order, wide):
    # two tracks between pins, four beside a clock
    return [4 if name in wide or (index and order[index - 1] in wide) else 2 for index, name in enumerate(order)]


def bit_groups(ports):
    names = [name for name, _, _ in ports]
    base = {name: group for name, _, group in ports}
    return lambda group: [name for name in names if base[name] == group]


def place_macro_lines(slots):
    lines = []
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
            "# each macro moves by less than a track pitch, so that its pins lie on the routing tracks",
            "foreach name [lsort -dictionary $instances] place $places {",
            "  lassign $place x y orientation",
            "  place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
            "}",
            "",
        ]
    return lines


def write_pins_tcl(path, pins, after=()):
    lines = []
    for name, _, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines + list(after)) + "\n")


def check_ports(ports, pins, pin_order):
    named = {name for name, *_ in ports}
    ordered = {name for name, *_ in pins}
    if named != ordered:
        missing = sorted(named - ordered)[:5]
        extra = sorted(ordered - named)[:5]
        sys.exit(f"floorplan: the ports differ from {pin_order} (not ordered: {' '.join(missing) or 'none'}; "
                 f"not in the netlist: {' '.join(extra) or 'none'}); settle the outline again")


# partition


def partition_outline(lefs, site, masters):
    standard, scan_extra, macros = cell_areas(masters, lefs)
    macro_area = sum(count * lefs[name]["size"][0] * lefs[name]["size"][1] for name, count in macros.items())
    tap = lefs["TAPCELL_ASAP7_75t_R"]["size"]
    width, height = outline(standard + scan_extra + macro_area, site, tap[0] * tap[1])
    margin_x = snap_up(DIE_MARGIN, site[0])
    margin_y = snap_up(DIE_MARGIN, site[1])
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
    return die, core


def partition_figures(lefs, site, masters, core):
    standard, scan_extra, macros = cell_areas(masters, lefs)
    macro_area = sum(count * lefs[name]["size"][0] * lefs[name]["size"][1] for name, count in macros.items())
    tap = lefs["TAPCELL_ASAP7_75t_R"]["size"]
    width, height = core[2] - core[0], core[3] - core[1]
    taps = tap_area(width, height, site, tap[0] * tap[1])
    return collections.OrderedDict([
        ("standard_cells", sum(count for name, count in masters.items()
                               if name in lefs and not lefs[name]["class"].startswith("BLOCK"))),
        ("standard_area_um2", round(standard, 1)),
        ("scan_extra_area_um2", round(scan_extra, 1)),
        ("macro_area_um2", round(macro_area, 1)),
        ("tap_area_um2", round(taps, 1)),
        ("core_um", f"{width:.3f} x {height:.3f}"),
        ("utilization", round((standard + scan_extra + macro_area + taps) / (width * height), 3)),
    ])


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


def partition_pins(ports, die, tracks, slots):
    width, height = die
    bits = bit_groups(ports)
    placed = []

    # north: the link, receive clocks in the middle, data bits 0 to 255 west of them
    data = bits("lnk_flit_data")
    middle = ["lnk_flit_valid", "lnk_flit_head", "lnk_rst_n", "lnk_rate_half",
              "lnk_clk_full", "lnk_clk_half",
              "lnk_credit", "lnk_credit_ready", "lnk_credit_half"]
    order = data[:len(data) // 2] + middle + data[len(data) // 2:]
    offset, pitch = tracks["M5"][0], tracks["M5"][1]
    gaps = gapped(order, ("lnk_clk_full", "lnk_clk_half"))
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
    gaps = gapped(order, ("core_clk", "scan_clk"))
    span = sum(gaps[1:]) * pitch
    top = table_bottom - EDGE_KEEP
    y = on_track((top + EDGE_KEEP) / 2 + span / 2, offset, pitch)
    if y > top or y - span < EDGE_KEEP:
        sys.exit("floorplan: the west pins do not fit below the segment table")
    for index, name in enumerate(order):
        if index:
            y -= gaps[index] * pitch
        placed.append((name, "west", "M4", 0.0, round(y, 3)))

    missing = sorted({name for name, *_ in ports} - {name for name, *_ in placed})
    if missing:
        sys.exit("floorplan: ports with no place: " + " ".join(missing[:10]))
    return placed


def partition_level(args, lefs, site, tracks, ports, masters):
    if args.write_outline:
        die, core = partition_outline(lefs, site, masters)
        slots = partition_macros(core, lefs, cell_areas(masters, lefs)[2], site)
        write_outline(args.outline, die, core)
        write_pin_order(args.pin_order, partition_pins(ports, die, tracks, slots))
    die, core, _ = read_outline(args.outline)
    figures = partition_figures(lefs, site, masters, core)
    figures["die_um"] = f"{die[0]:.3f} x {die[1]:.3f}"
    low, high = OUTLINE_BAND
    if not low <= figures["utilization"] <= high:
        sys.exit(f"floorplan: the netlist fills {figures['utilization']:.3f} of the outline in {args.outline}, "
                 f"outside {low} to {high}; settle the outline again")
    slots = partition_macros(core, lefs, cell_areas(masters, lefs)[2], site)
    pins = read_pin_order(args.pin_order)
    check_ports(ports, pins, args.pin_order)

    lines = ["set block [ord::get_db_block]", ""]
    for name, edge, pattern in FENCES:
        lines.append(f"fence_port_registers {name} {edge} {{{pattern}}}")
    lines.append("")
    lines += place_macro_lines(slots)
    return lines, pins, figures, [], []


# top


def port_buffer_master(port):
    return PORT_CLOCK_BUFFER if re.match(r"^lnk\d*_clk_", port) else PORT_BUFFER


def strip_rows(lefs, partition_pins):
    # rows that hold one link's buffers at STRIP_DENSITY under the span of its pins
    links = [(name, x) for name, edge, _, x, _ in partition_pins if edge == "north"]
    width = sum(lefs[port_buffer_master(name)]["size"][0] for name, _ in links)
    span = max(x for _, x in links) - min(x for _, x in links) + lefs[PORT_BUFFER]["size"][0]
    return math.ceil(width / (span * STRIP_DENSITY))


def top_outline(lefs, site, tracks, partition_pins):
    site_width, row_height = site
    width, height = lefs[PARTITION]["size"]
    across = common_pitch([tracks[layer][1] for layer in ("M3", "M5", "M7")])
    upward = common_pitch([tracks[layer][3] for layer in ("M4", "M6")])
    margin_x = snap_up(PARTITION_MARGIN, across)
    pitch = snap_up(width + PARTITION_GAP, across)
    die_width = snap_up(2 * margin_x + (PORTS - 1) * pitch + width, site_width)
    core_lly = snap_up(DIE_MARGIN, row_height)
    partition_y = snap_up(core_lly + BROADCAST_HEIGHT + MACRO_GAP, upward)
    # the port buffers' strip starts on the first row clear of the partitions' halo
    strip_bottom = core_lly + snap_up(partition_y + height + MACRO_GAP - core_lly, row_height)
    core_ury = strip_bottom + strip_rows(lefs, partition_pins) * row_height
    die_height = snap_up(core_ury + DIE_MARGIN, upward)
    core_llx = snap_up(DIE_MARGIN, site_width)
    core_urx = core_llx + snap_down(die_width - DIE_MARGIN - core_llx, site_width)
    return ((round(die_width, 3), round(die_height, 3)), (core_llx, core_lly, round(core_urx, 3), round(core_ury, 3)),
            (round(strip_bottom, 3), round(core_ury, 3)))


def counter_width(lefs, core, band_top, counter_area):
    ram_width, ram_height = lefs[COUNTER_RAM]["size"]
    counter_top = band_top - REGISTER_ACCESS_HEIGHT
    ram_area = 2 * COUNTER_ROWS * (ram_width + 2 * MACRO_GAP) * (ram_height + 2 * MACRO_GAP)
    width = (counter_area / UNIT_DENSITY + ram_area) / (counter_top - core[1])
    return max(width, 2 * (ram_width + 2 * MACRO_GAP) + 5.0)


def band_top_of(core, strip, lefs, site, tracks):
    upward = common_pitch([tracks[layer][3] for layer in ("M4", "M6")])
    partition_y = snap_down(strip[0] - MACRO_GAP - lefs[PARTITION]["size"][1], upward)
    return partition_y, round(snap_down(partition_y - MACRO_GAP - core[1], site[1]) + core[1], 3)


def top_layout(die, core, strip, lefs, site, tracks, counter_width):
    site_width, row_height = site
    width, height = lefs[PARTITION]["size"]
    across = common_pitch([tracks[layer][1] for layer in ("M3", "M5", "M7")])
    margin_x = snap_up(PARTITION_MARGIN, across)
    pitch = snap_up(width + PARTITION_GAP, across)
    partition_y, band_top = band_top_of(core, strip, lefs, site, tracks)
    partitions = [(PARTITION, round(margin_x + port * pitch, 3), round(partition_y, 3), "R0") for port in range(PORTS)]

    # counter banks in the south-west: two columns of memories, pins facing the bank logic between them
    ram_width, ram_height = lefs[COUNTER_RAM]["size"]
    facing = pin_edge(lefs[COUNTER_RAM])
    ram_pitch_y = snap_up(ram_height + MACRO_GAP, common_pitch([row_height, tracks["M4"][3]]))
    counter_top = snap_down(band_top - REGISTER_ACCESS_HEIGHT - core[1], row_height) + core[1]
    grid_x = common_pitch([site_width, tracks["M3"][1]])
    west_x = core[0]
    east_x = snap_up(core[0] + counter_width - ram_width, grid_x)
    rams = []
    for index in range(2 * COUNTER_ROWS):
        column, row = divmod(index, COUNTER_ROWS)
        y = core[1] + row * ram_pitch_y
        if column == 0:
            rams.append((COUNTER_RAM, round(west_x, 3), round(y, 3), "MY" if facing == "west" else "R0"))
        else:
            rams.append((COUNTER_RAM, round(east_x, 3), round(y, 3), "R0" if facing == "west" else "MY"))
    counter_box = (core[0], core[1], round(east_x + ram_width, 3), round(counter_top, 3))
    ram_top = round(core[1] + COUNTER_ROWS * ram_pitch_y, 3)

    # channel slots along the south edge, east of the counter banks
    slot_start = snap_up(counter_box[2] + MACRO_GAP, site_width)
    slot_width = snap_down((core[2] - slot_start) / CHANNELS, site_width)
    slots = [(round(slot_start + channel * slot_width, 3), round(slot_start + (channel + 1) * slot_width, 3))
             for channel in range(CHANNELS)]
    return partitions, rams, counter_box, ram_top, band_top, slots


def top_pins(ports, die, tracks, partitions, partition_pins, ram_top, band_top, slots):
    width, height = die
    bits = bit_groups(ports)
    names = {name for name, *_ in ports}
    placed = []

    # north: each link over its partition's own pins, on the same track
    for port, (_, x0, _, _) in enumerate(partitions):
        for name, edge, layer, x, _ in partition_pins:
            if edge != "north":
                continue
            top_name = name.replace("lnk_", f"lnk{port}_", 1)
            if top_name not in names:
                sys.exit(f"floorplan: {top_name} of partition {port} is no port of the top")
            placed.append((top_name, "north", layer, round(x0 + x, 3), round(height, 3)))

    # south: each channel in its slot, bytes with their enables, valid, handshake and header in the middle
    layers = ("M3", "M5", "M7")
    for channel, (start, end) in enumerate(slots):
        prefix = f"wch{channel}_"
        line_data = bits(prefix + "data")
        enables = bits(prefix + "be")
        header = [prefix + "valid", prefix + "ready", prefix + "ack"] + bits(prefix + "addr") + bits(prefix + "group")
        lanes = []
        for byte in range(len(enables)):
            lanes += line_data[byte * 8:byte * 8 + 8] + [enables[byte]]
        order = lanes[:len(lanes) // 2] + header + lanes[len(lanes) // 2:]
        for index, (name, x) in enumerate(zip(order, spread(len(order), start + EDGE_KEEP / 2, end - EDGE_KEEP / 2))):
            layer = layers[index % len(layers)]
            offset, pitch = tracks[layer][0], tracks[layer][1]
            placed.append((name, "south", layer, round(on_track(x, offset, pitch), 3), 0.0))

    # west, above the counter banks: notifications, ahb-lite, fabric clock, scan and test, core clock on top
    order = ([name for name in ["ntf_valid"] + bits("ntf_group") + ["ntf_ready"]]
             + bits("ahb_hsel") + bits("ahb_htrans") + bits("ahb_hwrite") + bits("ahb_hsize") + bits("ahb_hburst")
             + bits("ahb_hprot") + bits("ahb_hready") + bits("ahb_haddr") + bits("ahb_hwdata")
             + bits("ahb_hrdata") + bits("ahb_hreadyout") + bits("ahb_hresp")
             + ["fab_rst_n", "fab_clk"]
             + bits("scan_in") + bits("scan_out") + ["scan_en", "test_mode", "scan_clk"]
             + ["core_rst_n", "core_clk"])
    clocks = ("fab_clk", "scan_clk", "core_clk")
    bottom = ram_top + EDGE_KEEP
    top = band_top - EDGE_KEEP
    rows = spread(len(order) + 2 * len(clocks), bottom, top)
    step = rows[1] - rows[0]
    y = bottom
    west = ("M4", "M6")
    for index, name in enumerate(order):
        y += step * (2 if name in clocks or (index and order[index - 1] in clocks) else 1)
        layer = west[index % 2]
        offset, pitch = tracks[layer][2], tracks[layer][3]
        placed.append((name, "west", layer, 0.0, round(on_track(y, offset, pitch), 3)))
    if y > top:
        sys.exit("floorplan: the west pins do not fit between the counter banks and the partitions")

    missing = sorted(names - {name for name, *_ in placed})
    if missing:
        sys.exit("floorplan: ports with no place: " + " ".join(missing[:10]))
    return placed


def port_buffer_lines(pins, strip, site, lefs):
    # The port buffers are placed after the taps and the pins. Each goes under its pin, the ports of a link take the
    # strip's rows in turn from west to east, and a buffer moves along its row only as far as the taps make it.
    rows = round((strip[1] - strip[0]) / site[1])
    links = collections.defaultdict(list)
    for name, _, _, x, _ in pins:
        match = re.match(r"^lnk(\d+)_", name)
        if match:
            links[match.group(1)].append((x, name))
    entries = []
    for link in sorted(links):
        for index, (x, name) in enumerate(sorted(links[link])):
            master = port_buffer_master(name)
            left = x - lefs[master]["size"][0] / 2
            entries.append(f"  {{{name}}} {master} {index % rows} {left:.3f}")
    return [
        "",
        "# link port buffers",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set units [$block getDbUnitsPerMicron]",
        "set core [$block getCoreArea]",
        f"set strip_bottom [expr {{round({strip[0]} * $units)}}]",
        f"set strip_top [expr {{round({strip[1]} * $units)}}]",
        "set port_buffers {",
        *entries,
        "}",
        "",
        "# the strip is fenced for the port buffers alone",
        "set region [odb::dbRegion_create $block port_buffers]",
        "$region setRegionType EXCLUSIVE",
        "odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] $strip_top",
        "set group [odb::dbGroup_create $region port_buffers]",
        "",
        "set strip_rows {}",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {",
        "    lappend strip_rows [list [$box yMin] $row]",
        "  }",
        "}",
        "set strip_rows [lmap item [lsort -integer -index 0 $strip_rows] {lindex $item 1}]",
        f"if {{[llength $strip_rows] != {rows}}} {{",
        f'  error "port buffers: [llength $strip_rows] rows in the strip, not {rows}"',
        "}",
        "set site_width [[[lindex $strip_rows 0] getSite] getWidth]",
        "",
        "# sites that taps already hold",
        "set used [dict create]",
        "foreach inst [$block getInsts] {",
        "  set box [$inst getBBox]",
        "  if {![$inst isPlaced] || [$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top} {",
        "    continue",
        "  }",
        "  foreach row $strip_rows {",
        "    set row_box [$row getBBox]",
        "    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {",
        "      set first [expr {([$box xMin] - [$row_box xMin]) / $site_width}]",
        "      set last [expr {([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width}]",
        "      for {set site $first} {$site < $last} {incr site} {",
        '        dict set used "[$row getName] $site" 1',
        "      }",
        "    }",
        "  }",
        "}",
        "",
        "set placed 0",
        "foreach {port master row_index left} $port_buffers {",
        "  set bterm [$block findBTerm $port]",
        '  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {',
        '    error "port buffers: no net at port $port"',
        "  }",
        "  set net [$bterm getNet]",
        "  set partition_pins [$net getITerms]",
        "  if {[llength $partition_pins] != 1 || ![[[lindex $partition_pins 0] getInst] isBlock]} {",
        '    error "port buffers: $port does not go straight to one partition pin"',
        "  }",
        "",
        "  # the nearest free sites along the row",
        "  set row [lindex $strip_rows $row_index]",
        "  set row_box [$row getBBox]",
        "  set size [expr {[[$db findMaster $master] getWidth] / $site_width}]",
        "  set target [expr {round(($left * $units - [$row_box xMin]) / double($site_width))}]",
        '  set start ""',
        '  for {set step 0} {$step < 40 && $start eq ""} {incr step} {',
        "    foreach candidate [list [expr {$target + $step}] [expr {$target - $step}]] {",
        "      set free [expr {$candidate >= 0 && $candidate + $size <= [$row getSiteCount]}]",
        "      for {set site $candidate} {$free && $site < $candidate + $size} {incr site} {",
        '        set free [expr {![dict exists $used "[$row getName] $site"]}]',
        "      }",
        "      if {$free} {",
        "        set start $candidate",
        "        break",
        "      }",
        "    }",
        "  }",
        '  if {$start eq ""} {',
        '    error "port buffers: no room for the buffer of $port in strip row $row_index"',
        "  }",
        "  for {set site $start} {$site < $start + $size} {incr site} {",
        '    dict set used "[$row getName] $site" 1',
        "  }",
        "",
        "  # port, buffer, partition pin in the port's direction",
        "  set name [string map {[ _ ] {}} $port]",
        "  set buffer [odb::dbInst_create $block [$db findMaster $master] port_buffer_$name]",
        "  set inner [odb::dbNet_create $block port_net_$name]",
        "  set partition_pin [lindex $partition_pins 0]",
        "  $partition_pin disconnect",
        "  $partition_pin connect $inner",
        '  if {[$bterm getIoType] eq "INPUT"} {',
        "    [$buffer findITerm A] connect $net",
        "    [$buffer findITerm Y] connect $inner",
        "  } else {",
        "    [$buffer findITerm A] connect $inner",
        "    [$buffer findITerm Y] connect $net",
        "  }",
        "  $buffer setOrient [$row getOrient]",
        "  $buffer setLocation [expr {[$row_box xMin] + $start * $site_width}] [$row_box yMin]",
        "  $buffer setPlacementStatus FIRM",
        "  $group addInst $buffer",
        "",
        "  # Repair, the tree builder and buffer removal leave the buffer and both its nets as they are, and the",
        "  # receive clocks get no tree at the top beyond their buffer.",
        "  $buffer setDoNotTouch 1",
        "  $net setDoNotTouch 1",
        "  $inner setDoNotTouch 1",
        "  incr placed",
        "}",
        "global_connect",
        'puts "port buffers: $placed placed in [llength $strip_rows] rows"',
    ]


def band_blockage_lines():
    # The rows run over the whole core and are cut at the partitions' halos, so that every row height of the core
    # has a row. Beside the partitions they take no cells, since the gaps carry wires only and cells there would
    # draw their nets down the gaps. Only the pieces at the core's west edge stay, and a hard blockage covers each
    # between its taps and end caps, which the legality check would take for cells in a blockage. The other pieces
    # go with their end caps: with rows in the gaps, or at both edges, repair found about seven times as many long
    # wires on the same placement, blocked or not (runs R1 and R2).
    return [
        "set block [ord::get_db_block]",
        "",
        "# rows that the partitions' halos cut",
        "set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]",
        'set band_bottom ""',
        'set band_top ""',
        "foreach inst [$block getInsts] {",
        f'  if {{[[$inst getMaster] getName] ne "{PARTITION}"}} {{',
        "    continue",
        "  }",
        "  set box [$inst getBBox]",
        "  set bottom [expr {[$box yMin] - $halo}]",
        "  set top [expr {[$box yMax] + $halo}]",
        '  if {$band_bottom eq "" || $bottom < $band_bottom} {',
        "    set band_bottom $bottom",
        "  }",
        '  if {$band_top eq "" || $top > $band_top} {',
        "    set band_top $top",
        "  }",
        "}",
        'if {$band_bottom eq ""} {',
        f'  error "band blockages: no {PARTITION} placed"',
        "}",
        "",
        "# taps and end caps in those rows, by the row's bottom edge",
        "set taken [dict create]",
        "foreach inst [$block getInsts] {",
        "  set box [$inst getBBox]",
        "  if {[$inst isPlaced] && ![$inst isBlock] && [$box yMax] > $band_bottom && [$box yMin] < $band_top} {",
        "    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $inst]",
        "  }",
        "}",
        "",
        "# pieces off the west edge go, the free stretches of the others as x0 x1 -> y spans",
        "set core [$block getCoreArea]",
        "set stretches [dict create]",
        "set pieces 0",
        "set removed 0",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {",
        "    continue",
        "  }",
        "  set cells {}",
        "  if {[dict exists $taken [$box yMin]]} {",
        "    foreach cell [lsort -integer -index 0 [dict get $taken [$box yMin]]] {",
        "      if {[lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax]} {",
        "        lappend cells $cell",
        "      }",
        "    }",
        "  }",
        "  if {[$box xMin] > [$core xMin]} {",
        "    foreach cell $cells {",
        "      odb::dbInst_destroy [lindex $cell 2]",
        "    }",
        "    odb::dbRow_destroy $row",
        "    incr removed",
        "    continue",
        "  }",
        "  incr pieces",
        "  set x [$box xMin]",
        "  foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {",
        "    lassign $cell cell_left cell_right",
        "    if {$cell_left > $x} {",
        '      dict lappend stretches "$x $cell_left" [list [$box yMin] [$box yMax]]',
        "    }",
        "    set x [expr {max($x, $cell_right)}]",
        "  }",
        "}",
        "",
        "# one blockage for each run of stretches stacked over each other",
        "set blockages 0",
        "dict for {span heights} $stretches {",
        "  lassign $span x0 x1",
        '  set bottom ""',
        "  foreach height [lsort -integer -index 0 $heights] {",
        "    lassign $height y0 y1",
        '    if {$bottom ne "" && $y0 != $top} {',
        "      odb::dbBlockage_create $block $x0 $bottom $x1 $top",
        "      incr blockages",
        '      set bottom ""',
        "    }",
        '    if {$bottom eq ""} {',
        "      set bottom $y0",
        "    }",
        "    set top $y1",
        "  }",
        "  odb::dbBlockage_create $block $x0 $bottom $x1 $top",
        "  incr blockages",
        "}",
        'puts "band blockages: $blockages over $pieces row pieces at the west edge, $removed other pieces removed"',
    ]


def top_level(args, lefs, site, tracks, ports, masters, instances):
    # The counters' width sets the channel slots, and with them the pins, so it is settled with the outline.
    partition_size = lefs[PARTITION]["size"]
    if args.write_outline:
        partition_pins = read_pin_order(args.partition_pins)
        die, core, strip = top_outline(lefs, site, tracks, partition_pins)
        # A counter width settled before is kept, so that the channel slots and their pins stay where they are.
        # Remove its line from the outline to settle it anew from the netlist.
        earlier = read_outline(args.outline)[2].get("COUNTER_WIDTH") if Path(args.outline).exists() else None
        if earlier:
            width = earlier[0]
        else:
            width = round(counter_width(lefs, core, band_top_of(core, strip, lefs, site, tracks)[1],
                                        unit_area(instances, lefs, "u_cmpl.")), 3)
        partitions, _, _, ram_top, band_top, slots = top_layout(die, core, strip, lefs, site, tracks, width)
        pins = top_pins(ports, die, tracks, partitions, partition_pins, ram_top, band_top, slots)
        write_outline(args.outline, die, core, [("PARTITION_SIZE", partition_size), ("COUNTER_WIDTH", (width,)),
                                                ("PORT_STRIP", strip)])
        write_pin_order(args.pin_order, pins)
    die, core, settled = read_outline(args.outline)
    recorded = settled.get("PARTITION_SIZE")
    if recorded is None or any(abs(a - b) > 1e-3 for a, b in zip(recorded, partition_size)):
        sys.exit(f"floorplan: the partition is {partition_size[0]:.3f} x {partition_size[1]:.3f} um, "
                 f"and {args.outline} was settled for {recorded}; settle the outline again")
    strip = settled.get("PORT_STRIP")
    if strip is None or abs(strip[1] - core[3]) > 1e-3:
        sys.exit(f"floorplan: {args.outline} has no strip of port buffer rows below its core's north edge; "
                 "settle the outline again")
    partitions, rams, counter_box, ram_top, band_top, slots = top_layout(die, core, strip, lefs, site, tracks,
                                                                         settled["COUNTER_WIDTH"][0])
    pins = read_pin_order(args.pin_order)
    check_ports(ports, pins, args.pin_order)

    # the partitions go to u_port0 .. u_port3 from west to east, by name
    names = sorted(instances[PARTITION])
    if names != [f"u_port{port}" for port in range(PORTS)]:
        sys.exit(f"floorplan: partitions {' '.join(names)}, not u_port0 to u_port{PORTS - 1}")

    # unit regions: counters with their memories, register access above them, a column over each channel's slot
    row_height = site[1]
    south = round(core[1] + snap_up(SOUTH_FREE, row_height), 3)
    north = round(band_top - snap_up(NORTH_FREE, row_height), 3)
    west = round(core[0] + snap_up(WEST_FREE, site[0]), 3)
    ram_area = len(rams) * lefs[COUNTER_RAM]["size"][0] * lefs[COUNTER_RAM]["size"][1]
    regions = [("counters", "u_cmpl.", [(core[0], core[1], counter_box[2], ram_top),
                                        (west, ram_top, counter_box[2], counter_box[3])], ram_area),
               ("register_access", "u_ahb.", [(west, counter_box[3], counter_box[2], north)], 0.0)]
    half_gap = snap_up(CHANNEL_GAP / 2, site[0])
    channels = []
    for channel, (start, end) in enumerate(slots):
        x0, x1 = round(start + half_gap, 3), round(end - half_gap, 3)
        queue_area = unit_area(instances, lefs, f"u_wch{channel}.g_slice")
        queue_top = round(south + snap_up(queue_area / UNIT_DENSITY / (x1 - x0), row_height), 3)
        select_bottom = round(queue_top + snap_up(MIDDLE_FREE, row_height), 3)
        channels.append((f"channel{channel}", f"u_wch{channel}.", (x0, select_bottom, x1, north), (x0, south, x1, queue_top)))
    figures = collections.OrderedDict()
    for name, prefix, boxes, blocked in regions:
        free = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) - blocked
        density = unit_area(instances, lefs, prefix) / free
        figures[f"{name}_density"] = round(density, 3)
        if density > REGION_LIMIT:
            sys.exit(f"floorplan: {prefix}* fills {density:.2f} of its region {boxes}, over {REGION_LIMIT}")
    figures["channel_queue_um"] = f"{channels[0][3][1]} to {channels[0][3][3]}"
    figures["channel_select_um"] = f"{channels[0][2][1]} to {channels[0][2][3]}"

    lines = ["set block [ord::get_db_block]", ""]
    lines += place_macro_lines(partitions + rams)
    def box_words(box):
        return "{%s}" % " ".join(str(round(value, 3)) for value in box)
    for name, prefix, boxes, _ in regions:
        lines.append(f"fence_unit {name} {prefix} {{{' '.join(box_words(box) for box in boxes)}}}")
    for name, prefix, select_box, queue_box in channels:
        lines.append(f"fence_channel {name} {prefix} {box_words(select_box)} {box_words(queue_box)}")
    lines.append("")

    standard, scan_extra, _ = cell_areas(masters, lefs)
    region = (core[2] - core[0]) * (band_top - core[1])
    figures = collections.OrderedDict([
        ("standard_cells", sum(count for name, count in masters.items()
                               if name in lefs and not lefs[name]["class"].startswith("BLOCK"))),
        ("standard_area_um2", round(standard, 1)),
        ("scan_extra_area_um2", round(scan_extra, 1)),
        ("partition_um", f"{partition_size[0]:.3f} x {partition_size[1]:.3f}"),
        ("partition_x_um", " ".join(str(x) for _, x, _, _ in partitions)),
        ("partition_y_um", partitions[0][2]),
        ("broadcast_band_um", f"{core[1]} to {band_top}"),
        ("counter_region_um", " ".join(str(value) for value in counter_box)),
        ("channel_slot_um", round(slots[0][1] - slots[0][0], 3)),
        ("die_um", f"{die[0]:.3f} x {die[1]:.3f}"),
        ("band_utilization", round((standard + scan_extra) / region, 3)),
        ("port_strip_um", f"{strip[0]} to {strip[1]}"),
    ] + list(figures.items()))
    return lines, pins, figures, port_buffer_lines(pins, strip, site, lefs), band_blockage_lines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--partition-pins")
    parser.add_argument("--write-outline", action="store_true")
    args = parser.parse_args()

    lefs, site = read_lefs(args.lef)
    tracks = read_tracks(args.tracks)
    ports, masters, instances = read_netlist(args.netlist, args.top)
    if PARTITION in masters:
        level = top_level(args, lefs, site, tracks, ports, masters, instances)
    else:
        level = partition_level(args, lefs, site, tracks, ports, masters)
    lines, pins, figures, pin_lines, blockage_lines = level

    report = "\n".join(f"{key:<24} {value}" for key, value in figures.items()) + "\n"
    print(report, end="")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "floorplan.tcl").write_text("\n".join(lines))
        write_pins_tcl(out / "pins.tcl", pins, pin_lines)
        if blockage_lines:
            (out / "blockages.tcl").write_text("\n".join(blockage_lines) + "\n")
        (out / "floorplan.txt").write_text(report)


if __name__ == "__main__":
    main()

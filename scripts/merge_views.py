#!/usr/bin/env python3
"""Join two timing views of one block: every arc of the first, and the arcs of one clock pin from the second."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^( *)([A-Za-z_]+) ?\(([^)]*)\) *\{ *$", re.M)
TEMPLATE = re.compile(r"\btemplate_(\d+)\b")
RELATED = re.compile(r'^ *related_pin *: *"([^"]+)" *; *$', re.M)


class Fault(Exception):
    pass


def closing(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        character = text[index]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                end = text.find("\n", index)
                return len(text) if end < 0 else end + 1
    raise Fault("a group is not closed")


def groups(text, indent, kind):
    """Groups of one kind at one indent, as (name, start, end) in text order."""
    found = []
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return found
        end = closing(text, match.end() - 1)
        if len(match.group(1)) == indent and match.group(2) == kind:
            found.append((match.group(3).strip().strip('"'), match.start(), end))
            position = end
        else:
            position = match.end()


def read(path):
    text = Path(path).read_text()
    cells = groups(text, 2, "cell")
    if len(cells) != 1:
        raise Fault(f"{path} holds {len(cells)} cells, not one")
    name, start, end = cells[0]
    cell = text[start:end]
    pins = {pin: (pin_start, pin_end) for pin, pin_start, pin_end in groups(cell, 4, "pin")}
    if not pins:
        raise Fault(f"{path} has no pins")
    return text, (start, end), cell, pins


def timings(pin_text):
    return [(pin_text[start:end], RELATED.search(pin_text[start:end])) for _, start, end in groups(pin_text, 6, "timing")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="view whose arcs are all kept")
    parser.add_argument("--clock-view", required=True, help="view that gives the clock pin's arcs")
    parser.add_argument("--clock", required=True, help="clock pin whose arcs come from the second view")
    parser.add_argument("--when", help="input pin that must be 1 for the clock pin's arcs to hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        base_text, (cell_start, cell_end), base_cell, base_pins = read(args.base)
        clock_text, _, clock_cell, clock_pins = read(args.clock_view)
        if set(base_pins) != set(clock_pins):
            raise Fault(f"the views differ in their pins, such as {sorted(set(base_pins) ^ set(clock_pins))[0]}")
        if args.clock not in clock_pins:
            raise Fault(f"{args.clock_view} has no pin {args.clock}")
        if args.when and args.when not in base_pins:
            raise Fault(f"{args.base} has no pin {args.when}")

        # the second view's table templates under names of their own
        templates = groups(clock_text, 2, "lu_table_template")
        if not templates:
            raise Fault(f"{args.clock_view} has no table templates")
        renamed = "".join(TEMPLATE.sub(r"template_clock_\1", clock_text[start:end]) for _, start, end in templates)
        last_template = groups(base_text, 2, "lu_table_template")[-1][2]

        added = 0
        cell = []
        position = 0
        for pin, (start, end) in sorted(base_pins.items(), key=lambda item: item[1][0]):
            cell.append(base_cell[position:start])
            position = end
            base_pin = base_cell[start:end]
            clock_start, clock_end = clock_pins[pin]
            clock_pin = clock_cell[clock_start:clock_end]
            kept = base_pin
            for timing_start, timing_end in reversed([(start, end) for _, start, end in groups(base_pin, 6, "timing")]):
                related = RELATED.search(base_pin[timing_start:timing_end])
                if related and related.group(1) == args.clock:
                    kept = kept[:timing_start] + kept[timing_end:]
            taken = [TEMPLATE.sub(r"template_clock_\1", text) for text, related in timings(clock_pin)
                     if related and related.group(1) == args.clock]
            if args.when:
                taken = [RELATED.sub(lambda line: f'{line.group(0)}\n        when : "{args.when}";\n'
                                     f'        sdf_cond : "{args.when} == 1\'b1";', text, count=1) for text in taken]
            last_line = kept.rstrip("\n").rfind("\n") + 1
            cell.append(kept[:last_line] + "".join(taken) + kept[last_line:])
            added += len(taken)
        cell.append(base_cell[position:])

        merged = (base_text[:last_template] + renamed + base_text[last_template:cell_start] + "".join(cell)
                  + base_text[cell_end:])
        Path(args.out).write_text(merged)
    except (Fault, OSError) as fault:
        print(f"merge_views: {fault}", file=sys.stderr)
        return 1
    print(f"merge_views: {added} arcs of {args.clock} added from {args.clock_view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Collects a level's Liberty views for chip integration, a mode's only where its timing differs, and lists the
views that a build wrote."""

import argparse
import re
import shutil
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def timing_text(path):
    # the tool's banner and dates differ from run to run
    lines = Path(path).read_text().splitlines()
    return [line for line in lines if "generated-by" not in line and not re.match(r"\s*(date|revision)\s*:", line)]


def collect(out, libs, modes, corners):
    out.mkdir(parents=True, exist_ok=True)
    views = {}
    for lib in libs:
        words = Path(lib).stem.split("_")
        level = "_".join(words[:2])
        mode = next((word for word in words[2:] if word in modes), "")
        corner = next((word for word in words[2:] if word in corners), None)
        if corner is None:
            sys.exit(f"collect_views: {lib} names no corner of {' '.join(corners)}")
        views[(mode, corner)] = Path(lib)
    if not views:
        sys.exit(f"collect_views: no Liberty for {out}")
    for old in out.glob(f"{level}_*.lib"):
        old.unlink()

    notes = []
    kept = []
    for mode in sorted({mode for mode, _ in views}, key=lambda name: (modes + [name]).index(name)):
        missing = [corner for corner in corners if (mode, corner) not in views]
        if missing:
            sys.exit(f"collect_views: {level} has no Liberty of mode {mode or 'any'} at {' '.join(missing)}")
        same = next((other for other in kept
                     if all(timing_text(views[(mode, corner)]) == timing_text(views[(other, corner)])
                            for corner in corners)), None)
        if same is not None:
            notes.append(f"mode {mode}: the same timing as mode {same}, in the files of {same}")
            continue
        kept.append(mode)
        for corner in corners:
            name = "_".join(part for part in (level, mode, corner) if part) + ".lib"
            shutil.copyfile(views[(mode, corner)], out / name)
    if kept == [""]:
        notes.append("every mode: one view a corner, written by the partition's views rule for the layout's "
                     "constraints, in which no mode is held")
    (out / "liberty.txt").write_text("".join(f"{note}\n" for note in notes))


def describe(path):
    name = path.name
    level = path.parent.name
    rest = name[len(level):]
    if name.endswith(".gds"):
        return "GDS"
    if name.endswith(".lef"):
        return "LEF abstract: pins, obstructions, supply pins"
    if name.endswith("_physical.v"):
        return "routed netlist with fill, taps, decaps and supplies"
    if name.endswith(".v"):
        return "routed netlist, logic cells only"
    if name.endswith(".spef"):
        return "parasitics of the kit's one extraction rule set, for SS, TT and FF"
    if name == "liberty.txt":
        return "; ".join(path.read_text().splitlines()) or "each mode has Liberty of its own"
    words = rest[1:].rsplit(".", 1)[0].split("_")
    if name.endswith(".lib"):
        corner = CORNER_NAMES.get(words[-1], words[-1])
        return f"Liberty, mode {words[0]}, {corner}" if len(words) == 2 else f"Liberty, {corner}"
    if name.endswith(".sdc"):
        if len(words) == 2:
            return f"constraints, mode {words[0]}, {CORNER_NAMES.get(words[1], words[1])}"
        return f"constraints, mode {words[0]}"
    return ""


def listing(folder):
    rows = []
    for level in sorted(path for path in folder.iterdir() if path.is_dir() and path.name != "runs"):
        for path in sorted(level.iterdir()):
            size = path.stat().st_size
            rows.append((str(path.relative_to(folder)), f"{size / 1e6:.1f} MB" if size >= 1e5 else f"{size / 1e3:.1f} kB",
                         describe(path)))
    width = max(len(row[0]) for row in rows)
    print(f"views in {folder}")
    for file, size, what in rows:
        print(f"  {file:<{width}}  {size:>9}  {what}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--modes", default="")
    parser.add_argument("--corners", default="")
    parser.add_argument("--list", type=Path, help="the views folder to list")
    args = parser.parse_args()
    if args.out:
        collect(args.out, args.lib, args.modes.split(), args.corners.split())
    if args.list:
        listing(args.list)


if __name__ == "__main__":
    main()

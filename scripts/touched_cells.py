#!/usr/bin/env python3
# ECO touched-cell list

import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = ("added", "removed", "resized", "moved")
FIGURES = {name: f"cells_{name}" for name in CLASSES}

# Fill, taps, decaps and antenna diodes carry no logic. The sign-off's frozen
# figures leave them out, so they are listed apart and not counted.
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"touched: {message}", flush=True)
    print("touched: FAIL", flush=True)
    sys.exit(1)


def read_components(path):
    cells = {}
    inside = False
    statement = ""
    expected = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            component = COMPONENT.match(statement.strip())
            placement = PLACEMENT.search(statement)
            if not component or not placement:
                fail(f"{path}: can't read the component {statement.strip()[:80]}")
            name, master = component.group(1), component.group(2)
            cells[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
            statement = ""
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != expected:
        fail(f"{path}: {len(cells)} components read, the section declares {expected}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells that an ECO touched, by class, against its start.")
    parser.add_argument("--start", required=True, help="DEF that the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF of the ECO revision")
    parser.add_argument("--figures", required=True, help="report.json of the sign-off's frozen check")
    parser.add_argument("--out", required=True, help="touched-cell list to write")
    args = parser.parse_args()

    # Read both layouts
    print(f"touched: reading {args.start}", flush=True)
    start = read_components(args.start)
    print(f"touched: reading {args.final}", flush=True)
    final = read_components(args.final)
    print(f"touched: {len(start)} and {len(final)} components", flush=True)

    # Sort each difference into its class
    rows = {name: [] for name in CLASSES}
    physical = []
    for name in sorted(set(start) | set(final)):
        before, after = start.get(name), final.get(name)
        if before == after:
            continue
        masters = {cell[0] for cell in (before, after) if cell}
        if all(PHYSICAL.match(master) for master in masters):
            physical.append((name, before, after))
            continue
        if before is None:
            rows["added"].append((name, after))
        elif after is None:
            rows["removed"].append((name, before))
        elif before[0] != after[0]:
            rows["resized"].append((name, after))
        else:
            rows["moved"].append((name, after))

    # Compare the totals with the sign-off's figures
    try:
        figures = json.load(open(args.figures))["figures"]
        signed = {name: int(figures[FIGURES[name]]) for name in CLASSES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"can't read the sign-off's frozen figures from {args.figures}: {error}")
    mismatched = [name for name in CLASSES if len(rows[name]) != signed[name]]

    # Write the list
    def where(cell):
        master, x, y, orientation = cell
        return f"{master} ({x / 1000:.3f}, {y / 1000:.3f}) {orientation}"

    lines = ["# class  instance  master (x, y) orientation, in um"]
    for name in CLASSES:
        for instance, cell in rows[name]:
            lines.append(f"{name} {instance} {where(cell)}")
    lines.append("# physical-only cells touched (fill, taps, decaps, antenna diodes), not counted")
    diodes = [(instance, after) for instance, before, after in physical
              if after and before is None and "diode" in after[0]]
    for instance, cell in diodes:
        lines.append(f"# added {instance} {where(cell)}")
    lines.append(f"# fill and other physical-only cells changed: {len(physical) - len(diodes)}")
    for name in CLASSES:
        lines.append(f"cells_{name} {len(rows[name])}")
    lines.append(f"cells_touched {sum(len(rows[name]) for name in CLASSES)}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Report
    for name in CLASSES:
        masters = {}
        for _, cell in rows[name]:
            masters[cell[0]] = masters.get(cell[0], 0) + 1
        mix = ", ".join(f"{count} {master.split('__')[-1]}" for master, count in sorted(masters.items()))
        print(f"touched: {name} {len(rows[name])} (sign-off {signed[name]}){': ' + mix if mix else ''}", flush=True)
    print(f"touched: {len(diodes)} antenna diodes added and {len(physical) - len(diodes)} fill cells changed, not counted",
          flush=True)
    print(f"touched: wrote {args.out}", flush=True)
    if mismatched:
        for name in mismatched:
            print(f"touched: {name} {len(rows[name])} differs from the sign-off's {signed[name]}", flush=True)
        print("touched: FAIL", flush=True)
        return 1
    print("touched: PASS, every class equals the sign-off's figure", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

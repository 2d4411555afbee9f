#!/usr/bin/env python3
# Map of the metal-only change

import argparse
import csv
import re
import sys
from pathlib import Path

LAYER_COLOURS = {"met1": "#3b6fd1", "met2": "#d13b3b", "met3": "#2f9e44", "met4": "#c77d00"}


def fail(message):
    print(f"change-map: FAIL {message}", flush=True)
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description="draws the rerouted nets and the used spares over the outline and the macros")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path, help="list of the rerouted nets")
    parser.add_argument("--spares", required=True, type=Path, help="spare list with a status column")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="macro LEF, for the macros' sizes")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # Read the macros
    macros = []
    for match in re.finditer(r"- (\S+) (sky130_sram_\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS")):
        macros.append((int(match.group(3)) / units, int(match.group(4)) / units, match.group(2)))
    sizes = {}
    for lef in args.lef:
        lef_text = lef.read_text()
        for macro in re.finditer(r"MACRO (\S+)(.*?)END\s+\1", lef_text, re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not macros:
        fail("no macros found")
    for x, y, master in macros:
        if master not in sizes:
            fail(f"no size for {master}: give its LEF")

    # Read the wires of the rerouted nets
    names = set(line.strip() for line in args.nets.read_text().splitlines() if line.strip())
    segments = []
    found = set()
    for match in re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", section(text, "NETS"), re.S):
        if match.group(1) not in names:
            continue
        found.add(match.group(1))
        for route in re.finditer(r"(?:ROUTED|NEW) (met\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+)", match.group(2)):
            layer, x1, y1, x2, y2 = route.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    if found != names:
        fail(f"{len(names - found)} rerouted nets are not in the DEF")

    # Read the used spares
    with args.spares.open() as handle:
        used = [row for row in csv.DictReader(handle) if row["status"] == "used"]

    # Draw, with y up
    scale = 1000 / die[2]
    width = die[2] * scale
    height = die[3] * scale
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}" viewBox="0 0 {width:.0f} {height + 40:.0f}">',
             '<rect width="100%" height="100%" fill="white"/>',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black" stroke-width="1"/>']
    for x, y, master in macros:
        w, h = sizes[master]
        lines.append(f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" fill="#eeeeee" stroke="#999999"/>')
    for layer, x1, y1, x2, y2 in segments:
        lines.append(f'<line x1="{x1 * scale:.1f}" y1="{height - y1 * scale:.1f}" x2="{x2 * scale:.1f}" y2="{height - y2 * scale:.1f}" '
                     f'stroke="{LAYER_COLOURS[layer]}" stroke-width="1.5"/>')
    for row in used:
        x = float(row["x_um"]) * scale
        y = height - float(row["y_um"]) * scale
        lines.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="3" fill="none" stroke="black" stroke-width="1"/>')
    legend = "  ".join(f'<tspan fill="{colour}">{layer}</tspan>' for layer, colour in LAYER_COLOURS.items())
    lines.append(f'<text x="4" y="{height + 26:.0f}" font-family="sans-serif" font-size="14">metal-only change: {len(found)} rerouted nets, '
                 f'{len(used)} spares used (circles)  {legend}</text>')
    lines.append("</svg>")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"change-map: {len(segments)} wire segments of {len(found)} nets and {len(used)} spares drawn in {args.out}", flush=True)


if __name__ == "__main__":
    main()

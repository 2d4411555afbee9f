#!/usr/bin/env python3
# Congestion and wire of two layouts

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

LAYERS = ("met1", "met2", "met3", "met4")
DIRECTIONS = {"met1": "H", "met2": "V", "met3": "H", "met4": "V"}
KINDS = ("signal", "clock", "bus")
MACROS = {
    "u_laser_delay.u_sram.u_macro": "D1",
    "u_diff_phase.u_bin_delay.u_sram.u_macro": "D2",
    "u_diff_phase.u_bin_laser_delay.u_sram.u_macro": "D3",
}
MODULES = ("u_apb_regs", "u_config_sync", "u_pulse_compressor")
COEFFICIENTS = re.compile(r"^(u_config_sync\.act_coef|u_apb_regs\.g_coef)")
PORT_GROUPS = (
    ("through-bus in", r"^thru_in"),
    ("through-bus out", r"^thru_out"),
    ("APB and reset", r"^(apb_|presetn$)"),
    ("scan", r"^(scan_|test_mode$)"),
    ("ADC", r"^adc_"),
    ("phase stream", r"^phase_"),
)
# Net names that the repair and tree steps number anew in every run
RENAMED = re.compile(r"^(net\d+|antnet\d+|clknet_|sram_pin_net_|port_logic_)")
GCELL = 6.9
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
# Parts of the global routes, with the clock gates and their copies apart
PARTS = ("coefficient words", "clock behind clock gates", "clock behind SRAM clock-pin gates", "clock tree",
         "clock gate enables", "scan enable", "SRAM pin buffers", "ports and port buffers", "through-bus", "other signal")
SRAM_GATE = re.compile(r"u_sram[._](g_port\d_\w+|u_port\d_gate)[._]")
SCAN_PORTS = ("port scan_en", "port test_mode")


def report(message):
    print(f"summary: {message}", flush=True)


def fail(message):
    report(message)
    report("FAIL")
    sys.exit(1)


def macro_label(name):
    if name in MACROS:
        return MACROS[name]
    bank = re.match(r"^u_phase_unwrap\.g_bank\\?\[(\d)\\?\]\.u_sram\.u_macro$", name)
    return f"U{bank.group(1)}" if bank else name


class Layout:
    def __init__(self, build):
        self.build = Path(build)
        self.folder = self.build / "congestion"
        for name in ("gcells.csv", "macros.csv", "nets.csv", "cells.csv", "route_nets.txt", "route.guide"):
            if not (self.folder / name).is_file():
                fail(f"{self.folder / name} is missing; run the router session scripts first")
        self.read_floorplan()
        self.read_nets()
        self.masters = {row["cell"]: row["master"] for row in csv.DictReader(open(self.folder / "cells.csv"))}
        self.routed = any(any(net["wire"]) for net in self.nets.values())

    def read_floorplan(self):
        self.macros = {}
        for row in csv.DictReader(open(self.folder / "macros.csv")):
            box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            if row["name"] == "core":
                self.core = box
            else:
                self.macros[macro_label(row["name"])] = box
        regions = {}
        text = (self.build / "2_place.def").read_text()
        for name, x1, y1, x2, y2 in re.findall(r"-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text.split("REGIONS", 1)[1].split("END REGIONS", 1)[0]):
            regions[name] = tuple(int(value) / 1000.0 for value in (x1, y1, x2, y2))
        if "thru_bus" not in regions or "compressor" not in regions:
            fail(f"{self.build / '2_place.def'} lacks the thru_bus or compressor region")
        self.corridor = regions["thru_bus"]
        self.compressor = regions["compressor"]
        self.band = (max(self.macros[label][3] for label in ("D2", "U2", "U3")),
                     min(self.macros[label][1] for label in ("D3", "U0", "U1")))

    def region(self, x, y):
        # Give a gcell that straddles a macro's edge to the place beside it
        half = GCELL / 2.0
        for label, (x1, y1, x2, y2) in self.macros.items():
            if x1 + half <= x <= x2 - half and y1 + half <= y <= y2 - half:
                return "over the macros"
        west, east = self.corridor[0] - half, self.corridor[2] + half
        south, north = self.band
        if west <= x <= east:
            if y < south:
                return "entry corridor, U2 to U3"
            if y > north:
                return "exit corridor, U0 to U1"
            return "corridor in the middle band"
        x1, y1, x2, y2 = self.compressor
        if x1 <= x <= x2 and y1 <= y <= y2:
            return "compressor region"
        if south <= y <= north:
            if west - 50.0 <= x < west or east < x <= east + 50.0:
                return "50 um either side of the corridor, middle band"
            if x < west:
                return "middle band west of the corridor"
            return "middle band east of the corridor"
        if y < south and self.macros["D2"][2] < x < self.macros["U2"][0]:
            return "pin channel, D2 to U2"
        if y > north and self.macros["D3"][2] < x < self.macros["U0"][0]:
            return "pin channel, D3 to U0"
        if x > east:
            return "rows east of U1 and U3"
        return "elsewhere"

    def read_nets(self):
        self.nets = {}
        for row in csv.DictReader(open(self.folder / "nets.csv")):
            row["box"] = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            row["wire"] = (0.0,) * 4
            self.nets[row["net"]] = row
        for line in open(self.folder / "route_nets.txt"):
            fields = line.split()
            if fields and fields[0] == "drt:" and fields[1] in self.nets:
                self.nets[fields[1]]["wire"] = tuple(float(value) for value in fields[6:10])

    def crosses(self, net):
        x1, _, x2, _ = net["box"]
        return x1 < self.corridor[0] and x2 > self.corridor[2]

    def part(self, name):
        net = self.nets.get(name)
        if net is None:
            return "other signal"
        origin = net["origin"]
        if net["kind"] == "clock":
            if "dlclkp" in self.masters.get(origin, ""):
                return "clock behind SRAM clock-pin gates" if SRAM_GATE.search(origin) else "clock behind clock gates"
            return "clock tree"
        if int(net.get("gates") or 0) > 0:
            return "clock gate enables"
        if origin in SCAN_PORTS:
            return "scan enable"
        if name.startswith("sram_pin_net_"):
            return "SRAM pin buffers"
        if COEFFICIENTS.match(origin):
            return "coefficient words"
        if net["port"]:
            return "ports and port buffers"
        return "through-bus" if net["kind"] == "bus" else "other signal"

    def read_guides(self):
        # Keep each guide that runs along its layer over two gcells or more
        self.runs = collections.defaultdict(set)
        for net, layer, box in read_guide_boxes(self):
            x1, y1, x2, y2 = (round(value / GCELL) for value in box)
            if (x2 - x1 if DIRECTIONS[layer] == "H" else y2 - y1) < 2:
                continue
            for i in range(x1, x2):
                for j in range(y1, y2):
                    self.runs[layer, i, j].add(net)


def read_guide_boxes(layout):
    net = None
    for line in open(layout.folder / "route.guide"):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in LAYERS:
            yield net, fields[4], tuple(int(value) / 1000.0 for value in fields[:4])


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def half_perimeter(box):
    return box[2] - box[0] + box[3] - box[1]


def millimetres(value):
    return f"{value / 1000.0:,.1f}"


def read_gcells(layout):
    return {(row["layer"], int(row["x"]), int(row["y"])): row for row in csv.DictReader(open(layout.folder / "gcells.csv"))}


def parts_on_overflow(layouts, derivative):
    # Count the nets along each overflowing gcell of the derivative, and the base's on the same gcells
    gcells = {name: read_gcells(layout) for name, layout in layouts.items()}
    for layout in layouts.values():
        layout.read_guides()
    table = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for key, row in gcells[derivative].items():
        if float(row["usage"]) <= float(row["capacity"]):
            continue
        region = layouts[derivative].region(float(row["x_um"]) + GCELL / 2.0, float(row["y_um"]) + GCELL / 2.0)
        for name, layout in layouts.items():
            same = gcells[name][key]
            counts = table[region, key[0]][name]
            counts["gcells"] += 1
            counts["capacity"] += float(same["capacity"])
            counts["usage"] += float(same["usage"])
            for net in layout.runs[key]:
                counts[layout.part(net)] += 1
    return table


def overflow_by_region(layout):
    table = collections.defaultdict(lambda: collections.Counter())
    for row in csv.DictReader(open(layout.folder / "gcells.csv")):
        over = float(row["usage"]) - float(row["capacity"])
        if over <= 0:
            continue
        x = float(row["x_um"]) + GCELL / 2.0
        y = float(row["y_um"]) + GCELL / 2.0
        region = layout.region(x, y)
        table[region][row["layer"]] += over
        table[region]["edges"] += 1
    return table


def print_overflow(name, table):
    report(f"{name}: overflow in tracks by region and layer (edges)")
    total = collections.Counter()
    for region, counts in sorted(table.items(), key=lambda item: -sum(item[1][layer] for layer in LAYERS)):
        cells = "  ".join(f"{layer} {DIRECTIONS[layer]} {counts[layer]:5.0f}" for layer in LAYERS)
        report(f"  {region:48s} {cells}  all {sum(counts[layer] for layer in LAYERS):5.0f} ({counts['edges']})")
        total.update(counts)
    cells = "  ".join(f"{layer} {DIRECTIONS[layer]} {total[layer]:5.0f}" for layer in LAYERS)
    report(f"  {'all':48s} {cells}  all {sum(total[layer] for layer in LAYERS):5.0f} ({total['edges']})")
    return total


def corridor_cut(layout):
    # Take the row of gcells across the entry corridor at the south row's half height
    height = layout.band[0] / 2.0
    west, east = layout.corridor[0], layout.corridor[2]
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    for row in csv.DictReader(open(layout.folder / "gcells.csv")):
        if row["layer"] not in ("met2", "met4"):
            continue
        x = float(row["x_um"]) + GCELL / 2.0
        y = float(row["y_um"])
        if west <= x <= east and y <= height < y + GCELL:
            sums[row["layer"]][0] += float(row["capacity"])
            sums[row["layer"]][1] += float(row["usage"])
    crossing = collections.Counter()
    net = None
    for line in open(layout.folder / "route.guide"):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            layers = set()
        elif len(fields) == 5 and fields[4] in ("met2", "met4"):
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            if x1 < east and x2 > west and y1 < height < y2 and fields[4] not in layers:
                layers.add(fields[4])
                crossing[fields[4]] += 1
    return height, sums, crossing


def wire_by_kind(layout):
    wire = {kind: [0.0] * 4 for kind in KINDS}
    counts = collections.Counter()
    spans = collections.Counter()
    for net in layout.nets.values():
        counts[net["kind"]] += 1
        spans[net["kind"]] += half_perimeter(net["box"])
        for index in range(4):
            wire[net["kind"]][index] += net["wire"][index]
    return wire, counts, spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="build folder of the base layout")
    parser.add_argument("derivative", help="build folder of the derivative layout")
    parser.add_argument("--name", default="compact", help="derivative's name in the report")
    parser.add_argument("--grown", type=int, default=10, help="nets of most growth to list")
    args = parser.parse_args()

    derivative = args.name
    layouts = {"base": Layout(args.base), derivative: Layout(args.derivative)}
    for name, layout in layouts.items():
        report(f"{name}: {layout.folder}, corridor {layout.corridor[0]:.2f} to {layout.corridor[2]:.2f} um, "
               f"middle band {layout.band[0]:.2f} to {layout.band[1]:.2f} um")

    # Count the overflow by region
    totals = {}
    for name, layout in layouts.items():
        totals[name] = print_overflow(name, overflow_by_region(layout))
    if sum(totals[derivative][layer] for layer in LAYERS) <= 0:
        fail(f"the {derivative}'s gcells show no overflow, so the file is not the router's")

    # Sort the nets along the derivative's overflowing gcells into parts
    table = parts_on_overflow(layouts, derivative)
    report(f"nets along the {derivative}'s overflowing gcells by part, and the base's on the same gcells")
    for region, layer in sorted(table, key=lambda key: (-table[key][derivative]["gcells"], key)):
        for name in layouts:
            counts = table[region, layer][name]
            cells = ", ".join(f"{part} {counts[part]}" for part in PARTS if counts[part])
            report(f"  {region:48s} {layer} {name:9s} {counts['gcells']:3d} gcells, usage {counts['usage']:.0f} "
                   f"of {counts['capacity']:.0f}; {cells}")
    for name in layouts:
        counts = collections.Counter()
        for key in table:
            counts.update(table[key][name])
        cells = ", ".join(f"{part} {counts[part]}" for part in PARTS if counts[part])
        report(f"  {'all':48s}      {name:9s} {counts['gcells']:3d} gcells, usage {counts['usage']:.0f} "
               f"of {counts['capacity']:.0f}; {cells}")

    # Count the vertical routes across the compressor region's south edge
    report("nets on met2 and met4 across the compressor region's south edge, coefficient words / others, by 60 um column")
    for name, layout in layouts.items():
        columns = collections.defaultdict(collections.Counter)
        seen = set()
        x1, south, x2, _ = layout.compressor
        for net, layer, box in read_guide_boxes(layout):
            column = int((box[0] - x1) // 60.0)
            if layer in ("met2", "met4") and box[1] < south < box[3] and x1 <= box[0] < x2 and (net, layer, column) not in seen:
                seen.add((net, layer, column))
                columns[column][layout.part(net) == "coefficient words"] += 1
        cells = " ".join(f"{x1 + 60.0 * column:.0f}:{columns[column][True]}/{columns[column][False]}" for column in sorted(columns))
        report(f"  {name}: {sum(each[True] for each in columns.values())} / {sum(each[False] for each in columns.values())}; {cells}")

    # Name the nets on the crowded edges around the corridor in the middle band
    for name, layout in layouts.items():
        classes = collections.Counter()
        text = (layout.folder / "congestion.rpt").read_text()
        for direction, sources, x, y in re.findall(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n.*\n\tbbox = \(([\d.]+), ([\d.]+)\)", text):
            region = layout.region(float(x) + GCELL / 2.0, float(y) + GCELL / 2.0)
            if direction != "Horizontal" or region not in ("corridor in the middle band", "50 um either side of the corridor, middle band"):
                continue
            for source in sources.split():
                net = layout.nets.get(source.split(":", 1)[1])
                if net is None:
                    classes["unknown"] += 1
                elif COEFFICIENTS.match(net["origin"]):
                    classes["coefficient words"] += 1
                else:
                    classes[net["kind"]] += 1
        total = sum(classes.values())
        shares = ", ".join(f"{kind} {count / total:.0%}" for kind, count in classes.most_common()) if total else "none"
        report(f"{name}: nets on the overflowing horizontal edges in and beside the corridor, middle band: {total} ({shares})")

    # Measure the entry corridor across
    for name, layout in layouts.items():
        height, sums, crossing = corridor_cut(layout)
        cells = ", ".join(f"{layer} {sums[layer][1]:.0f} of {sums[layer][0]:.0f} tracks, {crossing[layer]} nets"
                          for layer in ("met2", "met4"))
        report(f"{name}: entry corridor at y {height:.0f} um: {cells}")

    # Find the through-bus entry buffers
    for name, layout in layouts.items():
        inputs = [net for net in layout.nets.values() if net["port"].startswith("thru_in") and net["net"] == net["port"]]
        above = [net for net in inputs if net["box"][3] > layout.band[0]]
        mean = sum(net["box"][3] for net in inputs) / max(len(inputs), 1)
        wire = f", {millimetres(sum(sum(net['wire']) for net in inputs))} mm to the buffers" if layout.routed else ""
        report(f"{name}: {len(above)} of {len(inputs)} through-bus inputs reach their port buffer above the south row "
               f"(mean y {mean:.0f} um){wire}")

    # Place the register files against the corridor
    for name, layout in layouts.items():
        counts = {module: collections.Counter() for module in MODULES}
        used = collections.Counter()
        rows = list(csv.DictReader(open(layout.folder / "cells.csv")))
        for row in rows:
            x = float(row["x"])
            side = "west" if x < layout.corridor[0] else ("east" if x > layout.corridor[2] else "in")
            module = row["cell"].split(".", 1)[0]
            if module in counts:
                counts[module][side] += 1
                counts[module]["area"] += float(row["width"]) * float(row["height"])
            if not PHYSICAL.search(row["master"]) and float(row["width"]) < 100.0:
                middle = (float(row["x"]) + float(row["width"]) / 2.0, float(row["y"]) + float(row["height"]) / 2.0)
                if layout.band[0] < middle[1] < layout.band[1] and not inside(middle, layout.compressor):
                    used[side] += float(row["width"]) * float(row["height"])
        spread = []
        for prefix in ("u_config_sync.act_coef", "u_apb_regs.g_coef"):
            xs = sorted(float(row["x"]) for row in rows if row["cell"].startswith(prefix) and "df" in row["master"])
            if xs:
                spread.append(f"{prefix} {len(xs)} flops, x median {xs[len(xs) // 2]:.0f} um, "
                              f"10% {xs[len(xs) // 10]:.0f}, 90% {xs[len(xs) * 9 // 10]:.0f}")
        report(f"{name}: coefficient flops: {'; '.join(spread)}")
        cells = "; ".join(f"{module} {counts[module]['west']} west, {counts[module]['in']} in, {counts[module]['east']} east "
                          f"({counts[module]['area']:,.0f} um2)" for module in MODULES)
        report(f"{name}: cells by side of the corridor: {cells}")
        west = (layout.core[0], layout.band[0], layout.corridor[0], layout.band[1])
        east = (layout.corridor[2], layout.band[0], layout.core[2], layout.band[1])
        for side, box in (("west", west), ("east", east)):
            free = area(box) - sum(overlap(box, macro) for macro in layout.macros.values()) - overlap(box, layout.compressor)
            report(f"{name}: middle band {side} of the corridor, outside the compressor region: "
                   f"{used[side]:,.0f} um2 of cells on {free:,.0f} um2, {used[side] / free:.1%}")

    # Leave out the wire where a layout is not routed
    unrouted = [name for name, layout in layouts.items() if not layout.routed]
    if unrouted:
        report(f"{', '.join(unrouted)}: no routed wire in the database read, so the wire figures are left out")
        report("done")
        return

    # Compare the wire by kind and layer
    measured = {name: wire_by_kind(layout) for name, layout in layouts.items()}
    report(f"wire in mm by kind and layer, base against {derivative}")
    for kind in KINDS + ("all",):
        for index, layer in enumerate(LAYERS + ("all",)):
            values = []
            for name in layouts:
                wire = measured[name][0]
                kinds = KINDS if kind == "all" else (kind,)
                if layer == "all":
                    values.append(sum(sum(wire[each]) for each in kinds))
                else:
                    values.append(sum(wire[each][index] for each in kinds))
            change = (values[1] - values[0]) / values[0] * 100.0 if values[0] else 0.0
            report(f"  {kind:6s} {layer:4s} {millimetres(values[0]):>9s} {millimetres(values[1]):>9s} "
                   f"{millimetres(values[1] - values[0]):>8s} {change:+6.1f}%")
    for name in layouts:
        wire, counts, spans = measured[name]
        ratios = ", ".join(f"{kind} {counts[kind]} nets, {millimetres(spans[kind])} mm of boxes, {sum(wire[kind]) / spans[kind]:.3f}"
                           for kind in KINDS)
        report(f"{name}: wire over pin box half-perimeter: {ratios}")

    # Measure the signal nets that cross the corridor
    for name, layout in layouts.items():
        crossing = [net for net in layout.nets.values() if net["kind"] == "signal" and layout.crosses(net)]
        words = [net for net in crossing if COEFFICIENTS.match(net["origin"])]
        layers = ", ".join(f"{layer} {millimetres(sum(net['wire'][index] for net in crossing))}"
                           for index, layer in enumerate(LAYERS))
        report(f"{name}: {len(crossing)} signal nets cross the corridor, {millimetres(sum(sum(net['wire']) for net in crossing))} mm "
               f"({layers}); {len(words)} of them carry coefficient words, {millimetres(sum(sum(net['wire']) for net in words))} mm")

    # Measure every net that carries the coefficient words
    report("wire in mm of the nets from the coefficient registers, through their repeaters")
    for name, layout in layouts.items():
        words = [net for net in layout.nets.values() if net["kind"] == "signal" and COEFFICIENTS.match(net["origin"])]
        layers = ", ".join(f"{layer} {millimetres(sum(net['wire'][index] for net in words))}" for index, layer in enumerate(LAYERS))
        report(f"  {name}: {len(words)} nets, {millimetres(sum(sum(net['wire']) for net in words))} mm ({layers})")

    # Split the wire into its parts
    parts = {}
    for name, layout in layouts.items():
        parts[name] = collections.Counter()
        for net in layout.nets.values():
            if net["kind"] != "signal":
                part = net["kind"]
            elif COEFFICIENTS.match(net["origin"]):
                part = "coefficient words"
            elif layout.crosses(net):
                part = "other signal nets across the corridor"
            else:
                part = "other signal nets"
            parts[name][part] += sum(net["wire"])
    report(f"wire in mm by part, base against {derivative}")
    for part in ("coefficient words", "other signal nets across the corridor", "other signal nets", "clock", "bus"):
        report(f"  {part:40s} {millimetres(parts['base'][part]):>9s} {millimetres(parts[derivative][part]):>9s} "
               f"{millimetres(parts[derivative][part] - parts['base'][part]):>8s}")

    # Compare the wire of the port nets
    report(f"wire in mm of the nets at each port group and its buffers, base against {derivative}")
    for group, pattern in PORT_GROUPS:
        values = []
        for layout in layouts.values():
            values.append(sum(sum(net["wire"]) for net in layout.nets.values() if net["port"] and re.match(pattern, net["port"])))
        report(f"  {group:16s} {millimetres(values[0]):>7s} {millimetres(values[1]):>7s} {millimetres(values[1] - values[0]):>7s}")

    # List the nets that grew most
    base, other = layouts["base"].nets, layouts[derivative].nets
    growth = []
    for name, net in base.items():
        if name in other and not RENAMED.match(name):
            growth.append((sum(other[name]["wire"]) - sum(net["wire"]), name))
    growth.sort(reverse=True)
    report(f"nets of most growth, of {len(growth)} that keep their names")
    for _, name in growth[:args.grown]:
        box = other[name]["box"]
        report(f"  {name:40s} {sum(base[name]['wire']):7.1f} to {sum(other[name]['wire']):7.1f} um, "
               f"pins from ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um")
    report("done")


if __name__ == "__main__":
    main()

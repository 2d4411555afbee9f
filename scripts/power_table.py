#!/usr/bin/env python3
# Power by unit and group

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"__(s?dfr|s?dfx|s?dfs|s?dfb|sdfrtn|dfrtn|dlx|dlr|edf|sedf)")
CLOCK = re.compile(r"__(clkbuf|clkinv|clkdlybuf)")
GATE = re.compile(r"__s?dlclkp")
MACRO = re.compile(r"^sky130_sram_")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")


def unit_of(name):
    top = name.split(".", 1)[0]
    if top.startswith("u_"):
        return top
    if top.startswith("spare_"):
        return "spare cells"
    if top.startswith(("clkbuf_", "clkload", "cts_")):
        return "clock tree"
    if top.startswith(("ANTENNA", "FILLER", "TAP", "PHY", "decap", "fill")):
        return "physical cells"
    if top.startswith(("hold", "rebuffer", "split", "wire", "input", "output", "max_cap", "max_length", "load_slew", "place", "repair")):
        return "repair and port buffers"
    return "top level"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def units_from_netlist(netlist):
    """Give each cell outside a unit's name the unit of the cells it drives, else of its input nets."""
    text = netlist.read_text()
    outputs, inputs, loads = {}, {}, defaultdict(list)
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\").strip()
        outs, ins = [], []
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            (outs if pin in OUTPUT_PINS else ins).append(net)
        outputs[name], inputs[name] = outs, ins
        for net in ins:
            loads[net].append(name)
    # Repair and port buffers join the unit they feed too
    known = {name: unit_of(name) for name in outputs}
    known = {name: ("top level" if unit == "repair and port buffers" else unit) for name, unit in known.items()}
    for _ in range(100):
        changed = 0
        for name, unit in known.items():
            if unit != "top level":
                continue
            votes = defaultdict(int)
            for net in outputs[name]:
                for load in loads[net]:
                    if known.get(load, "top level") != "top level":
                        votes[known[load]] += 1
            if not votes:
                for net in inputs[name]:
                    if net.startswith("u_"):
                        votes[net.split(".", 1)[0]] += 1
            if votes:
                known[name] = max(sorted(votes), key=votes.get)
                changed += 1
        if not changed:
            break
    return known


def group_of(cell, name):
    if MACRO.match(cell):
        return "SRAMs"
    if GATE.search(cell) or (CLOCK.search(cell) and name.split(".")[-1].startswith(("clkbuf_", "clkload", "cts_"))):
        return "clock network"
    if SEQUENTIAL.search(cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off power run's instance table by unit and group")
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder holding power/instances.tsv and report.json")
    parser.add_argument("--macro-mw", type=float, default=6.0, help="power that the limits add to each SRAM, mW")
    parser.add_argument("--netlist", type=Path, help="final netlist, to give the logic between registers its unit")
    parser.add_argument("--out", type=Path, help="CSV of the table")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    for path in (table, report):
        if not path.is_file():
            print(f"power-table: FAIL {path} is missing")
            return 1
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        print(f"power-table: FAIL {report} has no power_mw")
        return 1

    # Sum each instance into its unit and group
    owners = units_from_netlist(args.netlist) if args.netlist else {}
    units = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    groups = defaultdict(float)
    macros = {}
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            name, cell = row["instance"], row["cell"]
            watts = float(row["total_w"])
            unit = owners.get(name) or unit_of(name)
            group = group_of(cell, name)
            if group == "registers" and not PHYSICAL.search(cell):
                flops[unit] += 1
            milliwatts = watts * 1e3
            if group == "SRAMs":
                milliwatts += args.macro_mw
                macros[name] = (cell, watts * 1e3)
            units[unit][group] += milliwatts
            groups[group] += milliwatts

    total = sum(groups.values())
    print(f"power-table: {table}, {total:.2f} mW against the run's power_mw {figures['power_mw']:.2f}")
    if abs(total - figures["power_mw"]) > 0.05:
        print("power-table: FAIL the instances do not add up to the run's power")
        return 1

    # Report by group
    for group in ("clock network", "registers", "combinational", "SRAMs"):
        print(f"power-table: group {group:<16} {groups[group]:8.2f} mW")
    for name, (cell, liberty) in sorted(macros.items()):
        print(f"power-table: sram {name:<48} {liberty:6.3f} mW from its view, {liberty / 2:6.3f} a port, plus {args.macro_mw} mW")

    # Report by unit
    lines = []
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        parts = units[unit]
        row = [unit, flops[unit]] + [round(parts[g], 3) for g in ("clock network", "registers", "combinational", "SRAMs")] + [round(sum(parts.values()), 3)]
        lines.append(row)
        print(f"power-table: unit {unit:<26} {flops[unit]:6d} flops {sum(parts.values()):8.2f} mW")
    if args.out:
        with args.out.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "flops", "clock_mw", "registers_mw", "combinational_mw", "srams_mw", "total_mw"])
            writer.writerows(lines)
    print("power-table: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

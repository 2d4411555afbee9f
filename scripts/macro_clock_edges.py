#!/usr/bin/env python3
# Macro clock edges on the workload

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = "scripts/macro_clock_edges.sv"
SECTION = "Macro clock edges on the workload"
PINS = 16
COLUMNS = ("Macro", "Instance", "Pin", "Clock", "Rising edges")
CLOCKS = ("free", "gated", "tied")

COUNTER = re.compile(r"^edges: (\S+)\.u_clock_counter clk0 edges (\d+) selected (\d+) reset (\d+) "
                     r"clk1 edges (\d+) selected (\d+) reset (\d+)$")
WINDOW = re.compile(r"^edges: window cycles (\d+)$")


def fail(message):
    print(f"edges: FAIL: {message}", flush=True)
    sys.exit(1)


# Expected figures
def read_table(spec):
    lines = spec.read_text().splitlines()
    starts = [i for i, line in enumerate(lines[:-1])
              if line.strip() == SECTION and re.fullmatch(r"([~^=\-'\"*+#])\1+", lines[i + 1].strip())]
    if len(starts) != 1:
        fail(f"{spec} has {len(starts)} sections titled '{SECTION}', not one")
    start = starts[0] + 2

    # Stop at the next heading of any level
    end = len(lines)
    for i in range(start, len(lines) - 1):
        if lines[i].strip() and re.fullmatch(r"([~^=\-'\"*+#])\1+", lines[i + 1].strip()) \
                and len(lines[i + 1].strip()) >= len(lines[i].strip()):
            end = i
            break

    # Take the list table whose header matches
    rows = None
    i = start
    while i < end:
        if lines[i].strip() == ".. list-table::":
            table = []
            i += 1
            while i < end and (not lines[i].strip() or lines[i].startswith(" ")):
                item = re.match(r"^\s+\* - (.*)$", lines[i])
                cell = re.match(r"^\s+- (.*)$", lines[i])
                if item:
                    table.append([item.group(1).strip()])
                elif cell and table:
                    table[-1].append(cell.group(1).strip())
                i += 1
            if table and tuple(table[0]) == COLUMNS:
                rows = table[1:]
                break
            continue
        i += 1
    if rows is None:
        fail(f"{spec}: section '{SECTION}' holds no table with the columns {', '.join(COLUMNS)}")

    pins = []
    for row in rows:
        if len(row) != len(COLUMNS):
            fail(f"{spec}: table row {row} has {len(row)} cells, not {len(COLUMNS)}")
        macro, instance, pin, clock, figure = (cell.replace("``", "") for cell in row)
        if pin not in ("clk0", "clk1") or clock not in CLOCKS:
            fail(f"{spec}: table row {row}: pin must be clk0 or clk1 and clock one of {', '.join(CLOCKS)}")
        if figure == "every cycle":
            expected = None
        elif re.fullmatch(r"\d{1,3}(,\d{3})*", figure):
            expected = int(figure.replace(",", ""))
        else:
            fail(f"{spec}: table row {row}: rising edges must be a number or 'every cycle'")
        if (clock == "free") != (expected is None):
            fail(f"{spec}: table row {row}: only a free clock sees every cycle")
        pins.append({"macro": macro, "instance": instance, "pin": pin, "clock": clock, "expected": expected})
    names = {(pin["instance"], pin["pin"]) for pin in pins}
    if len(pins) != PINS or len(names) != PINS:
        fail(f"{spec}: the table lists {len(names)} distinct pins, not {PINS}")
    return pins


# Failing cases: substitutions on named instances of a copy of the RTL
def read_rule(path):
    steps = []
    expected = set()
    current = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in ("file", "instance") and len(words) == 2:
            current[words[0]] = words[1]
        elif words[0] == "connect" and len(words) == 3 and {"file", "instance"} <= current.keys():
            steps.append((current["file"], current["instance"], words[1], words[2]))
        elif words[0] == "expect" and len(words) == 3:
            expected.add((words[1], words[2]))
        else:
            fail(f"rule {path} line {number}: expected 'file F', 'instance I', 'connect PORT VALUE' or 'expect MACRO PIN'")
    if not steps or not expected:
        fail(f"rule {path} needs at least one connect and one expect line")
    return steps, expected


def closing(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return -1


def connect(path, instance, port, value):
    text = path.read_text()
    found = [match for match in re.finditer(r"(?<![\w.$])" + re.escape(instance) + r"\s*\(", text)
             if re.search(r"(\w|\))\s*$", text[:match.start()])]
    if len(found) != 1:
        fail(f"rule: {path.name} has {len(found)} instances named {instance}, not one")
    opening = found[0].end() - 1
    body_end = closing(text, opening)
    body = text[opening:body_end + 1]
    pins = list(re.finditer(r"\.\s*" + re.escape(port) + r"\s*\(", body))
    if len(pins) != 1:
        fail(f"rule: {instance} in {path.name} has {len(pins)} connections of {port}, not one")
    pin_open = pins[0].end() - 1
    pin_close = closing(body, pin_open)
    old = body[pin_open + 1:pin_close].strip()
    body = body[:pin_open + 1] + value + body[pin_close:]
    path.write_text(text[:opening] + body + text[body_end + 1:])
    return old


def simulator_command(bench_top):
    command = os.environ.get("SIM_COMMAND")
    if not command:
        probe = ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                 "--eval", f"sim-command: ; @echo $(call SIM,{bench_top},)", "sim-command"]
        result = subprocess.run(probe, cwd=ROOT, capture_output=True, text=True)
        command = result.stdout.strip()
        if result.returncode != 0 or not command:
            fail("cannot read the simulator command from tools/tools.mk")
    words = shlex.split(command)
    if shutil.which(words[0]) is None:
        fail(f"simulator {words[0]} not found on the path")
    return words


def main():
    parser = argparse.ArgumentParser(description="Count the rising edges at every macro clock pin over the workload run.")
    parser.add_argument("--design", default="lowpower/design.json")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("--netlist", help="netlist to simulate in place of the design's RTL")
    parser.add_argument("--cells", action="append", default=[], help="cell model for a netlist, repeated")
    parser.add_argument("--case", help="rule applied to a copy of the RTL; the check must then fail on its pins alone")
    parser.add_argument("--out", default="build/polaris_das_lowpower/edges/rtl")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the expected figures
    spec = Path(args.spec)
    if not spec.is_file():
        fail(f"{spec} is missing")
    pins = read_table(spec)
    print(f"edges: {len(pins)} pins from '{SECTION}' in {spec}", flush=True)

    # Collect the sources
    design = json.loads(Path(args.design).read_text())
    bench_top = design["bench"]["top"]
    bench = design["bench"]["files"]
    period = design["clocks"][0]["period_ns"]
    workload = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=workload"]
    if len(workload) != 1:
        fail(f"{args.design} has {len(workload)} workload runs, not one")
    macro_models = sorted(str(path) for path in Path("tb/macros").glob("*.v"))
    if len(macro_models) != 2:
        fail("tb/macros must hold the two SRAM models")
    defines = []
    if args.netlist:
        if args.case:
            fail("a case applies to the RTL, not to a netlist")
        if not args.cells:
            fail("a netlist needs the kit's cell models (--cells)")
        design_files = args.cells + macro_models + [args.netlist]
        defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
        label = args.netlist
    else:
        design_files = design["files"] + sorted(str(path) for path in Path("tb/cells").glob("*.v")) + macro_models
        label = f"the RTL of {args.design}"
    for path in design_files + bench + [MONITOR]:
        if not Path(path).is_file():
            fail(f"{path} is missing" + (" (make lowpower-rtl writes the RTL copy)" if path in design["files"] else ""))
    simulator = simulator_command(bench_top)

    # Apply the case to a copy of the RTL
    case_pins = set()
    if args.case:
        steps, case_pins = read_rule(Path(args.case))
        copy = out / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        copies = {}
        for path in design["files"]:
            copies[Path(path).name] = copy / Path(path).name
            shutil.copy(path, copies[Path(path).name])
        for file, instance, port, value in steps:
            if file not in copies:
                fail(f"rule: {file} is not among the RTL files of {args.design}")
            old = connect(copies[file], instance, port, value)
            print(f"edges: case {args.case}: {file}, {instance}.{port} connected to {value} in place of {old}", flush=True)
        design_files = [str(copies[Path(path).name]) for path in design["files"]] + design_files[len(design["files"]):]
        label = f"a copy of the RTL with {args.case}"

    # Simulate the workload
    command = simulator + defines + design_files + bench + [MONITOR] + shlex.split(workload[0]) + [f"+period_ns={period}"]
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log_path = out / "sim.log"
    print(f"edges: simulating the workload on {label}, log in {log_path}", flush=True)
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = log_path.read_text().splitlines()
    print(f"edges: simulator exit {status} after {time.monotonic() - started:.1f} s", flush=True)
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"the workload run did not pass, see {log_path}")

    # Gather the counts
    window = [int(match.group(1)) for match in map(WINDOW.match, lines) if match]
    if len(window) != 1 or window[0] == 0:
        fail(f"the monitor reported no window, see {log_path}")
    cycles = window[0]
    print(f"edges: {cycles} cycles of clk from the third edge after rst_n to the end of the run", flush=True)
    counts = {}
    for match in filter(None, map(COUNTER.match, lines)):
        instance = match.group(1).replace("\\", "").split(".", 2)[2]
        counts[(instance, "clk0")] = tuple(int(match.group(group)) for group in (2, 3, 4))
        counts[(instance, "clk1")] = tuple(int(match.group(group)) for group in (5, 6, 7))
    listed = {(pin["instance"], pin["pin"]) for pin in pins}
    for instance, pin in sorted(set(counts) - listed):
        fail(f"macro {instance} is not in the table")

    # Judge every pin
    failed = []
    for pin in pins:
        name = f"{pin['macro']} {pin['pin']}"
        key = (pin["instance"], pin["pin"])
        if key not in counts:
            print(f"edges: FAIL  {name:8} {pin['clock']:5}  no macro {pin['instance']} in the run", flush=True)
            failed.append(name)
            continue
        edges, selected, reset_edges = counts[key]
        expected = cycles if pin["expected"] is None else pin["expected"]
        good = edges == expected
        note = ""
        if pin["clock"] == "gated" and selected != expected:
            good = False
            note = ", selected cycles differ from the table"
        if pin["clock"] == "tied" and selected != 0:
            good = False
            note = ", a tied port is selected"
        if pin["clock"] == "tied" and reset_edges == 0:
            good = False
            note += ", no edge in reset"
        verdict = "PASS" if good else "FAIL"
        print(f"edges: {verdict}  {name:8} {pin['clock']:5}  edges {edges:6}  selected {selected:6}  "
              f"expected {expected:6}  in reset {reset_edges:3}{note}", flush=True)
        if not good:
            failed.append(name)

    # Tell a case's failures from the design's
    if args.case:
        wanted = sorted(f"{macro} {pin}" for macro, pin in case_pins)
        if failed and sorted(failed) == wanted:
            print(f"edges: case: every failure comes from the case ({', '.join(wanted)})", flush=True)
        else:
            print(f"edges: case: the failures ({', '.join(failed) or 'none'}) are not the case's ({', '.join(wanted)})",
                  flush=True)
    if failed:
        print(f"edges: FAIL, {len(failed)} of {len(pins)} pins: {', '.join(failed)}", flush=True)
        return 1
    print(f"edges: PASS, {len(pins)} pins", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

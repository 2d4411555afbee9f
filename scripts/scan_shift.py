#!/usr/bin/env python3
# Scan shift simulation of the placed netlist

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
BENCH_TOP = "scan_shift_tb"
BENCH = "tb/scan_shift_tb.sv"

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w+$")
SPARE = re.compile(r"^spare_c\d+_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")


def fail(message):
    print(f"scan-shift: FAIL: {message}", flush=True)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.parse()

    # Read instances and assigns, one statement at a time
    def parse(self):
        offset = 0
        current = None
        for line in self.text.splitlines(keepends=True):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1).startswith("sky130_"):
                    current = [match.group(1), match.group(2).strip(), offset, [line]]
                else:
                    assign = ASSIGN.match(line)
                    if assign:
                        self.alias[assign.group(1)] = assign.group(2)
            else:
                current[3].append(line)
            if current is not None and line.rstrip().endswith(");"):
                cell, name, start, lines = current
                body = "".join(lines)
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                self.cells[name] = (cell, pins, start, start + len(body))
                self.index(name, cell, pins)
                current = None
            offset += len(line)

    def index(self, name, cell, pins):
        if SCAN_FLOP.match(cell):
            self.driver[pins.get("Q")] = name
        elif BUFFER.match(cell):
            self.driver[pins.get("X")] = name
        elif INVERTER.match(cell):
            self.driver[pins.get("Y")] = name

    # Walk a chain back from its output to its input
    def chain(self, number):
        start = f"scan_in[{number}]"
        net = f"scan_out[{number}]"
        if net not in self.alias and net not in self.driver:
            fail(f"chain {number}: nothing drives {net}")
        net = self.alias.get(net, net)
        flops = []
        inversions = 0
        steps = 0
        while net != start:
            name = self.driver.get(net)
            if name is None:
                fail(f"chain {number}: net {net} after {len(flops)} flops is driven by no scan flop, buffer or inverter")
            cell, pins, _, _ = self.cells[name]
            if SCAN_FLOP.match(cell):
                flops.append(name)
                net = pins.get("SCD", "")
            else:
                inversions += bool(INVERTER.match(cell))
                net = pins.get("A", "")
            net = self.alias.get(net, net)
            steps += 1
            if steps > len(self.cells):
                fail(f"chain {number} runs in a loop")
        # The bench expects every chain to return its pattern uninverted.
        if inversions % 2:
            fail(f"chain {number} inverts its data through {inversions} inverters")
        flops.reverse()
        return flops

    # Copy the netlist with one flop left out of a chain
    def skip_flop(self, chain, flops, position, path):
        if not 1 <= position < len(flops):
            fail(f"rule: chain {chain} has no flop {position} with a successor")
        skipped = flops[position - 1]
        following = flops[position]
        skipped_input = self.cells[skipped][1]["SCD"]
        cell, pins, start, end = self.cells[following]
        body = self.text[start:end]
        link = re.compile(r"\.SCD\(\s*" + re.escape(pins["SCD"]) + r"\s*\)")
        body, count = link.subn(lambda _: f".SCD({skipped_input} )", body)
        if count != 1:
            fail(f"rule: cannot find the scan input of {following}")
        path.write_text(self.text[:start] + body + self.text[end:])
        return skipped, following


def read_rule(path):
    for line in path.read_text().splitlines():
        line = line.split("#")[0].split()
        if len(line) == 4 and line[0] == "chain" and line[2] == "skip":
            return int(line[1]), int(line[3])
    fail(f"rule: {path} holds no line 'chain N skip K'")


def simulator_command():
    command = os.environ.get("SIM_COMMAND")
    if not command:
        probe = ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                 "--eval", f"sim-command: ; @echo $(call SIM,{BENCH_TOP},)", "sim-command"]
        result = subprocess.run(probe, cwd=ROOT, capture_output=True, text=True)
        command = result.stdout.strip()
        if result.returncode != 0 or not command:
            fail("cannot read the simulator command from tools/tools.mk")
    words = shlex.split(command)
    if shutil.which(words[0]) is None:
        fail(f"simulator {words[0]} not found on the path")
    return words


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the placed netlist.")
    parser.add_argument("--netlist", default="build/polaris_das/2_place.v")
    parser.add_argument("--case", help="rule that breaks one chain link; the run must then fail on that chain")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    os.chdir(ROOT)

    name = "scan_shift_case" if args.case else "scan_shift"
    out = Path(args.out or Path(os.environ.get("CHECKS", "build/polaris_das/checks")) / name)
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        fail(f"{netlist_path} is missing (make place writes it)")
    cell_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_models = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    macro_models = sorted(Path("tb/macros").glob("*.v"))
    for path in cell_models + [Path(BENCH)]:
        if not path.is_file():
            fail(f"{path} is missing")
    if len(macro_models) != 2:
        fail("tb/macros must hold the two SRAM models")
    simulator = simulator_command()

    # Count the flops on each chain
    started = time.monotonic()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist_path.stat().st_mtime))
    print(f"scan-shift: reading {netlist_path} ({stamp})", flush=True)
    netlist = Netlist(netlist_path)
    all_scan = {name for name, (cell, *_) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    chains = []
    for number in range(CHAINS):
        flops = netlist.chain(number)
        chains.append(flops)
        print(f"scan-shift: chain {number}: {len(flops)} flops, {flops[0]} to {flops[-1]}", flush=True)
    stitched = sum(len(flops) for flops in chains)
    on_chains = {flop for flops in chains for flop in flops}

    # Spare flops of the scan family stay off the chains until a metal fix
    # joins one, which then counts like any other.
    idle_spares = {name for name in all_scan - on_chains if SPARE.match(name)}
    scan_flops = len(all_scan) - len(idle_spares)
    print(f"scan-shift: {stitched} of {scan_flops} scan flops on the chains, "
          f"{len(idle_spares)} spare scan flops off them ({time.monotonic() - started:.1f} s)", flush=True)
    if stitched != scan_flops or len(on_chains) != stitched:
        fail("the chains do not hold every scan flop exactly once")

    # Break one link for the failing case
    simulated = netlist_path
    broken_chain = None
    if args.case:
        broken_chain, position = read_rule(Path(args.case))
        simulated = out / "broken.v"
        skipped, following = netlist.skip_flop(broken_chain, chains[broken_chain], position, simulated)
        print(f"scan-shift: case {args.case}: chain {broken_chain} flop {position} ({skipped}) "
              f"left out, {following} takes its scan input", flush=True)

    # Simulate the chains
    command = simulator + ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += [str(path) for path in cell_models + macro_models]
    command += [str(simulated), BENCH]
    command += [f"+chain{number}={len(flops)}" for number, flops in enumerate(chains)]
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log_path = out / "sim.log"
    print(f"scan-shift: simulating, log in {log_path}", flush=True)
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "SCAN SHIFT")):
                print(line, end="", flush=True)
        status = process.wait()
    elapsed = time.monotonic() - started
    print(f"scan-shift: simulator exit {status} after {elapsed:.1f} s", flush=True)

    # Judge the run
    lines = log_path.read_text().splitlines()
    passed = status == 0 and "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    results = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) length \d+, .*, (pass|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(2)
    if len(results) != CHAINS:
        fail(f"the simulator reported {len(results)} of {CHAINS} chains, see {log_path}")
    if args.case:
        expected = {number: "FAIL" if number == broken_chain else "pass" for number in range(CHAINS)}
        if not passed and status != 0 and results == expected:
            print(f"scan-shift: case failed on chain {broken_chain} alone, as it should", flush=True)
            return 0
        fail(f"the broken chain was not caught as expected (exit {status}, results {results})")
    if not passed:
        fail("see " + str(log_path))
    print(f"scan-shift: PASS, {CHAINS} chains", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

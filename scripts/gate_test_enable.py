#!/usr/bin/env python3
# Clock gate test enables

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEST_ENABLE = "scan_en"
CASE_NET = "test_mode"
SHOWN = 10

GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "Z")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def fail(message):
    print(f"gate-test-enable: FAIL: {message}", flush=True)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        self.parse()

    # Read ports, instances and assigns, one statement at a time
    def parse(self):
        offset = 0
        current = None
        for line in self.text.splitlines(keepends=True):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1).startswith("sky130_"):
                    current = [match.group(1), match.group(2).strip(), offset, [line]]
                elif (port := INPUT.match(line)):
                    self.add_inputs(port)
                elif (assign := ASSIGN.match(line)):
                    self.alias[assign.group(1)] = assign.group(2)
            else:
                current[3].append(line)
            if current is not None and line.rstrip().endswith(");"):
                cell, name, start, lines = current
                body = "".join(lines)
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                self.cells[name] = (cell, pins, start, start + len(body))
                for pin in OUTPUTS:
                    if pin in pins:
                        self.driver[pins[pin]] = (name, pin)
                current = None
            offset += len(line)

    def add_inputs(self, port):
        names = [name.strip() for name in port.group(3).split(",") if name.strip()]
        for name in names:
            if port.group(1) is None:
                self.inputs.add(name)
                continue
            high, low = int(port.group(1)), int(port.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.inputs.add(f"{name}[{bit}]")

    def gates(self):
        return sorted(name for name, (cell, *_) in self.cells.items() if GATE.match(cell))

    # Walk back from a gate's test enable to a port
    def trace(self, gate):
        pins = self.cells[gate][1]
        if "SCE" not in pins:
            return None, 0, 0, "no SCE connection"
        net = pins["SCE"]
        buffers = 0
        inversions = 0
        for _ in range(len(self.cells) + len(self.alias) + 1):
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.inputs:
                return net, buffers, inversions, None
            if re.fullmatch(r"\d*'[bh][01xz]+|[01]", net):
                return None, buffers, inversions, f"tied to the constant {net}"
            if net not in self.driver:
                return None, buffers, inversions, f"net {net} has no driver"
            name, pin = self.driver[net]
            cell, driver_pins, _, _ = self.cells[name]
            if BUFFER.match(cell):
                buffers += 1
            elif INVERTER.match(cell):
                buffers += 1
                inversions += 1
            else:
                return None, buffers, inversions, f"net {net} is driven by {cell} {name} pin {pin}"
            net = driver_pins.get("A", "")
        return None, buffers, inversions, "the trace runs in a loop"

    # Copy the netlist with one gate's test enable on another net
    def reconnect(self, gate, net, path):
        if gate not in self.cells or not GATE.match(self.cells[gate][0]):
            fail(f"case: {gate} is not a clock gate of the netlist")
        cell, pins, start, end = self.cells[gate]
        body = self.text[start:end]
        link = re.compile(r"\.SCE\(\s*" + re.escape(pins["SCE"]) + r"\s*\)")
        body, count = link.subn(lambda _: f".SCE({net})", body)
        if count != 1:
            fail(f"case: cannot find the test enable of {gate}")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(self.text[:start] + body + self.text[end:])
        return pins["SCE"]


def main():
    parser = argparse.ArgumentParser(description="Trace every clock gate's test enable back to a port.")
    parser.add_argument("--netlist", default="build/polaris_das_lowpower/6_final.v")
    parser.add_argument("--case", metavar="GATE", help=f"gate whose SCE a copy moves to {CASE_NET}; the check must then fail on it alone")
    parser.add_argument("--copy", default="build/polaris_das_lowpower/gate_test_enable/case.v")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Read the netlist
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"{path} is missing")
    started = time.monotonic()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
    print(f"gate-test-enable: reading {path} ({stamp})", flush=True)
    netlist = Netlist(path)
    if TEST_ENABLE not in netlist.inputs:
        fail(f"{path} has no input port {TEST_ENABLE}")

    # Move one gate for the failing case
    if args.case:
        copy = Path(args.copy)
        old = netlist.reconnect(args.case, CASE_NET, copy)
        print(f"gate-test-enable: case: {args.case} SCE moved from {old} to {CASE_NET} in {copy}", flush=True)
        path = copy
        netlist = Netlist(path)

    gates = netlist.gates()
    print(f"gate-test-enable: {len(gates)} clock gates, {len(netlist.cells)} cells "
          f"({time.monotonic() - started:.1f} s)", flush=True)
    if not gates:
        fail(f"{path} holds no sdlclkp clock gate")

    # Trace every gate
    failed = []
    depths = Counter()
    for gate in gates:
        port, buffers, inversions, problem = netlist.trace(gate)
        if problem is None and port != TEST_ENABLE:
            problem = f"reaches the port {port}"
        if problem is None and inversions % 2:
            problem = f"reaches {TEST_ENABLE} inverted, {inversions} inverting cells on the way"
        if problem is None:
            depths[(buffers, inversions)] += 1
            continue
        failed.append(gate)
        if len(failed) <= SHOWN:
            print(f"gate-test-enable: FAIL  {gate}: SCE {problem}, buffers and inverters passed: {buffers}", flush=True)
    for (buffers, inversions), count in sorted(depths.items()):
        print(f"gate-test-enable: {count:5} gates reach {TEST_ENABLE} through {buffers} buffers and inverters, "
              f"{inversions} of them inverting", flush=True)

    # Tell the case's failure from the design's
    if args.case:
        if failed == [args.case]:
            print(f"gate-test-enable: case: every failure comes from the case ({args.case})", flush=True)
        else:
            print(f"gate-test-enable: case: the failures ({', '.join(failed[:SHOWN]) or 'none'}) "
                  f"are not the case's ({args.case})", flush=True)
    if failed:
        more = f", the first {SHOWN} shown" if len(failed) > SHOWN else ""
        print(f"gate-test-enable: FAIL, {len(failed)} of {len(gates)} gates{more}", flush=True)
        return 1
    print(f"gate-test-enable: PASS, all {len(gates)} gates take {TEST_ENABLE} without inversion", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

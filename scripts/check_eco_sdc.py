#!/usr/bin/env python3
# ECO port budget check

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLISTS = ["build/polaris_das/synth/polaris_das.v", "build/interim/synth/polaris_das.v"]
TOLERANCE = 1e-4

# After-ECO port budgets: name, direction, pattern, ports, clock, -max in ns
# Every group keeps the base's -min of 0.0 ns.
TABLE = [
    ("ADC bus inputs", "input", "adc_*", 42, "clk", 6.7),
    ("phase stream outputs", "output", "phase_*", 46, "clk", 6.7),
    ("phase_ready", "input", "phase_ready", 1, "clk", 6.0),
    ("through-bus inputs", "input", "thru_in_*", 129, "clk", 6.0),
    ("through-bus outputs", "output", "thru_out_*", 129, "clk", 7.3),
    ("APB inputs", "input", "apb_*", 47, "pclk", 8.0),
    ("APB outputs", "output", "apb_*", 34, "pclk", 8.0),
]
MIN_DELAY = 0.0

# Commands that the timer writes back and that leave a port's budget alone
ENVIRONMENT = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_load",
    "set_driving_cell", "set_input_transition", "set_port_fanout_number", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_fanout_load",
    "set_wire_load_mode", "set_wire_load_model", "set_operating_conditions", "set_max_area",
    "set_min_pulse_width", "set_max_time_borrow", "group_path", "set_units",
}
# Commands that change or remove a port's budget when they name it
OVERRIDES = {
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_data_check", "set_clock_gating_check", "set_input_delay", "set_output_delay",
}
PATH_EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}

PORT_REFERENCE = re.compile(r"\[get_ports \{([^{}\s*?]+)\}\]")
CLOCK_REFERENCE = re.compile(r"\[get_clocks \{([^{}\s*?]+)\}\]")
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")

READ_BACK = """\
# ECO SDC read-back
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Read the libraries
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  set view $::env(ECO_VIEWS)/${sram}_TT_1p8V_25C.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${sram}_TT_1p8V_25C.lib
  }
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# Load the netlist
read_verilog $::env(ECO_NETLIST)
link_design polaris_das
puts "eco-sdc: linked $::env(ECO_NETLIST)"

# Read the SDC as sign-off does before the tree
set ::clock_tree_built 0
if {[catch {tee -variable messages [list read_sdc $::env(ECO_SDC)]} error]} {
  puts "eco-sdc: read_sdc stopped: $error"
  exit 1
}
set stream [open $::env(ECO_OUT)/read_sdc.log w]
puts -nonewline $stream $messages
close $stream

# Write back what the timer holds
write_sdc -no_timestamp -digits 6 $::env(ECO_OUT)/read_back.sdc
set stream [open $::env(ECO_OUT)/ports.txt w]
foreach port [all_inputs] {
  puts $stream "input [get_full_name $port]"
}
foreach port [all_outputs] {
  puts $stream "output [get_full_name $port]"
}
close $stream
puts "eco-sdc: read-back written"
"""


def fail(message):
    print(f"eco-sdc: FAIL: {message}", flush=True)
    sys.exit(1)


def timer_command():
    command = os.environ.get("TIMING_CHECK", "")
    if not command:
        result = subprocess.run(
            ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval",
             "timing-command: ; @echo $(TIMING_CHECK)", "timing-command"],
            cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail("cannot read TIMING_CHECK from tools/tools.mk")
        command = result.stdout.strip()
    words = shlex.split(command)
    if not words:
        fail("TIMING_CHECK is empty")
    if shutil.which(words[0]) is None:
        fail(f"timer {words[0]} not found on the path")
    return words


def pattern_match(pattern, name):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


# Split a command into words, a bracketed call or braced list counting as one
def split_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
                if depth < 0:
                    return None
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            return None
        words.append(text[start:index])
    return words


# Join the written SDC into commands, with the line each starts on
def read_commands(path):
    commands = []
    pending = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if pending is None:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            pending = [number, ""]
        body = line.rstrip()
        if body.endswith("\\"):
            pending[1] += body[:-1] + " "
            continue
        pending[1] += body
        commands.append((pending[0], " ".join(pending[1].split())))
        pending = None
    if pending is not None:
        commands.append((pending[0], None))
    return commands


# One port delay as the timer writes it back
def read_delay(words):
    entry = {"command": words[0], "clock": None, "edges": ("rise", "fall"), "sides": ("max", "min"),
             "value": None, "port": None, "extra": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word == "-clock" and index + 1 < len(words):
            match = re.fullmatch(r"\[get_clocks \{([^{}\s]+)\}\]", words[index + 1])
            if not match:
                return None
            entry["clock"] = match.group(1)
            index += 2
            continue
        if word == "-reference_pin" and index + 1 < len(words):
            if not re.fullmatch(r"\[get_pins \{[^{}\s]+\}\]", words[index + 1]):
                return None
            index += 2
            continue
        if word in ("-rise", "-fall"):
            entry["edges"] = (word[1:],)
        elif word in ("-max", "-min"):
            entry["sides"] = (word[1:],)
        elif word == "-add_delay":
            pass
        elif word in ("-clock_fall", "-network_latency_included", "-source_latency_included"):
            entry["extra"].append(word)
        elif NUMBER.match(word) and entry["value"] is None:
            entry["value"] = float(word)
        elif index == len(words) - 1:
            match = re.fullmatch(r"\[get_ports \{([^{}\s]+)\}\]", word)
            if not match:
                return None
            entry["port"] = match.group(1)
        else:
            return None
        index += 1
    if entry["value"] is None or entry["port"] is None:
        return None
    return entry


def judge_group(direction, clock, figure, ports, delays):
    problems = []

    # Collect each port's entries by side and edge
    looser, tighter, missing, foreign, odd, min_wrong = [], [], [], [], [], []
    for port in ports:
        entries = delays.get((direction, port), [])
        for entry in entries:
            if entry["clock"] != clock:
                foreign.append(f"{port} against {entry['clock'] or 'no clock'}")
            elif entry["extra"]:
                odd.append(f"{port} with {' '.join(entry['extra'])}")
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                values = [entry["value"] for entry in entries
                          if entry["clock"] == clock and not entry["extra"]
                          and side in entry["sides"] and edge in entry["edges"]]
                if not values:
                    if side == "max":
                        missing.append(f"{port} ({edge})")
                    else:
                        min_wrong.append(f"{port} has no -min ({edge})")
                    continue
                for value in values:
                    if side == "max" and value < figure - TOLERANCE:
                        looser.append((port, edge, value))
                    elif side == "max" and value > figure + TOLERANCE:
                        tighter.append((port, edge, value))
                    elif side == "min" and abs(value - MIN_DELAY) > TOLERANCE:
                        min_wrong.append(f"{port} -min {value:.3g} ns ({edge})")

    def sample(items):
        shown = ", ".join(items[:4])
        return shown + (f" and {len(items) - 4} more" if len(items) > 4 else "")

    def count_ports(items):
        count = len({port for port, _, _ in items})
        return f"{count} port" + ("s" if count > 1 else "")

    def figures(items):
        found = sorted({value for _, _, value in items})
        return "/".join(f"{value:.3g}" for value in found)

    if missing:
        problems.append(f"{len(missing)} port edges have no -max {direction} delay against {clock}: {sample(missing)}")
    if looser:
        problems.append(f"{count_ports(looser)} at -max {figures(looser)} ns, looser than {figure:.1f} ns "
                        f"(a smaller -max {direction} delay leaves the block more of the period): "
                        f"{sample(sorted({p for p, _, _ in looser}))}")
    if tighter:
        problems.append(f"{count_ports(tighter)} at -max {figures(tighter)} ns, not the table's {figure:.1f} ns: "
                        f"{sample(sorted({p for p, _, _ in tighter}))}")
    foreign = sorted(set(foreign))
    odd = sorted(set(odd))
    if foreign:
        problems.append(f"{len(foreign)} delays against another clock: {sample(foreign)}")
    if odd:
        problems.append(f"{len(odd)} delays with a changed reference: {sample(odd)}")
    if min_wrong:
        problems.append(f"{len(min_wrong)} -min delays not at the base's {MIN_DELAY:.1f} ns: {sample(min_wrong)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="holds a func SDC to the after-ECO port budgets")
    parser.add_argument("--sdc", default="eco/func.sdc", help="SDC to judge")
    parser.add_argument("--case", help="patch to the SDC that leaves a base figure in; judged in place of the SDC")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", ""), help="synthesized netlist")
    parser.add_argument("--out", default=os.environ.get("ECO_CHECK_DIR", "build/eco_checks"), help="build folder")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Find the inputs
    sdc = Path(args.sdc)
    if not sdc.is_file():
        fail(f"{sdc} is missing")
    netlist = args.netlist
    if not netlist:
        netlist = next((path for path in NETLISTS if Path(path).is_file()), "")
    if not netlist or not Path(netlist).is_file():
        fail(f"no synthesized netlist ({netlist or ' or '.join(NETLISTS)})")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    timer = timer_command()
    out = Path(args.out) / ("eco_sdc_case" if args.case else "eco_sdc_" + re.sub(r"\W", "_", str(sdc.with_suffix(""))))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Patch a copy of the SDC for the case
    if args.case:
        case = Path(args.case)
        if not case.is_file():
            fail(f"{case} is missing")
        copy = out / "case" / sdc
        copy.parent.mkdir(parents=True)
        shutil.copy(sdc, copy)
        with open(case) as stream:
            result = subprocess.run(["patch", "--quiet", "-p1", "-d", str(out / "case")], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{case} does not apply to {sdc}: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"eco-sdc: case {case} applied to a copy of {sdc}", flush=True)
        sdc = copy
    print(f"eco-sdc: judging {sdc} on {netlist}", flush=True)

    # Read the SDC in the timer and write back what it holds
    script = out / "read_back.tcl"
    script.write_text(READ_BACK)
    views = Path(os.environ.get("BUILD", "build/polaris_das")) / "views"
    env = dict(os.environ, ECO_SDC=str(sdc), ECO_NETLIST=netlist, ECO_OUT=str(out), ECO_VIEWS=str(views))
    log = out / "timer.log"
    command = timer + [str(script)]
    (out / "timer.cmd").write_text(shlex.join(command) + "\n")
    print(f"eco-sdc: timer running, log in {log}", flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=900).returncode
    except subprocess.TimeoutExpired:
        fail(f"the timer did not finish in 900 s, see {log}")
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("eco-sdc:"):
            print(line, flush=True)
    if status != 0 or "eco-sdc: read-back written" not in lines:
        fail(f"the timer stopped with exit {status}, see {log}")
    messages = (out / "read_sdc.log").read_text()
    misses = [line for line in messages.splitlines() if re.search(r"not found|does nothing|matches nothing", line)]
    if misses:
        fail(f"read_sdc matched nothing in {len(misses)} places, first: {misses[0].strip()}")
    warnings = [line for line in messages.splitlines() if "Warning" in line or "Error" in line]
    print(f"eco-sdc: read_sdc gave {len(warnings)} warnings", flush=True)
    for line in warnings[:10]:
        print(f"eco-sdc:   {line.strip()}", flush=True)

    # Read the port list
    ports = {"input": [], "output": []}
    for line in (out / "ports.txt").read_text().splitlines():
        direction, name = line.split()
        ports[direction].append(name)
    print(f"eco-sdc: {len(ports['input'])} inputs and {len(ports['output'])} outputs", flush=True)

    # Understand every command of the read-back
    written = out / "read_back.sdc"
    delays = {}
    overrides = []
    not_understood = []
    count = 0
    for number, text in read_commands(written):
        count += 1
        if text is None:
            not_understood.append(f"line {number}: unfinished command")
            continue
        words = split_words(text)
        if not words:
            not_understood.append(f"line {number}: {text[:80]}")
            continue
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            entry = read_delay(words)
            if entry is None:
                not_understood.append(f"line {number}: {text[:80]}")
                continue
            direction = "input" if command == "set_input_delay" else "output"
            if entry["port"] not in ports[direction]:
                not_understood.append(f"line {number}: {command} on {entry['port']}, which is no {direction}")
                continue
            delays.setdefault((direction, entry["port"]), []).append(entry)
            continue
        if command not in ENVIRONMENT and command not in OVERRIDES:
            not_understood.append(f"line {number}: command {command}")
            continue
        if text.count("get_ports") != len(PORT_REFERENCE.findall(text)):
            not_understood.append(f"line {number}: port list in {text[:80]}")
            continue
        if command in OVERRIDES:
            overrides.append((number, command, text, set(PORT_REFERENCE.findall(text)),
                              set(CLOCK_REFERENCE.findall(text))))
    print(f"eco-sdc: {count} commands read back, {sum(len(v) for v in delays.values())} port delays", flush=True)
    if not_understood:
        for item in not_understood[:10]:
            print(f"eco-sdc:   not understood: {item}", flush=True)
        fail(f"{len(not_understood)} commands of {written} not understood")

    # Judge each group of the table
    failures = 0
    grouped = set()
    for name, direction, pattern, expected, clock, figure in TABLE:
        members = [port for port in ports[direction] if pattern_match(pattern, port)]
        grouped.update((direction, port) for port in members)
        problems = []
        if len(members) != expected:
            problems.append(f"{len(members)} ports match {pattern}, {expected} expected")
        if not members:
            problems.append("no port to judge")
        problems += judge_group(direction, clock, figure, members, delays)

        # Catch exceptions that override the budget
        for number, command, text, named, clocks in overrides:
            hit = sorted(set(members) & named)
            if hit:
                problems.append(f"read-back line {number}: {command} names {len(hit)} of its ports ({', '.join(hit[:3])})")
            elif command in PATH_EXCEPTIONS and clock in clocks:
                sides = [word for word in ("-from", "-to", "-through", "-rise_from", "-fall_from",
                                           "-rise_to", "-fall_to") if f"{word} " in text]
                if len(sides) < 2:
                    problems.append(f"read-back line {number}: {command} covers every path of {clock}")
        if problems:
            failures += 1
            print(f"eco-sdc: FAIL {name}: {len(members)} of {expected} ports, -max {direction} delay "
                  f"{figure:.1f} ns against {clock}", flush=True)
            for problem in problems:
                print(f"eco-sdc:   {problem}", flush=True)
        else:
            print(f"eco-sdc: pass {name}: {len(members)} of {expected} ports at -max {figure:.1f} ns "
                  f"and -min {MIN_DELAY:.1f} ns against {clock}", flush=True)

    # Report the budgets on ports outside the table
    others = sorted(port for port in delays if port not in grouped)
    if others:
        print(f"eco-sdc: {len(others)} ports outside the table carry delays, not judged here: "
              f"{', '.join(port for _, port in others[:8])}{' ...' if len(others) > 8 else ''}", flush=True)

    if failures:
        print(f"eco-sdc: {failures} of {len(TABLE)} groups failed", flush=True)
        print("eco-sdc: FAIL", flush=True)
        return 1
    print(f"eco-sdc: PASS, {len(TABLE)} groups at the after-ECO budgets", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "polaris_das"
# The metal-only revision keeps the ECO revision's budgets in ns, and the
# 90 MHz grade, the compact derivative and the low-power revision keep the
# base revision's
REVISIONS = {"base": "Base revision", "eco": "ECO revision", "metal": "ECO revision", "grade90": "Base revision",
             "compact": "Base revision", "lowpower": "Base revision"}
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SPECIFICATION = ROOT / "doc" / "plan.rst"
SESSION = ROOT / "scripts" / "check_handoff_sdc.tcl"
TOLERANCE = 0.005
SHOWN = 6

# Functional groups: row of the specification's ECO revision table, direction, ports, clock
FUNC_GROUPS = [
    ("ADC bus in", "input", ["adc_*"], "clk"),
    ("phase stream out", "output", ["phase_valid", "phase_data*", "phase_channel*", "phase_last"], "clk"),
    ("``phase_ready`` in", "input", ["phase_ready"], "clk"),
    ("through-bus in", "input", ["thru_in_*"], "clk"),
    ("through-bus out", "output", ["thru_out_*"], "clk"),
    ("APB in and out", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"], "pclk"),
    ("APB in and out", "output", ["apb_prdata*", "apb_pready", "apb_pslverr"], "pclk"),
]

# Shift groups: every port but the clocks against the tester's 10 ns
# The specification gives no shift budget, so the figure of the shift mode's
# own SDC is held here. Chain 7 and the APB side run on pclk, the rest on clk.
SHIFT_BUDGET = 10.0
SHIFT_PCLK = {"input": ["presetn", "apb_*", "scan_in[7]"], "output": ["apb_*", "scan_out[7]"]}
CLOCK_PORTS = {"clk", "pclk"}

# Commands a hand-off SDC may hold, and the queries inside them
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_units",
    "current_design",
}
QUERIES = {
    "get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "all_clocks",
    "all_inputs", "all_outputs", "all_registers", "current_design",
}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def say(message):
    print(f"handoff-check: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# Budget figures from the specification's ECO revision table
def read_budgets():
    lines = SPECIFICATION.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "ECO revision"
                  and number + 1 < len(lines) and set(lines[number + 1].strip()) == {"-"}), None)
    if start is None:
        raise ValueError("the specification has no ECO revision section")
    rows = []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        row = re.match(r"^\s+\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0] != ["Ports", "Base revision", "ECO revision"]:
        raise ValueError("the ECO revision table does not start with Ports, Base revision, ECO revision")
    header = rows[0]
    budgets = {column: {} for column in header[1:]}
    for label in sorted({group[0] for group in FUNC_GROUPS}):
        found = [row for row in rows[1:] if row[0].startswith(label + " ") or row[0] == label]
        if len(found) != 1 or len(found[0]) != len(header):
            raise ValueError(f"{len(found)} rows for {label!r} in the ECO revision table")
        for column, text in zip(header[1:], found[0][1:]):
            figure = re.match(r"^(\d+(?:\.\d+)?) ns\b", text)
            if not figure:
                raise ValueError(f"no figure in ns for {label!r}, {column}: {text!r}")
            budgets[column][label] = float(figure.group(1))
    return budgets


def groups_for(mode, revision, budgets, ports):
    if mode == "func":
        return [(label.replace("``", "") + (f" ({direction}s)" if label == "APB in and out" else ""), direction, patterns, clock,
                 budgets[REVISIONS[revision]][label]) for label, direction, patterns, clock in FUNC_GROUPS]
    groups = []
    for direction in ("input", "output"):
        on_pclk = [port for port in ports[direction] if any(matches(p, port) for p in SHIFT_PCLK[direction])]
        on_clk = [port for port in ports[direction] if port not in on_pclk and port not in CLOCK_PORTS]
        groups.append((f"clk {direction}s", direction, on_clk, "clk", SHIFT_BUDGET))
        groups.append((f"pclk {direction}s", direction, on_pclk, "pclk", SHIFT_BUDGET))
    return groups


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
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in "[{":
                depth += 1
            elif text[index] in "]}":
                depth -= 1
                if depth < 0:
                    return None
            index += 1
        if depth:
            return None
        words.append(text[start:index])
    return words


# Every line of the file must be a plain SDC command
def scan_text(path):
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = split_words(text)
        if words and words[0] == "source":
            problems.append(("source", f"line {number} sources {' '.join(words[1:])}", set()))
            continue
        if not words or words[0] not in COMMANDS or text.endswith("\\"):
            problems.append(("unparsed", f"line {number} not understood: {text[:70]}", set()))
            continue
        if "$" in text:
            problems.append(("unparsed", f"line {number} uses a Tcl variable: {text[:70]}", set()))
            continue
        calls = re.findall(r"\[\s*([A-Za-z_][\w:]*)", text)
        unknown = sorted({call for call in calls if call not in QUERIES})
        if unknown:
            problems.append(("unparsed", f"line {number} calls {', '.join(unknown)}", set()))
    return problems


def run_timer(timer, job):
    env = dict(os.environ, CORNER=job["corner"], CHECK_OUT=str(job["work"]), HANDOFF_SDC=str(job["sdc"]),
               HANDOFF_NETLIST=str(job["netlist"]), HANDOFF_SPEF=str(job["spef"]))
    log = job["work"] / "timer.log"
    with open(log, "w") as stream:
        status = subprocess.run(timer + [str(SESSION)], stdout=stream, stderr=subprocess.STDOUT, env=env,
                                cwd=ROOT, timeout=600).returncode
    lines = log.read_text().splitlines()
    if status != 0 or "handoff-check: read-back written" not in lines:
        raise RuntimeError(f"the timer stopped with exit {status}, see {log}: "
                           + " | ".join(line for line in lines[-4:]))
    return [line for line in lines if line.startswith("handoff-check:") and ("arrival" in line or "nearest" in line)]


# Join the read-back into commands
def read_commands(path):
    commands = []
    pending = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if pending is None:
            if not line.strip() or line.strip().startswith("#"):
                continue
            pending = [number, ""]
        if line.rstrip().endswith("\\"):
            pending[1] += line.rstrip()[:-1] + " "
            continue
        pending[1] += line
        commands.append((pending[0], " ".join(pending[1].split())))
        pending = None
    if pending is not None:
        commands.append((pending[0], None))
    return commands


def read_delay(words):
    entry = {"clock": None, "edges": ("rise", "fall"), "sides": ("max", "min"), "value": None,
             "port": None, "extra": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("-clock", "-reference_pin") and index + 1 < len(words):
            if word == "-clock":
                match = re.fullmatch(r"\[get_clocks \{([^{}\s]+)\}\]", words[index + 1])
                if not match:
                    return None
                entry["clock"] = match.group(1)
            else:
                entry["extra"].append(f"-reference_pin {words[index + 1]}")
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


# Delay of each side for a budget outside the block
# Inputs count from the late and early arrival of the register nearest the
# mean, as the sign-off times them, and outputs from the mean itself.
def expected(direction, budget, arrival):
    if direction == "input":
        return {"max": budget + arrival["late"], "min": arrival["early"]}
    return {"max": budget - arrival["mean"], "min": -arrival["mean"]}


def judge(name, direction, members, clock, budget, arrivals, delays):
    problems = []
    if not members:
        return [("missing", "no port matches the group", set())], "no ports"
    if clock not in arrivals:
        return [("missing", f"no mean arrival measured for {clock}", set())], "no arrival"
    limit = expected(direction, budget, arrivals[clock])
    missing, looser, tighter, foreign, odd = [], [], [], [], []
    found = {"max": [], "min": []}
    for port in members:
        entries = delays.get((direction, port), [])
        for entry in entries:
            if entry["clock"] != clock:
                foreign.append(f"{port} against {entry['clock'] or 'no clock'}")
            elif entry["extra"]:
                odd.append(f"{port} with {' '.join(entry['extra'])}")
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                values = [entry["value"] for entry in entries if entry["clock"] == clock and not entry["extra"]
                          and side in entry["sides"] and edge in entry["edges"]]
                if not values:
                    missing.append(f"{port} -{side} ({edge})")
                    continue
                found[side] += values
                for value in values:
                    if abs(value - limit[side]) <= TOLERANCE:
                        continue
                    text = (port, f"{port} -{side} {value:.3f} ns ({edge})")
                    if (value < limit[side]) == (side == "max"):
                        looser.append(text)
                    else:
                        tighter.append(text)

    def sample(items):
        items = sorted(set(items))
        return ", ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")

    if missing:
        problems.append(("missing", f"{len(set(missing))} port edges without an {direction} delay against "
                                    f"{clock}: {sample(missing)}", set()))
    if looser:
        problems.append(("looser", f"looser than -max {limit['max']:.3f} or -min {limit['min']:.3f} ns: "
                                   f"{sample([text for _, text in looser])}", {port for port, _ in looser}))
    if tighter:
        problems.append(("tighter", f"tighter than -max {limit['max']:.3f} or -min {limit['min']:.3f} ns: "
                                    f"{sample([text for _, text in tighter])}", {port for port, _ in tighter}))
    if foreign:
        problems.append(("clock", f"delays against another clock: {sample(foreign)}", set()))
    if odd:
        problems.append(("reference", f"delays with a changed reference: {sample(odd)}", set()))
    def spread(values):
        low, high = min(values, default=float("nan")), max(values, default=float("nan"))
        return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"

    reference = "the mean" if direction == "output" else "the register nearest the mean"
    summary = (f"{len(members)} {direction}s, {budget:.1f} ns from {clock} at {reference}, "
               f"-max {spread(found['max'])} ns against {limit['max']:.3f}, "
               f"-min {spread(found['min'])} ns against {limit['min']:.3f}, within {TOLERANCE * 1000:.0f} ps")
    return problems, summary


def check_file(job, budgets, timer):
    stem = job["sdc"].name
    job["work"].mkdir(parents=True, exist_ok=True)

    # Read the text
    problems = scan_text(job["sdc"])
    if problems:
        return job, problems, ["not timed, the text fails"], []

    # Read it in the timer and take its arrivals
    lines = run_timer(timer, job)
    arrivals = {}
    for line in (job["work"] / "arrivals.tsv").read_text().splitlines():
        clock, mean, _, reference, early, late = line.split("\t")
        arrivals[clock] = {"mean": float(mean), "reference": reference, "early": float(early), "late": float(late)}
    messages = [line.strip() for line in (job["work"] / "read_sdc.log").read_text().splitlines() if line.strip()]
    for message in messages:
        problems.append(("unparsed", f"read_sdc: {message[:90]}", set()))

    # Read back every port delay
    ports = {"input": [], "output": []}
    for line in (job["work"] / "ports.txt").read_text().splitlines():
        direction, name = line.split()
        ports[direction].append(name)
    delays = {}
    for number, text in read_commands(job["work"] / "read_back.sdc"):
        words = split_words(text) if text else None
        if not words:
            problems.append(("unparsed", f"read-back line {number} not understood", set()))
            continue
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        entry = read_delay(words)
        direction = "input" if words[0] == "set_input_delay" else "output"
        if entry is None or entry["port"] not in ports[direction]:
            problems.append(("unparsed", f"read-back line {number} not understood: {text[:70]}", set()))
            continue
        delays.setdefault((direction, entry["port"]), []).append(entry)

    # Judge each group
    results = []
    for name, direction, patterns, clock, budget in groups_for(job["mode"], job["revision"], budgets, ports):
        members = [port for port in ports[direction] if any(matches(p, port) for p in patterns)]
        group_problems, summary = judge(name, direction, members, clock, budget, arrivals, delays)
        results.append((name, summary, group_problems))
        problems += [(kind, f"{name}: {text}", named) for kind, text, named in group_problems]
    return job, problems, lines, results


# Failing cases, each a rule applied to a copy of one hand-off SDC
def apply_case(rule, handoff, out):
    edits = [line.split() for line in rule.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(edits) != 1 or len(edits[0]) < 3:
        stop(f"{rule}: one rule line expected")
    action, target, *rest = edits[0]
    revision, name = target.split("/")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(handoff / revision, out / revision)
    sdc = out / revision / name
    if not sdc.is_file():
        stop(f"{rule}: {target} is not in {handoff}")
    lines = sdc.read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith(("set_input_delay", "set_output_delay")))
    if action == "source" and len(rest) == 1:
        lines.insert(first, f"source {rest[0]}")
        reason = ("source", None)
        say(f"case {rule}: source {rest[0]} put back into {target}")
    elif action in ("loosen", "tighten") and len(rest) == 3:
        side, port, step = rest[0], rest[1], float(rest[2])
        found = None
        for line in lines:
            words = split_words(line) or []
            if words[:1] in (["set_input_delay"], ["set_output_delay"]) and f"-{side}" in words and \
               any(matches(pattern, port) for pattern in words[-1][len("[get_ports "):-1].strip("{}").split()):
                found = words
        if found is None:
            stop(f"{rule}: no -{side} delay on {port} in {target}")
        value = float(found[found.index(f"-{side}") + 1])
        if action == "tighten":
            step = -step
        moved = value - step if side == "max" else value + step
        lines.append(f"{found[0]} {found[1]} {found[2]} -{side} {moved:.3f} [get_ports {{{port}}}]")
        reason = ("looser" if action == "loosen" else "tighter", port)
        say(f"case {rule}: {port} -{side} moved from {value:.3f} to {moved:.3f} ns in {target}")
    else:
        stop(f"{rule}: can't read {' '.join(edits[0])}")
    sdc.write_text("\n".join(lines) + "\n")
    return revision, name, reason


def main():
    parser = argparse.ArgumentParser(description="reads each hand-off SDC in a plain timer and holds its port budgets")
    parser.add_argument("--handoff", default="build/handoff", type=Path, help="hand-off folder")
    parser.add_argument("--case", type=Path, help="rule that breaks a copy of one SDC; the run must then fail on it")
    parser.add_argument("--out", default="build/polaris_das/checks/handoff_sdc", type=Path, help="work folder")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Find the timer and the budgets
    timer = shlex.split(os.environ.get("TIMING_CHECK", ""))
    if not timer:
        stop("TIMING_CHECK is not set")
    if shutil.which(timer[0]) is None:
        stop(f"timer {timer[0]} not found on the path")
    try:
        budgets = read_budgets()
    except (OSError, ValueError) as error:
        stop(f"can't read the budgets from the specification: {error}")
    for column, figures in budgets.items():
        say(f"{column} budgets from the specification: "
            + ", ".join(f"{label.replace('``', '')} {figure:.1f} ns" for label, figure in figures.items()))
    say(f"shift budget {SHIFT_BUDGET:.1f} ns on every port but the clocks")

    # Collect the files, or the case's one file
    handoff = args.handoff
    only = None
    if args.case:
        revision, name, reason = apply_case(args.case, args.handoff, args.out / "case")
        handoff = args.out / "case"
        only = (revision, name)
    jobs = []
    problems_before = []
    for revision in REVISIONS:
        folder = handoff / revision
        if only and revision != only[0]:
            continue
        if not folder.is_dir():
            stop(f"{folder} is missing, run make handoff first")
        expected = {f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS}
        extra = sorted(path.name for path in folder.glob("*.sdc") if path.name not in expected)
        if extra and not only:
            problems_before.append(f"{revision}: SDCs outside the resolved set: {', '.join(extra)}")
        for mode in MODES:
            for corner in CORNERS:
                name = f"{DESIGN}_{mode}_{corner}.sdc"
                if only and name != only[1]:
                    continue
                job = {"revision": revision, "mode": mode, "corner": corner, "sdc": folder / name,
                       "netlist": folder / f"{DESIGN}.v", "spef": folder / f"{DESIGN}_{corner}.spef",
                       "work": args.out / ("case_work" if only else revision) / name.removesuffix(".sdc")}
                for path in (job["sdc"], job["netlist"], job["spef"]):
                    if not path.is_file():
                        stop(f"{path} is missing")
                jobs.append(job)
    for problem in problems_before:
        say(f"FAIL {problem}")

    # Check every file, one timer session at a time
    say(f"checking {len(jobs)} SDCs in {handoff}")
    failed = len(problems_before)
    kinds = set()
    named = set()
    with ThreadPoolExecutor(max_workers=1) as pool:
        futures = [pool.submit(check_file, job, budgets, timer) for job in jobs]
        for job, future in zip(jobs, futures):
            label = f"{job['revision']}/{job['sdc'].name}"
            try:
                _, problems, lines, results = future.result()
            except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
                say(f"FAIL {label}: {error}")
                failed += 1
                kinds.add("crash")
                continue
            for line in lines:
                say(f"{label}: {line.removeprefix('handoff-check: ')}")
            for name, summary, group_problems in results:
                say(f"{label}: {'FAIL' if group_problems else 'pass'} {name}: {summary}")
            if problems:
                failed += 1
                say(f"FAIL {label}: {len(problems)} problems")
                for kind, text, ports in problems:
                    kinds.add(kind)
                    named |= ports
                    say(f"  {text}")
            else:
                say(f"pass {label}")

    # Judge a case by whether it failed for its own reason alone
    if args.case:
        kind, port = reason
        if kinds == {kind} and (port is None or named == {port}):
            say(f"case: each failure comes from the case ({kind}{', ' + port if port else ''})")
        else:
            say(f"case: failures not from the case alone: {', '.join(sorted(kinds))}"
                + (f" on {', '.join(sorted(named))}" if named else ""))
    if failed:
        say(f"{failed} of {len(jobs)} SDCs failed")
        say("FAIL")
        return 1
    say(f"PASS, {len(jobs)} SDCs with every port delay within {TOLERANCE * 1000:.0f} ps of its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Derated Liberty view

import argparse
import csv
import re
import sys
from pathlib import Path

# Each delay table is scaled by the derated over the underated delay of its own
# pin, edge, clock and early or late timing, measured at the views' conditions.
# That is exact at the undriven clock pin and 0.020 pF load, and at every other
# table point for a path whose cells and wires all carry one derate. A path
# that mixed the macros' 10% with the cells' 5% would be approximated away from
# that point. The timer derates delays and not slews, so the transition tables
# are kept.
SCALED = {"rising_edge": "rising_edge", "max_clock_tree_path": "clock_tree_path", "min_clock_tree_path": "clock_tree_path"}

# The model writer already derates these checks with late data and early clock
# (setup) or late clock and early data (hold), so they are kept as written.
KEPT = ("setup_rising", "hold_rising", "min_pulse_width", "minimum_period")

# Factors outside this span point at a wrong table, not at a derate.
PLAUSIBLE = (0.8, 1.25)


class Refused(Exception):
    pass


def read_factors(path):
    factors = {}
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise Refused(f"{path}: no delays")
    for number, row in enumerate(rows, 2):
        try:
            derated, underated = float(row["derated"]), float(row["underated"])
        except (KeyError, TypeError, ValueError):
            raise Refused(f"{path}:{number}: can't read {row}")
        if underated <= 0.0:
            raise Refused(f"{path}:{number}: underated delay {underated} ns")
        factor = derated / underated
        if not PLAUSIBLE[0] <= factor <= PLAUSIBLE[1]:
            raise Refused(f"{path}:{number}: factor {factor:.4f} for {row['pin']} is no derate")
        factors[(row["kind"], row["pin"], row["clock"], row["timing"], row["edge"])] = factor
    return factors


# End of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    position = start
    while position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        elif text[position] == '"':
            position = text.index('"', position + 1)
        position += 1
    raise Refused(f"the group at character {start} does not close")


def attribute(group, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", group, re.M)
    return found.group(1).strip() if found else None


# Scale every value of a table group, keeping its template and indices
def scale_table(table, factor):
    def scale_row(row):
        return '"' + ",".join(f"{float(value) * factor:.6g}" for value in row.group(1).split(",")) + '"'

    def scale_values(values):
        return values.group(1) + re.sub(r'"([^"]*)"', scale_row, values.group(2)) + values.group(3)

    scaled, count = re.subn(r"(values\s*\()(.*?)(\)\s*;)", scale_values, table, flags=re.S)
    if count != 1:
        raise Refused(f"a table with {count} values attributes")
    return scaled


def derate(text, factors):
    pieces = []
    done = 0
    used = set()
    pin = None
    counts = {}
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{', text):
        if found.group(1) is not None:
            pin = found.group(1)
            continue
        start = found.start()
        end = group_end(text, found.end() - 1)
        group = text[start:end]
        timing_type = attribute(group, "timing_type")
        related = attribute(group, "related_pin")
        if timing_type in KEPT:
            continue
        if timing_type not in SCALED:
            raise Refused(f"{pin}: timing_type {timing_type} has no derate rule")
        kind = SCALED[timing_type]
        if kind == "rising_edge":
            # The writer puts the early delays in the groups with an sdf_cond.
            timing = "early" if attribute(group, "sdf_cond") is not None else "late"
        else:
            timing = "late" if timing_type.startswith("max") else "early"
            # A clock tree path sits on its own clock pin and names no related pin.
            related = related or pin

        def scale(table):
            edge = "rise" if table.group(1) == "cell_rise" else "fall"
            key = (kind, pin, related, timing, edge)
            if key not in factors:
                raise Refused(f"{pin}: no measured delay for the {timing} {edge} {timing_type} arc from {related}")
            if key in used:
                raise Refused(f"{pin}: a second {timing} {edge} {timing_type} arc from {related}")
            used.add(key)
            return scale_table(table.group(0), factors[key])

        pieces += [text[done:start], re.sub(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^{}]*\}", scale, group)]
        done = end
        counts[(timing_type, timing)] = counts.get((timing_type, timing), 0) + 1
    pieces.append(text[done:])
    unused = sorted(set(factors) - used)
    if unused:
        raise Refused(f"{len(unused)} measured delays match no arc, the first {' '.join(unused[0][:5])}")
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description="Scale the delay arcs of a timing model by the derates that the timer measured.")
    parser.add_argument("--model", required=True, help="Liberty as the model writer wrote it")
    parser.add_argument("--derates", required=True, help="table of derated and underated delays from the views session")
    parser.add_argument("--out", required=True, help="derated Liberty view")
    args = parser.parse_args()

    # Read the model and the measured delays
    try:
        text = Path(args.model).read_text()
        factors = read_factors(args.derates)
        derated, counts = derate(text, factors)
    except (OSError, Refused) as error:
        print(f"views: derate {args.model}: {error}", flush=True)
        print("views: derate FAILED", flush=True)
        return 1

    # Report each kind of arc and its factors
    name = Path(args.out).name
    for (timing_type, timing), count in sorted(counts.items()):
        kind = SCALED[timing_type]
        spread = [factor for key, factor in factors.items() if key[0] == kind and key[3] == timing]
        print(f"views: {name}: {count} {timing} {timing_type} arcs scaled by {min(spread):.4f} to {max(spread):.4f}",
              flush=True)
    Path(args.out).write_text(derated)
    print(f"views: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

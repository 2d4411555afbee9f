#!/usr/bin/env python3
# Wiring splice into the patched DEF

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"splice: FAIL {message}", flush=True)
    sys.exit(1)


def nets_section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return start, end


def statements(text, start, end):
    # Each net statement starts with '- NAME' and ends with ' ;'
    section = text[start:end]
    body_start = section.find("\n") + 1
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", section[body_start - 1:], re.S):
        entries[match.group(1)] = match
    return section, body_start, entries


def connections(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="puts the changed nets' new wiring into the patched DEF")
    parser.add_argument("--patched", required=True, type=Path, help="DEF with the patch and the changed nets unrouted")
    parser.add_argument("--routed", required=True, type=Path, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, type=Path, help="list of the changed nets")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    changed = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    print(f"splice: {len(changed)} changed nets from {args.routed} into {args.patched}", flush=True)

    # Read both NETS sections
    patched = args.patched.read_text()
    routed = args.routed.read_text()
    p_start, p_end = nets_section(patched, "NETS")
    r_start, r_end = nets_section(routed, "NETS")
    p_section, p_body, p_entries = statements(patched, p_start, p_end)
    r_section, r_body, r_entries = statements(routed, r_start, r_end)

    # Take each changed net's statement from the routed DEF
    replacements = []
    for name in changed:
        if name not in p_entries:
            fail(f"{name} is not among the patched DEF's nets")
        if name not in r_entries:
            fail(f"{name} is not among the routed DEF's nets")
        old = p_entries[name].group(0)
        new = r_entries[name].group(0)
        if connections(old) != connections(new):
            fail(f"{name} has other pins in the routed DEF")
        if "+ ROUTED" in old:
            fail(f"{name} still has wiring in the patched DEF")
        if "+ ROUTED" not in new:
            fail(f"{name} has no wiring in the routed DEF")
        replacements.append((old, new))

    # Write the spliced DEF
    section = p_section
    for old, new in replacements:
        if section.count(old) != 1:
            fail("a net statement is not unique in the patched DEF")
        section = section.replace(old, new)
    args.out.write_text(patched[:p_start] + section + patched[p_end:])
    print(f"splice: {len(replacements)} nets rewired, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys


def routed_nets(path, section):
    """Each net's wiring in a DEF section, as a set of route segments, and its non-default rule."""
    text = open(path).read()
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.find(f"END {section}", start.end()) if start else -1
    if not start or end < 0:
        sys.exit(f"eco_wires: FAIL {path} has no {section} section")
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement[1:].split()[0]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)", statement, maxsplit=1)
        segments = set()
        if len(wiring) == 2:
            body = re.split(r"\+ (?:USE|WEIGHT|SOURCE|PROPERTY)", wiring[1])[0]
            segments = {" ".join(segment.split()) for segment in re.split(r"\bNEW\b", body)}
        nets[name] = (segments, rule.group(1) if rule else None)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring differs between a frozen layout and its ECO")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--changes", required=True, help="the ECO's list of touched nets")
    parser.add_argument("--keep-rule", default="clock_trunk", help="nets with this non-default rule must keep their wires")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    touched = set()
    for line in open(arguments.changes):
        words = line.split()
        if words and words[0] == "net":
            touched.add(words[1].replace("\\", ""))

    failures = []
    lines = []
    for section in ("NETS", "SPECIALNETS"):
        frozen = routed_nets(arguments.frozen, section)
        eco = routed_nets(arguments.eco, section)
        changed = sorted(name for name in frozen.keys() & eco.keys() if frozen[name][0] != eco[name][0])
        new = sorted(eco.keys() - frozen.keys())
        gone = sorted(frozen.keys() - eco.keys())
        moved = [name for name in changed if name.replace("\\", "") not in touched]
        lines.append(f"{section}: {len(changed)} rerouted ({len(changed) - len(moved)} touched, {len(moved)} neighbours), "
                     f"{len(new)} new, {len(gone)} removed")
        for name in moved:
            lines.append(f"  neighbour moved: {name}")
        if section == "SPECIALNETS" and (changed or new or gone):
            failures.append(f"{len(changed) + len(new) + len(gone)} supply nets changed")
        kept = [name for name, (segments, rule) in frozen.items() if rule == arguments.keep_rule]
        if section == "NETS":
            if not kept:
                failures.append(f"no net of rule {arguments.keep_rule} in {arguments.frozen}")
            for name in kept:
                same = name in eco and eco[name][0] == frozen[name][0]
                lines.append(f"net {name} of rule {arguments.keep_rule}: {'wires kept' if same else 'wires changed'}")
                if not same:
                    failures.append(f"{name} changed")
    lines.append(f"eco_wires: {'FAIL ' + '; '.join(failures) if failures else 'PASS'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

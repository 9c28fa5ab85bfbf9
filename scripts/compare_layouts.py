#!/usr/bin/env python3
# Compare the cells of two placed layouts

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Count the cells that a layout added, removed, resized or moved.")
parser.add_argument("base", help="DEF of the layout before the change")
parser.add_argument("changed", help="DEF of the layout after the change")
parser.add_argument("--limit", type=int, default=250, help="most cells that may change")
parser.add_argument("--ignore", nargs="*", default=["FILLER*", "TAPCELL*", "DECAP*"],
                    help="masters that carry no logic and are left out (none, if given without one)")
parser.add_argument("--report", help="file that lists every changed cell")
parser.add_argument("--spares", help="pattern of spare cells, whose use by function is counted from the nets")
arguments = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def cells(path):
    found = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = component.match(line)
            if match is None:
                sys.exit(f"compare: FAIL: {path}: unread component line: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.ignore):
                continue
            found[name] = (master, None if x is None else (int(x), int(y), orient))
    if not found:
        sys.exit(f"compare: FAIL: {path} holds no placed cell")
    return found


print(f"compare: {arguments.base} against {arguments.changed}")
base = cells(arguments.base)
changed = cells(arguments.changed)
left_out = " ".join(arguments.ignore) or "nothing"
print(f"compare: {len(base)} cells before, {len(changed)} after, leaving out {left_out}")

# Sort every cell into one kind of change
kinds = {"added": [], "removed": [], "resized": [], "moved": []}
for name in sorted(changed.keys() - base.keys()):
    kinds["added"].append(f"{name} {changed[name][0]}")
for name in sorted(base.keys() - changed.keys()):
    kinds["removed"].append(f"{name} {base[name][0]}")
for name in sorted(base.keys() & changed.keys()):
    (old_master, old_place), (new_master, new_place) = base[name], changed[name]
    if old_master != new_master:
        kinds["resized"].append(f"{name} {old_master} {new_master}")
    if old_place != new_place:
        kinds["moved"].append(f"{name} {old_place} {new_place}")

# Spares in use: a spare whose output pin is on a net of the layout
# Spares keep their tie nets in the base, so only an output pin on a net marks one in use.
def used_spares(path, spares):
    used = set()
    inside = False
    pins = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                for instance, pin in pins.findall(line):
                    if instance in spares and pin in ("Y", "CON", "SN", "QN", "Q"):
                        used.add(instance)
    return used


if arguments.spares:
    spares = {name for name in changed if fnmatch.fnmatchcase(name, arguments.spares)
              and not changed[name][0].startswith("TIE")}
    if not spares:
        sys.exit(f"compare: FAIL: no cell of {arguments.changed} matches {arguments.spares}")
    before, after = used_spares(arguments.base, spares), used_spares(arguments.changed, spares)
    functions = {}
    for name in sorted(after - before):
        function = re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", changed[name][0])
        functions[function] = functions.get(function, 0) + 1
    print(f"compare: spares {len(spares)}, in use {len(before)} before and {len(after)} after")
    print("compare: spares_put_to_use " + " ".join(f"{function}:{count}" for function, count in sorted(functions.items())))

if arguments.report:
    with open(arguments.report, "w") as report:
        for kind, names in kinds.items():
            for entry in names:
                report.write(f"{kind} {entry}\n")

total = sum(len(names) for names in kinds.values())
for kind, names in kinds.items():
    print(f"compare: cells_{kind} {len(names)}")
print(f"compare: cells_changed {total}")
if total > arguments.limit:
    print(f"compare: FAIL: {total} cells changed, more than {arguments.limit}")
    sys.exit(1)
print(f"compare: PASS: {total} cells changed, at most {arguments.limit}")

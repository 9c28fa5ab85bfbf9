#!/usr/bin/env python3
# Spoil a copy of a routed DEF

import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")


def section(name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def hole_center():
    for line in lines:
        match = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            return (x0 + x1) // 2, (y0 + y1) // 2
    sys.exit("no placement blockage in %s" % source)


# Add an M3 wire across the middle of the hole to the first routed net
if kind == "wire":
    x, y = hole_center()
    start, end = section("NETS")
    for index in range(start, end):
        if "+ ROUTED" in lines[index]:
            lines.insert(index + 1, "      NEW M3 ( %d %d ) ( * %d )" % (x, y - 2000, y + 2000))
            print("added an M3 wire at x %d to the net of line %d" % (x, index + 1))
            break
    else:
        sys.exit("no routed net in %s" % source)

# Move the first pin on the north edge to the south edge
elif kind == "pin":
    start, end = section("PINS")
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", "\n".join(lines[:40])).group(1))
    name = None
    for index in range(start, end):
        if lines[index].strip().startswith("- ") and "USE SIGNAL" in lines[index]:
            name = lines[index].split()[1]
        match = re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", lines[index])
        if match:
            half = (int(match.group(2)) - int(match.group(1))) // 2
        match = re.search(r"PLACED \( (-?\d+) (-?\d+) \) N", lines[index])
        if name and match and int(match.group(2)) + half == die_top:
            lines[index] = lines[index].replace(match.group(0), "PLACED ( %s %d ) S" % (match.group(1), half))
            print("moved pin %s to the south edge" % name)
            break
    else:
        sys.exit("no signal pin on the north edge in %s" % source)

# Swap every LVT cell for its SLVT twin
elif kind == "slvt":
    start, end = section("COMPONENTS")
    swapped = 0
    for index in range(start, end):
        line = lines[index]
        if line.lstrip().startswith("- ") and "_ASAP7_75t_L " in line and "FILLER" not in line:
            lines[index] = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            swapped += 1
    if swapped == 0:
        sys.exit("no LVT cell in %s" % source)
    print("swapped %d LVT cells for SLVT" % swapped)

# Move logic cells by one site (251, or the count given), which an ECO's cell count must not pass
elif kind == "move":
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 251
    start, end = section("COMPONENTS")
    moved = 0
    for index in range(start, end):
        line = lines[index]
        match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and "FILLER" not in line and "TAPCELL" not in line:
            x = int(match.group(1)) + 54
            lines[index] = line.replace(match.group(0), "+ PLACED ( %d %s )" % (x, match.group(2)))
            moved += 1
            if moved == count:
                break
    if moved < count:
        sys.exit("fewer than %d placed cells in %s" % (count, source))
    print("moved %d cells by one site" % moved)

else:
    sys.exit("unknown kind %s: use wire, pin, slvt or move" % kind)

open(target, "w").write("\n".join(lines))

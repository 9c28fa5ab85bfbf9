#!/usr/bin/env python3
# Move one placed cell into the keep-out hole of a DEF

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Find the hole from the placement blockage
hole = None
for line in lines:
    match = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        x0, y0, x1, y1 = map(int, match.groups())
        hole = ((x0 + x1) // 2, (y0 + y1) // 2)
        break
if hole is None:
    sys.exit("no placement blockage in %s" % source)

# Move the first placed cell that is not a tap
inside = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and "PLACED" in line and "TAP" not in line.upper():
        lines[index] = re.sub(r"PLACED \( -?\d+ -?\d+ \)",
                              "PLACED ( %d %d )" % hole, line)
        moved = line.split()[1]
        break
if moved is None:
    sys.exit("no placed cell in %s" % source)

open(target, "w").write("\n".join(lines))
print("moved %s to (%d, %d)" % (moved, hole[0], hole[1]))

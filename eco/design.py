#!/usr/bin/env python3
# Design description of the second stepping

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(
    description="Writes a level's design description for the second stepping "
                "from the base one: each source or constraint file that the "
                "patched copy holds is taken from there, and every bench run "
                "compares with the second stepping's expected transfers.")
parser.add_argument("base", help="design description of the base revision")
parser.add_argument("patched", help="folder of the patched copy")
parser.add_argument("out", help="design description to write")
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)
taken = []


def patched(path):
    copy = os.path.join(args.patched, path)
    if not os.path.isfile(copy):
        return path
    taken.append(path)
    return copy


# Point the sources and constraints at the patched copy
design["files"] = [patched(path) for path in design["files"]]
design["flow"]["sdc"] = [patched(path) for path in design["flow"]["sdc"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
if not taken:
    sys.exit("eco design: %s names no file of the patched copy in %s"
             % (args.base, args.patched))

# Compare every run with the second stepping
for run in bench["plusargs"]:
    if "+revision=" in run:
        sys.exit("eco design: run '%s' already names a revision" % run)
bench["plusargs"] = [run + " +revision=eco" for run in bench["plusargs"]]

os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("eco design: %s, %d files from %s, %d bench runs"
      % (args.out, len(taken), args.patched, len(bench["plusargs"])))

#!/usr/bin/env python3
"""Spare plan of the superlayer partition, from the patch of an earlier second stepping.

The patch (scripts/eco_patch.py) lists the cells that an ECO added. Each of the fitter's
layers got a window detect and a side select of its own, so the added cells fall into one
group a layer: the cells that share a new net, with the layer read from the residual bits
that they meet. Each layer's cluster holds twice each function's need at the patch's drive,
in the SLVT flavor that stage 2's paths need, and a few buffers and delay cells for hold.

Writes a Tcl file of flow settings, which says that it is generated.
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("patch", help="patch of the earlier second stepping")
parser.add_argument("--out", required=True, help="Tcl settings to write")
parser.add_argument("--layers", type=int, default=8, help="layers of the fitter")
parser.add_argument("--layer-bits", type=int, default=21, help="residual bits a layer")
parser.add_argument("--copies", type=int, default=2, help="spares of each function per cell of need")
parser.add_argument("--flavor", default="SL", help="threshold flavor of the spares")
parser.add_argument("--hold", nargs="*", default=["BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
                                                   "HB1xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R"],
                    help="hold cells of each cluster")
arguments = parser.parse_args()

cell_name = re.compile(r"^([A-Z0-9]+?)(x\d+\w*)_ASAP7_75t_(R|L|SL)$")
master = {}
pins = collections.defaultdict(set)
nets = collections.defaultdict(set)
for number, line in enumerate(open(arguments.patch), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "add" and len(fields) == 3:
        if not cell_name.match(fields[2]):
            sys.exit(f"spare plan: line {number}: unknown cell {fields[2]}")
        master[fields[1]] = fields[2]
    elif fields[0] == "connect" and len(fields) == 4:
        pins[fields[1]].add(fields[3])
    elif fields[0] in ("disconnect", "remove") and len(fields) in (2, 3):
        continue
    else:
        sys.exit(f"spare plan: line {number}: unread record: {line.strip()}")
if not master:
    sys.exit(f"spare plan: {arguments.patch} adds no cell")
for cell in master:
    for net in pins[cell]:
        nets[net].add(cell)

# Group the added cells by their new nets
parent = {cell: cell for cell in master}


def find(cell):
    while parent[cell] != cell:
        parent[cell] = parent[parent[cell]]
        cell = parent[cell]
    return cell


def join(cells):
    cells = sorted(cells)
    for cell in cells[1:]:
        parent[find(cell)] = find(cells[0])


for net, cells in nets.items():
    if ".eco_net_" in net:
        join(cells)

# Each group takes the layer of the residual bits that it meets, the lowest on a tie
residual = re.compile(r"\.residual\[(\d+)\]$")
groups = collections.defaultdict(set)
for cell in master:
    groups[find(cell)].add(cell)


def best_layer(counts):
    most = max(counts.values())
    return min(layer for layer, count in counts.items() if count == most)


layer_of = {}
for root, cells in groups.items():
    votes = collections.Counter()
    for cell in cells:
        for net in pins[cell]:
            match = residual.search(net)
            if match:
                votes[int(match.group(1)) // arguments.layer_bits] += 1
    if votes:
        layer_of[root] = best_layer(votes)

# A group without residual bits joins the layer that it shares the most nets with, the
# lowest such layer on a tie. Each pass counts only groups placed in earlier passes, as the
# ECO stage does (flow/lib/stage_eco_spares.tcl), so both give a gate the same cluster.
while len(layer_of) < len(groups):
    placed = {}
    for root, cells in groups.items():
        if root in layer_of:
            continue
        shared = collections.Counter()
        for net in {net for cell in cells for net in pins[cell]}:
            for other in {find(other) for other in nets[net]} - {root}:
                if other in layer_of:
                    shared[layer_of[other]] += 1
        if shared:
            placed[root] = best_layer(shared)
    if not placed:
        stray = sorted(cell for root, cells in groups.items() if root not in layer_of for cell in cells)
        sys.exit(f"spare plan: the cells {' '.join(stray)} belong to no layer")
    layer_of.update(placed)

need = collections.defaultdict(collections.Counter)
for root, cells in groups.items():
    for cell in cells:
        family, drive, _ = cell_name.match(master[cell]).groups()
        need[layer_of[root]][family + drive] += 1
missing = [layer for layer in range(arguments.layers) if layer not in need]
if missing:
    sys.exit(f"spare plan: no added cell for layers {missing}")

with open(arguments.out, "w") as out:
    out.write("# Spare cells of the superlayer partition\n")
    out.write(f"# Generated by scripts/spare_plan.py from {arguments.patch}; do not edit.\n")
    out.write(f"# Each layer's cluster holds {arguments.copies} spares of each function and drive for each cell\n")
    out.write("# that the patch added to that layer, and its hold cells.\n")
    out.write("# Need of each layer (cells that the patch added):\n")
    for layer in range(arguments.layers):
        listing = " ".join(f"{cell}:{count}" for cell, count in sorted(need[layer].items()))
        out.write(f"#   layer {layer}, {sum(need[layer].values())} cells: {listing}\n")
    out.write("# Cells of each layer's cluster, as master and count\n")
    out.write("set spare_clusters {\n")
    for layer in range(arguments.layers):
        cells = collections.Counter()
        for cell, count in sorted(need[layer].items()):
            cells[f"{cell}_ASAP7_75t_{arguments.flavor}"] += arguments.copies * count
        for cell in arguments.hold:
            cells[cell] += 1
        out.write(f"    {layer} {{{' '.join(f'{cell} {count}' for cell, count in cells.items())}}}\n")
    out.write("}\n")
print(f"spare plan: {len(master)} added cells in {arguments.layers} layers, "
      f"{sum(arguments.copies * sum(n.values()) + len(arguments.hold) for n in need.values())} spares, wrote {arguments.out}")

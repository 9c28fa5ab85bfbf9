# Per-layer comparison of two GDS files of one cell, run in klayout:
#   GDS_BASE=base.gds GDS_CHANGED=eco.gds GDS_CELL=willet_sl GDS_LAYERS=file.lyp \
#   [GDS_FRONT="1 2 7 ..."] [GDS_REPORT=out.txt] klayout -zz -r scripts/compare_gds_layers.py
#
# Each layer of the cell, flattened, is XORed between the two files. A layer with a difference
# is a mask that the change needs. GDS_FRONT lists the layer numbers that a metal-only change may
# not touch (front-end, contact and the like); any difference there fails the comparison.

import os
import re
import sys

import pya

base_path = os.environ["GDS_BASE"]
changed_path = os.environ["GDS_CHANGED"]
cell_name = os.environ["GDS_CELL"]
front = {int(number) for number in os.environ.get("GDS_FRONT", "").split()}
report_path = os.environ.get("GDS_REPORT")

# Layer names from the kit's layer properties: "NUMBER / DATATYPE NAME PURPOSE"
names = {}
properties = open(os.environ["GDS_LAYERS"]).read()
for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    name = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", block)
    if name:
        names[(int(name.group(1)), int(name.group(2)))] = f"{name.group(3)} {name.group(4)}"


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        print(f"gds compare: FAIL: {path} has no cell {cell_name}")
        sys.exit(1)
    return layout, cell


base_layout, base_cell = load(base_path)
changed_layout, changed_cell = load(changed_path)

# GDS_SPOIL=LAYER/DATATYPE adds a 1 um square there to the changed file, for the failing case
spoil = os.environ.get("GDS_SPOIL")
if spoil:
    layer, datatype = (int(part) for part in spoil.split("/"))
    index = changed_layout.layer(layer, datatype)
    box = changed_cell.bbox()
    size = int(round(1.0 / changed_layout.dbu))
    changed_cell.shapes(index).insert(pya.Box(box.left, box.bottom, box.left + size, box.bottom + size))
    print(f"gds compare: a 1 um square added on {layer}/{datatype} of {changed_path}")
if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
    print("gds compare: FAIL: the files' database units differ")
    sys.exit(1)


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


keys = set()
for layout in (base_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

lines = []
changed_layers = []
failed = []
for layer, datatype in sorted(keys):
    before = region(base_layout, base_cell, layer, datatype)
    after = region(changed_layout, changed_cell, layer, datatype)
    difference = before ^ after
    area = difference.area() * base_layout.dbu ** 2
    name = names.get((layer, datatype), "unnamed")
    verdict = "same" if difference.is_empty() else "changed"
    lines.append(f"{layer}/{datatype} {name.replace(' ', '_')} {verdict} {difference.count()} {area:.4f}")
    if not difference.is_empty():
        changed_layers.append(f"{name.split()[0]}({layer}/{datatype})")
        if layer in front:
            failed.append(f"{name.split()[0]}({layer}/{datatype})")

if report_path:
    with open(report_path, "w") as report:
        report.write(f"# {base_path} against {changed_path}, cell {cell_name}, flattened\n")
        report.write("layer name verdict xor_shapes xor_area_um2\n")
        report.write("\n".join(lines) + "\n")
print(f"gds compare: {len(keys)} layers, {len(changed_layers)} changed: {' '.join(changed_layers) or 'none'}")
if failed:
    print(f"gds compare: FAIL: layers that a metal-only change may not touch differ: {' '.join(failed)}")
    sys.exit(1)
print("gds compare: PASS: only metal and via layers differ")

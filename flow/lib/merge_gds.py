# GDS of a routed level

import os
import sys

import pya

level = os.environ["FLOW_LEVEL"]
out = os.environ["FLOW_OUT"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
stage = os.environ.get("FLOW_STAGE", "6_final")


def fail(text):
    print(f"gds: FAILED: {text}")
    sys.exit(1)


# Take the layer map and reader settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# List the views with absolute paths, since relative ones count from the DEF's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavor in ("R", "L", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
for master in ("fakeram7_128x64", "fakeram_256x64"):
    lefs.append(os.path.join(platform, "lef", f"{master}.lef"))
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
partition_files = []
if level == "willet_xt":
    for partition in ("willet_sl", "willet_ingest"):
        # Take a partition from another folder, such as an ECO's, where FLOW_VIEWS_<name> says
        default_dir = os.path.join(out, "..", "..", partition, "pnr")
        partition_dir = os.path.abspath(os.environ.get(f"FLOW_VIEWS_{partition}", default_dir))
        lefs.append(os.path.join(partition_dir, f"{partition}.lef"))
        partition_files.append(os.path.join(partition_dir, "6_final.gds"))
for path in lefs + gds_files + partition_files:
    if not os.path.exists(path):
        fail(f"{path} is missing")
config.lef_files = lefs
config.read_lef_with_def = False

# Read the cell layouts, which replace the LEF views of the same names
macro_layouts = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"gds: read {path}")
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

# Read the final DEF, which FLOW_DEF can take from another folder
main = pya.Layout()
main.read(os.environ.get("FLOW_DEF", os.path.join(out, f"{stage}.def")), options)
top = main.top_cell()
if top is None or top.name != level:
    fail(f"the DEF's top cell is not {level}")

# Replace each partition's abstract by its own GDS
# The partitions' standard cells are the same as the kit's, so their copies overwrite
# those cells unchanged, and each partition cell takes its routed content.
for path in partition_files:
    partition_options = pya.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    main.read(path, partition_options)
    print(f"gds: read {path}")
if main.top_cell().name != level:
    fail(f"a partition GDS left {main.top_cell().name} as the top cell")

# Draw each pin shape in metal too
# The reader puts the DEF's pins on the pin purpose alone, so a wire of the level above
# that ends on a pin would meet no metal of this level.
copied = 0
for index in main.layer_indexes():
    info = main.get_info(index)
    if info.datatype != 251 or info.layer < 19 or info.layer > 90:
        continue
    metal = main.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(metal).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes drawn in metal")

# Stop on any cell that has no layout but the SRAMs, whose kit has no GDS
empty = []
for cell in main.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")
print(f"gds: {main.cells()} cells, {len(empty)} without layout ({', '.join(sorted(empty)) or 'none'})")

target = os.path.join(out, f"{stage}.gds")
# Write no time stamps, so the same layout always gives the same file
writer = pya.SaveLayoutOptions()
writer.write_context_info = False
writer.gds2_write_timestamps = False
main.write(target, writer)
print(f"gds: wrote {target}")

#!/usr/bin/env python3
# Hand-off views of one revision

import argparse
import csv
import hashlib
import io
import json
import os
import re
import shutil
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
SOURCE_KEYS = ("layout", "gds", "run", "sdc", "views", "pins")
COLUMNS = ("level", "view", "file", "bytes", "sha256", "source", "run", "run_folder", "verdict")


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    print(f"handoff: FAILED: {text}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def size_text(size):
    return f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"


def parse_sources(assignments):
    levels = {}
    for assignment in assignments:
        match = re.fullmatch(r"([A-Za-z_]\w*)\.(\w+)=(.+)", assignment)
        if not match or match.group(2) not in SOURCE_KEYS:
            fail(f"cannot read the source '{assignment}' (LEVEL.KEY=PATH, KEY one of {', '.join(SOURCE_KEYS)})")
        levels.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    return levels


def planned_views(level, sources, is_top):
    """Each view as (view, file name, source path), or None as source for a view written later"""
    layout = sources["layout"]
    views = [
        ("GDS", f"{level}.gds", sources["gds"]),
        ("routed database", f"{level}.odb", os.path.join(layout, "6_final.odb")),
        ("routed DEF", f"{level}.def", os.path.join(layout, "6_final.def")),
        ("netlist", f"{level}.v", os.path.join(layout, "6_final.v")),
    ]
    for corner, code in CORNERS:
        views.append((f"SPEF {corner}", f"{level}_{corner}.spef", os.path.join(sources["runs"][0], "parasitics", f"{code}.spef")))
    for mode in MODES:
        views.append((f"SDC {mode}", f"{level}.{mode}.sdc", os.path.join(sources["sdc"], f"{level}.{mode}.sdc")))
    if "views" in sources:
        views.append(("LEF", f"{level}.lef", os.path.join(sources["views"], f"{level}.lef")))
        for corner, _ in CORNERS:
            views.append((f"Liberty {corner}", f"{level}_{corner}.lib", os.path.join(sources["views"], f"{level}_{corner}.lib")))
        views.append(("pin order", f"{level}_pins.tcl", sources["pins"]))
    elif is_top:
        views.append(("LEF", f"{level}.lef", None))
        for corner, _ in CORNERS:
            views.append((f"Liberty {corner}", f"{level}_{corner}.lib", None))
            views.append((f"clock latency {corner}", f"{level}_{corner}.latency", None))
    return views


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
        return {"name": report["name"], "folder": folder, "verdict": report["verdict"],
                "hashes": set(report["inputs"].values())}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("the DEF gives no distance units")
    return int(match.group(1))


def def_section(path, name):
    """Text of one section of a DEF and its units, read line by line"""
    lines = []
    units = None
    inside = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE"):
                units = def_units(line)
            if not inside and re.match(rf"^{name} \d+ ;", line):
                inside = True
            elif inside and line.startswith(f"END {name}"):
                if units is None:
                    fail(f"{path} gives no distance units before its {name}")
                return "".join(lines), units
            elif inside:
                lines.append(line)
    fail(f"{path} has no {name} section")


def def_components(path):
    text, _ = def_section(path, "COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text, re.M):
        cells[unescape(match.group(1))] = match.group(2)
    return cells


def netlist_instances(path):
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


def check_netlist(level, netlist, layout_def):
    """The netlist holds the DEF's cells, taps and fill aside"""
    placed = {name: master for name, master in def_components(layout_def).items()
              if not master.startswith(("TAPCELL", "FILLER"))}
    listed = netlist_instances(netlist)
    missing = sorted(set(placed) - set(listed))
    extra = sorted(set(listed) - set(placed))
    changed = sorted(name for name in set(placed) & set(listed) if placed[name] != listed[name])
    if missing or extra or changed:
        return [f"{level}: the netlist is not the routed DEF's: {len(missing)} cells missing, {len(extra)} extra, "
                f"{len(changed)} of another master (first: {', '.join((missing + extra + changed)[:3])})"]
    say(f"{level}: the netlist holds the routed DEF's {len(placed)} cells")
    return []


def def_pins(path):
    text, units = def_section(path, "PINS")
    pins = {}
    for entry in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            fail(f"{path}: cannot read the shape and place of pin {name}")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(shape.group(index)) for index in range(2, 6))
        offset_x, offset_y = (x1 + x2) / 2, (y1 + y2) / 2
        orient = place.group(3)
        flips = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
        if orient not in flips:
            fail(f"{path}: pin {name} has orientation {orient}, which this check does not read")
        sign_x, sign_y = flips[orient]
        x = (int(place.group(1)) + sign_x * offset_x) / units
        y = (int(place.group(2)) + sign_y * offset_y) / units
        pins[name] = (layer, x, y)
    return pins


def check_pins(level, pin_file, layout_def):
    """Every signal pin of the routed DEF is where the pin-order file puts it"""
    listed = {}
    pattern = re.compile(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}")
    with open(pin_file) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{pin_file} line {number}: cannot read '{line.strip()}'")
            listed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    placed = def_pins(layout_def)
    faults = [f"{name} missing from the pin-order file" for name in sorted(set(placed) - set(listed))]
    faults += [f"{name} not in the routed DEF" for name in sorted(set(listed) - set(placed))]
    for name in sorted(set(placed) & set(listed)):
        layer, x, y = placed[name]
        want_layer, want_x, want_y = listed[name]
        if layer != want_layer or abs(x - want_x) > 0.0015 or abs(y - want_y) > 0.0015:
            faults.append(f"{name} is on {layer} at ({x:.3f}, {y:.3f}), the pin-order file gives {want_layer} at ({want_x}, {want_y})")
    if faults:
        return [f"{level}: {len(faults)} pins differ from the pin-order file: {'; '.join(faults[:3])}"]
    say(f"{level}: all {len(placed)} signal pins are where the pin-order file puts them")
    return []


def copy_view(source, target):
    if os.path.exists(target):
        there, here = os.stat(source), os.stat(target)
        if there.st_size == here.st_size and int(there.st_mtime) == int(here.st_mtime):
            return False
    partial = target + ".part"
    shutil.copy2(source, partial)
    os.replace(partial, target)
    return True


def collect(args):
    levels = parse_sources(args.sources)
    if args.top not in levels:
        fail(f"no sources given for the top level {args.top}")
    for level, sources in levels.items():
        sources["runs"] = sources.get("run", "").split(",")
        needed = {"layout", "gds", "run", "sdc"} | ({"views", "pins"} if "views" in sources else set())
        if needed - set(sources):
            fail(f"{level}: no {', '.join(sorted(needed - set(sources)))} given")

    # Stop on any missing source before copying anything
    plans = {level: planned_views(level, sources, level == args.top) for level, sources in levels.items()}
    missing = [f"{level} {view}: {path}" for level, views in plans.items() for view, _, path in views
               if path is not None and not os.path.isfile(path)]
    missing += [f"{level} sign-off report: {folder}/report.json" for level, sources in levels.items()
                for folder in sources["runs"] if not os.path.isfile(os.path.join(folder, "report.json"))]
    if missing:
        for line in missing:
            say(f"missing {line}")
        if args.hint:
            say(args.hint)
        fail(f"{len(missing)} sources of revision {args.revision} are missing")

    # Read the sign-off runs; the first of a level's runs gives its parasitics
    runs = {level: [read_run(folder) for folder in sources["runs"]] for level, sources in levels.items()}
    for level in levels:
        for run in runs[level]:
            say(f"{args.revision} {level}: sign-off run {run['name']} in {run['folder']}, {run['verdict']}")
            if run["verdict"] != "PASS":
                say(f"note: run {run['name']} in {run['folder']} is not SIGNOFF PASS; its views are handed off as they stand")

    # Hold each source to the sign-off run that read it, before copying anything
    rows = []
    faults = []
    for level, views in plans.items():
        own, top = runs[level], runs[args.top]
        judges = {"GDS": [own], "routed DEF": [own], "SDC func": [own], "SDC shift": [own]}
        if "views" in levels[level]:
            judges["GDS"].append(top)
            for view in ["LEF"] + [f"Liberty {corner}" for corner, _ in CORNERS]:
                judges[view] = [top]
        for view, name, source in views:
            row = {"level": level, "view": view, "file": f"{level}/{name}", "source": source,
                   "run": "", "run_folder": "", "verdict": ""}
            if source is None:
                row.update(source="written from the routed database", run="hand-off views")
            else:
                row["sha256"] = sha256(source)
            readers = []
            for group in judges.get(view, []):
                found = [run for run in group if row["sha256"] in run["hashes"]]
                if not found:
                    faults.append(f"{level}: {source} is not the file that sign-off run "
                                  f"{' or '.join(run['name'] + ' in ' + run['folder'] for run in group)} read")
                readers += found
            reader = readers[0] if readers else own[0] if view.startswith("SPEF") else None
            if reader:
                row.update(run=reader["name"], run_folder=reader["folder"], verdict=reader["verdict"])
            elif view == "pin order":
                row["run"] = f"checked against {level}.def"
            elif source is not None:
                row["run"] = f"written with {level}.def"
            rows.append(row)
        layout_def = os.path.join(levels[level]["layout"], "6_final.def")
        faults += check_netlist(level, os.path.join(levels[level]["layout"], "6_final.v"), layout_def)
        if "views" in levels[level]:
            faults += check_pins(level, levels[level]["pins"], layout_def)
    if faults:
        for fault in faults:
            say(f"FAILED: {fault}")
        fail(f"{len(faults)} views of revision {args.revision} do not match their layouts and runs")
    say(f"{args.revision}: every GDS, DEF and SDC is the one its sign-off run read")

    # Copy, and stop on a source that changed meanwhile
    for row in rows:
        if row.get("sha256") is None:
            continue
        target = os.path.join(args.out, row["file"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        copied = copy_view(row["source"], target)
        if sha256(target) != row["sha256"]:
            fail(f"{row['source']} changed while it was copied; run again once its stage has finished")
        say(f"{args.revision} {row['level']}: {'copied' if copied else 'kept'} {os.path.basename(target)} "
            f"({size_text(os.path.getsize(target))}) from {row['source']}")

    # Rewrite the record only when it changes, since the top's views are made from it
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=[column for column in COLUMNS if column != "bytes"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    record = os.path.join(work, "collected.csv")
    if not os.path.exists(record) or open(record).read() != text.getvalue():
        with open(record, "w") as target:
            target.write(text.getvalue())
    say(f"{args.revision}: {len(rows)} views collected")


def manifest(args):
    record = os.path.join(args.out, "work", "collected.csv")
    if not os.path.exists(record):
        fail(f"{record} is missing; collect the views first")
    with open(record) as source:
        rows = list(csv.DictReader(source))
    total = 0
    for row in rows:
        path = os.path.join(args.out, row["file"])
        if not os.path.isfile(path):
            fail(f"{row['file']} was not written")
        row["bytes"] = os.path.getsize(path)
        if not row.get("sha256"):
            row["sha256"] = sha256(path)
        total += row["bytes"]
    target = os.path.join(args.out, "manifest.csv")
    with open(target, "w") as output:
        writer = csv.DictWriter(output, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        say(f"{row['file']:38} {size_text(row['bytes']):>9}  {row['run']} {row['verdict']}".rstrip())
    say(f"{len(rows)} views, {size_text(total)}, listed in {target}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one revision")
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="copy the views and check them against their sign-off runs")
    gather.add_argument("--revision", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--top", required=True, help="the level whose run reads the partitions' views")
    gather.add_argument("--hint", help="printed when sources are missing")
    gather.add_argument("sources", nargs="+", help="LEVEL.KEY=PATH; LEVEL.run may list several runs with commas")
    listing = commands.add_parser("manifest", help="list every view with its size, hash and run")
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "collect":
        collect(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()

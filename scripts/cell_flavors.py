#!/usr/bin/env python3
# Cell models for every threshold voltage
import re
import sys

FLAVORS = ("L", "SL")

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    """Return {cell without suffix: [(pin, direction)]} in port order."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            end = text.index("endmodule", match.end())
            directions = {}
            for declaration in DECLARATION.finditer(text, match.end(), end):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            if any(port not in directions for port in ports):
                raise SystemExit(f"cell_flavors: {name}: a port without a direction in {path}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def write_wrappers(cells, path):
    lines = ["// Wrappers of the RVT cell models for the LVT and SLVT names", ""]
    for flavor in FLAVORS:
        for name, ports in sorted(cells.items()):
            names = ", ".join(pin for pin, _ in ports)
            lines.append(f"module {name}_ASAP7_75t_{flavor} ({names});")
            for pin, direction in ports:
                lines.append(f"  {direction} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin, _ in ports)
            lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_flavors.py OUT.v MODEL.v...")
    cells = read_models(sys.argv[2:])
    if not cells:
        raise SystemExit("cell_flavors: no cell models found")
    write_wrappers(cells, sys.argv[1])
    print(f"cell_flavors: {len(cells)} cells wrapped for {', '.join(FLAVORS)} in {sys.argv[1]}")


if __name__ == "__main__":
    main()

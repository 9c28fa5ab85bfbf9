#!/usr/bin/env python3
# Netlist with a broken scan chain
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^ (SDF[HL]x\d+_ASAP7_75t_\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(prog="break_scan_chain.py")
    parser.add_argument("fault", choices=["swap", "enable"],
                        help="swap: exchange the scan inputs of two flops; enable: tie one flop's scan enable low")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"break_scan_chain: fewer than two scan flops in {arguments.netlist}")

    # Pick flops far apart in the file, so they are far apart on the chains too
    if arguments.fault == "swap":
        chosen = [flops[len(flops) // 4], flops[3 * len(flops) // 4]]
        nets = [re.search(r"\.SI\(([^)]*)\)", flop.group(3)).group(1) for flop in chosen]
        replacements = [(chosen[0], "SI", nets[1]), (chosen[1], "SI", nets[0])]
    else:
        chosen = [flops[len(flops) // 2]]
        replacements = [(chosen[0], "SE", "1'b0")]

    # Rewrite from the end, so earlier offsets stay valid
    for flop, pin, net in sorted(replacements, key=lambda item: -item[0].start()):
        connections = re.sub(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", flop.group(3))
        statement = f" {flop.group(1)} {flop.group(2)} ({connections});"
        text = text[:flop.start()] + statement + text[flop.end():]
        print(f"break_scan_chain: {flop.group(2).strip()} pin {pin} now on {net}", flush=True)

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Spoiled parasitics for the flat timing check

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every resistance and capacitance")
    parser.add_argument("--drop", type=int, default=0,
                        help="number of nets to leave out, from the first")
    options = parser.parse_args()

    nets = 0
    dropped = 0
    section = None
    skipping = False
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            keyword = words[0] if words else ""

            # Leave out whole nets from the first one on
            if keyword == "*D_NET":
                nets += 1
                skipping = dropped < options.drop
                if skipping:
                    dropped += 1
                section = None
                if not skipping and options.scale != 1.0:
                    words[-1] = f"{float(words[-1]) * options.scale:g}"
                    line = " ".join(words) + "\n"
            if skipping:
                if keyword == "*END":
                    skipping = False
                continue

            # Scale the values of the capacitance and resistance entries
            if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
            elif section in ("*CAP", "*RES") and len(words) >= 3 and options.scale != 1.0:
                words[-1] = f"{float(words[-1]) * options.scale:g}"
                line = " ".join(words) + "\n"
            target.write(line)

    if nets == 0:
        sys.exit(f"scale_spef: {options.source} holds no nets")
    print(f"scale_spef: {nets} nets, {dropped} left out, values times {options.scale:g}, "
          f"written to {options.target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Case file checks

import argparse
import os
import sys

# Keep compiled files out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (CASE_LIMIT, TOTAL_LIMIT, REPOSITORY, WINDOW_CASE,
                       LATE_TAKE_CASE, FORWARD_CASE, figures, forward_check,
                       late_take_check, window_check)
from player import (play, parse_record, STIMULUS_KINDS, EXPECTED_KINDS, HIT,
                    SEG_READY, END, MARK, CORE_RESET, AXI_RESET,
                    FIRST_TRAFFIC)
from willet_model import CapacityError

FILES = ("stimulus.hex", "expected.hex", "expected_eco.hex", "figures.txt")

USAGE = """\
Checks generated cases against the rules of the bench and replays each
stimulus through the model with every table word unknown until written.

examples:
  python3 model/check_cases.py                  check tests/cases
  python3 model/check_cases.py --case workload
  python3 model/check_cases.py --cases build/model/bad
"""


def read_file(path, errors):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                records.append(parse_record(line))
            except ValueError as error:
                errors.append("%s line %d: %s" % (os.path.basename(path),
                                                  number, error))
    return records


def check_stimulus(stimulus, errors):
    ends = [record for record in stimulus if record[1] == END]
    if len(ends) != 1 or stimulus[-1][1] != END:
        errors.append("stimulus needs exactly one end record, placed last")
        return
    end = ends[0][0]
    if end > CASE_LIMIT:
        errors.append("case runs %d cycles, over %d" % (end, CASE_LIMIT))
    previous = 0
    for cycle, kind, index, data in stimulus:
        where = "record at cycle %d kind 0x%02x" % (cycle, kind)
        if cycle < previous:
            errors.append(where + ": out of cycle order")
        previous = cycle
        if kind not in STIMULUS_KINDS:
            errors.append(where + ": unknown kind")
        if kind not in (SEG_READY, END) and cycle < FIRST_TRAFFIC:
            errors.append(where + ": traffic before cycle %d"
                          % FIRST_TRAFFIC)
        if kind == HIT and index > 7:
            errors.append(where + ": link %d" % index)
        if kind == SEG_READY and index > 1:
            errors.append(where + ": output %d" % index)
        if kind == CORE_RESET and (data & 0xFFFF) < 8:
            errors.append(where + ": core reset shorter than 8 cycles")
        if kind == AXI_RESET and ((data & 0xFFFF) < 8 or cycle % 2
                                  or (data & 0xFFFF) % 2):
            errors.append(where + ": AXI reset not on axi_clk edges or "
                          "shorter than 4 axi_clk cycles")


def check_workload(stimulus, errors):
    """Every cycle of the window offers one hit of a complete track per port."""
    marks = {data: cycle for cycle, kind, _, data in stimulus if kind == MARK}
    if 1 not in marks or 2 not in marks:
        errors.append("workload has no MARK 1 and MARK 2")
        return
    offered = {}
    for cycle, kind, index, data in stimulus:
        if kind == HIT and marks[1] <= cycle < marks[2]:
            offered.setdefault(cycle, []).append(data)
    centers = {}
    for cycle in range(marks[1], marks[2]):
        words = offered.get(cycle, [])
        ports = sorted(((word >> 30) << 1) | ((word >> 29) & 1)
                       for word in words)
        if ports != list(range(8)):
            errors.append("cycle %d: workload hits go to ports %s, not one "
                          "to each port" % (cycle, ports))
            return
        for word in words:
            if (word >> 27) & 7 == 3:
                centers.setdefault(word >> 30, []).append(cycle)
    for sl in range(4):
        cycles = centers.get(sl, [])
        if any(b - a != 4 for a, b in zip(cycles, cycles[1:])):
            errors.append("superlayer %d: track centers are not four cycles "
                          "apart" % sl)


def compare(name, label, wanted, got, errors):
    if wanted == got:
        return
    for index, (a, b) in enumerate(zip(wanted, got)):
        if a != b:
            errors.append("%s differs from the model at record %d: file "
                          "%s, model %s" % (label, index, a, b))
            return
    errors.append("%s has %d records, the model %d" % (label, len(wanted),
                                                       len(got)))


def check_case(folder):
    name = os.path.basename(folder.rstrip("/"))
    errors = []
    for filename in FILES:
        if not os.path.isfile(os.path.join(folder, filename)):
            errors.append("missing %s" % filename)
    if errors:
        return 0, errors
    stimulus = read_file(os.path.join(folder, "stimulus.hex"), errors)
    expected = read_file(os.path.join(folder, "expected.hex"), errors)
    expected_eco = read_file(os.path.join(folder, "expected_eco.hex"),
                             errors)
    if errors:
        return 0, errors
    check_stimulus(stimulus, errors)
    if errors:
        return 0, errors
    for label, records in (("expected.hex", expected),
                           ("expected_eco.hex", expected_eco)):
        if any(kind not in EXPECTED_KINDS for _, kind, _, _ in records):
            errors.append("%s holds an unknown kind" % label)
        if [record[0] for record in records] != \
                sorted(record[0] for record in records):
            errors.append("%s is out of cycle order" % label)
    if name == "workload":
        check_workload(stimulus, errors)

    # Replay with unknown tables
    try:
        base = play(stimulus)
        eco = play(stimulus, eco=True)
    except CapacityError as error:
        errors.append("model run failed: %s" % error)
        return stimulus[-1][0], errors
    for cycle, sl, table, lane, address in base.model.unloaded_reads()[:5]:
        errors.append("cycle %d: superlayer %d lane %d reads %s word %d, "
                      "which the case never loads"
                      % (cycle, sl, lane, table, address))
    if base.pending_links:
        errors.append("%d hits left untransferred at the end"
                      % base.pending_links)
    if base.pending_axi:
        errors.append("%d AXI4-Lite requests left at the end"
                      % base.pending_axi)
    compare(name, "expected.hex", expected, base.expected, errors)
    compare(name, "expected_eco.hex", expected_eco, eco.expected, errors)
    if name == WINDOW_CASE:
        window_check(base, "base revision", [], errors)
        window_check(eco, "second stepping", [], errors)
    if name == LATE_TAKE_CASE:
        late_take_check(base, [], errors)
    if name == FORWARD_CASE:
        forward_check(base, [], errors)
    with open(os.path.join(folder, "figures.txt")) as handle:
        written = handle.read().split("\n")[:-1]
    if written != figures(name, base):
        errors.append("figures.txt differs from the replayed figures")
    return stimulus[-1][0], errors


def main():
    parser = argparse.ArgumentParser(
        description="Check the generated bench cases.", epilog=USAGE,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests",
                                                        "cases"),
                        help="folder of the cases (default tests/cases)")
    parser.add_argument("--case", help="check only this case")
    arguments = parser.parse_args()

    if arguments.case:
        names = [arguments.case]
    else:
        names = sorted(entry for entry in os.listdir(arguments.cases)
                       if os.path.isdir(os.path.join(arguments.cases, entry)))
    passed = failed = 0
    total = 0
    for name in names:
        print("checking %s" % name, flush=True)
        cycles, errors = check_case(os.path.join(arguments.cases, name))
        total += cycles
        for error in errors:
            print("  FAIL " + error)
        if errors:
            failed += 1
        else:
            passed += 1
    if not names:
        print("FAIL no cases in %s" % arguments.cases)
        failed += 1
    if not arguments.case and total > TOTAL_LIMIT:
        print("FAIL cases run %d cycles together, over %d"
              % (total, TOTAL_LIMIT))
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys
import time

# Keep compiled files out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from player import (play, write_records, AXI_READ, AXI_WRITE, END, HIT,
                    SEG_READY, FIRST_TRAFFIC, WRITE_RESPONSE)
from scenarios import (CASES, load_requests, request_cycles, window_goals,
                       window_targets)
from willet_model import (QUEUE_DEPTH, EXIT_DEPTH, RETIRE_AGE,
                          RETIRE_AGE_CENTER)

CASE_LIMIT = 16000
QUEUE_DEPTHS = (3, 4, 5, 6)
TOTAL_LIMIT = 96000

# Cases of the extra bench run, which compares the base records in both
# revisions, so their second stepping must expect the same transfers
SAME_IN_BOTH = ("scan_tables",)
WINDOW_CASE = "latency"
LATE_TAKE_CASE = "stalls"
FORWARD_CASE = "config"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

USAGE = """\
Plays the bench scenarios through the reference model and writes, for each
case, tests/cases/NAME/stimulus.hex, expected.hex (base revision),
expected_eco.hex (second stepping) and figures.txt.

examples:
  python3 model/gen_cases.py                    regenerate every case
  python3 model/gen_cases.py --case latency     regenerate one case
  python3 model/gen_cases.py --trace            also write partition traces
                                                to build/model/NAME/
  python3 model/gen_cases.py --out build/model/cases --depth 3
"""


def frame(case, start, loads):
    """Full stimulus: ready levels, table loads, then the case's traffic."""
    records = [(0, SEG_READY, 0, 1), (0, SEG_READY, 1, 1)]
    for address, data in loads:
        records.append((FIRST_TRAFFIC, AXI_WRITE, 0, (address << 32) | data))
    for cycle, kind, index, data in case.records:
        records.append((start + cycle, kind, index, data))
    records.append((start + case.length, END, 0, 0))
    records.sort(key=lambda record: record[0])
    return records


def window_figures(result):
    """Hits accepted per cycle and segment spacing inside the MARK window."""
    first, last = result.marks[1], result.marks[2]
    length = last - first
    hits = [0] * 4
    for cycle, _, word in result.link_transfers:
        if first <= cycle < last:
            hits[word >> 30] += 1
    spacing = []
    for sl in range(4):
        cycles = [cycle for cycle, _, word in result.segments
                  if first <= cycle < last and word >> 78 == sl]
        if len(cycles) > 1:
            spacing.append((cycles[-1] - cycles[0]) / (len(cycles) - 1))
        else:
            spacing.append(float("inf"))
    return length, [count / length for count in hits], spacing


def spacing_of(result):
    return window_figures(result)[2]


def figures(name, result):
    lines = []
    if 1 in result.marks and 2 in result.marks:
        length, hits, spacing = window_figures(result)
        lines.append("window_cycles %d" % length)
        prefix = "uniform" if name == "uniform" else "sl"
        lines.append("%s_hits_per_cycle %.4f" % (prefix, min(hits)))
        for sl in range(4):
            lines.append("%s_hits_per_cycle_%d %.4f" % (prefix, sl, hits[sl]))
        lines.append("sl_cycles_per_segment %.4f" % max(spacing))
        for sl in range(4):
            lines.append("sl_cycles_per_segment_%d %.4f" % (sl, spacing[sl]))
        drops = [after - before for before, after in
                 zip(result.counters[1], result.counters[2])]
        lines.append("window_queue_drops %d" % drops[0])
        lines.append("window_candidate_drops %d" % drops[1])
        lines.append("window_ingest_drops %d" % drops[2])
    if name == "latency":
        lines.append("max_latency_cycles %d"
                     % max(latency for latency, _, _ in result.latencies))
    lines.append("link_transfers %d" % len(result.link_transfers))
    lines.append("segments %d" % len(result.segments))
    return lines


def window_check(result, label, notes, errors):
    """Count the window and turning points that the run's predictions reach."""
    reached = set()
    for sl in result.model.superlayers:
        reached |= window_targets(sl.ring.near_wire)
    goals = window_goals()
    misses = sorted(goals - reached, key=str)
    turning = sum(1 for goal in goals if goal[0] == "turning")
    turning_misses = sum(1 for miss in misses if miss[0] == "turning")
    notes.append("%s: %d of %d window points and %d of %d turning points "
                 "reached" % (label, len(goals) - turning - len(misses)
                              + turning_misses, len(goals) - turning,
                              turning - turning_misses, turning))
    if misses:
        errors.append("%s misses %d window and turning points, first %s"
                      % (label, len(misses), misses[0]))


def complete_check(case, start, result, notes, errors):
    """Every center of a complete-track window gives a segment in it."""
    for label, sl, first, end in case.complete:
        centers = sum(1 for cycle, kind, _, data in case.records
                      if kind == HIT and first <= cycle < end
                      and data >> 30 == sl and (data >> 27) & 7 == 3)
        segments = sum(1 for cycle, _, word in result.segments
                       if start + first <= cycle < start + end
                       and word >> 78 == sl)
        if segments != centers:
            errors.append("%s, superlayer %d from cycle %d: %d segments "
                          "for %d complete tracks"
                          % (label, sl, start + first, segments, centers))
    if case.complete:
        notes.append("%d windows of complete tracks checked"
                     % len(case.complete))


def late_take_check(result, notes, errors):
    """Find, in every slot of every queue, a center taken past its retire
    age and a hit of every other layer taken past its retire age."""
    slots = set()
    every = set()
    for sl in result.model.superlayers:
        slots |= {(layer, slot) for layer, slot, _, age in sl.queues.takes
                  if age > (RETIRE_AGE_CENTER if layer == 3 else RETIRE_AGE)}
        every |= {(layer, slot) for layer, queue in enumerate(sl.queues.slots)
                  for slot in range(len(queue))}
    missing = sorted(every - slots)
    notes.append("takes at or past the retire age in %d of %d queue slots"
                 % (len(every) - len(missing), len(every)))
    if missing:
        errors.append("no take at or past the retire age in %d queue slots, "
                      "first (layer, slot) %s" % (len(missing), missing[0]))


def forward_check(result, notes, errors):
    """Find mask forwards of both bit values in every wire group and every
    bit position of a group, on every link."""
    groups = set()
    bits = set()
    for _, link, cell, masked in result.model.ingest.forwards:
        groups.add((link, cell >> 2, masked))
        bits.add((link, cell & 3, masked))
    group_misses = sorted({(link, group, masked) for link in range(8)
                           for group in range(8) for masked in (0, 1)}
                          - groups)
    bit_misses = sorted({(link, bit, masked) for link in range(8)
                         for bit in range(4) for masked in (0, 1)} - bits)
    notes.append("mask forwards: %d of 128 link, group and value points, "
                 "%d of 64 link, bit and value points"
                 % (128 - len(group_misses), 64 - len(bit_misses)))
    if group_misses or bit_misses:
        errors.append("mask forwards miss %d group and %d bit points, "
                      "first (link, group or bit, masked) %s"
                      % (len(group_misses), len(bit_misses),
                         (group_misses + bit_misses)[0]))


def build(name):
    """Scenario with its table loads in front, as the final stimulus."""
    case = CASES[name]()

    # Find the table words the traffic reads, from a run with full tables
    dry = play(frame(case, FIRST_TRAFFIC, []), preload=case.contents)
    loads = load_requests(case.contents, dry.reads)
    start = FIRST_TRAFFIC + request_cycles(loads) + 20
    start += -start % 4
    return case, frame(case, start, loads), start


def run_case(name, out_dir, depth, exit_depth, trace):
    case, stimulus, start = build(name)
    base = play(stimulus, depth=depth, trace=trace, exit_depth=exit_depth)
    eco = play(stimulus, depth=depth, eco=True, exit_depth=exit_depth)
    errors = []

    # Check the run against the case rules
    end = stimulus[-1][0]
    if end > CASE_LIMIT:
        errors.append("runs %d cycles, over %d" % (end, CASE_LIMIT))
    for cycle, sl, table, lane, address in base.model.unloaded_reads():
        errors.append("cycle %d: superlayer %d lane %d reads unloaded %s "
                      "word %d" % (cycle, sl, lane, table, address))
    if base.pending_links:
        errors.append("%d hits not transferred by the end"
                      % base.pending_links)
    if base.pending_axi:
        errors.append("%d AXI4-Lite requests not finished by the end"
                      % base.pending_axi)

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    write_records(os.path.join(folder, "stimulus.hex"), stimulus)
    write_records(os.path.join(folder, "expected.hex"), base.expected)
    write_records(os.path.join(folder, "expected_eco.hex"), eco.expected)
    lines = figures(name, base)
    differing = sum(1 for a, b in zip(base.expected, eco.expected) if a != b)
    if name in SAME_IN_BOTH and (differing or len(base.expected)
                                 != len(eco.expected)):
        errors.append("%d records differ in the second stepping, but this "
                      "case is compared with the base records in both"
                      % differing)
    with open(os.path.join(folder, "figures.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if trace:
        write_traces(name, base.model.trace)

    notes = ["traffic from cycle %d, %d cycles, %d records, %d expected, "
             "%d differ in the second stepping"
             % (start, end, len(stimulus), len(base.expected), differing)]
    notes += lines
    complete_check(case, start, base, notes, errors)
    if name == WINDOW_CASE:
        window_check(base, "base revision", notes, errors)
        window_check(eco, "second stepping", notes, errors)
    if name == LATE_TAKE_CASE:
        late_take_check(base, notes, errors)
    if name == FORWARD_CASE:
        forward_check(base, notes, errors)
    if name == "workload":
        shallow = play(stimulus, depth=3, exit_depth=exit_depth)
        counts = [after - before for before, after in
                  zip(shallow.counters[1], shallow.counters[2])]
        notes.append("QUEUE_DEPTH 3: window queue drops %d, candidate drops "
                     "%d" % (counts[0], counts[1]))
    if name == "overload":
        # One segment every three cycles at every accepted depth, give or
        # take one at the window's edges
        for queue_depth in QUEUE_DEPTHS:
            run = base if queue_depth == depth else \
                play(stimulus, depth=queue_depth, exit_depth=exit_depth)
            counts = [after - before for before, after in
                      zip(run.counters[1], run.counters[2])]
            first, last = run.marks[1], run.marks[2]
            segments = [sum(1 for cycle, _, word in run.segments
                            if first <= cycle < last and word >> 78 == sl)
                        for sl in range(4)]
            notes.append("QUEUE_DEPTH %d in the window of %d cycles: "
                         "segments by superlayer %s, builder picks %d, "
                         "builder cycles with no eligible center %d, "
                         "candidates under MIN_HITS %d, queue drops by "
                         "layer %s"
                         % (queue_depth, last - first, segments, counts[4],
                            counts[3], counts[1], counts[5:]))
            if queue_depth == depth and max(spacing_of(run)) > 3.0:
                errors.append("spacing from first to last segment %.4f, "
                              "over 3" % max(spacing_of(run)))
            least = (last - first) // 3 - 1
            if min(segments) < least:
                errors.append("QUEUE_DEPTH %d gives %d segments in %d "
                              "cycles, under %d"
                              % (queue_depth, min(segments), last - first,
                                 least))
            # The same with a center in every cycle, most under MIN_HITS:
            # short centers alone, then short centers with a partner layer;
            # then whole candidates at random on shared links: three-hit
            # ones, and four-hit ones under MIN_HITS 4
            for mark, label in ((3, "a center in every cycle"),
                                (5, "a center in every cycle, short ones "
                                    "with a partner"),
                                (7, "random three-hit candidates on shared "
                                    "links"),
                                (9, "random four-hit candidates on shared "
                                    "links under MIN_HITS 4")):
                counts = [after - before for before, after in
                          zip(run.counters[mark], run.counters[mark + 1])]
                first, last = run.marks[mark], run.marks[mark + 1]
                segments = [sum(1 for cycle, _, word in run.segments
                                if first <= cycle < last
                                and word >> 78 == sl)
                            for sl in range(4)]
                notes.append("QUEUE_DEPTH %d, %s, in the window of %d "
                             "cycles: segments by superlayer %s, builder "
                             "picks %d, candidates under MIN_HITS %d, queue "
                             "drops by layer %s"
                             % (queue_depth, label, last - first, segments,
                                counts[4], counts[1], counts[5:]))
                least = (last - first) // 3 - 1
                if min(segments) < least:
                    errors.append("QUEUE_DEPTH %d gives %d segments in %d "
                                  "cycles with %s, under %d"
                                  % (queue_depth, min(segments),
                                     last - first, label, least))
    if name == "table_writes":
        issued = sum(1 for _, kind, _, data in stimulus
                     if kind == AXI_WRITE and (data >> 32) == 0x014)
        counts = [transaction["read"] & 0xFFFF
                  for transaction in base.transactions
                  if transaction["kind"] == AXI_READ
                  and transaction["address"] == 0x018]
        notes.append("table writes issued %d, WRITE_COUNT read at the end %d"
                     % (issued, counts[-1]))
        if counts[-1] != issued:
            errors.append("WRITE_COUNT %d differs from %d writes issued"
                          % (counts[-1], issued))
    responses = [data for _, kind, _, data in base.expected
                 if kind == WRITE_RESPONSE]
    notes.append("write responses: %d OKAY, %d SLVERR"
                 % (responses.count(0), responses.count(2)))
    return end, notes, errors


def write_traces(name, trace):
    folder = os.path.join(REPOSITORY, "build", "model", name)
    os.makedirs(folder, exist_ok=True)
    for unit, events in trace.items():
        with open(os.path.join(folder, unit + ".txt"), "w") as handle:
            for cycle, port, value in events:
                if not isinstance(value, str):
                    value = "%x" % value
                handle.write("%d %s %s\n" % (cycle, port, value))


def main():
    parser = argparse.ArgumentParser(
        description="Generate the bench cases from the reference model.",
        epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests",
                                                      "cases"),
                        help="folder of the cases (default tests/cases)")
    parser.add_argument("--case", choices=sorted(CASES),
                        help="generate only this case")
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH,
                        help="layer queue depth (default %(default)s)")
    parser.add_argument("--exit-depth", type=int, default=EXIT_DEPTH,
                        help="exit buffer depth and exit credits "
                             "(default %(default)s)")
    parser.add_argument("--trace", action="store_true",
                        help="write per-cycle partition traces to "
                             "build/model/NAME/")
    arguments = parser.parse_args()

    names = [arguments.case] if arguments.case else list(CASES)
    total = 0
    failed = False
    began = time.time()
    for name in names:
        print("case %s" % name, flush=True)
        cycles, notes, errors = run_case(name, arguments.out,
                                         arguments.depth,
                                         arguments.exit_depth,
                                         arguments.trace)
        total += cycles
        for note in notes:
            print("  " + note)
        for error in errors:
            print("  ERROR " + error)
        failed |= bool(errors)
    if not arguments.case and total > TOTAL_LIMIT:
        print("ERROR cases run %d cycles together, over %d"
              % (total, TOTAL_LIMIT))
        failed = True
    print("%d cases, %d cycles, %.1f s" % (len(names), total,
                                            time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Segment rate of each superlayer under candidates offered faster than one
# every three cycles

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import FIRST_TRAFFIC, frame
from player import play
from scenarios import (ADDRESS_MIN_HITS, CENTER_RATE_SETTLE, Case,
                       EventClock, center_rate_phase, load_requests,
                       random_candidate_phase, request_cycles)

WINDOW = 1800


def center_load(pattern, seed, short_partner):
    """A center in every cycle on each superlayer, as in the overload
    case's second and third windows."""
    case = Case("center_rate", seed)
    stop = CENTER_RATE_SETTLE + WINDOW + CENTER_RATE_SETTLE
    events = EventClock(case, 0, stop)
    center_rate_phase(case, 0, stop, events, pattern, short_partner)
    case.length = stop + 200
    return case


def random_load(seed, four_hit):
    """Whole three-hit candidates at random on shared links, as in the
    overload case's fourth window, or four-hit ones under MIN_HITS 4, as in
    its fifth."""
    case = Case("random_rate", seed)
    stop = CENTER_RATE_SETTLE + WINDOW + CENTER_RATE_SETTLE
    events = EventClock(case, 0, stop)
    if four_hit:
        case.write(0, ADDRESS_MIN_HITS, 4)
        random_candidate_phase(case, 0, stop, events, layers=(2, 3, 4, 5),
                               stride=2, chance=0.7)
    else:
        random_candidate_phase(case, 0, stop, events)
    case.length = stop + 200
    return case


def main():
    parser = argparse.ArgumentParser(
        description="Count each superlayer's segments in 1,800 cycles of a "
                    "load that offers candidates faster than one every three "
                    "cycles.")
    parser.add_argument("--pattern", default="gssgs",
                        help="good (g) and short (s) centers in turn "
                             "(default %(default)s)")
    parser.add_argument("--random", action="store_true",
                        help="offer whole three-hit candidates at random "
                             "instead, about 0.44 a cycle")
    parser.add_argument("--four-hit", action="store_true",
                        help="with --random, four-hit candidates of layers 2 "
                             "to 5 under MIN_HITS 4, superlayer s on links 2s "
                             "to 2s + 3, about 0.41 a cycle")
    parser.add_argument("--short-partner", action="store_true",
                        help="short centers in cells 27 to 29, and a layer 6 "
                             "hit in cell 28 instead of the layer 5 hit in "
                             "the second short cycle after a good one, as in "
                             "the overload case's third window")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--depths", default="3,4,5,6")
    arguments = parser.parse_args()

    if arguments.random:
        case = random_load(arguments.seed, arguments.four_hit)
        label = "random%s, seed %d" % (
            " four-hit" if arguments.four_hit else "", arguments.seed)
    else:
        case = center_load(arguments.pattern, arguments.seed,
                           arguments.short_partner)
        label = "pattern %s%s, seed %d" % (
            arguments.pattern,
            " with partnered short centers" if arguments.short_partner
            else "", arguments.seed)
    dry = play(frame(case, FIRST_TRAFFIC, []), preload=case.contents)
    loads = load_requests(case.contents, dry.reads)
    start = FIRST_TRAFFIC + request_cycles(loads) + 20
    start += -start % 4
    stimulus = frame(case, start, loads)
    first = start + CENTER_RATE_SETTLE
    for depth in [int(value) for value in arguments.depths.split(",")]:
        result = play(stimulus, depth=depth)
        counts = [sum(1 for cycle, _, word in result.segments
                      if first <= cycle < first + WINDOW and word >> 78 == sl)
                  for sl in range(4)]
        print("QUEUE_DEPTH %d, %s: segments in %d cycles by superlayer %s"
              % (depth, label, WINDOW, counts), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
from scenarios import (CENTER_RATE_SETTLE, Case, EventClock,
                       center_rate_phase, link_word, load_requests,
                       request_cycles)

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


def random_load(seed):
    """Three-hit candidates (layers 2, 3 and 4, each within one cell of the
    center), each offered whole on three links: superlayer s uses links
    3s, 3s + 1 and 3s + 2, modulo 8, so that links are shared and a hit may
    wait for its link. A superlayer that was offered a candidate waits one
    cycle, and is then offered the next with a probability of 0.8 in each
    cycle, about 0.44 a cycle."""
    case = Case("random_rate", seed)
    stop = CENTER_RATE_SETTLE + WINDOW + CENTER_RATE_SETTLE
    events = EventClock(case, 0, stop)
    rnd = case.random
    due = [0] * 4
    for cycle in range(stop):
        for sl in range(4):
            if cycle < due[sl] or rnd.random() >= 0.8:
                continue
            due[sl] = cycle + 2
            center = rnd.randint(1, 30)
            for number, layer in enumerate((2, 3, 4)):
                cell = center if layer == 3 else center + rnd.randint(-1, 1)
                drift = events.at(cycle) + case.contents.t0 \
                    + rnd.randint(0, 1500)
                case.hit(cycle, (3 * sl + number) % 8,
                         link_word(sl, layer, cell, drift,
                                   rnd.randint(20, 235), rnd.randrange(4)))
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
    parser.add_argument("--short-partner", action="store_true",
                        help="short centers in cells 27 to 29, and a layer 6 "
                             "hit in cell 28 instead of the layer 5 hit in "
                             "the second short cycle after a good one, as in "
                             "the overload case's third window")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--depths", default="3,4,5,6")
    arguments = parser.parse_args()

    if arguments.random:
        case = random_load(arguments.seed)
        label = "random, seed %d" % arguments.seed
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

#!/usr/bin/env python3
# Segment rate with a center in every cycle

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import FIRST_TRAFFIC, frame
from player import play
from scenarios import Case, Track, link_word, load_requests, request_cycles

WINDOW = 1800
SETTLE = 300


def center_load(pattern, seed):
    """Each superlayer gets one center a cycle on lane 0 and one hit a cycle
    on lane 1. A "g" in the pattern is a center with partners in layers 4
    and 5, an "s" a lone center in a far cell, which falls under MIN_HITS."""
    case = Case("center_rate", seed)
    case.event(0, 500)
    t0 = case.contents.t0
    rnd = case.random
    last = {}
    for cycle in range(SETTLE + WINDOW + SETTLE):
        good = pattern[cycle % len(pattern)] == "g"
        for sl in range(4):
            if good:
                track = Track(case.contents, sl, rnd.randint(1, 20),
                              rnd.choice((-1, 1)) * rnd.randint(340, 660),
                              rnd.randint(-12, 12), z=rnd.randint(20, 235),
                              layers=(3, 4, 5))
                case.hit(cycle, 2 * sl, track.word(3, 500, t0))
                case.hit(cycle, 2 * sl + 1, track.word(4, 500, t0))
                last[sl] = track
            else:
                case.hit(cycle, 2 * sl,
                         link_word(sl, 3, rnd.randint(27, 30),
                                   500 + t0 + rnd.randint(300, 1500), 120, 2))
                if sl in last:
                    word = last[sl].word(5, 500, t0)
                else:
                    word = link_word(sl, 7, 31, 500 + t0 + 900, 120, 2)
                case.hit(cycle, 2 * sl + 1, word)
    case.length = SETTLE + WINDOW + SETTLE + 200
    return case


def main():
    parser = argparse.ArgumentParser(
        description="Count each superlayer's segments in 1,800 cycles of a "
                    "load with a center in every cycle.")
    parser.add_argument("--pattern", default="gssgs",
                        help="good (g) and short (s) centers in turn "
                             "(default %(default)s)")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--depths", default="3,4,5,6")
    arguments = parser.parse_args()

    case = center_load(arguments.pattern, arguments.seed)
    dry = play(frame(case, FIRST_TRAFFIC, []), preload=case.contents)
    loads = load_requests(case.contents, dry.reads)
    start = FIRST_TRAFFIC + request_cycles(loads) + 20
    start += -start % 4
    stimulus = frame(case, start, loads)
    first = start + SETTLE
    for depth in [int(value) for value in arguments.depths.split(",")]:
        print("QUEUE_DEPTH %d: running" % depth, flush=True)
        result = play(stimulus, depth=depth)
        counts = [sum(1 for cycle, _, word in result.segments
                      if first <= cycle < first + WINDOW and word >> 78 == sl)
                  for sl in range(4)]
        print("QUEUE_DEPTH %d, pattern %s: segments in %d cycles by "
              "superlayer %s" % (depth, arguments.pattern, WINDOW, counts),
              flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

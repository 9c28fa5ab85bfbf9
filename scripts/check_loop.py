#!/usr/bin/env python3
# Register count of the fitter's line loop

import argparse
import heapq
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
DATA_PIN = "D"

parser = argparse.ArgumentParser(
    description="Counts the registers on the shortest path from the fitter's "
                "line registers back to themselves in a flat netlist, and fails "
                "unless it is exactly the expected count.")
parser.add_argument("netlist")
parser.add_argument("--start", default=r"u_fitter.r1_(intercept|slope)\[",
                    help="pattern of the line registers that the loop starts and ends at")
parser.add_argument("--expect", type=int, default=6)
parser.add_argument("--sides", default=r"u_fitter.r[1-6]_sides\[",
                    help="pattern of the ring's side-bit registers")
parser.add_argument("--sides-expect", type=int, default=48)
args = parser.parse_args()

# Read the instances and their connections
print("loop: reading %s" % args.netlist)
text = open(args.netlist).read()
instances = []
for statement in text.split(";"):
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
        continue
    master, name, body = match.groups()
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", body):
        if net:
            pins[pin] = net
    instances.append((master, name.lstrip("\\"), pins))
if not instances:
    sys.exit("loop: FAIL no instances read from %s" % args.netlist)

# Index the loads of every net
loads = {}
for index, (master, name, pins) in enumerate(instances):
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads.setdefault(net, []).append((index, pin))

start = re.compile(args.start)
starts = [index for index, (master, name, pins) in enumerate(instances)
          if REGISTER.match(master) and start.search(name)]
print("loop: %d instances, %d line registers" % (len(instances), len(starts)))
if not starts:
    sys.exit("loop: FAIL no register matches %s" % args.start)
start_set = set(starts)

# Search for the fewest registers back to a line register
best = None
queue = [(1, index) for index in starts]
seen = {}
heapq.heapify(queue)
while queue:
    count, index = heapq.heappop(queue)
    if seen.get(index, 1 << 30) <= count:
        continue
    seen[index] = count
    master, name, pins = instances[index]
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            continue
        for load, load_pin in loads.get(net, []):
            load_master = instances[load][0]
            if REGISTER.match(load_master):
                if load_pin != DATA_PIN:
                    continue
                if load in start_set:
                    if best is None or count < best:
                        best = count
                    continue
                heapq.heappush(queue, (count + 1, load))
            else:
                heapq.heappush(queue, (count, load))

# Count the side-bit registers that the second stepping reads
sides = re.compile(args.sides)
side_count = sum(1 for master, name, pins in instances
                 if REGISTER.match(master) and sides.search(name))
print("loop: %d side-bit registers in the ring" % side_count)
if side_count != args.sides_expect:
    sys.exit("loop: FAIL expected %d side-bit registers" % args.sides_expect)

if best is None:
    sys.exit("loop: FAIL the line registers never feed back to themselves")
print("loop: the shortest path around the line holds %d registers" % best)
if best != args.expect:
    sys.exit("loop: FAIL expected exactly %d" % args.expect)
print("loop: PASS")

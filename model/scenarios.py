# Bench scenarios

import random
from types import SimpleNamespace

from player import (HIT, EVENT, SEG_READY, AXI_WRITE, AXI_READ, END, MARK,
                    AXI_WRITE_READ, CORE_RESET, AXI_RESET, FIRST_TRAFFIC,
                    play)
from player import SCAN_ENABLE
from willet_model import (ANGLE_SLOPES, CFG_MASK, QUEUE_DEPTH,
                          QUEUE_DEPTH_LEAST, RETIRE_AGE_CENTER, Builder,
                          FitterRing, RingSlot)

ADDRESS_WINDOW = 0x004
ADDRESS_MIN_HITS = 0x008
ADDRESS_TABLE = 0x00C
ADDRESS_LOW = 0x010
ADDRESS_HIGH = 0x014
ADDRESS_WRITE_COUNT = 0x018
ADDRESS_SL_DROPS = 0x020
ADDRESS_SL_RETIRED = 0x030
ADDRESS_INGEST_DROPS = 0x040
ADDRESS_MASK = 0x100

TABLE_ALL = 1 << 16
TABLE_XT = 1 << 13
TABLE_LANE = 1 << 12


def link_word(sl, layer, cell, drift, z, angle):
    return ((sl << 30) | (layer << 27) | (cell << 22) | ((drift & 0xFFF) << 10)
            | (z << 2) | angle)


def port_of(sl, layer):
    return (sl << 1) | (layer >> 2)


def signed16(value):
    return value & 0xFFFF


class Contents:
    """Table contents of a case, common to the four superlayers."""

    def __init__(self, t0=100, offset=40, sag_step=16, region_cells=(13, 14)):
        self.t0 = t0
        self.offset = offset
        self.sag_step = sag_step
        self.region_cells = set(region_cells)

    def sag(self, lane, address):
        layer = (address >> 5) & 3
        cell = address & 31
        # Keep the low four bits clear, so that every wire word shares its
        # low half and loads with one TABLE_DATA_LO write.
        return (((cell * 5 + layer * 3 + lane * 7) % 9) - 4) * self.sag_step

    def region(self, lane, address):
        return int((address & 31) in self.region_cells)

    def wire(self, sl, lane, address):
        return (self.t0 | (signed16(self.offset) << 12)
                | (signed16(self.sag(lane, address)) << 28)
                | (self.region(lane, address) << 44))

    def xt(self, sl, lane, address):
        segment = address & 7
        region = (address >> 3) & 1
        left_offset = 256 * segment
        right_offset = 256 * segment + 16 + 8 * region
        slope = 256
        return (signed16(left_offset) | (signed16(slope) << 16)
                | (signed16(right_offset) << 32) | (signed16(slope) << 48))

    def word(self, table, sl, lane, address):
        if table == "wire":
            return self.wire(sl, lane, address)
        return self.xt(sl, lane, address)

    def wire_position(self, sl, layer, cell, z):
        lane = layer >> 2
        address = ((layer & 3) << 5) | cell
        sag = self.sag(lane, address)
        nominal = cell * 2048 + (1024 if layer & 1 else 0)
        return nominal + self.offset + ((sag * (z * (255 - z))) >> 14)


class ClampedContents(Contents):
    """Angle bin 3 relations that run below 0 and above 4095 on each side."""

    def xt(self, sl, lane, address):
        if (address >> 4) & 3 != 3:
            return super().xt(sl, lane, address)
        segment = address & 7
        region = (address >> 3) & 1
        low = 256 * segment - 384
        high = 256 * segment + 3584 + 8 * region
        left_offset, right_offset = (low, high) if lane == 0 else (high, low)
        slope = 256
        return (signed16(left_offset) | (signed16(slope) << 16)
                | (signed16(right_offset) << 32) | (signed16(slope) << 48))


class NearWireContents(Contents):
    """Default tables, with some wires moved by their survey offsets.

    A moved wire has no sag, so its position does not depend on coarse z.
    """

    def __init__(self):
        super().__init__()
        self.moved = {}

    def wire(self, sl, lane, address):
        if (lane, address) not in self.moved:
            return super().wire(sl, lane, address)
        return (self.t0 | (signed16(self.moved[lane, address]) << 12)
                | (self.region(lane, address) << 44))

    def wire_position(self, sl, layer, cell, z):
        lane = layer >> 2
        address = ((layer & 3) << 5) | cell
        if (lane, address) not in self.moved:
            return super().wire_position(sl, layer, cell, z)
        return cell * 2048 + (1024 if layer & 1 else 0) + self.moved[lane,
                                                                     address]

    def move(self, layer, cell, position):
        lane = layer >> 2
        address = ((layer & 3) << 5) | cell
        nominal = cell * 2048 + (1024 if layer & 1 else 0)
        self.moved[lane, address] = position - nominal


class Track:
    """Hits of one straight track through a superlayer."""

    def __init__(self, contents, sl, cell, distance, slope, z=120, angle=2,
                 layers=range(8)):
        self.sl = sl
        self.cell = cell
        self.z = z
        self.angle = angle
        self.hits = {}
        center = contents.wire_position(sl, 3, cell, z) + distance
        for layer in layers:
            x = center + slope * (layer - 3)
            best = None
            for candidate in (cell - 1, cell, cell + 1):
                if not 0 <= candidate < 32:
                    continue
                wire = contents.wire_position(sl, layer, candidate, z)
                gap = abs(x - wire)
                if best is None or gap < best[0]:
                    best = (gap, candidate)
            gap, hit_cell = best
            self.hits[layer] = (hit_cell, min(4095, 2 * gap))

    def word(self, layer, event, t0):
        cell, dt = self.hits[layer]
        drift = min(4095, event + t0 + dt)
        return link_word(self.sl, layer, cell, drift, self.z, self.angle)


class Case:
    """Stimulus of one case, with traffic cycles counted from its start."""

    def __init__(self, name, seed, contents=None):
        self.name = name
        self.random = random.Random(seed)
        self.contents = contents or Contents()
        self.records = []
        self.length = 0
        # Windows in which every center sent to a superlayer must give a
        # segment: label, superlayer, first cycle and end of the window
        self.complete = []

    def add(self, cycle, kind, index, data):
        self.records.append((cycle, kind, index, data))
        self.length = max(self.length, cycle + 1)

    def hit(self, cycle, link, word):
        self.add(cycle, HIT, link, word)

    def event(self, cycle, time):
        self.add(cycle, EVENT, 0, time & 0xFFF)

    def ready(self, cycle, output, level):
        self.add(cycle, SEG_READY, output, level)

    def write(self, cycle, address, data, strobes=0xF):
        self.add(cycle, AXI_WRITE, 0, (address << 32) | (data & 0xFFFFFFFF)
                 | ((~strobes & 0xF) << 48))

    def read(self, cycle, address):
        self.add(cycle, AXI_READ, 0, address << 32)

    def write_read(self, cycle, address, data, strobes=0xF):
        self.add(cycle, AXI_WRITE_READ, 0,
                 (address << 32) | (data & 0xFFFFFFFF)
                 | ((~strobes & 0xF) << 48))

    def mark(self, cycle, number):
        self.add(cycle, MARK, 0, number)

    def core_reset(self, cycle, length, late=False):
        self.add(cycle, CORE_RESET, 0, length | (int(late) << 16))

    def axi_reset(self, cycle, length):
        self.add(cycle, AXI_RESET, 0, length)

    def read_drops(self, cycle):
        for sl in range(4):
            self.read(cycle, ADDRESS_SL_DROPS + 4 * sl)
        self.read(cycle, ADDRESS_INGEST_DROPS)


def table_address(table, lane, word, all_sl=True, sl=0):
    value = word & 0xFF
    if table == "xt":
        value |= TABLE_XT
    if lane:
        value |= TABLE_LANE
    if all_sl:
        value |= TABLE_ALL
    else:
        value |= sl << 14
    return value


def load_requests(contents, words):
    """AXI4-Lite writes that load the given table words, broadcast to all."""
    requests = []
    low = None
    by_table = {}
    for table, lane, address in sorted(words):
        by_table.setdefault((table, lane), []).append(address)
    for (table, lane), addresses in sorted(by_table.items()):
        expected = None
        for address in addresses:
            if address != expected:
                requests.append((ADDRESS_TABLE,
                                 table_address(table, lane, address)))
            word = contents.word(table, 0, lane, address)
            if word & 0xFFFFFFFF != low:
                low = word & 0xFFFFFFFF
                requests.append((ADDRESS_LOW, low))
            requests.append((ADDRESS_HIGH, word >> 32))
            expected = address + 1
    return requests


def request_cycles(requests):
    partition = {ADDRESS_HIGH, ADDRESS_WINDOW, ADDRESS_MIN_HITS}
    total = 0
    for address, _ in requests:
        total += 8 if address in partition or address >= ADDRESS_MASK else 6
    return total


# ---------------------------------------------------------------------------
# Traffic builders

CENTER_CELLS = (2, 13, 27)


def random_track(case, sl, cell, layers=range(8), angle=2):
    rnd = case.random
    distance = rnd.choice((-1, 1)) * rnd.randint(340, 660)
    return Track(case.contents, sl, cell, distance, rnd.randint(-12, 12),
                 z=rnd.randint(20, 235), angle=angle, layers=layers)


class EventClock:
    """Event times offered every period cycles, as the front end sends them."""

    def __init__(self, case, start, stop, period=32, low=0, high=1400):
        self.times = {}
        cycle = start
        while cycle < stop:
            time = case.random.randint(low, high)
            self.times[cycle] = time
            case.event(cycle, time)
            cycle += period
        self.starts = sorted(self.times)

    def at(self, cycle):
        current = 0
        for start in self.starts:
            if start > cycle:
                break
            current = self.times[start]
        return current


def link_assignment(case, permute, previous):
    if not permute:
        return list(range(8))
    while True:
        order = list(range(8))
        case.random.shuffle(order)
        if order != previous:
            return order


def stream_tracks(case, start, stop, events, permute=True,
                  phases=(0, 1, 2, 3), cells=CENTER_CELLS, sls=range(4)):
    """Complete tracks, one every four cycles per superlayer, two hits a cycle.

    Cycle k of a track carries layers k and 4 + k, so the center arrives last.
    """
    tracks = {}
    assignment = None
    for cycle in range(start, stop):
        assignment = link_assignment(case, permute, assignment)
        for sl in sls:
            offset = cycle - start - phases[sl]
            if offset < 0:
                continue
            number, step = divmod(offset, 4)
            key = (sl, number)
            if key not in tracks:
                if start + phases[sl] + 4 * number + 3 >= stop:
                    continue
                tracks[key] = random_track(case, sl,
                                           cells[number % len(cells)])
            track = tracks.get(key)
            if track is None:
                continue
            for layer in (step, 4 + step):
                if layer in track.hits:
                    port = port_of(sl, layer)
                    case.hit(cycle, assignment[port],
                             track.word(layer, events.at(cycle),
                                        case.contents.t0))


def measurement(case, mark_one, mark_two):
    """Drop counters read around a window opened and closed by MARK records."""
    case.read_drops(mark_one - 40)
    case.mark(mark_one, 1)
    case.mark(mark_two, 2)
    case.read_drops(mark_two)


# ---------------------------------------------------------------------------
# Cases

def workload():
    case = Case("workload", 101)
    stop = 1900
    events = EventClock(case, 0, stop)
    stream_tracks(case, 0, stop, events)
    measurement(case, 160, 1760)
    case.length = stop + 160
    return case


def overload():
    case = Case("overload", 202)
    stop = 1000
    events = EventClock(case, 0, stop)
    tracks = {}
    cells = CENTER_CELLS
    # Four-hit tracks every two cycles: layers 2 and 4, then 3 and 5
    for cycle in range(0, stop):
        number, step = divmod(cycle, 2)
        for sl in range(4):
            key = (sl, number)
            if key not in tracks:
                tracks[key] = random_track(case, sl, cells[number % 3],
                                           layers=(2, 3, 4, 5))
            track = tracks[key]
            for layer in ((2, 4), (3, 5))[step]:
                port = port_of(sl, layer)
                case.hit(cycle, port, track.word(layer, events.at(cycle),
                                                 case.contents.t0))
    case.read_drops(stop + 100)

    # Three-hit candidates offered whole, one every other cycle to each
    # superlayer. Superlayers 0 and 1 use links 0 to 5 in even cycles, 2 and
    # 3 in odd cycles. The window counts 100 periods of the ring, 1,800
    # cycles, once the queues have filled. It opens in the long gap of every
    # superlayer's 18-cycle pattern of segments, found by a run of the model,
    # so that no first or last segment sits at its edges.
    start = stop + 200
    stop = start + 300 + OVERLOAD_WINDOW + 100
    events = EventClock(case, start, stop)
    rnd = case.random
    for cycle in range(start, stop):
        for sl in (0, 1) if cycle % 2 == 0 else (2, 3):
            center = rnd.randint(1, 30)
            for number, layer in enumerate((2, 3, 4)):
                cell = center if layer == 3 else center + rnd.randint(-1, 1)
                drift = events.at(cycle) + case.contents.t0 \
                    + rnd.randint(0, 1500)
                case.hit(cycle, 3 * (sl % 2) + number,
                         link_word(sl, layer, cell, drift,
                                   rnd.randint(20, 235), rnd.randrange(4)))
    measurement(case, start + 296, start + 296 + OVERLOAD_WINDOW)

    # A center in every cycle, most of them under MIN_HITS, in a second
    # window of the same length (MARK 3 and 4)
    start = stop + 100
    stop = start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW + 100
    events = EventClock(case, start, stop)
    center_rate_phase(case, start, stop, events)
    case.read_drops(start + CENTER_RATE_SETTLE - 40)
    case.mark(start + CENTER_RATE_SETTLE, 3)
    case.mark(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW, 4)
    case.read_drops(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW)

    # The same, with short centers that have one partner layer, in a third
    # window (MARK 5 and 6)
    start = stop + 100
    stop = start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW + 100
    events = EventClock(case, start, stop)
    center_rate_phase(case, start, stop, events, short_partner=True)
    case.read_drops(start + CENTER_RATE_SETTLE - 40)
    case.mark(start + CENTER_RATE_SETTLE, 5)
    case.mark(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW, 6)
    case.read_drops(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW)

    # Whole three-hit candidates at random on links shared between
    # superlayers, in a fourth window (MARK 7 and 8)
    start = stop + 100
    stop = start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW + 100
    events = EventClock(case, start, stop)
    random_candidate_phase(case, start, stop, events,
                           rnd=random.Random(THREE_HIT_DRAW))
    case.read_drops(start + CENTER_RATE_SETTLE - 40)
    case.mark(start + CENTER_RATE_SETTLE, 7)
    case.mark(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW, 8)
    case.read_drops(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW)

    # Whole four-hit candidates at random under MIN_HITS 4, in a fifth window
    # (MARK 9 and 10). Each link carries two superlayers.
    start = stop + 100
    stop = start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW + 100
    events = EventClock(case, start, stop)
    case.write(start - 60, ADDRESS_MIN_HITS, 4)
    random_candidate_phase(case, start, stop, events, layers=(2, 3, 4, 5),
                           stride=2, chance=0.7,
                           rnd=random.Random(FOUR_HIT_DRAW))
    case.read_drops(start + CENTER_RATE_SETTLE - 40)
    case.mark(start + CENTER_RATE_SETTLE, 9)
    case.mark(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW, 10)
    case.read_drops(start + CENTER_RATE_SETTLE + OVERLOAD_WINDOW)
    case.length = stop + 160
    return case


OVERLOAD_WINDOW = 1800
CENTER_RATE_SETTLE = 300
# Draws of the fourth and fifth windows, each from a generator of its own, so
# that they stay the same when the earlier windows change
THREE_HIT_DRAW = 7
FOUR_HIT_DRAW = 13
CENTER_RATE_PATTERN = "gssgs"


def center_rate_phase(case, start, stop, events, pattern=CENTER_RATE_PATTERN,
                      short_partner=False):
    """One center a cycle on each superlayer's lane 0 link and one other hit
    a cycle on its lane 1 link. A "g" in the pattern is the center of a
    straight track with its layer 4 hit, both within cells 0 to 21; an "s"
    is a lone center in cells 27 to 30, which stays under MIN_HITS, with the
    layer 5 hit of the last "g" track. Every "g" center thus makes a
    three-hit candidate, offered at 0.4 a cycle for the default pattern.

    With short_partner, short centers lie in cells 27 to 29, and an "s"
    that follows another "s" sends a layer 6 hit in cell 28 instead of the
    layer 5 hit, so that every short center of the default pattern has one
    partner layer but stays under MIN_HITS 3."""
    rnd = case.random
    last = {}
    for cycle in range(start, stop):
        event = events.at(cycle)
        place = (cycle - start) % len(pattern)
        good = pattern[place] == "g"
        second_short = place > 0 and pattern[place - 1:place + 1] == "ss"
        for sl in range(4):
            if good:
                track = Track(case.contents, sl, rnd.randint(1, 20),
                              rnd.choice((-1, 1)) * rnd.randint(340, 660),
                              rnd.randint(-12, 12), z=rnd.randint(20, 235),
                              layers=(3, 4, 5))
                case.hit(cycle, 2 * sl,
                         track.word(3, event, case.contents.t0))
                case.hit(cycle, 2 * sl + 1,
                         track.word(4, event, case.contents.t0))
                last[sl] = track
            else:
                case.hit(cycle, 2 * sl,
                         link_word(sl, 3, rnd.randint(27, 29 if short_partner
                                                      else 30),
                                   event + case.contents.t0
                                   + rnd.randint(300, 1500), 120, 2))
                if short_partner and second_short:
                    word = link_word(sl, 6, 28, event + case.contents.t0
                                     + 900, 120, 2)
                elif sl in last:
                    word = last[sl].word(5, event, case.contents.t0)
                else:
                    word = link_word(sl, 7, 31, event + case.contents.t0
                                     + 900, 120, 2)
                case.hit(cycle, 2 * sl + 1, word)


def random_candidate_phase(case, start, stop, events, layers=(2, 3, 4),
                           stride=3, chance=0.8, rnd=None):
    """Whole candidates at random: the center in layer 3 and one hit in each
    other layer of layers, within one cell of the center. Superlayer s
    offers its hits on links stride * s to stride * s + len(layers) - 1,
    modulo 8, so that links are shared and a hit may wait for its link and
    take a later stamp. A superlayer that was offered a candidate waits one
    cycle, and is then offered the next with the given chance in each
    cycle: about 0.44 candidates a cycle at a chance of 0.8, 0.41 at 0.7.
    The draws come from rnd, else from the case's generator."""
    rnd = rnd or case.random
    due = [start] * 4
    for cycle in range(start, stop):
        for sl in range(4):
            if cycle < due[sl] or rnd.random() >= chance:
                continue
            due[sl] = cycle + 2
            center = rnd.randint(1, 30)
            for number, layer in enumerate(layers):
                cell = center if layer == 3 else center + rnd.randint(-1, 1)
                drift = events.at(cycle) + case.contents.t0 \
                    + rnd.randint(0, 1500)
                case.hit(cycle, (stride * sl + number) % 8,
                         link_word(sl, layer, cell, drift,
                                   rnd.randint(20, 235), rnd.randrange(4)))


def latency():
    case = Case("latency", 303, NearWireContents())
    events = EventClock(case, 0, 1, period=1)
    cycle = 0
    layer_sets = {3: (2, 3, 4), 4: (2, 3, 4, 5), 5: (1, 2, 3, 4, 5),
                  6: (1, 2, 3, 4, 5, 6), 7: (0, 1, 2, 3, 4, 5, 6),
                  8: tuple(range(8))}
    for sl in range(4):
        for count in range(3, 9):
            for center_last in (False, True):
                layers = layer_sets[count]
                angle = case.random.choice((1, 2))
                if count == 8 and center_last:
                    # Pass close to the odd wires, where the second stepping
                    # keeps the previous side.
                    track = Track(case.contents, sl, CENTER_CELLS[sl % 3],
                                  case.random.choice((-6, 5, 9)), 0,
                                  z=case.random.randint(20, 235),
                                  angle=angle, layers=layers)
                else:
                    track = random_track(case, sl, CENTER_CELLS[sl % 3],
                                         layers, angle)
                others = [layer for layer in layers if layer < 3]
                lane0 = others + [3] if center_last else [3] + others
                lane1 = [layer for layer in layers if layer >= 4]
                spread = max(len(lane0), len(lane1))
                if center_last:
                    # Line the lanes up at the end, so the center is last.
                    lane0 = [None] * (spread - len(lane0)) + lane0
                for step in range(spread):
                    for lane in (lane0, lane1):
                        if step < len(lane) and lane[step] is not None:
                            layer = lane[step]
                            case.hit(cycle + step, port_of(sl, layer),
                                     track.word(layer, events.at(0),
                                                case.contents.t0))
                cycle += 112
    cycle = near_wire_tracks(case, cycle, events.at(0))
    case.length = cycle + 40
    return case


# ---------------------------------------------------------------------------
# Tracks near the wires, for the second stepping's window

NEAR_WIRE_CELLS = (4, 6, 8, 10, 17, 19)
NEAR_WIRE_RESIDUALS = (-17, -16, -15, 15, 16, 17)
NEAR_WIRE_ANGLE = 2


def near_wire_family(contents, number):
    """Move the wires of one center cell and its neighbor.

    The entering line of angle bin 2 passes layer l of family n at residual
    NEAR_WIRE_RESIDUALS[(n + l) % 6], so the six families give every layer
    each residual on the first iteration. Layers 0 to 3 use the center cell
    and layers 4 to 7 the next one.
    """
    cell = NEAR_WIRE_CELLS[number]
    slope = ANGLE_SLOPES[NEAR_WIRE_ANGLE]
    center = cell * 2048 + 1024 + contents.offset
    wires = []
    for layer in range(8):
        wire_cell = cell if layer < 4 else cell + 1
        position = center + slope * (layer - 3)
        if layer != 3:
            position -= NEAR_WIRE_RESIDUALS[(number + layer) % 6]
        contents.move(layer, wire_cell, position)
        wires.append((wire_cell, position))
    return wires


def window_targets(reached):
    """Window and turning points among a ring's hits near the wire.

    A window point is an iteration, a layer and a residual of 15, 16 or 17
    units on either side of the wire. A turning point is a layer and such a
    residual at which the previous side differs from a new choice, so that
    keeping the side and choosing again give different sides there.
    """
    targets = set()
    for iteration, layer, residual, previous, choice in reached:
        if residual in NEAR_WIRE_RESIDUALS:
            targets.add((iteration, layer, residual))
            if previous != choice:
                targets.add(("turning", layer, residual))
    return targets


def window_goals():
    """Every window and turning point that a case can reach.

    The center's first prediction is its own wire, and its previous side is
    left on the first two iterations, so a right one left of the wire would
    need the line to move over 31 units between the second and the third.
    """
    goals = {(iteration, layer, residual)
             for iteration in range(3) for layer in range(8)
             for residual in NEAR_WIRE_RESIDUALS
             if (iteration, layer) != (0, 3)}
    goals |= {("turning", layer, residual)
              for layer in range(8) for residual in NEAR_WIRE_RESIDUALS
              if layer != 3 or residual > 0}
    return goals


def window_points(wires, drifts, eco):
    """Window and turning points of one track, with its revision.

    The hits are formed as the lanes form them from these tables: the left
    distance is half the drift time and the right one 16 more.
    """
    hits = [SimpleNamespace(position=position, left=drift >> 1,
                            right=(drift >> 1) + 16, origin=0, cell=cell,
                            angle=NEAR_WIRE_ANGLE)
            for (cell, position), drift in zip(wires, drifts)]
    candidate = Builder.stage3(Builder.stage2(hits))
    ring = FitterRing(eco)
    slot = RingSlot(candidate)
    for _ in range(3):
        for stage in (ring.stage1, ring.stage2, ring.stage3, ring.stage4,
                      ring.stage5, ring.stage6):
            stage(slot)
    return {(eco, target) for target in window_targets(ring.near_wire)}


def near_wire_tracks(case, start, event):
    """Eight-hit tracks whose predictions reach every window and turning
    point in both revisions.

    Each candidate line runs at an offset and slope change from its
    family's entering line, with each hit's drift time set by its distance
    to the line. The fewest lines that reach every point are sent, one
    superlayer after the other, 40 cycles apart in each.
    """
    contents = case.contents
    families = [near_wire_family(contents, number)
                for number in range(len(NEAR_WIRE_CELLS))]
    slope = ANGLE_SLOPES[NEAR_WIRE_ANGLE]
    goals = {(eco, goal) for eco in (False, True) for goal in window_goals()}

    # Try lines around each family's entering line
    choices = []
    for wires in families:
        center = wires[3][1]
        for offset in range(-96, 97, 3):
            for tilt in range(-30, 31, 3):
                drifts = [2 * abs(center + offset + (slope + tilt) * (layer - 3)
                                  - position)
                          for layer, (_, position) in enumerate(wires)]
                points = goals & (window_points(wires, drifts, False)
                                  | window_points(wires, drifts, True))
                choices.append((points, wires, drifts))

    # Keep the line that adds most points until none adds any
    covered = set()
    chosen = []
    while True:
        points, wires, drifts = max(choices,
                                    key=lambda choice: len(choice[0] - covered))
        if not points - covered:
            break
        covered |= points
        chosen.append((wires, drifts))

    # Send two hits a cycle, the center last, with the superlayers apart so
    # that their segments do not meet in the merger
    for number, (wires, drifts) in enumerate(chosen):
        sl = number % 4
        cycle = start + 40 * (number // 4) + 10 * sl
        for step in range(4):
            for layer in (step, 4 + step):
                case.hit(cycle + step, port_of(sl, layer),
                         link_word(sl, layer, wires[layer][0],
                                   event + contents.t0 + drifts[layer], 128,
                                   NEAR_WIRE_ANGLE))
    return start + 40 * ((len(chosen) + 3) // 4) + 72


def uniform():
    case = Case("uniform", 404)
    rnd = case.random
    stop = 1300
    case.event(0, 700)
    cells = (1, 12, 26)
    for link in range(8):
        for cycle in range(stop):
            sl = rnd.randrange(4)
            layer = rnd.randrange(8)
            cell = rnd.choice(cells) + (1 if layer % 2 == 0 else 0)
            dt = rnd.randint(560, 1480)
            case.hit(cycle, link, link_word(sl, layer, cell,
                                            700 + case.contents.t0 + dt,
                                            rnd.randint(20, 235), 2))
    measurement(case, 100, 1300)

    # Let the other entry of each receive queue pair decide the frontier
    cycle = frontier_phases(case, stop + 500, ENTRY_PHASES)
    case.length = cycle + 200
    return case


def stalls():
    case = Case("stalls", 505)
    rnd = case.random
    stop = 3000
    events = EventClock(case, 0, stop)
    tracks = {}
    for cycle in range(stop):
        number, step = divmod(cycle, 2)
        for sl in range(4):
            key = (sl, number)
            if key not in tracks:
                tracks[key] = random_track(case, sl,
                                           CENTER_CELLS[number % 3],
                                           layers=(2, 3, 4, 5))
            for layer in ((2, 4), (3, 5))[step]:
                case.hit(cycle, port_of(sl, layer),
                         tracks[key].word(layer, events.at(cycle),
                                          case.contents.t0))
    # Long stalls on each output at random times
    for output in range(2):
        cycle = rnd.randint(100, 300)
        while cycle < stop - 250:
            length = rnd.randint(30, 200)
            case.ready(cycle, output, 0)
            case.ready(cycle + length, output, 1)
            cycle += length + rnd.randint(80, 300)
    # Toggle ready every cycle for a while
    for output in range(2):
        start = stop - 220 + 20 * output
        for cycle in range(start, start + 120):
            case.ready(cycle, output, (cycle + output) & 1)
        case.ready(start + 120, output, 1)
    case.read_drops(stop + 10)
    cycle = late_takes(case, stop + 200, events.at(stop))
    case.length = pinned_takes(case, cycle, events.at(stop))
    return case


# ---------------------------------------------------------------------------
# Takes in the cycle in which the entries would retire

LATE_TAKE_CELLS = (6, 10, 17, 21, 24)
LATE_TAKE_RELEASE = 260
LATE_TAKE_ROUND = 340
# Slots of every queue at the specification's depth
LATE_TAKE_SLOTS = max(QUEUE_DEPTH, QUEUE_DEPTH_LEAST)
LATE_TAKE_EPISODES = 4 * LATE_TAKE_SLOTS


def late_take_plan(episode):
    """Superlayer, then layer and slot of the lane 0 hit, the lane 1 hit and
    the center, so that every slot of every layer takes its turn.

    Superlayers 0 and 2 go together, then 1 and 3, so that each segment
    output serves one stalled superlayer at a time.
    """
    return ((0, 2, 1, 3)[episode % 4],
            (episode % 3, (episode // 3) % LATE_TAKE_SLOTS),
            (4 + episode % 4, episode // 4), (3, episode // 4))


def late_take_part(contents, event, sends):
    """Stalls of seg_ready, two superlayers at a time.

    Filler tracks fill the ring, the exit buffer and the merger queue, so
    the builder stops with its pipeline full, and the fillers' hits retire.
    Then a center and two hits three stamps older wait out the stall, the
    two hits from sends[episode] and the center three cycles later, on a
    cell of their own in each round. Hits in cell 29, far from every late
    track, go first into the same queues, so that the track's hits land in
    the planned slots.
    """
    part = Case("late_takes", 808, contents)
    for episode in range(LATE_TAKE_EPISODES):
        sl, (lane0, slot0), (lane1, slot1), (_, center_slot) = \
            late_take_plan(episode)
        base = LATE_TAKE_ROUND * (episode // 2)
        cell = LATE_TAKE_CELLS[episode // 4]
        send = base + sends[episode]
        if episode % 2 == 0:
            part.ready(base, 0, 0)
            part.ready(base, 1, 0)
            part.ready(base + LATE_TAKE_RELEASE, 0, 1)
            part.ready(base + LATE_TAKE_RELEASE, 1, 1)
        for number in range(24):
            track = random_track(part, sl, CENTER_CELLS[number % 3],
                                 layers=(2, 3, 4, 5))
            for step, pair in enumerate(((2, 4), (3, 5))):
                for layer in pair:
                    part.hit(base + 4 * number + step, port_of(sl, layer),
                             track.word(layer, event, contents.t0))

        # Fill the slots below the planned ones. The blocking centers need
        # two partners, or they would leave the queue under MIN_HITS before
        # the late center comes, and every other blocker needs a center near
        # it, or it would retire: lane 0 sends its blocking centers last,
        # with its other blockers between them, and where lane 0 has no
        # blocker of its own layer, one of another layer joins them.
        blockers = Track(contents, sl, 29, 700, 0)
        others = [lane0] * slot0
        if center_slot and not slot0:
            others.append((lane0 + 1) % 3)
        lane0_hits = []
        for number in range(max(center_slot, len(others))):
            if number < center_slot:
                lane0_hits.insert(0, 3)
            if number < len(others):
                lane0_hits.insert(0, others[number])
        for number, layer in enumerate(lane0_hits):
            part.hit(send - len(lane0_hits) + number, port_of(sl, layer),
                     blockers.word(layer, event, contents.t0))
        for number in range(slot1):
            part.hit(send - slot1 + number, port_of(sl, lane1),
                     blockers.word(lane1, event, contents.t0))

        track = Track(contents, sl, cell, 500, 8, layers=(lane0, 3, lane1))
        for layer, cycle in ((lane0, send), (lane1, send), (3, send + 3)):
            part.hit(cycle, port_of(sl, layer),
                     track.word(layer, event, contents.t0))
        part.read(base + LATE_TAKE_RELEASE + 60, ADDRESS_SL_RETIRED + 4 * sl)
    part.length = LATE_TAKE_ROUND * ((LATE_TAKE_EPISODES + 1) // 2)
    return part


def late_take_ages(part, contents, event):
    """Slot and age of each take of the late tracks, from a run of the part
    alone, one dictionary by layer for each episode."""
    stimulus = [(0, SEG_READY, 0, 1), (0, SEG_READY, 1, 1),
                (FIRST_TRAFFIC, EVENT, 0, event)]
    stimulus += [(FIRST_TRAFFIC + 20 + cycle, kind, index, data)
                 for cycle, kind, index, data in part.records]
    stimulus.append((FIRST_TRAFFIC + 20 + part.length, END, 0, 0))
    stimulus.sort(key=lambda record: record[0])
    result = play(stimulus, preload=contents)
    ages = []
    for episode in range(LATE_TAKE_EPISODES):
        sl, *targets = late_take_plan(episode)
        layers = [layer for layer, _ in targets]
        round_ages = {}
        for layer, slot, cell, age in result.model.superlayers[sl].queues.takes:
            if layer in layers \
                    and abs(cell - LATE_TAKE_CELLS[episode // 4]) <= 1:
                round_ages.setdefault(layer, set()).add((slot, age))
        ages.append(round_ages)
    return ages


def late_takes(case, start, event):
    """Builder takes of a center one stamp past its retire age, and of two
    other hits three stamps older, which the center keeps past their own
    retire age.

    The queues must let the take win over the retire, keep every hit that
    a queued center lies near, and the retired hit counters must count
    none of the three. A first run of the stalls alone
    shows when each builder takes its center again, and the late track is
    then sent so that the center is that old at the take.
    """
    sends = [LATE_TAKE_RELEASE - 18] * LATE_TAKE_EPISODES
    for _ in range(3):
        ages = late_take_ages(late_take_part(case.contents, event, sends),
                              case.contents, event)
        if any(len(taken.get(3, ())) != 1 for taken in ages):
            raise RuntimeError("a late track's center retired before its "
                               "take")
        sends = [send + next(iter(taken[3]))[1] - (RETIRE_AGE_CENTER + 1)
                 for send, taken in zip(sends, ages)]
    part = late_take_part(case.contents, event, sends)
    for episode, taken in enumerate(late_take_ages(part, case.contents,
                                                   event)):
        _, *targets = late_take_plan(episode)
        wanted = {layer: {(slot, RETIRE_AGE_CENTER + 1 if layer == 3
                           else RETIRE_AGE_CENTER + 4)}
                  for layer, slot in targets}
        if taken != wanted:
            raise RuntimeError("late track %d taken as %s, planned %s"
                               % (episode, taken, wanted))
    for cycle, kind, index, data in part.records:
        case.add(start + cycle, kind, index, data)
    case.read_drops(start + part.length)
    return start + part.length + 60


# ---------------------------------------------------------------------------
# Takes at the retire age while a lone hit holds the frontier

PINNED_CELL = 6
PINNED_RELEASE = 196
PINNED_ROUND = 300
# Superlayers stalled together, and a port of another superlayer to flood
PINNED_ROUNDS = (((0, 2), 7), ((1, 3), 5))


def pinned_part(contents, event):
    """Stalls of seg_ready in which a lone hit holds the frontier.

    Filler tracks stop the builder as in late_take_part. A center then
    waits out the stall, and a lone hit of its superlayer, sent 64 stamps
    after it, waits on its link behind hits for a flooded port. The
    frontier stays at the lone hit's stamp, so the center is exactly at its
    retire age when the stall ends and the builder takes it.
    """
    part = Case("pinned_takes", 707, contents)
    for index, (superlayers, flood_port) in enumerate(PINNED_ROUNDS):
        base = PINNED_ROUND * index
        for output in range(2):
            part.ready(base, output, 0)
            part.ready(base + PINNED_RELEASE, output, 1)
        lone_links = [(2 * sl + 2) % 8 for sl in superlayers]
        flood_links = [link for link in range(8) if link not in lone_links]
        send = base + 116
        lone = send + 1 + RETIRE_AGE_CENTER

        # Take the flood and lone hits from a track in cell 29, whose table
        # words the late takes already load, to keep the case short
        first_layer = 4 * (flood_port & 1)
        blockers = Track(contents, flood_port >> 1, 29, 700, 0)
        for link in flood_links:
            for number in range(12):
                part.hit(lone - 20 + number, link,
                         blockers.word(first_layer + number % 4, event,
                                       contents.t0))

        for sl, link in zip(superlayers, lone_links):
            for number in range(24):
                track = random_track(part, sl, CENTER_CELLS[number % 3],
                                     layers=(2, 3, 4, 5))
                for step, pair in enumerate(((2, 4), (3, 5))):
                    for layer in pair:
                        part.hit(base + 4 * number + step,
                                 port_of(sl, layer),
                                 track.word(layer, event, contents.t0))

            # Send the center one cycle after its partners
            track = Track(contents, sl, PINNED_CELL, 500, 8,
                          layers=(2, 3, 4))
            for layer, cycle in ((2, send), (4, send), (3, send + 1)):
                part.hit(cycle, port_of(sl, layer),
                         track.word(layer, event, contents.t0))

            # Hold the lone hit behind three hits for the flooded port.
            # Superlayer 0 sends it to its upper port, and the lone hits of
            # a round go to ports 1 and 5 or 2 and 6, so that no port
            # number equals the other superlayer of the round.
            for ahead in range(3):
                part.hit(lone - 3 + ahead, link,
                         blockers.word(first_layer + ahead, event,
                                       contents.t0))
            lone_layer = 7 if sl % 2 == 0 else 0
            part.hit(lone, link, Track(contents, sl, 29, 700, 0).word(
                lone_layer, event, contents.t0))
            part.read(base + PINNED_RELEASE + 60,
                      ADDRESS_SL_RETIRED + 4 * sl)
    part.length = PINNED_ROUND * len(PINNED_ROUNDS)
    return part


def pinned_takes(case, start, event):
    """Builder takes of a center at its retire age, with the frontier held
    at that age by a lone hit of the center's superlayer. A run of the part
    alone checks the take of each center."""
    part = pinned_part(case.contents, event)
    stimulus = [(0, SEG_READY, 0, 1), (0, SEG_READY, 1, 1),
                (FIRST_TRAFFIC, EVENT, 0, event)]
    stimulus += [(FIRST_TRAFFIC + 20 + cycle, kind, index, data)
                 for cycle, kind, index, data in part.records]
    stimulus.append((FIRST_TRAFFIC + 20 + part.length, END, 0, 0))
    stimulus.sort(key=lambda record: record[0])
    result = play(stimulus, preload=case.contents)
    for superlayers, _ in PINNED_ROUNDS:
        for sl in superlayers:
            ages = {age for layer, _, cell, age
                    in result.model.superlayers[sl].queues.takes
                    if layer == 3 and abs(cell - PINNED_CELL) <= 1}
            if ages != {RETIRE_AGE_CENTER}:
                raise RuntimeError("pinned center of superlayer %d taken "
                                   "at ages %s" % (sl, sorted(ages)))
    for cycle, kind, index, data in part.records:
        case.add(start + cycle, kind, index, data)
    case.read_drops(start + part.length)
    return start + part.length + 60


def table_writes():
    case = Case("table_writes", 606)
    stop = 1400
    events = EventClock(case, 0, stop)
    # A one-cycle gap halfway moves the traffic by one cycle against the
    # even AXI4-Lite timing, so that the strobes land at all four offsets.
    stream_tracks(case, 0, 700, events, permute=False)
    stream_tracks(case, 701, stop, events, permute=False)
    plan = [
        ("wire", 0, 3 * 32 + 13, False, 0),
        ("xt", 1, (2 << 6) | (2 << 4) | 1, False, 1),
        ("wire", 1, 1 * 32 + 13, True, 0),
        ("xt", 0, (3 << 6) | (2 << 4) | 2, True, 0),
        ("wire", 0, 2 * 32 + 3, False, 2),
        ("xt", 1, (0 << 6) | (2 << 4) | 1, False, 3),
        ("wire", 1, 3 * 32 + 27, True, 0),
        ("xt", 0, (1 << 6) | (2 << 4) | 2, False, 1),
    ]
    issued = 0
    for base in (100, 780):
        for index, (table, lane, address, all_sl, sl) in enumerate(plan):
            cycle = base + 64 * index
            # Shift every other pair of writes by one read, six cycles
            if index % 4 in (1, 2):
                case.read(cycle, ADDRESS_WRITE_COUNT)
            word = case.contents.word(table, sl, lane, address)
            # Change the word slightly, so that hits read before and after
            # the write give different results.
            word += (3 << 12) if table == "wire" else 5 + 7 * issued
            case.write(cycle, ADDRESS_TABLE,
                       table_address(table, lane, address, all_sl, sl))
            case.write(cycle, ADDRESS_LOW, word & 0xFFFFFFFF)
            case.write(cycle, ADDRESS_HIGH, word >> 32)
            issued += 1
    case.read(stop + 40, ADDRESS_WRITE_COUNT)
    case.read(stop + 40, ADDRESS_TABLE)
    case.read_drops(stop + 40)

    # Decide the remaining compares of the output queues' trees
    cycle = frontier_phases(case, stop + 200, PORT_PHASES)

    cycle = backlog_endings(case, cycle + 100)
    case.length = cycle + 200
    return case


def backlog_endings(case, start):
    """Table writes to one lane just before the links go quiet.

    Each write adds a hit to the lane's backlog under full traffic. Once the
    links stop, the backlog drains, and the last tracks' hits reach their
    queues late. Every complete track must still give its segment.
    """
    contents = case.contents
    cycle = start
    for sl, lane, writes in ((0, 0, 5), (2, 1, 6)):
        stop = cycle + 200
        events = EventClock(case, cycle, stop)
        stream_tracks(case, cycle, stop, events, permute=False,
                      cells=(4, 15, 26), sls=(sl,))
        case.complete.append(("table writes before quiet links", sl, cycle,
                              stop + 200))
        first = 2 * 32 + 9
        # The last write takes its lane slot shortly before the links stop
        at = stop - 8 * writes - 34
        case.write(at, ADDRESS_TABLE,
                   table_address("wire", lane, first, False, sl))
        case.write(at, ADDRESS_LOW, contents.wire(sl, lane, first)
                   & 0xFFFFFFFF)
        for address in range(first, first + writes):
            case.write(at, ADDRESS_HIGH, contents.wire(sl, lane, address)
                       >> 32)
        case.read(stop + 120, ADDRESS_SL_RETIRED + 4 * sl)
        case.read(stop + 120, ADDRESS_WRITE_COUNT)
        cycle = stop + 200
    return cycle


def candidates():
    case = Case("candidates", 707, ClampedContents())
    contents = case.contents
    case.event(0, 300)
    t0 = contents.t0
    cycle = 0

    def send(track, layers, start, shift=0):
        lane0 = [layer for layer in layers if layer < 4]
        lane1 = [layer for layer in layers if layer >= 4]
        for step in range(max(len(lane0), len(lane1))):
            for lane in (lane0, lane1):
                if step < len(lane):
                    layer = lane[step]
                    link = (port_of(track.sl, layer) + shift) % 8
                    case.hit(start + step, link, track.word(layer, 300, t0))

    # One-hit and two-hit candidates in every superlayer
    for sl in range(4):
        for layers in ((3,), (3, 4), (2, 3), (3, 7)):
            track = random_track(case, sl, CENTER_CELLS[sl % 3], layers)
            send(track, layers, cycle)
            cycle += 30

    # Noise before and after a track in the same cells
    for sl in range(4):
        cell = CENTER_CELLS[(sl + 1) % 3]
        noise = random_track(case, sl, cell, (1, 2, 5, 6))
        send(noise, (1, 2, 5, 6), cycle)
        track = random_track(case, sl, cell)
        send(track, tuple(range(8)), cycle + 6)
        late = random_track(case, sl, cell, (0, 4, 7))
        send(late, (0, 4, 7), cycle + 14)
        # Noise three cells away in the same cycles, on other links
        stray = random_track(case, sl, cell + 3, (2, 4))
        send(stray, (2, 4), cycle + 6, shift=4)
        cycle += 60

    # Raise MIN_HITS to 5, then write 2, which is stored as 3
    case.write(cycle, ADDRESS_MIN_HITS, 5)
    case.read(cycle, ADDRESS_MIN_HITS)
    cycle += 40
    for sl in range(4):
        for count in (3, 4, 5, 6):
            layers = tuple(range(3 - count // 2, 3 - count // 2 + count))
            track = random_track(case, sl, CENTER_CELLS[count % 3], layers)
            send(track, layers, cycle)
            cycle += 30
    case.write(cycle, ADDRESS_MIN_HITS, 2)
    case.read(cycle, ADDRESS_MIN_HITS)
    cycle += 40
    for sl in range(4):
        for count in (3, 4):
            layers = tuple(range(2, 2 + count))
            track = random_track(case, sl, CENTER_CELLS[count % 3], layers)
            send(track, layers, cycle)
            cycle += 30
    cycle += 60

    # Far noise within the stamp window of a track, one offset per layer
    offsets = range(-16, 17)
    steps = (0, 1, 3, 2, 0, 1, 2, 3)
    for after in (False, True):
        for number in range(len(offsets)):
            for pair in (0, 1):
                for sl in (2 * pair, 2 * pair + 1):
                    index = number + 7 * sl + 11 * after
                    center = 15 + index % 2
                    missing = 4 + index % 3 if index % 2 else index % 3
                    layers = tuple(layer for layer in range(8)
                                   if layer != missing)
                    track = random_track(case, sl, center, layers)
                    # Send the center before layer 2, so that noise up to
                    # three stamps older still counts as near
                    for layer in layers:
                        case.hit(cycle + 1 + steps[layer], port_of(sl, layer),
                                 track.word(layer, 300, t0))
                    noise_start = cycle + (2 if after else 0)
                    for layer in range(8):
                        offset = offsets[(index + 5 * layer) % len(offsets)]
                        if not 0 <= center + offset < 32:
                            continue
                        dt = case.random.randint(560, 1480)
                        case.hit(noise_start + steps[layer],
                                 (port_of(sl, layer) + 4) % 8,
                                 link_word(sl, layer, center + offset,
                                           300 + t0 + dt,
                                           case.random.randint(20, 235), 2))
                cycle += 12

    # Three near hits in one layer for a center in slot 3. Lone centers in
    # other cells fill slots 0 to 2 first and go out first, being older. A
    # hit a cycle on cell 20 keeps the frontier moving, so that they go out
    # one a cycle before the center retires.
    cycle += 40
    used = {}

    def place(at, word):
        link = used.get(at, 0)
        used[at] = link + 1
        case.hit(at, link, word)

    layers = (0, 1, 2, 4, 5, 6, 7) * 5
    for number, layer in enumerate(layers[:28]):
        sl = number % 4
        center = CENTER_CELLS[number % 3]
        lone = [cell for cell in CENTER_CELLS if cell != center]
        for index in range(3):
            place(cycle, link_word(sl, 3, lone[index % 2], 300 + t0 + 700,
                                   128, 2))
        track = random_track(case, sl, center)
        words = [track.word(other, 300, t0) for other in range(8)]
        cell = track.hits[layer][0]
        for shift in (-1, 1):
            near = cell + shift if abs(cell + shift - center) <= 1 else cell
            dt = case.random.randint(560, 1480)
            words.append(link_word(sl, layer, near, 300 + t0 + dt,
                                   case.random.randint(20, 235), 2))
        for index, word in enumerate(words):
            place(cycle + 2 + index // 5, word)
        # Keep the layer of the superlayer's next turn empty
        fillers = [other for other in range(8)
                   if other not in (3, layer, layers[number + 4])]
        for step in range(10):
            place(cycle + 3 + step, link_word(sl, fillers[step % 5], 20,
                                              300 + t0 + 700, 128, 2))
        cycle += 6
    cycle += 60

    # Every mask of three hits or more, each superlayer taking one every
    # eight cycles, with the angle bins in turn. Bin 3 reads relations that
    # leave 0 to 4095, so the lane clamps its distances. The cells stay in
    # field region 0 to keep the table load short.
    others = (0, 1, 2, 4, 5, 6, 7)
    masks = [mask for mask in range(128) if bin(mask).count("1") >= 2]
    for number, mask in enumerate(masks):
        sl = number % 4
        turn = number // 4
        layers = tuple(sorted([3] + [others[bit] for bit in range(7)
                                     if mask >> bit & 1]))
        cell = (2, 27)[turn // 4 % 2]
        track = random_track(case, sl, cell, layers, angle=turn % 4)
        send(track, layers, cycle + 8 * turn)
    cycle += 8 * len(masks) // 4 + 60

    for sl in range(4):
        case.read(cycle, ADDRESS_SL_DROPS + 4 * sl)
        case.read(cycle, ADDRESS_SL_RETIRED + 4 * sl)

    cycle = late_pairs(case, cycle + 150)
    case.length = cycle + 150
    return case


def config():
    case = Case("config", 808)
    contents = case.contents
    stop = 1300
    events = EventClock(case, 0, stop, period=64, low=200, high=900)
    stream_tracks(case, 0, stop, events, permute=True)

    # Narrow the window mid-traffic, then widen it again
    case.write(200, ADDRESS_WINDOW, (1300 << 16) | 650)
    case.read(200, ADDRESS_WINDOW)
    case.write(500, ADDRESS_WINDOW, 0x0FFF0000)

    # Mask the wires of one center cell in superlayer 2, then clear the mask
    cell = CENTER_CELLS[1]
    for layer in (3, 5):
        wire = (2 << 8) | (layer << 5) | cell
        case.write(600, ADDRESS_MASK + 4 * (wire >> 5), 1 << (wire & 31))
    case.read(600, ADDRESS_MASK + 4 * ((2 << 3) | 3))
    for layer in (3, 5):
        wire = (2 << 8) | (layer << 5) | cell
        case.write(900, ADDRESS_MASK + 4 * (wire >> 5), 0)

    # Read back every register
    readable = [0x000, ADDRESS_WINDOW, ADDRESS_MIN_HITS, ADDRESS_TABLE,
                ADDRESS_LOW, ADDRESS_HIGH, ADDRESS_WRITE_COUNT]
    readable += [ADDRESS_SL_DROPS + 4 * sl for sl in range(4)]
    readable += [ADDRESS_SL_RETIRED + 4 * sl for sl in range(4)]
    readable += [ADDRESS_INGEST_DROPS, ADDRESS_MASK, ADDRESS_MASK + 0x7C]
    for address in readable:
        case.read(1000, address)

    # Write and read one address together
    case.write_read(1150, ADDRESS_WINDOW, (4000 << 16) | 10)
    case.write_read(1150, ADDRESS_TABLE, 0x1ABCD)
    case.write_read(1150, ADDRESS_MIN_HITS, 7)
    case.write_read(1150, 0x000, 0x12345678)
    case.write_read(1150, 0x044, 0x1)

    # Writes to read-only and unmapped addresses, reads of unmapped ones
    for address in (0x000, ADDRESS_WRITE_COUNT, ADDRESS_SL_DROPS + 8,
                    ADDRESS_SL_RETIRED + 12, ADDRESS_INGEST_DROPS):
        case.write(1250, address, 0xFFFFFFFF)
    for address in (0x01C, 0x044, 0x080, 0x180, 0x200, 0xFFC):
        case.write(1250, address, 0x5A5A5A5A)
        case.read(1250, address)
    case.write(1300, ADDRESS_WINDOW, 0x0FFF0000)
    case.write(1300, ADDRESS_MIN_HITS, 3)
    for address in readable:
        case.read(1300, address)

    # Write mask words while hits on their wires are captured every cycle.
    # A hit that reads the mask in the cycle of the strobe must see the new
    # word, so each link in turn carries the hits of one word.
    time = events.at(stop)
    for step in range(8):
        start = 1600 + 64 * step
        for data in (0x0000000F, 0x00000005):
            for layer in (2, 6):
                case.write(start, ADDRESS_MASK + 4 * ((1 << 3) | layer), data)
        for cycle in range(start - 8, start + 56):
            for link, layer, cell in ((step, 2, 3),
                                      ((step + 4) % 8, 6, step % 4)):
                dt = case.random.randint(560, 1480)
                case.hit(cycle, link,
                         link_word(1, layer, cell, time + contents.t0 + dt,
                                   case.random.randint(20, 235), 2))
    case.read(2150, ADDRESS_INGEST_DROPS)
    case.read(2150, ADDRESS_SL_RETIRED + 4)
    case.read(2150, ADDRESS_SL_DROPS + 4)

    # Writes without all four byte strobes get SLVERR and change nothing.
    # The mask word covers cell 3 of layer 2, whose hits follow.
    mask_word = ADDRESS_MASK + 4 * ((1 << 3) | 2)
    targets = ((ADDRESS_WINDOW, 0x0ABC0123, (0x0, 0x3)),
               (ADDRESS_MIN_HITS, 9, (0x1, 0xE)),
               (ADDRESS_TABLE, 0x1ABCD, (0x7, 0x8)),
               (ADDRESS_LOW, 0x12345678, (0xC, 0x2)),
               (ADDRESS_HIGH, 0x9ABCDEF0, (0xB, 0x4)),
               (mask_word, 0xFFFFFFFF, (0xD, 0x6)))
    for address, data, patterns in targets:
        for strobes in patterns:
            case.write(2200, address, data, strobes)
    case.write_read(2200, ADDRESS_WINDOW, 0x0ABC0123, 0x7)
    case.write_read(2200, ADDRESS_TABLE, 0x1ABCD, 0xE)
    for address in readable[:7]:
        case.read(2200, address)
    for cycle in range(2400, 2420):
        dt = case.random.randint(560, 1480)
        case.hit(cycle, cycle % 8,
                 link_word(1, 2, 3, time + contents.t0 + dt,
                           case.random.randint(20, 235), 2))
    case.read(2480, ADDRESS_INGEST_DROPS)

    # Hits on and just past both bounds of a narrow window, on every link
    low, high = 0x1B5, 0x5A6
    case.write(2600, ADDRESS_WINDOW, (high << 16) | low)
    case.read(2600, ADDRESS_WINDOW)
    edges = (low - 1, low, low + 1, high - 128, high - 127, high - 1, high,
             high + 1)
    for link in range(8):
        sl, lane = link >> 1, link & 1
        for step, offset in enumerate(edges):
            layer = 4 * lane + (step + link) % 4
            cell = CENTER_CELLS[(step + link) % 3]
            case.hit(2640 + step, link,
                     link_word(sl, layer, cell, time + offset,
                               case.random.randint(20, 235), 2))
    case.read(2700, ADDRESS_INGEST_DROPS)
    case.write(2700, ADDRESS_WINDOW, 0x0FFF0000)

    # Mask writes that land as hits on every link read the word
    cycle = mask_forwards(case, 2800, time)
    case.read(cycle, ADDRESS_INGEST_DROPS)
    for sl in range(4):
        case.read(cycle, ADDRESS_SL_DROPS + 4 * sl)
    case.length = cycle + 80
    return case


MASK_FORWARD_WRITES = 16
MASK_FORWARD_SPACING = 16


def mask_forward_plan(write):
    """Mask word of one write, its data, and the cell of each link's hit.

    Link L reads wire group (L + write) % 8 and bit (L + write) % 4 of that
    group, so over the writes every link reads every group and every bit,
    each once masked and once not. The other three bits of the group take
    the other value.
    """
    word = ((write % 4) << 3) | (2, 6)[write // 4 % 2]
    data = 0
    cells = []
    for link in range(8):
        group = (link + write) % 8
        bit = (link + write) % 4
        masked = ((write >> 2) ^ (write >> 3) ^ link) & 1
        nibble = 1 << bit if masked else 0xF ^ (1 << bit)
        data |= nibble << (4 * group)
        cells.append(4 * group + bit)
    return word, data, cells


def mask_landings(contents):
    """Cycle of each planned mask write at the ingest's configuration
    input, counted from the first write, from a run of the writes alone."""
    part = Case("mask_forwards", 0, contents)
    for write in range(MASK_FORWARD_WRITES):
        word, data, _ = mask_forward_plan(write)
        part.write(MASK_FORWARD_SPACING * write, ADDRESS_MASK + 4 * word, data)
    offset = FIRST_TRAFFIC + 20
    stimulus = [(0, SEG_READY, 0, 1), (0, SEG_READY, 1, 1)]
    stimulus += [(offset + cycle, kind, index, data)
                 for cycle, kind, index, data in part.records]
    stimulus.append((offset + part.length + 40, END, 0, 0))
    result = play(stimulus, preload=contents, trace=True)
    landings = []
    for cycle, _, value in result.model.trace["cfg"]:
        targets, address = int(value[:2], 16), int(value[2:5], 16)
        if targets & 1 and CFG_MASK <= address < CFG_MASK + 32:
            landings.append(cycle - offset)
    if len(landings) != MASK_FORWARD_WRITES:
        raise RuntimeError("%d of %d mask writes reached the ingest"
                           % (len(landings), MASK_FORWARD_WRITES))
    return landings


def mask_forwards(case, start, event):
    """Mask writes, each landing in the cycle in which every link captures
    a hit on the written word, so that the hits read it through the
    forward path. An idle link takes a hit in the cycle it is offered."""
    landings = mask_landings(case.contents)
    for write, landing in enumerate(landings):
        word, data, cells = mask_forward_plan(write)
        case.write(start + MASK_FORWARD_SPACING * write,
                   ADDRESS_MASK + 4 * word, data)
        for link, cell in enumerate(cells):
            dt = case.random.randint(560, 1480)
            case.hit(start + landing, link,
                     link_word(word >> 3, word & 7, cell,
                               event + case.contents.t0 + dt,
                               case.random.randint(20, 235), 2))
    return start + landings[-1] + 60


def contention():
    case = Case("contention", 909)
    contents = case.contents
    rnd = case.random
    t0 = contents.t0
    case.event(0, 500)
    cycle = 0

    def noise_word(sl, layer):
        cell = CENTER_CELLS[rnd.randrange(3)] + (layer + 1) % 2
        return link_word(sl, layer, cell, 500 + t0 + rnd.randint(560, 1480),
                         rnd.randint(20, 235), 2)

    # Three to eight links hit one port in the same cycles
    for links in range(3, 9):
        port = (links * 3) % 8
        chosen = rnd.sample(range(8), links)
        for burst in range(6):
            for link in chosen:
                layer = 4 * (port & 1) + rnd.randrange(4)
                case.hit(cycle + burst, link, noise_word(port >> 1, layer))
        cycle += 90

    # Held hits keep the event time of the cycle they were first offered.
    # The new time would put them before the event, out of the window.
    for link in range(8):
        for burst in range(12):
            case.hit(cycle + burst, link, noise_word(0, rnd.randrange(3)))
    case.event(cycle + 8, 2047)
    case.event(cycle + 60, 500)
    cycle += 120
    case.read(cycle, ADDRESS_INGEST_DROPS)
    case.read(cycle, ADDRESS_SL_RETIRED)
    cycle += 20

    # A run of table writes holds lane 0 of superlayer 1 while lane 1 runs on
    stop = cycle + 500
    events = EventClock(case, cycle, stop, low=300, high=900)
    stream_tracks(case, cycle, stop, events, permute=False, sls=(1,))
    first = 3 * 32 + 13
    case.write(cycle + 100, ADDRESS_TABLE,
               table_address("wire", 0, first, False, 1))
    case.write(cycle + 100, ADDRESS_LOW,
               contents.wire(1, 0, first) & 0xFFFFFFFF)
    for address in range(first, first + 6):
        case.write(cycle + 100, ADDRESS_HIGH, contents.wire(1, 0, address) >> 32)
    case.read_drops(stop + 60)

    # Links 0 to 5 flood port 0 while links 6 and 7 send superlayer 1 a
    # complete track every four cycles. The port takes one hit a cycle, so
    # the six links stay held for some 600 cycles. The hits waiting in their
    # link buffers must not delay superlayer 1.
    cycle = stop + 200
    case.event(cycle, 500)
    case.read(cycle, ADDRESS_SL_DROPS + 4)
    cycle += 20
    for burst in range(100):
        for link in range(6):
            case.hit(cycle + burst, link, noise_word(0, rnd.randrange(4)))
    for number in range(125):
        track = random_track(case, 1, CENTER_CELLS[number % 3])
        for step in range(4):
            for link, layer in ((6, step), (7, 4 + step)):
                case.hit(cycle + 40 + 4 * number + step, link,
                         track.word(layer, 500, t0))
    case.read_drops(cycle + 700)

    # Hold track hits back until each arm of the frontier trees decides
    cycle = frontier_phases(case, cycle + 800)

    # Queue a younger hit two link buffer entries behind a delayed one
    cycle = frontier_phases(case, cycle, LINK_PHASES)
    case.read_drops(cycle)
    case.length = cycle + 200
    return case


def late_pairs(case, start, draws=40, spacing=40):
    """Two tracks behind stray hits on a busy port.

    Stray hits of layer 1 queue up at lane 0's port, so that the centers of
    tracks A and B, one to three cycles apart, reach their queue late and
    together. The first draw is the smallest such case, four stray hits and
    B one cycle after A.
    """
    rnd = case.random
    t0 = case.contents.t0
    case.event(start, 500)
    case.write(start, ADDRESS_MIN_HITS, 3)
    cycle = start + 60
    for draw in range(draws):
        sl = draw % 4
        strays = 4 if draw == 0 else rnd.randint(0, 10)
        gap = 1 if draw == 0 else rnd.randint(1, 3)
        for number in range(strays):
            link = (0, 1, 2, 0)[number] if draw == 0 else number % 4
            when = cycle + (1 if draw == 0 and number == 3 else number // 4)
            case.hit(when, link, link_word(sl, 1, 31, 500 + t0 + 300,
                                           120, 2))
        a_at = cycle + (1 if draw == 0 else rnd.randint(0, 2))
        for at, center in ((a_at, 5 if draw == 0 else rnd.randint(1, 12)),
                           (a_at + gap,
                            20 if draw == 0 else rnd.randint(17, 29))):
            for link, layer, cell, dt in ((4, 2, center + 1, 1826),
                                          (5, 3, center, 0),
                                          (6, 4, center + 1, 1858)):
                case.hit(at, link, link_word(sl, layer, cell,
                                             500 + t0 + dt, 120, 2))
        # Draws of one superlayer come four apart, so its window is theirs
        case.complete.append(("tracks behind a busy port", sl, cycle,
                              cycle + 4 * spacing))
        cycle += spacing
    case.read_drops(cycle + 3 * spacing)
    return cycle + 3 * spacing + 40


def far_hit(case, sl, layer, cell):
    """A hit in a cell that no track uses, with random drift time and z."""
    rnd = case.random
    return link_word(sl, layer, cell,
                     500 + case.contents.t0 + rnd.randint(560, 1480),
                     rnd.randint(20, 235), 2)


def flood(case, start, links, port, count):
    """Far hits for one port on each of the links, one a cycle per link."""
    first_layer = 4 * (port & 1)
    for link in links:
        for number in range(count):
            case.hit(start + number, link,
                     far_hit(case, port >> 1, first_layer + number % 4, 29))


def delayed_track(case, start, sl, lane, link, flood_port, ahead,
                  partner_links):
    """A three-hit track whose hit in the lane waits on its link behind hits
    for a flooded port. Its center and partner go on free links."""
    first_layer = 4 * (flood_port & 1)
    for number in range(ahead):
        case.hit(start + number, link,
                 far_hit(case, flood_port >> 1, first_layer + number % 4, 29))
    capture = start + ahead
    layer = 1 if lane == 0 else 5
    partner = 5 if lane == 0 else 2
    track = Track(case.contents, sl, 13, 500, 0, z=128, angle=2,
                  layers=(layer, 3, partner))
    case.hit(capture, link, track.word(layer, 500, case.contents.t0))
    case.hit(capture, partner_links[0], track.word(3, 500, case.contents.t0))
    case.hit(capture + 1, partner_links[1],
             track.word(partner, 500, case.contents.t0))
    return capture


def receive_phase(case, cycle, sl, lane, flood_port, delayed_link,
                  track_links, stream_link, flood_links, flood_hits,
                  stream_start, write_start, stream_hits, join_hits, writes,
                  pad_hits):
    """The delayed hit then waits in its lane's receive queue, behind far
    hits that table writes to the lane have backed up."""
    far_layer = 0 if lane == 0 else 7
    for number in range(pad_hits):
        case.hit(cycle + number, stream_link, far_hit(case, sl, far_layer, 30))
    flood(case, cycle + 12, flood_links, flood_port, flood_hits)
    capture = delayed_track(case, cycle + 20, sl, lane, delayed_link,
                            flood_port, 3, track_links)
    flood(case, capture + 2, track_links, flood_port, join_hits)
    for number in range(stream_hits):
        case.hit(capture + stream_start + number, stream_link,
                 far_hit(case, sl, far_layer, 30))

    # Rewrite far wire words with their own values, to hold the lane
    first = ((far_layer & 3) << 5) | 24
    start = capture + write_start
    case.write(start, ADDRESS_TABLE,
               table_address("wire", lane, first, False, sl))
    case.write(start, ADDRESS_LOW,
               case.contents.wire(sl, lane, first) & 0xFFFFFFFF)
    for number in range(writes):
        case.write(start, ADDRESS_HIGH,
                   case.contents.wire(sl, lane, first + number) >> 32)


def port_phase(case, cycle, sl, lane, flood_port, delayed_link, center_link,
               partner_link, port_links, flood_links, pad_hits, flood_hits,
               ahead, join_hits, port_start, port_hits):
    """The delayed hit then enters its own port's queue while two links
    fill that queue with far hits."""
    far_layer = 0 if lane == 0 else 7
    for number in range(pad_hits):
        case.hit(cycle + number, port_links[0],
                 far_hit(case, sl, far_layer, 30))
    flood(case, cycle + 12, flood_links, flood_port, flood_hits)
    capture = delayed_track(case, cycle + 20, sl, lane, delayed_link,
                            flood_port, ahead, (center_link, partner_link))
    flood(case, capture + 2, (center_link, partner_link), flood_port,
          join_hits)
    for link in port_links:
        for number in range(port_hits):
            case.hit(capture + port_start + number, link,
                     far_hit(case, sl, far_layer, 30))


def port_pair_phase(case, cycle, sl, lane, flood_port, delayed_link,
                    young_link, center_link, partner_link, port_links,
                    flood_links, pad_hits, young_delay, young_ahead,
                    flood_hits, ahead, join_hits, port_start, port_hits,
                    lead):
    """As port_phase, with a younger far hit of the lane also delayed on its
    link, so that the two meet in the port's queue."""
    far_layer = 0 if lane == 0 else 7
    first_layer = 4 * (flood_port & 1)
    for number in range(pad_hits):
        case.hit(cycle + number, port_links[0],
                 far_hit(case, sl, far_layer, 30))
    start = cycle + lead + 12
    flood(case, start, flood_links, flood_port, flood_hits)
    capture = start + 8 + ahead
    for number in range(ahead):
        case.hit(start + 8 + number, delayed_link,
                 far_hit(case, flood_port >> 1, first_layer + number % 4, 29))
    for number in range(young_ahead):
        case.hit(capture + young_delay - young_ahead + number, young_link,
                 far_hit(case, flood_port >> 1, first_layer + number % 4, 29))
    case.hit(capture + young_delay, young_link,
             far_hit(case, sl, far_layer, 31))
    delayed_track(case, capture, sl, lane, delayed_link, flood_port, 0,
                  (center_link, partner_link))
    flood(case, capture + 2, (center_link, partner_link), flood_port,
          join_hits)
    for link in port_links:
        for number in range(port_hits):
            case.hit(capture + port_start + number, link,
                     far_hit(case, sl, far_layer, 30))


def link_pair_phase(case, cycle, sl, lane, flood_port, delayed_link,
                    track_links, flood_links, flood_hits, join_hits):
    """The delayed hit then waits one entry behind the head of its link
    buffer, with a hit for the flooded port and a younger far hit of its
    own superlayer behind it."""
    far_layer = 0 if lane == 0 else 7
    first_layer = 4 * (flood_port & 1)
    flood(case, cycle + 12, flood_links, flood_port, flood_hits)
    capture = delayed_track(case, cycle + 20, sl, lane, delayed_link,
                            flood_port, 3, track_links)
    case.hit(capture + 1, delayed_link,
             far_hit(case, flood_port >> 1, first_layer + 3, 29))
    case.hit(capture + 2, delayed_link, far_hit(case, sl, far_layer, 30))
    flood(case, capture + 2, track_links, flood_port, join_hits)


# Directed phases for the two frontier minimum trees. A "receive" phase
# makes its delayed hit the oldest stamp of the superlayer while it sits in
# one entry of its lane's receive queue, and the lane's pipeline registers
# hold younger hits. A "port" or "pair" phase makes it the oldest while it
# sits in its port's output queue, next to younger hits in the entries that
# one compare of the port's tree weighs against it. Both make the builder
# wait for that hit. The rows were chosen with the reference model, one for
# each receive queue pair of each lane and each compare of port 4's first
# four entries, and the fields are those of the phase functions in order.
FRONTIER_PHASES = [
    ('receive',
     (0, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 5)),
    ('receive',
     (0, 0, 2, 5, (1, 4), 2, (6, 0, 7, 3), 20, -16, -40, 30, 8, 4, 3)),
    ('receive',
     (0, 0, 4, 6, (4, 3), 0, (2, 5, 7, 1), 20, -20, -40, 31, 12, 4, 1)),
    ('receive',
     (0, 0, 5, 1, (0, 7), 2, (5, 3, 4, 6), 16, -16, -36, 30, 8, 5, 2)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 0, 5, 0, (5, 6), 7, (2, 3, 1, 4), 20, -16, -44, 29, 8, 4, 3)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 1, 0, 4, (7, 6), 0, (5, 1, 3, 2), 16, -16, -44, 27, 8, 5, 6)),
    ('receive',
     (1, 1, 7, 4, (1, 7), 3, (6, 0, 5, 2), 20, -20, -36, 28, 12, 5, 5)),
    ('receive',
     (2, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 5)),
    ('receive',
     (2, 0, 2, 5, (6, 1), 4, (2, 0, 7, 3), 16, -16, -36, 27, 8, 5, 6)),
    ('receive',
     (2, 0, 2, 7, (0, 4), 6, (5, 1, 3, 2), 16, -16, -44, 30, 12, 5, 2)),
    ('receive',
     (2, 0, 6, 2, (0, 5), 3, (7, 4, 6, 1), 20, -16, -36, 31, 12, 4, 1)),
    ('receive',
     (2, 1, 0, 2, (5, 0), 4, (7, 3, 1, 6), 20, -24, -36, 29, 12, 5, 7)),
    ('receive',
     (2, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (2, 1, 0, 1, (0, 3), 4, (2, 5, 6, 7), 20, -20, -36, 26, 12, 5, 7)),
    ('receive',
     (2, 1, 7, 2, (1, 4), 7, (5, 6, 3, 0), 20, -16, -36, 31, 12, 5, 2)),
    ('receive',
     (3, 0, 5, 7, (5, 3), 6, (2, 0, 4, 1), 16, -20, -40, 34, 12, 4, 3)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (3, 0, 0, 2, (7, 4), 5, (0, 1, 6, 3), 16, -16, -44, 28, 8, 5, 4)),
    ('receive',
     (3, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (3, 1, 5, 3, (7, 2), 0, (4, 1, 6, 5), 16, -20, -36, 29, 8, 5, 4)),
    ('receive',
     (3, 1, 1, 6, (1, 5), 4, (0, 3, 2, 7), 16, -16, -40, 30, 12, 5, 3)),
    ('receive',
     (3, 1, 0, 6, (5, 7), 3, (2, 4, 1, 0), 16, -16, -36, 27, 12, 4, 6)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 0, 5, 0, (4, 3), 7, (5, 1, 6, 2), 20, -20, -36, 34, 12, 5, 4)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 5)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('pair',
     (2, 0, 6, 6, 5, 3, 4, (2, 1), (0, 7), 4, 4, 2, 16, 3, 12, 7, 8, 24)),
    ('port', (2, 0, 6, 2, 4, 1, (7, 3), (5, 6, 0), 1, 20, 3, 8, 8, 24)),
    ('port', (2, 0, 3, 4, 1, 2, (7, 3), (6, 5, 0), 4, 20, 3, 12, 5, 24)),
    ('port', (2, 0, 0, 0, 5, 1, (4, 3), (6, 7, 2), 7, 16, 3, 12, 1, 24)),
    ('port', (2, 0, 7, 3, 2, 0, (7, 1), (5, 4, 6), 1, 20, 3, 8, 5, 16)),
]


# Phases of the same kinds for the compares of the other ports' trees that
# the frontier phases above leave undecided, played in the table writes case
PORT_PHASES = [
    ('port', (0, 1, 3, 4, 1, 2, (7, 3), (6, 5, 0), 0, 20, 3, 12, 5, 24)),
    ('port', (0, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 2, 20, 3, 8, 8, 24)),
    ('port', (0, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 0, 20, 3, 8, 8, 24)),
    ('port', (1, 0, 7, 3, 2, 0, (7, 1), (5, 4, 6), 0, 20, 3, 8, 5, 16)),
    ('port', (1, 1, 5, 4, 1, 2, (7, 3), (6, 5, 0), 2, 20, 3, 12, 5, 24)),
    ('port', (1, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 2, 20, 3, 8, 8, 24)),
    ('port', (1, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 6, 20, 3, 8, 8, 24)),
    ('port', (1, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 2, 20, 3, 8, 8, 24)),
    ('port', (1, 1, 1, 4, 1, 2, (7, 3), (6, 5, 0), 2, 20, 3, 12, 5, 24)),
    ('port', (1, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 6, 20, 3, 8, 8, 24)),
    ('port', (2, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 6, 20, 3, 8, 8, 24)),
    ('port', (2, 1, 3, 4, 1, 2, (7, 3), (6, 5, 0), 0, 20, 3, 12, 5, 24)),
    ('port', (2, 1, 6, 2, 4, 1, (7, 3), (5, 6, 0), 0, 20, 3, 8, 8, 24)),
    ('pair',
     (2, 1, 6, 6, 5, 3, 4, (2, 1), (0, 7), 4, 4, 2, 16, 3, 12, 7, 8, 24)),
    ('port', (3, 0, 1, 2, 4, 1, (7, 3), (5, 6, 0), 4, 20, 3, 8, 8, 24)),
    ('pair',
     (3, 0, 5, 6, 5, 3, 4, (2, 1), (0, 7), 0, 4, 2, 16, 3, 12, 7, 8, 24)),
    ('port', (3, 0, 5, 6, 4, 2, (3, 5), (1, 0, 7), 5, 14, 3, 8, 7, 24)),
    ('port', (3, 1, 3, 4, 1, 2, (7, 3), (6, 5, 0), 2, 20, 3, 12, 5, 24)),
    ('port', (3, 1, 1, 2, 4, 1, (7, 3), (5, 6, 0), 0, 20, 3, 8, 8, 24)),
    ('port', (3, 1, 5, 2, 4, 1, (7, 3), (5, 6, 0), 0, 20, 3, 8, 8, 24)),
    ('port', (3, 1, 1, 2, 4, 1, (7, 3), (5, 6, 0), 0, 20, 3, 8, 8, 24)),
    ('port', (3, 1, 3, 4, 1, 2, (7, 3), (6, 5, 0), 2, 20, 3, 12, 5, 24)),
    ('pair',
     (1, 1, 0, 7, 2, 0, 4, (5, 3), (1, 6), 1, 8, 2, 16, 3, 8, 10, 8, 5)),
    ('port', (3, 1, 3, 4, 1, 2, (7, 3), (6, 5, 0), 4, 20, 3, 12, 5, 24)),
]


# Receive phases for the other entry of each receive queue pair, played in
# the uniform case, so that both arms of every first compare decide
ENTRY_PHASES = [
    ('receive',
     (0, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (0, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (0, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (0, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (0, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (1, 0, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 4)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (1, 1, 4, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 3)),
    ('receive',
     (2, 0, 2, 5, (6, 1), 4, (2, 0, 7, 3), 16, -16, -36, 27, 8, 5, 2)),
    ('receive',
     (2, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 1)),
    ('receive',
     (2, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (2, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (2, 1, 7, 2, (1, 4), 7, (5, 6, 3, 0), 20, -16, -36, 31, 12, 5, 6)),
    ('receive',
     (2, 1, 0, 2, (5, 0), 4, (7, 3, 1, 6), 20, -24, -36, 29, 12, 5, 3)),
    ('receive',
     (2, 1, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 5)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 0)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (3, 0, 2, 5, (7, 6), 0, (1, 3, 4, 2), 20, -20, -40, 30, 12, 5, 2)),
    ('receive',
     (3, 1, 5, 3, (7, 2), 0, (4, 1, 6, 5), 16, -20, -36, 29, 8, 5, 1)),
    ('receive',
     (3, 1, 5, 3, (7, 2), 0, (4, 1, 6, 5), 16, -20, -36, 29, 8, 5, 4)),
    ('receive',
     (3, 1, 5, 3, (7, 2), 0, (4, 1, 6, 5), 16, -20, -36, 29, 8, 5, 4)),
    ('receive',
     (3, 1, 5, 3, (7, 2), 0, (4, 1, 6, 5), 16, -20, -36, 29, 8, 5, 4)),
]


# Phases for the oldest stamp that a link gives each superlayer. The
# younger hit enters the link buffer while the delayed hit sits one entry
# behind the head, and stays two entries behind it until the delayed hit
# leaves, so that the buffer holds two hits of the superlayer with a hit
# for the flooded port between them.
LINK_PHASES = [
    ('link', (2, 0, 0, 5, (7, 6), (1, 3, 4, 2), 30, 12)),
    ('link', (1, 1, 6, 5, (7, 6), (1, 3, 4, 2), 30, 12)),
]


def frontier_phases(case, cycle, phases=FRONTIER_PHASES):
    """Play the phases from the cycle on, 150 cycles apart."""
    functions = {"receive": receive_phase, "port": port_phase,
                 "pair": port_pair_phase, "link": link_pair_phase}
    for kind, settings in phases:
        functions[kind](case, cycle, *settings)
        cycle += 150
    return cycle


def reset_traffic(case, resets, before=120, after=70):
    """Track bursts around each reset, quiet in between so links drain."""
    for cycle in resets:
        start, stop = cycle - before, cycle + after
        events = EventClock(case, start, stop)
        stream_tracks(case, start, stop, events, permute=True)


def reset_core():
    case = Case("reset_core", 1010)
    contents = case.contents
    rnd = case.random

    # Settings that a core reset must clear
    mask_wire = (0 << 8) | (3 << 5) | CENTER_CELLS[1]
    case.write(0, ADDRESS_MIN_HITS, 9)
    case.write(0, ADDRESS_WINDOW, (1200 << 16) | 600)
    case.write(0, ADDRESS_MASK + 4 * (mask_wire >> 5), 1 << (mask_wire & 31))
    case.write(0, ADDRESS_TABLE, table_address("wire", 1, 32 + 13))
    case.write(0, ADDRESS_LOW, contents.wire(0, 1, 32 + 13) & 0xFFFFFFFF)

    # One reset in each cycle of a partition write crossing: the request is
    # raised at edge P = start + 4, and rst_n falls from P - 3 to P + 2.
    bases = []
    base = 200
    for delta in (-3, -2, -1, 0, 1, 2):
        bases.append((base, delta))
        base += 300 + 4 * rnd.randint(0, 10)
    reset_traffic(case, [b + 4 + d for b, d in bases])
    for index, (base, delta) in enumerate(bases):
        if index % 2:
            case.write(base - 60, ADDRESS_TABLE,
                       table_address("wire", 1, 32 + 13))
            case.write(base - 60, ADDRESS_LOW,
                       contents.wire(0, 1, 32 + 13) & 0xFFFFFFFF)
            case.write(base, ADDRESS_HIGH, contents.wire(0, 1, 32 + 13) >> 32)
        else:
            case.write(base, ADDRESS_WINDOW, 0x0FFF0000)
        start = base + 4 + delta
        case.core_reset(start, 8)
        # Accesses wait out the reset and go in the first open cycle
        case.read(start + 1, ADDRESS_WINDOW)
        for address in (ADDRESS_MIN_HITS, ADDRESS_TABLE, ADDRESS_WRITE_COUNT,
                        ADDRESS_SL_DROPS, ADDRESS_INGEST_DROPS):
            case.read(start + 1, address)
        if index == 0:
            case.write(start + 40, ADDRESS_MIN_HITS, 8)

    # Counter reads around a reset. A read held behind a write to the same
    # read-only address is processed two axi_clk edges after its handshake,
    # so one that is taken at the edge where rst_n falls returns the top's
    # copies in the cycle after they were cleared.
    plan = [(-4, ADDRESS_SL_RETIRED), (-3, ADDRESS_SL_DROPS + 4),
            (-2, ADDRESS_SL_RETIRED + 8), (-1, ADDRESS_INGEST_DROPS),
            (0, ADDRESS_SL_DROPS + 12), (-2, ADDRESS_INGEST_DROPS),
            (-3, ADDRESS_SL_RETIRED + 12), (-2, ADDRESS_SL_DROPS)]
    base = bases[-1][0] + 300
    for offset, address in plan:
        # Build up queue drops, retired hits and window drops
        noise = base - 150
        case.event(noise, 1000)
        for sl in range(4):
            for number in range(6):
                case.hit(noise + number, 2 * sl,
                         link_word(sl, 1, CENTER_CELLS[1],
                                   1000 + contents.t0 + 600, 128, 2))
            case.hit(noise, 2 * sl + 1,
                     link_word(sl, 5, CENTER_CELLS[1], 900, 128, 2))
        reset_traffic(case, [base], before=80, after=60)
        case.write_read(base + offset, address, 0xFFFFFFFF)
        case.core_reset(base, 8)
        case.read(base + 1, address)
        case.read(base + 1, ADDRESS_INGEST_DROPS)
        base += 240 + 4 * rnd.randint(0, 5)

    # x-t writes with rst_n falling from P - 2 to P + 2 of the TABLE_DATA_HI
    # request. Each moves both offsets of a word that the tracks after the
    # reset read, and puts the word back once they are through. The first
    # gets SLVERR and changes nothing.
    word = (0 << 6) | (2 << 4) | 2
    original = contents.xt(0, 0, word)
    base += 60
    for index, delta in enumerate((-2, -1, 0, 1, 2)):
        shift = 320 + 64 * index
        data = original + shift + (shift << 32)
        start = base + 4 + delta
        reset_traffic(case, [start])
        case.write(base - 60, ADDRESS_TABLE, table_address("xt", 0, word))
        case.write(base - 60, ADDRESS_LOW, data & 0xFFFFFFFF)
        case.write(base, ADDRESS_HIGH, data >> 32)
        case.core_reset(start, 8)
        case.write(start + 100, ADDRESS_TABLE, table_address("xt", 0, word))
        case.write(start + 100, ADDRESS_LOW, original & 0xFFFFFFFF)
        case.write(start + 100, ADDRESS_HIGH, original >> 32)
        base += 240 + 4 * rnd.randint(0, 5)

    # Tracks offered on all eight links through a reset, while the event
    # time changes in every cycle. Each held hit must take the time of the
    # first cycle in which the ingest partition runs, six cycles after
    # rst_n rises, since no earlier offer reached it.
    for number, sl in enumerate((1, 2)):
        start = base + 40
        case.event(base, 500)
        case.core_reset(start, 8)
        running = start + 8 + 6
        times = {cycle: 1400 + 24 * (cycle - start) + 8 * number
                 for cycle in range(start, running + 12)}
        for cycle, time in times.items():
            case.event(cycle, time)
        track = random_track(case, sl, CENTER_CELLS[number + 1])
        for layer in range(8):
            link = layer if number == 0 else 7 - layer
            case.hit(start, link,
                     track.word(layer, times[running], contents.t0))
        case.read(start + 8, ADDRESS_INGEST_DROPS)
        base = start + 160
    case.length = base
    return case


def reset_axi():
    case = Case("reset_axi", 1111)
    contents = case.contents
    rnd = case.random
    case.write(0, ADDRESS_WINDOW, (3000 << 16) | 100)
    case.write(0, ADDRESS_MIN_HITS, 4)

    # Resets at points of a transaction: address and data held, request
    # raised, response due, read held, and idle.
    bases = []
    base = 200
    for when in ("held", "request", "response", "read", "idle"):
        bases.append((base, when))
        base += 260 + 4 * rnd.randint(0, 10)
    reset_traffic(case, [b for b, _ in bases], before=100, after=120)
    for base, when in bases:
        case.write(base - 60, ADDRESS_TABLE, 0x1F0AB)
        case.write(base - 60, ADDRESS_LOW, 0xDEADBEEF)
        if when == "read":
            case.read(base, ADDRESS_SL_DROPS)
            start = base + 2
        elif when == "idle":
            start = base
        else:
            case.write(base, ADDRESS_MIN_HITS, 6)
            start = base + {"held": 2, "request": 4, "response": 6}[when]
        case.axi_reset(start, 8)
        end = start + 8
        # An access in the first cycle after the reset ends
        for address in (ADDRESS_TABLE, ADDRESS_LOW, ADDRESS_WINDOW,
                        ADDRESS_MIN_HITS, ADDRESS_WRITE_COUNT):
            case.read(end, address)
        case.write(end, ADDRESS_MIN_HITS, 4)
    case.length = bases[-1][0] + 300
    return case


def reset_both():
    case = Case("reset_both", 1212)
    rnd = case.random
    case.write(0, ADDRESS_WINDOW, (3000 << 16) | 100)
    case.write(0, ADDRESS_MIN_HITS, 5)
    bases = []
    base = 200
    for offset in (0, 2, 4, 6):
        bases.append((base, offset))
        base += 300 + 4 * rnd.randint(0, 10)
    reset_traffic(case, [b + o for b, o in bases])
    for base, offset in bases:
        case.write(base - 60, ADDRESS_TABLE, 0x1F0CD)
        case.write(base, ADDRESS_MIN_HITS, 7)
        start = base + offset
        case.core_reset(start, 8)
        case.axi_reset(start, 8)
        for address in (ADDRESS_TABLE, ADDRESS_WINDOW, ADDRESS_MIN_HITS,
                        ADDRESS_WRITE_COUNT, ADDRESS_SL_DROPS):
            case.read(start + 8, address)
        case.write(start + 8, ADDRESS_MIN_HITS, 5)
    base = bases[-1][0] + 300
    base = reset_phase_sweep(case, base)

    # The AXI4-Lite reset released in cycle a and the core reset in each
    # cycle from a to a + 10. The readies open at the later of the two.
    for offset in range(11):
        case.axi_reset(base, 8)
        case.core_reset(base + offset, 8)
        case.read(base + 8, ADDRESS_WINDOW)
        case.write(base + 8, ADDRESS_MIN_HITS, 6)
        case.read(base + 8, ADDRESS_MIN_HITS)
        base += 64
    case.length = base + 40
    return case


def reset_phase_sweep(case, base):
    """Core resets in every cycle of a write and of a read, in both halves.

    Each access starts at base, an axi_clk edge, and is taken at base + 2
    unless the readies close first. rst_n falls from base - 3 on, early in
    the cycle and then just before its end edge. A read waits through every
    release, so it goes in the first cycle that the readies are open.
    """
    contents = case.contents
    word = 32 + 13
    step = 0
    for late in (False, True):
        for offset in range(-3, 9):
            # Partition writes: WINDOW, then TABLE_DATA_HI with its own word
            if offset % 2:
                case.write(base - 24, ADDRESS_TABLE,
                           table_address("wire", 1, word))
                case.write(base - 24, ADDRESS_LOW,
                           contents.wire(0, 1, word) & 0xFFFFFFFF)
                case.write(base, ADDRESS_HIGH, contents.wire(0, 1, word) >> 32)
            else:
                case.write(base, ADDRESS_WINDOW,
                           ((1200 + step) << 16) | (600 + step))
            case.core_reset(base + offset, 8, late)
            release = base + offset + 8
            case.read(release - 2, ADDRESS_WINDOW)
            case.read(release - 2, ADDRESS_TABLE)
            case.write(release, ADDRESS_MIN_HITS, 3 + step % 8)
            base += 64
            step += 1
        for offset in range(-3, 7):
            case.write(base - 24, ADDRESS_WINDOW,
                       ((1200 + step) << 16) | (600 + step))
            case.read(base, ADDRESS_WINDOW)
            case.core_reset(base + offset, 8, late)
            release = base + offset + 8
            case.read(release - 2, ADDRESS_MIN_HITS)
            case.write(release, ADDRESS_MIN_HITS, 3 + step % 8)
            base += 64
            step += 1
    return base


def paced_tracks(case, start, stop, events, period, cells, sls=range(4)):
    """Four-hit tracks on fixed links, one every period cycles per superlayer.

    Cycle k of a track carries layers 2 + k and 4 + k.
    """
    for sl in sls:
        number = 0
        cycle = start + sl
        while cycle + 1 < stop:
            track = random_track(case, sl, cells[number % len(cells)],
                                 layers=(2, 3, 4, 5))
            for step in range(2):
                for layer in (2 + step, 4 + step):
                    case.hit(cycle + step, port_of(sl, layer),
                             track.word(layer, events.at(cycle + step),
                                        case.contents.t0))
            number += 1
            cycle += period


def scan_tables():
    case = Case("scan_tables", 1414)
    contents = case.contents
    stop = 1600
    events = EventClock(case, 0, stop)

    # Tracks at half rate before and after, thinned while the tables are
    # written. Four-hit tracks keep both revisions' segments equal.
    paced_tracks(case, 0, 200, events, 4, CENTER_CELLS)
    paced_tracks(case, 200, 820, events, 8, CENTER_CELLS)
    paced_tracks(case, 820, stop, events, 4, (13,))

    # Hold scan_en high across changed table words and the reads of the
    # thinned tracks. The tracks of cell 13 after it read every word again.
    case.add(260, SCAN_ENABLE, 0, 1)
    for lane, layers in ((0, (2, 3)), (1, (0, 1))):
        for layer in layers:
            case.write(280, ADDRESS_TABLE,
                       table_address("wire", lane, (layer << 5) | 13))
            # Tracks of cell 13 also cross cell 14 in the even layers
            for cell in (13, 14)[:2 - layer % 2]:
                word = contents.wire(0, lane, (layer << 5) | cell) + (5 << 12)
                case.write(280, ADDRESS_LOW, word & 0xFFFFFFFF)
                case.write(280, ADDRESS_HIGH, word >> 32)
        for layer in layers:
            case.write(280, ADDRESS_TABLE,
                       table_address("xt", lane, (layer << 6) | (2 << 4)
                                     | (1 << 3) | 1))
            for segment in (1, 2):
                address = (layer << 6) | (2 << 4) | (1 << 3) | segment
                word = contents.xt(0, lane, address) + (9 | (9 << 32))
                case.write(280, ADDRESS_LOW, word & 0xFFFFFFFF)
                case.write(280, ADDRESS_HIGH, word >> 32)
    case.add(780, SCAN_ENABLE, 0, 0)

    case.read(stop + 40, ADDRESS_WRITE_COUNT)
    case.read_drops(stop + 40)
    case.length = stop + 200
    return case


CASES = {
    "workload": workload,
    "overload": overload,
    "latency": latency,
    "uniform": uniform,
    "stalls": stalls,
    "table_writes": table_writes,
    "candidates": candidates,
    "config": config,
    "contention": contention,
    "reset_core": reset_core,
    "reset_axi": reset_axi,
    "reset_both": reset_both,
    "scan_tables": scan_tables,
}

# Bench scenarios

import random

from player import (HIT, EVENT, SEG_READY, AXI_WRITE, AXI_READ, END, MARK,
                    AXI_WRITE_READ, CORE_RESET, AXI_RESET, FIRST_TRAFFIC)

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

    def add(self, cycle, kind, index, data):
        self.records.append((cycle, kind, index, data))
        self.length = max(self.length, cycle + 1)

    def hit(self, cycle, link, word):
        self.add(cycle, HIT, link, word)

    def event(self, cycle, time):
        self.add(cycle, EVENT, 0, time & 0xFFF)

    def ready(self, cycle, output, level):
        self.add(cycle, SEG_READY, output, level)

    def write(self, cycle, address, data):
        self.add(cycle, AXI_WRITE, 0, (address << 32) | (data & 0xFFFFFFFF))

    def read(self, cycle, address):
        self.add(cycle, AXI_READ, 0, address << 32)

    def write_read(self, cycle, address, data):
        self.add(cycle, AXI_WRITE_READ, 0,
                 (address << 32) | (data & 0xFFFFFFFF))

    def mark(self, cycle, number):
        self.add(cycle, MARK, 0, number)

    def core_reset(self, cycle, length):
        self.add(cycle, CORE_RESET, 0, length)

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
    # Use a whole number of 18-cycle ring periods
    measurement(case, 160, 864)
    case.length = stop + 160
    return case


def latency():
    case = Case("latency", 303)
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
    case.length = cycle + 40
    return case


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
    case.length = stop + 500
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
    case.length = stop + 200
    return case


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
    case.length = stop + 200
    return case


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
    case.length = 2300
    return case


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
    case.length = cycle + 800
    return case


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
    case.length = bases[-1][0] + 300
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
}

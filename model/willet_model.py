# willet-xt reference model

from collections import deque

QUEUE_DEPTH = 4
EXIT_DEPTH = 8
RETIRE_AGE_CENTER = 64
RETIRE_AGE = 3
QUEUE_DEPTH_LEAST = 5
ANGLE_SLOPES = (-1536, -512, 512, 1536)
ID_VALUE = 0x574C5854

OKAY = 0
SLVERR = 2

CFG_WINDOW = 0x000
CFG_MIN_HITS = 0x001
CFG_MASK = 0x020
CFG_WIRE = 0x400
CFG_XT = 0x600


class CapacityError(RuntimeError):
    pass


def sdiff(a, b):
    value = (a - b) & 0xFF
    return value - 256 if value & 0x80 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return value if value < 0xFFFF else 0xFFFF


def oldest(reference, stamps):
    # Take the minimum over signed differences so that stamps wrap cleanly.
    low = 0
    for stamp in stamps:
        age = sdiff(stamp, reference)
        if age < low:
            low = age
    return (reference + low) & 0xFF


class Hit:
    __slots__ = ("stamp", "sl", "layer", "cell", "drift", "time", "z",
                 "angle", "event", "origin")

    def __init__(self, word, stamp, event, origin):
        self.sl = word >> 30
        self.layer = (word >> 27) & 7
        self.cell = (word >> 22) & 31
        self.drift = (word >> 10) & 0xFFF
        self.z = (word >> 2) & 0xFF
        self.angle = word & 3
        self.stamp = stamp
        self.event = event
        self.time = 0
        self.origin = origin

    def port(self):
        return (self.sl << 1) | (self.layer >> 2)

    def hit_word(self):
        return ((self.stamp << 29) | ((self.layer & 3) << 27)
                | (self.cell << 22) | (self.time << 10) | (self.z << 2)
                | self.angle)


# ---------------------------------------------------------------------------
# Resets

class Synchronizer:
    """Two flops with asynchronous clear, then a synchronous copy."""

    def __init__(self):
        self.first = 0
        self.second = 0
        self.copy_first = 0
        self.copy = 0

    def output(self, reset_n):
        return self.second & reset_n

    def step(self, reset_n):
        out = self.second & reset_n
        self.copy = self.copy_first
        self.copy_first = out
        self.second = self.first & reset_n
        self.first = reset_n


class CoreReset:
    def __init__(self):
        self.sync = Synchronizer()
        self.top_register = 0
        self.partition_register = 0

    def port_open(self, rst_n):
        return self.sync.output(rst_n)

    def top_in_reset(self):
        return not self.sync.copy

    def partition_in_reset(self):
        return not self.partition_register

    def step(self, rst_n):
        self.partition_register = self.top_register
        self.top_register = self.sync.copy
        self.sync.step(rst_n)


# ---------------------------------------------------------------------------
# Ingest partition

class LinkPipeline:
    def __init__(self):
        self.reset()

    def reset(self):
        self.capture = None
        self.subtract = None
        self.subtract_keep = False
        self.buffer = deque()
        self.held = False
        self.held_event = 0
        self.ready = False

    def count(self):
        return ((self.capture is not None) + (self.subtract is not None)
                + len(self.buffer))


class Crossbar:
    def __init__(self):
        self.pointer = [0] * 8

    def reset(self):
        self.pointer = [0] * 8

    def grant(self, heads, free):
        grants = [[] for _ in range(8)]
        wanted = [[] for _ in range(8)]
        for link, hit in enumerate(heads):
            if hit is not None:
                wanted[hit.port()].append(link)
        for port in range(8):
            if not wanted[port]:
                continue
            limit = min(2, free[port])
            start = self.pointer[port]
            last = None
            for step in range(8):
                link = (start + step) & 7
                if len(grants[port]) >= limit:
                    break
                if link in wanted[port]:
                    grants[port].append(link)
                    last = link
            if last is not None:
                self.pointer[port] = (last + 1) & 7
        return grants


class OutputPort:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = deque()
        self.credits = 8
        self.credit_input = 0
        self.register = None


class Ingest:
    def __init__(self):
        self.links = [LinkPipeline() for _ in range(8)]
        self.crossbar = Crossbar()
        self.ports = [OutputPort() for _ in range(8)]
        # Hits that read a mask word in the cycle of its write, as cycle,
        # link, cell and the mask bit that the write gives the hit
        self.forwards = []
        self.reset()

    def reset(self):
        for link in self.links:
            link.reset()
        self.crossbar.reset()
        for port in self.ports:
            port.reset()
        self.now = 0
        self.event_current = 0
        self.window_low = 0
        self.window_high = 0xFFF
        self.mask = [0] * 32
        self.window_drops = 0
        self.mask_drops = 0
        self.frontier_held = [0] * 4
        self.frontier_output = [0] * 4
        self.cfg_input = None

    def stat_data(self):
        return (self.mask_drops << 16) | self.window_drops

    def frontier_word(self):
        word = 0
        for sl, stamp in enumerate(self.frontier_output):
            word |= stamp << (8 * sl)
        return word

    def frontiers(self):
        stamps = [[] for _ in range(4)]
        for link in self.links:
            if link.capture is not None:
                stamps[link.capture.sl].append(link.capture.stamp)
            if link.subtract is not None:
                stamps[link.subtract.sl].append(link.subtract.stamp)
            for hit in link.buffer:
                stamps[hit.sl].append(hit.stamp)
        for index, port in enumerate(self.ports):
            for hit in port.queue:
                stamps[index >> 1].append(hit.stamp)
            if port.register is not None:
                stamps[index >> 1].append(port.register.stamp)
        return [oldest(self.now, held) for held in stamps]

    def step(self, transfer, words, link_valid, evt_valid, evt_time,
             credits, cfg, cycle):
        # Pass the frontiers on
        self.frontier_output = self.frontier_held
        self.frontier_held = self.frontiers()

        # Grant link buffer heads
        heads = [link.buffer[0] if link.buffer else None
                 for link in self.links]
        free = [8 - len(port.queue) for port in self.ports]
        grants = self.crossbar.grant(heads, free)

        # Load output registers
        for index, port in enumerate(self.ports):
            if port.queue and port.credits:
                port.register = port.queue.popleft()
                port.credits -= 1
            else:
                port.register = None
            port.credits += port.credit_input
            port.credit_input = credits[index]
            for link in grants[index]:
                port.queue.append(self.links[link].buffer.popleft())

        # Advance the link pipelines
        window_drops = 0
        mask_drops = 0
        for index, link in enumerate(self.links):
            hit = link.subtract
            if hit is not None:
                wire = (hit.sl << 8) | (hit.layer << 5) | hit.cell
                masked = (self.mask[wire >> 5] >> (wire & 31)) & 1
                if not link.subtract_keep:
                    window_drops += 1
                elif masked:
                    mask_drops += 1
                else:
                    link.buffer.append(hit)
                    if len(link.buffer) > 4:
                        raise CapacityError("link buffer overflow")

            hit = link.capture
            link.subtract = hit
            if hit is not None:
                time = signed(hit.drift - hit.event, 13)
                hit.time = time & 0xFFF
                link.subtract_keep = (time >= 0 and self.window_low <= time
                                      <= self.window_high)

            if link.held:
                event = link.held_event
            elif evt_valid:
                event = evt_time
            else:
                event = self.event_current
            if transfer[index]:
                link.capture = Hit(words[index], self.now, event, cycle)
            else:
                link.capture = None
            link.held = link_valid[index] and not transfer[index]
            link.held_event = event
            link.ready = link.count() < 4

        self.window_drops = saturate16(self.window_drops + window_drops)
        self.mask_drops = saturate16(self.mask_drops + mask_drops)
        if evt_valid:
            self.event_current = evt_time

        # Apply a configuration write
        if self.cfg_input is not None:
            address, data = self.cfg_input
            if address == CFG_WINDOW:
                self.window_low = data & 0xFFF
                self.window_high = (data >> 16) & 0xFFF
            elif CFG_MASK <= address < CFG_MASK + 32:
                word = address - CFG_MASK
                self.mask[word] = data & 0xFFFFFFFF
                for index, link in enumerate(self.links):
                    hit = link.subtract
                    if (hit is not None and link.subtract_keep
                            and (hit.sl << 3 | hit.layer) == word):
                        self.forwards.append((cycle, index, hit.cell,
                                              (data >> hit.cell) & 1))
        self.cfg_input = cfg

        self.now = (self.now + 1) & 0xFF


# ---------------------------------------------------------------------------
# Superlayer partition

class LaneSlot:
    __slots__ = ("hit", "write", "wire_word", "t0", "offset", "sag",
                 "region", "dt", "xt_address", "xt_word", "left_product",
                 "right_product", "sag_product", "left", "right", "position")

    def __init__(self, hit=None, write=None):
        self.hit = hit
        self.write = write


class QueueEntry:
    __slots__ = ("stamp", "cell", "position", "left", "right", "z", "angle",
                 "origin")

    def __init__(self, slot):
        hit = slot.hit
        self.stamp = hit.stamp
        self.cell = hit.cell
        self.position = slot.position
        self.left = slot.left
        self.right = slot.right
        self.z = hit.z
        self.angle = hit.angle
        self.origin = hit.origin


class Lane:
    def __init__(self, index, loaded):
        self.index = index
        self.wire_table = [0] * 128
        self.xt_table = [0] * 256
        self.wire_loaded = [loaded] * 128
        self.xt_loaded = [loaded] * 256
        self.unloaded_reads = []
        self.read_log = None

        # Keep the SRAM outputs, which hold the last word read and survive
        # every reset. While scan_en is high the SRAMs are idle, so a lane
        # read gets the held word and a table write is lost.
        self.scan_en = 0
        self.wire_output = None
        self.xt_output = None
        self.reset()

    def reset(self):
        self.input = None
        self.receive = deque()
        self.credit_output = 0

        # Keep table writes in flight: their registers have no reset, so an
        # acknowledged write still reaches its SRAM through a core reset.
        stages = getattr(self, "stages", [None] * 9)
        self.stages = [slot if slot is not None and slot.write is not None
                       else None for slot in stages]

    def advance_writes(self):
        stages = self.stages
        for index in range(8, 2, -1):
            stages[index] = stages[index - 1]
        stages[2] = None

    def stamps(self):
        if self.input is not None:
            yield self.input.stamp
        for hit in self.receive:
            yield hit.stamp
        for slot in self.stages[2:]:
            if slot is not None and slot.hit is not None:
                yield slot.hit.stamp

    def memory_edge(self, cfg_write):
        if self.scan_en:
            return

        # Write the wire table from the configuration input register
        if cfg_write is not None and cfg_write[0] == "wire":
            self.wire_table[cfg_write[1]] = cfg_write[2]
            self.wire_loaded[cfg_write[1]] = True

        # Write the x-t table from the slot in the address stage
        slot = self.stages[4]
        if slot is not None and slot.write is not None \
                and slot.write[0] == "xt":
            self.xt_table[slot.write[1]] = slot.write[2]
            self.xt_loaded[slot.write[1]] = True

    def held_word(self, table, cycle, address):
        word = self.wire_output if table == "wire" else self.xt_output
        if word is None:
            # Count a read of a never-read SRAM as unloaded
            self.unloaded_reads.append((cycle, table, self.index, address))
            return 0
        return word

    def step(self, hit_input, cfg_write, cycle):
        stages = self.stages

        # Distance stage
        slot = stages[7]
        if slot is not None and slot.hit is not None:
            left = slot.xt_word & 0xFFFF
            right = (slot.xt_word >> 32) & 0xFFFF
            slot.left = min(4095, max(0, signed(left, 16)
                                      + (slot.left_product >> 9)))
            slot.right = min(4095, max(0, signed(right, 16)
                                       + (slot.right_product >> 9)))
            hit = slot.hit
            nominal = hit.cell * 2048 + (1024 if hit.layer & 1 else 0)
            slot.position = signed(nominal + slot.offset
                                   + (slot.sag_product >> 14), 18)
        stages[8] = slot

        # Product stage
        slot = stages[6]
        if slot is not None and slot.hit is not None:
            frac = slot.dt & 0x1FF
            slot.left_product = signed(slot.xt_word >> 16, 16) * frac
            slot.right_product = signed(slot.xt_word >> 48, 16) * frac
            z = slot.hit.z
            slot.sag_product = slot.sag * (z * (255 - z))
        stages[7] = slot

        # x-t register
        stages[6] = stages[5]

        # x-t read
        slot = stages[4]
        if slot is not None and slot.hit is not None:
            if self.scan_en:
                slot.xt_word = self.held_word("xt", cycle, slot.xt_address)
            else:
                slot.xt_word = self.xt_table[slot.xt_address]
                self.xt_output = slot.xt_word
                if self.read_log is not None:
                    self.read_log.add(("xt", self.index, slot.xt_address))
                if not self.xt_loaded[slot.xt_address]:
                    self.unloaded_reads.append(
                        (cycle, "xt", self.index, slot.xt_address))
        stages[5] = slot

        # x-t address
        slot = stages[3]
        if slot is not None and slot.hit is not None:
            hit = slot.hit
            slot.dt = max(0, hit.time - slot.t0)
            slot.xt_address = (((hit.layer & 3) << 6) | (hit.angle << 4)
                               | (slot.region << 3) | (slot.dt >> 9))
        stages[4] = slot

        # Wire register
        slot = stages[2]
        if slot is not None and slot.hit is not None:
            word = slot.wire_word
            slot.t0 = word & 0xFFF
            slot.offset = signed(word >> 12, 16)
            slot.sag = signed(word >> 28, 16)
            slot.region = (word >> 44) & 1
        stages[3] = slot

        # Pop the receive queue into the wire read
        if cfg_write is not None:
            stages[2] = LaneSlot(write=cfg_write)
            self.credit_output = 0
        elif self.receive:
            hit = self.receive.popleft()
            address = ((hit.layer & 3) << 5) | hit.cell
            slot = LaneSlot(hit=hit)
            if self.scan_en:
                slot.wire_word = self.held_word("wire", cycle, address)
            else:
                slot.wire_word = self.wire_table[address]
                self.wire_output = slot.wire_word
                if self.read_log is not None:
                    self.read_log.add(("wire", self.index, address))
                if not self.wire_loaded[address]:
                    self.unloaded_reads.append((cycle, "wire", self.index,
                                                address))
            stages[2] = slot
            self.credit_output = 1
        else:
            stages[2] = None
            self.credit_output = 0

        # Fill the receive queue
        if self.input is not None:
            self.receive.append(self.input)
            if len(self.receive) > 8:
                raise CapacityError("receive queue overflow")
        self.input = hit_input


def near(first, second):
    """Two hits lie in one candidate's window: cells within one, stamps
    within three."""
    return abs(first.cell - second.cell) <= 1 \
        and abs(sdiff(first.stamp, second.stamp)) <= 3


class LayerQueues:
    def __init__(self, depth):
        self.depth = depth
        self.layer_drops = [0] * 8
        # Entries that the builder took, as layer, slot, cell and age
        self.takes = set()
        self.reset()

    def reset(self):
        # Every queue holds at least QUEUE_DEPTH_LEAST entries
        self.slots = [[None] * max(self.depth, QUEUE_DEPTH_LEAST)
                      for layer in range(8)]

    def partners(self, center):
        """Layers other than the center's that hold a hit near it."""
        return sum(1 for layer in range(8) if layer != 3
                   and any(entry is not None and near(entry, center)
                           for entry in self.slots[layer]))

    def update(self, taken, frontier, writes, pick):
        """One edge of the queues. pick is the center that B1 selects in the
        cycle, taken or not, or None."""
        retired = 0
        dropped = 0

        # The queues as they stand before the edge
        centers = [entry for entry in self.slots[3] if entry is not None]
        others = [entry for layer in range(8) if layer != 3
                  for entry in self.slots[layer] if entry is not None]
        bare = [entry is not None and self.partners(entry) == 0
                for entry in self.slots[3]]
        lane_one = [entry for layer, entry in writes if layer >= 4]

        def sought(entry):
            return any(near(center, entry) for center in centers)

        def needed(entry):
            """A center near the hit is not yet due, or is B1's pick."""
            return any(near(center, entry)
                       and (sdiff(frontier, center.stamp) < 4
                            or center is pick)
                       for center in centers)

        # Remove entries taken by the builder
        for layer, slot in taken:
            entry = self.slots[layer][slot]
            self.takes.add((layer, slot, entry.cell,
                            sdiff(frontier, entry.stamp)))
            self.slots[layer][slot] = None

        # Retire centers far behind the frontier, and other hits behind it
        # that no queued center can take
        for layer, queue in enumerate(self.slots):
            for slot, entry in enumerate(queue):
                if entry is None:
                    continue
                age = sdiff(frontier, entry.stamp)
                if layer == 3:
                    old = age > RETIRE_AGE_CENTER
                else:
                    old = age > RETIRE_AGE and not sought(entry)
                if old:
                    queue[slot] = None
                    retired += 1

        # Write new hits into the lowest free slot. A full queue gives up
        # the lowest entry that is worth least: a center with no partner,
        # for a new center that has one; a hit near no queued center, else
        # a hit that no center needs.
        for layer, entry in writes:
            queue = self.slots[layer]
            victim = None
            for slot in range(len(queue)):
                if queue[slot] is None:
                    victim = slot
                    break
            else:
                dropped += 1
                self.layer_drops[layer] += 1
                if layer == 3:
                    if any(near(other, entry) for other in others + lane_one):
                        victim = next((slot for slot in range(len(queue))
                                       if bare[slot]), None)
                else:
                    victim = next((slot for slot in range(len(queue))
                                   if not sought(queue[slot])), None)
                    if victim is None:
                        victim = next((slot for slot in range(len(queue))
                                       if not needed(queue[slot])), None)
            if victim is not None:
                queue[victim] = entry
        return retired, dropped


class Candidate:
    __slots__ = ("center", "mask", "count", "s0", "s1", "s2",
                 "reciprocal", "xl", "xr", "hd", "w", "ca", "cb", "origin")


def reciprocal(determinant):
    if determinant <= 0:
        return 0
    return (131072 + determinant) // (2 * determinant)


class Builder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.b1 = None
        self.b2 = None
        self.b3 = None
        self.candidate = None

    def select(self, queues, frontier, min_hits):
        """The oldest eligible center with at least MIN_HITS hits, its
        partners, and the eligible centers that fall short of MIN_HITS."""
        center = None
        center_age = None
        shorts = []
        for slot, entry in enumerate(queues.slots[3]):
            if entry is None:
                continue
            age = sdiff(frontier, entry.stamp)
            if age < 4:
                continue
            if queues.partners(entry) + 1 < min_hits:
                shorts.append(slot)
            elif center is None or age > center_age:
                center = (slot, entry)
                center_age = age
        if center is None:
            return None, [], shorts
        slot, entry = center
        taken = [(3, slot)]
        hits = [None] * 8
        hits[3] = entry
        for layer in range(8):
            if layer == 3:
                continue
            for index, other in enumerate(queues.slots[layer]):
                if other is None:
                    continue
                if near(other, entry):
                    hits[layer] = other
                    taken.append((layer, index))
                    break
        return hits, taken, shorts

    @staticmethod
    def stage2(hits):
        candidate = Candidate()
        candidate.center = hits[3]
        mask = 0
        s0 = s1 = s2 = 0
        xl = [0] * 8
        xr = [0] * 8
        hd = [0] * 8
        w = [0] * 8
        origin = hits[3].origin
        for layer, entry in enumerate(hits):
            if entry is None:
                continue
            y = layer - 3
            mask |= 1 << layer
            s0 += 1
            s1 += y
            s2 += y * y
            xl[layer] = entry.position - entry.left
            xr[layer] = entry.position + entry.right
            hd[layer] = entry.right - entry.left
            w[layer] = entry.position
            origin = min(origin, entry.origin)
        candidate.mask = mask
        candidate.count = s0
        candidate.s0 = s0
        candidate.s1 = s1
        candidate.s2 = s2
        candidate.reciprocal = reciprocal(s0 * s2 - s1 * s1)
        candidate.xl = xl
        candidate.xr = xr
        candidate.hd = hd
        candidate.w = w
        candidate.origin = origin
        return candidate

    @staticmethod
    def stage3(candidate):
        ca = [0] * 8
        cb = [0] * 8
        r = candidate.reciprocal
        for layer in range(8):
            if not (candidate.mask >> layer) & 1:
                continue
            y = layer - 3
            ca[layer] = signed(((candidate.s2 - candidate.s1 * y) * r + 8)
                               >> 4, 16)
            cb[layer] = signed(((candidate.s0 * y - candidate.s1) * r + 8)
                               >> 4, 16)
        candidate.ca = ca
        candidate.cb = cb
        return candidate


class RingSlot:
    __slots__ = ("candidate", "a", "b", "iteration", "sides", "changed", "p",
                 "x", "sum_a", "sum_b", "products")

    def __init__(self, candidate):
        self.candidate = candidate
        self.a = candidate.center.position
        self.b = ANGLE_SLOPES[candidate.center.angle]
        self.iteration = 0
        self.sides = 0
        self.changed = False


class FitterRing:
    def __init__(self, eco):
        self.eco = eco
        # Hits near the wire: iteration, layer, residual, previous side and
        # the side that a new choice gives
        self.near_wire = set()
        self.reset()

    def reset(self):
        self.registers = [None] * 6

    def stage1(self, slot):
        slot.p = [signed(slot.a + slot.b * (layer - 3), 20)
                  for layer in range(8)]
        return slot

    def stage2(self, slot):
        candidate = slot.candidate
        mask = candidate.mask
        sides = 0
        x = [0] * 8
        for layer in range(8):
            present = (mask >> layer) & 1
            residual = slot.p[layer] - candidate.w[layer]
            previous = (slot.sides >> layer) & 1
            choice = present & (2 * residual >= candidate.hd[layer])
            if present and abs(residual) <= 17:
                self.near_wire.add((slot.iteration, layer, residual,
                                    previous, choice))
            if self.eco and abs(residual) < 16:
                side = previous
            else:
                side = choice
            sides |= side << layer
            x[layer] = candidate.xr[layer] if side else candidate.xl[layer]
        slot.changed = sides != slot.sides
        slot.sides = sides
        slot.x = x
        return slot

    @staticmethod
    def stage3(slot):
        candidate = slot.candidate
        slot.products = [(candidate.ca[layer] * slot.x[layer],
                          candidate.cb[layer] * slot.x[layer])
                         for layer in range(8)]
        return slot

    @staticmethod
    def stage4(slot):
        products = slot.products
        slot.sum_a = sum(products[layer][0] for layer in range(4))
        slot.sum_b = sum(products[layer][1] for layer in range(4))
        return slot

    @staticmethod
    def stage5(slot):
        products = slot.products
        slot.sum_a += sum(products[layer][0] for layer in range(4, 8))
        slot.sum_b += sum(products[layer][1] for layer in range(4, 8))
        return slot

    @staticmethod
    def stage6(slot):
        slot.a = signed((slot.sum_a + 2048) >> 12, 20)
        slot.b = signed((slot.sum_b + 2048) >> 12, 20)
        slot.iteration += 1
        return slot

    def free(self):
        """The slot in R6 is empty or ends its third iteration."""
        last = self.registers[5]
        return last is None or last.iteration == 2

    def step(self, entering):
        """Advance one cycle; return the slot that ends its third iteration."""
        registers = self.registers
        last = registers[5]
        finished = None
        if last is not None:
            self.stage6(last)
            if last.iteration == 3:
                finished = last
                last = None
        if entering is not None:
            last = RingSlot(entering)

        registers[5] = self.stage5(registers[4]) if registers[4] else None
        registers[4] = self.stage4(registers[3]) if registers[3] else None
        registers[3] = self.stage3(registers[2]) if registers[2] else None
        registers[2] = self.stage2(registers[1]) if registers[1] else None
        registers[1] = self.stage1(registers[0]) if registers[0] else None
        registers[0] = last
        return finished


def segment_word(slot):
    candidate = slot.candidate
    center = candidate.center
    return ((center.cell << 73) | (candidate.mask << 65)
            | (slot.sides << 57) | ((0 if slot.changed else 1) << 56)
            | ((slot.a & 0xFFFFF) << 36) | ((slot.b & 0xFFFFF) << 16)
            | (center.stamp << 8) | center.z)


class ExitBuffer:
    def __init__(self, depth):
        self.depth = depth
        self.reset()

    def reset(self):
        self.entries = deque()
        self.credits = 4
        self.credit_input = 0
        self.register = None

    def step(self, finished, credit):
        left = False
        if self.entries and self.credits:
            self.register = self.entries.popleft()
            self.credits -= 1
            left = True
        else:
            self.register = None
        self.credits += self.credit_input
        self.credit_input = credit
        if finished is not None:
            self.entries.append(finished)
            if len(self.entries) > self.depth:
                raise CapacityError("exit buffer overflow")
        return left


class Superlayer:
    def __init__(self, index, depth, eco, loaded, exit_depth):
        self.index = index
        self.exit_depth = exit_depth
        self.lanes = [Lane(0, loaded), Lane(1, loaded)]
        self.queues = LayerQueues(depth)
        self.builder = Builder()
        self.ring = FitterRing(eco)
        self.exit = ExitBuffer(exit_depth)
        self.trace = None
        self.builder_idle = 0
        self.builder_picks = 0
        self.reset()

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.queues.reset()
        self.builder.reset()
        self.ring.reset()
        self.exit.reset()
        self.frontier_input = 0
        self.frontier_held = 0
        self.frontier = 0
        self.exit_credits = self.exit_depth
        self.min_hits = 3
        self.queue_drops = 0
        self.candidate_drops = 0
        self.retired = 0
        self.cfg_input = None

    def stat_data(self):
        return ((self.retired << 32) | (self.candidate_drops << 16)
                | self.queue_drops)

    def lane_write(self, lane):
        cfg = self.cfg_input
        if cfg is None:
            return None
        address, data = cfg
        if CFG_WIRE <= address < CFG_WIRE + 0x100 \
                and (address >> 7) & 1 == lane:
            return ("wire", address & 0x7F, data)
        if CFG_XT <= address < CFG_XT + 0x200 \
                and (address >> 8) & 1 == lane:
            return ("xt", address & 0xFF, data)
        return None

    def memory_edge(self):
        for lane in self.lanes:
            lane.memory_edge(self.lane_write(lane.index))

    def step(self, hit_inputs, frontier_input, seg_credit, cfg, cycle):
        builder = self.builder

        # Decide ring entry and the moves of the builder stages
        ring_takes = (builder.candidate is not None and self.ring.free()
                      and self.exit_credits > 0)
        candidate_free = builder.candidate is None or ring_takes
        b3_free = builder.b3 is None or candidate_free
        b2_short = builder.b2 is not None \
            and builder.b2.count < self.min_hits
        b2_free = builder.b2 is None or b2_short or b3_free
        b1_free = builder.b1 is None or b2_free
        # Eligible centers under MIN_HITS leave the queue at every edge
        picked, taken, shorts = builder.select(self.queues, self.frontier,
                                               self.min_hits)
        self.candidate_drops = saturate16(self.candidate_drops + len(shorts))
        pick = picked[3] if picked is not None else None
        if b1_free:
            if picked is None:
                self.builder_idle += 1
            else:
                self.builder_picks += 1
        else:
            picked, taken = None, []
        taken = taken + [(3, slot) for slot in shorts]

        # Update the layer queues
        writes = []
        for lane in self.lanes:
            slot = lane.stages[8]
            if slot is not None and slot.hit is not None:
                writes.append((slot.hit.layer, QueueEntry(slot)))
                if self.trace is not None:
                    self.trace.append((cycle, "lane%d" % lane.index,
                                       queue_trace_word(slot)))
        retired, dropped = self.queues.update(taken, self.frontier, writes,
                                              pick)
        self.retired = saturate16(self.retired + retired)
        self.queue_drops = saturate16(self.queue_drops + dropped)

        # Run the fitter ring and the exit buffer
        finished = self.ring.step(builder.candidate if ring_takes else None)
        left = self.exit.step(finished, seg_credit)
        self.exit_credits += left - ring_takes

        # Move the builder stages on
        if candidate_free:
            builder.candidate = None
        if b3_free:
            builder.candidate = builder.candidate or builder.b3
            builder.b3 = None
        if b2_short:
            self.candidate_drops = saturate16(self.candidate_drops + 1)
            builder.b2 = None
        if b2_free:
            if builder.b2 is not None:
                builder.b3 = builder.stage3(builder.b2)
            builder.b2 = None
        if b1_free:
            if builder.b1 is not None:
                builder.b2 = builder.stage2(builder.b1)
            builder.b1 = picked

        # Pass the frontier on
        stamps = []
        for lane in self.lanes:
            stamps.extend(lane.stamps())
        self.frontier = self.frontier_held
        self.frontier_held = oldest(self.frontier_input, stamps)
        self.frontier_input = frontier_input

        # Advance the lanes
        for lane in self.lanes:
            lane.step(hit_inputs[lane.index], self.lane_write(lane.index),
                      cycle)

        # Apply a configuration write
        if self.cfg_input is not None:
            address, data = self.cfg_input
            if address == CFG_MIN_HITS:
                self.min_hits = max(3, data & 0xF)
        self.cfg_input = cfg


def queue_trace_word(slot):
    hit = slot.hit
    return ((hit.layer << 55) | (hit.stamp << 47) | (hit.cell << 42)
            | ((slot.position & 0x3FFFF) << 24) | (slot.left << 12)
            | slot.right)


# ---------------------------------------------------------------------------
# Top level

class Merger:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(4)]
        self.registers = [None, None]
        self.last = [1, 1]
        self.credit_output = [0] * 4

    def step(self, transferred, segments):
        credits = [0] * 4
        for output in range(2):
            if self.registers[output] is not None \
                    and not transferred[output]:
                continue
            even = self.queues[2 * output]
            odd = self.queues[2 * output + 1]
            if even and odd:
                pick = 0 if self.last[output] == 1 else 1
            elif even:
                pick = 0
            elif odd:
                pick = 1
            else:
                self.registers[output] = None
                continue
            sl = 2 * output + pick
            slot = self.queues[sl].popleft()
            self.registers[output] = (sl, slot)
            self.last[output] = pick
            credits[sl] = 1
        self.credit_output = credits
        for sl in range(4):
            if segments[sl] is not None:
                self.queues[sl].append(segments[sl])
                if len(self.queues[sl]) > 4:
                    raise CapacityError("segment receive queue overflow")


class Loader:
    def __init__(self):
        self.reset()

    def reset(self):
        self.done = 0
        self.output = None
        self.write_count = 0
        self.window = 0x0FFF0000
        self.min_hits = 3

    def step(self, request):
        self.output = None
        if request is None:
            self.done = 0
            return
        if self.done:
            return
        self.output = request
        self.done = 1
        self.write_count = (self.write_count + 1) & 0xFFFF
        targets, address, data = request
        if address == CFG_WINDOW and targets & 1:
            self.window = data & 0x0FFF0FFF
        elif address == CFG_MIN_HITS:
            self.min_hits = max(3, data & 0xF)


class Slave:
    """AXI4-Lite slave, stepped at edges of axi_clk.

    core_sample is the core-reset flag. It samples the first stage of the
    core reset's synchronous copy at each edge and alone closes the readies
    for a core reset.
    """

    def __init__(self):
        self.sync = Synchronizer()
        self.core_sample = 0
        self.reset()

    def reset(self):
        self.awready = 0
        self.wready = 0
        self.arready = 0
        self.bvalid = 0
        self.bresp = 0
        self.rvalid = 0
        self.rresp = 0
        self.rdata = 0
        self.write_address = None
        self.write_data = None
        self.write_whole = False
        self.read_address = None
        self.request = None
        self.table_address = 0
        self.table_low = 0
        self.table_high = 0

    def partition_write(self, address, data):
        if address == 0x004:
            return (1, CFG_WINDOW, data)
        if address == 0x008:
            return (0x1E, CFG_MIN_HITS, data)
        if 0x100 <= address < 0x180 and address & 3 == 0:
            return (1, CFG_MASK + ((address - 0x100) >> 2), data)
        return None

    def table_write(self, high):
        address = self.table_address
        if address >> 16 & 1:
            targets = 0x1E
        else:
            targets = 2 << ((address >> 14) & 3)
        lane = (address >> 12) & 1
        word = address & 0xFF
        if (address >> 13) & 1:
            cfg_address = CFG_XT | (lane << 8) | word
        else:
            cfg_address = CFG_WIRE | (lane << 7) | (word & 0x7F)
        return (targets, cfg_address, (high << 32) | self.table_low)

    def process_write(self, address, data, whole, core_up):
        if not whole:
            return SLVERR
        if address == 0x00C:
            self.table_address = data & 0x1F0FF
            return OKAY
        if address == 0x010:
            self.table_low = data
            return OKAY
        if address == 0x014:
            if not core_up:
                return SLVERR
            self.table_high = data
            self.request = self.table_write(data)
            self.table_address = ((self.table_address & ~0xFF)
                                  | ((self.table_address + 1) & 0xFF))
            return None
        request = self.partition_write(address, data)
        if request is None or not core_up:
            return SLVERR
        self.request = request
        return None

    def read_value(self, address, top):
        loader = top.loader
        if address == 0x000:
            return OKAY, ID_VALUE
        if address == 0x004:
            return OKAY, loader.window
        if address == 0x008:
            return OKAY, loader.min_hits
        if address == 0x00C:
            return OKAY, self.table_address
        if address == 0x010:
            return OKAY, self.table_low
        if address == 0x014:
            return OKAY, self.table_high
        if address == 0x018:
            return OKAY, loader.write_count
        if 0x020 <= address < 0x030 and address & 3 == 0:
            return OKAY, top.sl_stat[(address - 0x020) >> 2] & 0xFFFFFFFF
        if 0x030 <= address < 0x040 and address & 3 == 0:
            return OKAY, top.sl_stat[(address - 0x030) >> 2] >> 32
        if address == 0x040:
            return OKAY, top.ingest_stat
        if 0x100 <= address < 0x180 and address & 3 == 0:
            return OKAY, 0
        return SLVERR, 0

    def edge(self, top, handshake, inputs):
        """Update at an axi_clk edge; handshake holds the cycle's transfers."""
        core_up = self.core_sample
        if not self.sync.copy:
            self.reset()
            return
        aw, w, ar, b, r = handshake

        # Finish the responses
        if b:
            self.bvalid = 0
        if r:
            self.rvalid = 0

        # Complete a waiting partition write or process a held write
        write_held = (self.write_address is not None
                      and self.write_data is not None)
        request_held = self.request is not None
        read_held = self.read_address is not None
        if request_held:
            if top.loader.done:
                self.request = None
                self.bvalid = 1
                self.bresp = OKAY
            elif not core_up:
                self.request = None
                self.bvalid = 1
                self.bresp = SLVERR
        elif write_held:
            response = self.process_write(self.write_address,
                                          self.write_data, self.write_whole,
                                          core_up)
            self.write_address = None
            self.write_data = None
            if response is not None:
                self.bvalid = 1
                self.bresp = response

        # Process a held read once no write is held with it
        if read_held and not write_held and not request_held:
            self.rresp, self.rdata = self.read_value(self.read_address, top)
            self.rvalid = 1
            self.read_address = None

        # Take new requests
        if aw:
            self.write_address = inputs["awaddr"]
        if w:
            self.write_data = inputs["wdata"]
            self.write_whole = inputs["wstrb"] == 0xF
        if ar:
            self.read_address = inputs["araddr"]

        # Load the readies
        busy = (self.request is not None or self.bvalid or self.rvalid
                or self.read_address is not None
                or (self.write_address is not None
                    and self.write_data is not None))
        open_ = 1 if core_up else 0
        self.awready = int(self.write_address is None and not busy) & open_
        self.wready = int(self.write_data is None and not busy) & open_
        self.arready = int(self.write_address is None
                           and self.write_data is None
                           and not busy) & open_


class WilletXt:
    def __init__(self, depth=QUEUE_DEPTH, eco=False, loaded=False,
                 exit_depth=EXIT_DEPTH):
        self.reset_chain = CoreReset()
        self.ingest = Ingest()
        self.superlayers = [Superlayer(index, depth, eco, loaded, exit_depth)
                            for index in range(4)]
        self.merger = Merger()
        self.loader = Loader()
        self.slave = Slave()
        self.sl_stat = [0] * 4
        self.ingest_stat = 0
        self.trace = None

    def enable_trace(self):
        self.trace = {"ingest": [], "cfg": []}
        for sl in self.superlayers:
            sl.trace = []
            self.trace["sl%d_queue" % sl.index] = sl.trace
            self.trace["sl%d_seg" % sl.index] = []

    def reset_top(self):
        self.merger.reset()
        self.loader.reset()
        self.sl_stat = [0] * 4
        self.ingest_stat = 0

    def preload(self, contents, read_log):
        """Fill every table word directly and log the words that hits read."""
        for sl in self.superlayers:
            for lane in sl.lanes:
                lane.wire_table = [contents.wire(sl.index, lane.index, address)
                                   for address in range(128)]
                lane.xt_table = [contents.xt(sl.index, lane.index, address)
                                 for address in range(256)]
                lane.read_log = read_log

    def unloaded_reads(self):
        reads = []
        for sl in self.superlayers:
            for lane in sl.lanes:
                for cycle, table, index, address in lane.unloaded_reads:
                    reads.append((cycle, sl.index, table, index, address))
        return sorted(reads)

    def outputs(self, rst_n, axi_rst_n):
        """Port outputs in the current cycle."""
        core_open = self.reset_chain.port_open(rst_n)
        axi_open = self.slave.sync.output(axi_rst_n)
        slave = self.slave
        return {
            "link_ready": [int(link.ready) & core_open
                           for link in self.ingest.links],
            "seg_valid": [int(register is not None) & core_open
                          for register in self.merger.registers],
            "seg_data": [segment_top_word(register)
                         for register in self.merger.registers],
            "awready": slave.awready & axi_open & slave.core_sample,
            "wready": slave.wready & axi_open & slave.core_sample,
            "arready": slave.arready & axi_open & slave.core_sample,
            "bvalid": slave.bvalid & axi_open,
            "bresp": slave.bresp,
            "rvalid": slave.rvalid & axi_open,
            "rresp": slave.rresp,
            "rdata": slave.rdata,
        }

    def step(self, cycle, inputs, outputs, axi_handshake):
        """Advance to the edge that ends the cycle."""
        ingest = self.ingest
        superlayers = self.superlayers
        trace = self.trace
        link_transfer = [inputs["link_valid"][i] and outputs["link_ready"][i]
                         for i in range(8)]
        seg_transfer = [outputs["seg_valid"][o] and inputs["seg_ready"][o]
                        for o in range(2)]

        # Gate what the core takes with rst_n at the edge. A core reset that
        # falls late in the cycle closes the ports after the bench sampled
        # them, so the core drops those transfers.
        edge_open = self.reset_chain.port_open(inputs["rst_n"])
        link_valid = [valid & edge_open for valid in inputs["link_valid"]]
        link_taken = [transfer & edge_open for transfer in link_transfer]
        seg_taken = [transfer & edge_open for transfer in seg_transfer]

        # Sample the registers that cross partition edges
        hit_outputs = [port.register for port in ingest.ports]
        frontiers = ingest.frontier_output
        credits = [sl.lanes[k].credit_output for sl in superlayers
                   for k in range(2)]
        segments = [sl.exit.register for sl in superlayers]
        seg_credits = list(self.merger.credit_output)
        cfg = self.loader.output
        request = self.slave.request
        sl_stat = [sl.stat_data() for sl in superlayers]
        ingest_stat = ingest.stat_data()

        if trace is not None:
            for port, hit in enumerate(hit_outputs):
                if hit is not None:
                    trace["ingest"].append((cycle, "hit_valid[%d]" % port,
                                            "%010x" % hit.hit_word()))
            if not self.reset_chain.partition_in_reset():
                trace["ingest"].append((cycle, "hit_frontier",
                                        "%08x" % ingest.frontier_word()))
            for sl, segment in zip(superlayers, segments):
                if segment is not None:
                    trace["sl%d_seg" % sl.index].append(
                        (cycle, "seg_valid", "%020x" % segment_word(segment)))
            if cfg is not None:
                targets, address, data = cfg
                trace["cfg"].append((cycle, "cfg",
                                     "%02x%03x%016x" % (targets, address,
                                                        data)))

        def cfg_for(bit):
            if cfg is not None and (cfg[0] >> bit) & 1:
                return (cfg[1], cfg[2])
            return None

        # Hold the SRAMs idle while scan_en is high
        for sl in superlayers:
            for lane in sl.lanes:
                lane.scan_en = inputs.get("scan_en", 0)

        # Partitions
        if self.reset_chain.partition_in_reset():
            for sl in superlayers:
                sl.memory_edge()
                for lane in sl.lanes:
                    lane.advance_writes()
                sl.reset()
            ingest.reset()
        else:
            for sl in superlayers:
                sl.memory_edge()
            ingest.step(link_taken, inputs["link_data"],
                        link_valid, inputs["evt_valid"],
                        inputs["evt_time"], credits, cfg_for(0), cycle)
            for sl in superlayers:
                s = sl.index
                sl.step(hit_outputs[2 * s:2 * s + 2], frontiers[s],
                        seg_credits[s], cfg_for(1 + s), cycle)

        # AXI4-Lite slave on the even edges, ahead of the top registers it reads
        if (cycle + 1) % 2 == 0:
            self.slave.edge(self, axi_handshake, inputs)
            self.slave.core_sample = self.reset_chain.sync.copy_first
            self.slave.sync.step(inputs["axi_rst_n"])

        # Top core logic
        if self.reset_chain.top_in_reset():
            self.reset_top()
        else:
            self.merger.step(seg_taken, segments)
            self.loader.step(request)
            self.sl_stat = sl_stat
            self.ingest_stat = ingest_stat

        self.reset_chain.step(inputs["rst_n"])
        return link_transfer, seg_transfer


def segment_top_word(register):
    if register is None:
        return 0
    sl, slot = register
    return (sl << 78) | segment_word(slot)

# Case records and stimulus player

from collections import deque

from willet_model import WilletXt, QUEUE_DEPTH, EXIT_DEPTH

HIT = 0x01
EVENT = 0x02
SEG_READY = 0x03
AXI_WRITE = 0x04
AXI_READ = 0x05
END = 0x06
MARK = 0x07
AXI_WRITE_READ = 0x08
CORE_RESET = 0x09
AXI_RESET = 0x0A
SCAN_ENABLE = 0x0B

LINK_TRANSFER = 0x11
SEGMENT = 0x12
WRITE_RESPONSE = 0x13
READ_RESPONSE = 0x14

STIMULUS_KINDS = (HIT, EVENT, SEG_READY, AXI_WRITE, AXI_READ, END, MARK,
                  AXI_WRITE_READ, CORE_RESET, AXI_RESET, SCAN_ENABLE)
EXPECTED_KINDS = (LINK_TRANSFER, SEGMENT, WRITE_RESPONSE, READ_RESPONSE)

BENCH_RESET_RELEASE = 16
FIRST_TRAFFIC = 40


def format_record(cycle, kind, index, data):
    return "%08x%02x%02x%020x" % (cycle, kind, index, data)


def parse_record(line):
    text = line.strip()
    if len(text) != 32:
        raise ValueError("record is not 32 hex digits: %r" % line)
    value = int(text, 16)
    return (value >> 96, (value >> 88) & 0xFF, (value >> 80) & 0xFF,
            value & ((1 << 80) - 1))


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(format_record(*record) + "\n")


def read_records(path):
    with open(path) as handle:
        return [parse_record(line) for line in handle if line.strip()]


class AxiMaster:
    """Issues requests one at a time in file order."""

    def __init__(self, requests):
        self.pending = deque(requests)
        self.active = None
        self.log = []

    def start(self, cycle, axi_rst_n):
        if self.active is not None or not self.pending or not axi_rst_n:
            return
        if self.pending[0][0] > cycle:
            return
        start_cycle, kind, address, data, strobes = self.pending.popleft()
        self.active = {
            "start": cycle,
            "kind": kind,
            "address": address,
            "data": data,
            "strobes": strobes,
            "aw": kind in (AXI_WRITE, AXI_WRITE_READ),
            "w": kind in (AXI_WRITE, AXI_WRITE_READ),
            "ar": kind in (AXI_READ, AXI_WRITE_READ),
            "b": kind in (AXI_WRITE, AXI_WRITE_READ),
            "r": kind in (AXI_READ, AXI_WRITE_READ),
            "bresp": None,
            "read": None,
            "abandoned": False,
        }
        self.log.append(self.active)

    def signals(self):
        active = self.active
        if active is None:
            return 0, 0, 0, 0, 0, 0, 0xF
        return (int(active["aw"]), int(active["w"]), int(active["ar"]),
                active["address"], active["data"], active["address"],
                active["strobes"])

    def edge(self, handshake, response):
        active = self.active
        if active is None:
            return
        aw, w, ar, b, r = handshake
        if b:
            active["bresp"] = response[0]
        if r:
            active["read"] = response[1]
        if aw:
            active["aw"] = False
        if w:
            active["w"] = False
        if ar:
            active["ar"] = False
        if b:
            active["b"] = False
        if r:
            active["r"] = False
        if not (active["aw"] or active["w"] or active["ar"] or active["b"]
                or active["r"]):
            self.active = None

    def abandon(self):
        if self.active is not None:
            self.active["abandoned"] = True
        self.active = None


class Result:
    def __init__(self):
        self.expected = []
        self.link_transfers = []
        self.segments = []
        self.marks = {}
        self.end = None
        self.latencies = []
        self.counters = {}


def counters(model):
    """Queue, candidate and ingest drops summed over the partitions, then
    the builder's idle cycles and picks and the queue drops of each layer."""
    superlayers = model.superlayers
    return ((sum(sl.queue_drops for sl in superlayers),
             sum(sl.candidate_drops for sl in superlayers),
             model.ingest.window_drops + model.ingest.mask_drops,
             sum(sl.builder_idle for sl in superlayers),
             sum(sl.builder_picks for sl in superlayers))
            + tuple(sum(sl.queues.layer_drops[layer] for sl in superlayers)
                    for layer in range(8)))


def play(stimulus, depth=QUEUE_DEPTH, eco=False, preload=None, trace=False,
         exit_depth=EXIT_DEPTH):
    """Run a stimulus through the model and collect the port transfers."""
    model = WilletXt(depth=depth, eco=eco, loaded=preload is not None,
                     exit_depth=exit_depth)
    result = Result()
    if preload is not None:
        result.reads = set()
        model.preload(preload, result.reads)
    if trace:
        model.enable_trace()

    links = [deque() for _ in range(8)]
    events = {}
    ready_changes = {}
    axi_requests = []
    core_resets = []
    late_falls = set()
    axi_resets = []
    scan_changes = {}
    for cycle, kind, index, data in stimulus:
        if kind == HIT:
            links[index].append((cycle, data & 0xFFFFFFFF))
        elif kind == EVENT:
            events[cycle] = data & 0xFFF
        elif kind == SEG_READY:
            ready_changes.setdefault(cycle, []).append((index, data & 1))
        elif kind in (AXI_WRITE, AXI_READ, AXI_WRITE_READ):
            # Bits 51:48 name the byte lanes that the write leaves out
            axi_requests.append((cycle, kind, (data >> 32) & 0xFFF,
                                 data & 0xFFFFFFFF, ~(data >> 48) & 0xF))
        elif kind == END:
            result.end = cycle
        elif kind == MARK:
            result.marks[data & 0xFFFFFFFF] = cycle
        elif kind == CORE_RESET:
            core_resets.append((cycle, cycle + (data & 0xFFFF)))
            # Bit 16 makes rst_n fall just before the edge that ends the
            # cycle, after the bench has sampled the ports.
            if (data >> 16) & 1:
                late_falls.add(cycle)
        elif kind == AXI_RESET:
            axi_resets.append((cycle, cycle + (data & 0xFFFF)))
        elif kind == SCAN_ENABLE:
            scan_changes[cycle] = data & 1
    if result.end is None:
        raise ValueError("stimulus has no end record")

    master = AxiMaster(axi_requests)
    link_after = [0] * 8
    seg_ready = [0, 0]
    scan_en = 0
    handshake = (0, 0, 0, 0, 0)
    response = (None, None)

    def low(intervals, cycle):
        return any(start <= cycle < stop for start, stop in intervals)

    mark_cycles = {cycle: number for number, cycle in result.marks.items()}
    for cycle in range(result.end):
        if cycle in mark_cycles:
            result.counters[mark_cycles[cycle]] = counters(model)
        rst_n = int(cycle >= BENCH_RESET_RELEASE
                    and not low(core_resets, cycle))
        port_rst_n = rst_n | int(cycle in late_falls
                                 and not low(core_resets, cycle - 1))
        axi_rst_n = int(cycle >= BENCH_RESET_RELEASE
                        and not low(axi_resets, cycle))

        # Apply the bench side at the axi_clk edge
        if cycle % 2 == 0:
            master.edge(handshake, response)
            if not axi_rst_n:
                master.abandon()
            master.start(cycle, axi_rst_n)
        for index, level in ready_changes.get(cycle, ()):
            seg_ready[index] = level
        scan_en = scan_changes.get(cycle, scan_en)

        link_valid = [0] * 8
        link_data = [0] * 8
        for index in range(8):
            if links[index]:
                start, word = links[index][0]
                if cycle >= start and cycle >= link_after[index]:
                    link_valid[index] = 1
                    link_data[index] = word
        awvalid, wvalid, arvalid, awaddr, wdata, araddr, wstrb = \
            master.signals()
        inputs = {
            "rst_n": rst_n,
            "axi_rst_n": axi_rst_n,
            "link_valid": link_valid,
            "link_data": link_data,
            "evt_valid": int(cycle in events),
            "evt_time": events.get(cycle, 0),
            "seg_ready": list(seg_ready),
            "awaddr": awaddr,
            "wdata": wdata,
            "wstrb": wstrb,
            "araddr": araddr,
            "scan_en": scan_en,
        }
        outputs = model.outputs(port_rst_n, axi_rst_n)

        # Sample the AXI4-Lite handshakes at the edge that ends the cycle
        if cycle % 2 == 1:
            handshake = (awvalid & outputs["awready"],
                         wvalid & outputs["wready"],
                         arvalid & outputs["arready"],
                         outputs["bvalid"], outputs["rvalid"])
            response = (outputs["bresp"],
                        (outputs["rresp"] << 32) | outputs["rdata"])
            if handshake[3]:
                result.expected.append((cycle - 1, WRITE_RESPONSE, 0,
                                        outputs["bresp"]))
            if handshake[4]:
                result.expected.append(
                    (cycle - 1, READ_RESPONSE, 0,
                     (outputs["rresp"] << 32) | outputs["rdata"]))

        registers = list(model.merger.registers)
        link_transfer, seg_transfer = model.step(cycle, inputs, outputs,
                                                 handshake)

        for index in range(8):
            if link_transfer[index]:
                links[index].popleft()
                link_after[index] = cycle + 1
                result.expected.append((cycle, LINK_TRANSFER, index,
                                        link_data[index]))
                result.link_transfers.append((cycle, index,
                                              link_data[index]))
        for output in range(2):
            if seg_transfer[output]:
                word = outputs["seg_data"][output]
                result.expected.append((cycle, SEGMENT, output, word))
                result.segments.append((cycle, output, word))
                slot = registers[output][1]
                result.latencies.append(
                    (cycle - slot.candidate.origin, cycle, word))

    result.expected.sort(key=lambda record: (record[0], record[1],
                                             record[2]))
    result.model = model
    result.pending_links = sum(len(queue) for queue in links)
    result.pending_axi = len(master.pending) + (master.active is not None)
    result.transactions = master.log
    return result

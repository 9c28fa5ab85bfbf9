#!/usr/bin/env python3
# Scan chain trace and shift testbench
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\(\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
DIRECTION = re.compile(r"\b(input|output|inout)\b")
KEYWORDS = {"wire", "reg", "logic", "signed", "input", "output", "inout"}

PARTITION_LINE = re.compile(r"scan: (\d+) flops in (\d+) chains of ([\d, ]+)")
TAIL_LINE = re.compile(r"scan: (\d+) top flops added to chains ([\d, ]+) as ([\d, ]+)")
CLOCK_LINE = re.compile(r"create_clock\b.*-period\s+([\d.]+).*\[get_ports\s+\{?([^}\]]+)\}?\]")
CASE_LINE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]")

SHOWN = 5


def fail(message):
    print(f"scan flush: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"scan flush: {message}", flush=True)


# Verilog text

def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            result.append(("name", escaped))
        elif constant is not None:
            result.append(("const", constant))
        elif name is not None:
            result.append(("name", name))
        elif number is not None:
            result.append(("number", number))
        else:
            result.append(("symbol", symbol))
    return result


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, (port_direction, _) in self.ports.items() if port_direction == direction
                for bit in self.bits_of(name)]


def parse_expression(module, items, position):
    kind, value = items[position]
    if kind == "symbol" and value == "{":
        bits = []
        position += 1
        while not (items[position] == ("symbol", "}")):
            part, position = parse_expression(module, items, position)
            bits.extend(part)
            if items[position] == ("symbol", ","):
                position += 1
        return bits, position + 1
    if kind == "const":
        return constant_bits(value), position + 1
    if kind != "name":
        raise ValueError(f"unexpected {value!r} in an expression")
    position += 1
    if position < len(items) and items[position] == ("symbol", "["):
        first = int(items[position + 1][1])
        if items[position + 2] == ("symbol", ":"):
            second = int(items[position + 3][1])
            step = -1 if first >= second else 1
            return [f"{value}[{index}]" for index in range(first, second + step, step)], position + 5
        return [f"{value}[{first}]"], position + 3
    return module.bits_of(value), position


def parse_range(items, position):
    if items[position] == ("symbol", "["):
        msb = int(items[position + 1][1])
        lsb = int(items[position + 3][1])
        return (msb, lsb), position + 5
    return None, position


def parse_netlist(path):
    try:
        return read_modules(path)
    except (ValueError, IndexError) as error:
        fail(f"{path}: cannot read a statement ({error})")


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1).lstrip("\\"))
        statements = match.group(2).split(";")[1:]
        parsed = [tokens_of(statement) for statement in statements]

        # Declarations first, so that bare vector names expand
        for items in parsed:
            if not items or items[0][0] != "name" or items[0][1] not in ("input", "output", "inout", "wire"):
                continue
            position = 1
            while position < len(items) and items[position][1] in KEYWORDS:
                position += 1
            span, position = parse_range(items, position)
            for kind, value in items[position:]:
                if kind != "name":
                    continue
                if span is not None:
                    module.vectors[value] = span
                if items[0][1] != "wire":
                    module.ports[value] = (items[0][1], span)

        # Instances and assignments
        for items in parsed:
            if not items or items[0][0] != "name" or items[0][1] in ("input", "output", "inout", "wire"):
                continue
            if items[0][1] == "assign":
                equals = items.index(("symbol", "="))
                left, _ = parse_expression(module, items, 1)
                right, _ = parse_expression(module, items, equals + 1)
                if len(left) != len(right):
                    fail(f"{path}: an assignment of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
                continue
            cell, name = items[0][1], items[1][1]
            if items[2] != ("symbol", "("):
                raise ValueError(f"{cell} {name} is not an instance")
            pins = {}
            position = 3
            while position < len(items) and items[position] == ("symbol", "."):
                pin = items[position + 1][1]
                position += 3
                if items[position] == ("symbol", ")"):
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(module, items, position)
                position += 1
                if items[position] == ("symbol", ","):
                    position += 1
            if position != len(items) - 1 or items[position] != ("symbol", ")"):
                raise ValueError(f"the connections of {name} end early")
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


def read_directions(paths):
    """Return {cell: {pin: direction}} from Verilog models of either port style."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            body = match.group(2)
            keywords = list(DIRECTION.finditer(body))
            for index, keyword in enumerate(keywords):
                end = keywords[index + 1].start() if index + 1 < len(keywords) else len(body)
                segment = re.split(r"[;)]", body[keyword.end():end])[0]
                segment = re.sub(r"\[[^\]]*\]", " ", segment)
                for name in re.findall(r"[A-Za-z_]\w*", segment):
                    if name not in KEYWORDS:
                        pins[name] = keyword.group(1)
            directions.setdefault(match.group(1), pins)
    return directions


# Chain trace

class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.cache = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            module = self.modules[cell]
            for name, (direction, _) in module.ports.items():
                if pin == name:
                    return direction
            return None
        base = FLAVOR.sub("_ASAP7_75t_R", cell)
        if base in self.directions:
            return self.directions[base].get(pin)
        return self.directions.get(cell, {}).get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        missing = set()
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction is None:
                    missing.add(cell)
                    continue
                if direction != "output":
                    continue
                for offset, bit in enumerate(bits):
                    drivers[bit] = ("cell", cell, name, pin, len(bits) - 1 - offset, pins)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        if missing:
            fail(f"{module.name}: no model for {', '.join(sorted(missing)[:5])}")
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, chain):
        """Follow scan_out[chain] of a module back to a scan input.

        Returns (head, segments, flops, inverters), where segments lists
        (scope, chain, flops) in shift order and flops holds instance paths
        from the scan input to the scan output.
        """
        key = (module.name, chain)
        if key in self.cache:
            return self.cache[key]
        drivers = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        net = f"scan_out[{chain}]"
        flops = []
        segments = []
        own = 0
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"{module.name} chain {chain}: the chain closes on itself at {net}")
            seen.add(net)
            if net in inputs:
                head = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if head is None:
                    fail(f"{module.name} chain {chain}: reaches input {net}, not a scan input")
                if own:
                    segments.append((module.name, chain, own))
                break
            driver = drivers.get(net)
            if driver is None:
                fail(f"{module.name} chain {chain}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, _, pins = driver
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                own += 1
                net = self.single(module, name, pins, "SI")
            elif BUFFER.match(cell) and pin == "Y":
                net = self.single(module, name, pins, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inverters += 1
                net = self.single(module, name, pins, "A")
            elif cell in self.modules and pin == "scan_out":
                index = driver[4]
                inner_head, inner_segments, inner_flops, inner_inverters = self.trace(self.modules[cell], index)
                if inner_head != index:
                    fail(f"{cell} chain {index}: starts at scan_in[{inner_head}]")
                if own:
                    segments.append((module.name, chain, own))
                    own = 0
                segments.extend((f"{name}/{scope}" if scope != cell else name, inner_chain, count)
                                for scope, inner_chain, count in reversed(inner_segments))
                flops.extend(f"{name}/{flop}" for flop in reversed(inner_flops))
                inverters += inner_inverters
                scan_in = pins.get("scan_in", [])
                net = scan_in[len(scan_in) - 1 - inner_head]
            else:
                fail(f"{module.name} chain {chain}: net {net} is driven by {cell} {name} pin {pin}")
        result = (int(head.group(1)), list(reversed(segments)), list(reversed(flops)), inverters)
        self.cache[key] = result
        return result

    @staticmethod
    def single(module, name, pins, pin):
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            fail(f"{module.name}: {name} pin {pin} is not connected")
        return bits[0]

    def scan_flops(self, module):
        count = 0
        for cell, _, _ in module.instances:
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(self.modules[cell])
        return count

    def other_flops(self, module, found):
        for cell, _, _ in module.instances:
            if FLOP.match(cell) and not SCAN_FLOP.match(cell):
                found[cell] = found.get(cell, 0) + 1
            elif cell in self.modules:
                self.other_flops(self.modules[cell], found)
        return found


# Flow log

def read_log(path, level):
    if not os.path.isfile(path):
        fail(f"no flow log {path} for {level}")
    with open(path) as handle:
        text = handle.read()
    partition = PARTITION_LINE.findall(text)
    tails = TAIL_LINE.findall(text)
    lengths = {}
    if partition:
        total, count, figures = partition[-1]
        values = [int(value) for value in figures.split(",")]
        if len(values) != int(count) or sum(values) != int(total):
            fail(f"{path}: the scan line does not add up")
        lengths = dict(enumerate(values))
    if tails:
        total, chains, figures = tails[-1]
        chains = [int(value) for value in chains.split(",")]
        values = [int(value) for value in figures.split(",")]
        if len(values) != len(chains) or sum(values) != int(total):
            fail(f"{path}: the scan line does not add up")
        lengths = dict(zip(chains, values))
    if not lengths:
        fail(f"{path}: no scan stitch line for {level}")
    return lengths


# Shift mode

def read_shift_sdc(path):
    if not os.path.isfile(path):
        fail(f"no shift constraints {path}")
    clocks = []
    period = None
    held = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0]
            clock = CLOCK_LINE.search(line)
            if clock:
                period = float(clock.group(1))
                clocks.extend(clock.group(2).split())
            case = CASE_LINE.search(line)
            if case:
                for port in case.group(2).split():
                    held[port] = int(case.group(1))
    if period is None or not clocks:
        fail(f"{path}: no shift clock")
    return clocks, period, held


def write_testbench(path, top, module, clocks, period_ns, held, lengths, cycles):
    chains = len(lengths)
    lines = [
        "// Scan flush testbench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real PERIOD = {period_ns};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam int SHOWN = {SHOWN};",
        f"  localparam int PROGRESS = {max(1, cycles // 8)};",
        "",
        "  // shift clock and held ports",
        "  logic shift_clk = 1'b0;",
    ]
    connections = []
    for name, (direction, span) in module.ports.items():
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        if name in clocks:
            connections.append(f".{name}(shift_clk)")
        elif name == "scan_in":
            lines.append(f"  logic {width}scan_in = '0;")
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = held.get(name, 0)
            lines.append(f"  logic {width}{name} = {{{1 if span is None else abs(span[0] - span[1]) + 1}{{1'b{value}}}}};")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {width}{name};")
            connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  always #(PERIOD / 2) shift_clk = ~shift_clk;",
        "",
        "  // sent bits and results",
        "  bit sent [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int errors [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "",
        "  function automatic logic [31:0] next_state(logic [31:0] value);",
        "    value ^= value << 13;",
        "    value ^= value >> 17;",
        "    value ^= value << 5;",
        "    return value;",
        "  endfunction",
        "",
        "  task automatic compare(int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int index = cycle - LENGTH[chain];",
        "      logic expected;",
        "      if (index < 0) continue;",
        "      expected = sent[chain][index] ^ LENGTH[chain][0];",
        "      compared[chain]++;",
        "      if (scan_out[chain] !== expected) begin",
        "        errors[chain]++;",
        "        if (errors[chain] <= SHOWN)",
        "          $display(\"scan flush: chain %0d: bit %0d out after %0d edges is %b, expected %b\",",
        "                   chain, index, cycle, scan_out[chain], expected);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    int failed;",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);",
        "      compared[chain] = 0;",
        "      errors[chain] = 0;",
        "    end",
        f"    $display(\"scan flush: {top}, %0d chains, %0d shift cycles of %0.1f ns\", CHAINS, CYCLES, PERIOD);",
        "",
        "    // Shift a pseudo-random pattern into every chain and compare what leaves",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      @(negedge shift_clk);",
        "      compare(cycle);",
        "      if (cycle == CYCLES) break;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] = next_state(state[chain]);",
        "        sent[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "      if (cycle % PROGRESS == 0)",
        "        $display(\"scan flush: cycle %0d of %0d\", cycle, CYCLES);",
        "    end",
        "",
        "    // Report every chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan flush: chain %0d: %0d flops, %s, %0d bits compared, %0d wrong\",",
        "               chain, LENGTH[chain], LENGTH[chain][0] ? \"inverting\" : \"not inverting\",",
        "               compared[chain], errors[chain]);",
        "      if (errors[chain] != 0 || compared[chain] == 0)",
        "        failed++;",
        "    end",
        "    if (failed != 0)",
        "      $error(\"scan flush: FAIL: %0d of %0d chains wrong\", failed, CHAINS);",
        "    else",
        "      $display(\"scan flush: PASS: %0d of %0d chains\", CHAINS, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Commands

def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    directions = read_directions(arguments.models)

    # Read the netlists
    modules = {}
    for path in [arguments.netlist] + [value.split("=", 1)[1] for value in arguments.partition]:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        progress(f"reading {path}")
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    for value in arguments.partition:
        name = value.split("=", 1)[0]
        if name not in modules:
            fail(f"no module {name} in {value.split('=', 1)[1]}")
    design = Design(modules, directions)
    top = modules[arguments.top]

    # Trace every chain from its scan output
    outputs = top.port_bits("output")
    chains = sorted(int(re.fullmatch(r"scan_out\[(\d+)\]", bit).group(1))
                    for bit in outputs if re.fullmatch(r"scan_out\[(\d+)\]", bit))
    if not chains:
        fail(f"{arguments.top} has no scan outputs")
    traced = {}
    for chain in chains:
        head, segments, flops, inverters = design.trace(top, chain)
        if head != chain:
            fail(f"{arguments.top} chain {chain}: starts at scan_in[{head}]")
        if not flops:
            fail(f"{arguments.top} chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
        traced[chain] = (segments, flops, inverters)
        parts = ", ".join(f"{scope}[{inner}] {count}" for scope, inner, count in segments)
        progress(f"chain {chain}: {len(flops)} flops, {inverters} inverters, through {parts}")

    # Every scan flop sits on exactly one chain
    on_chains = [flop for segments, flops, _ in traced.values() for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        fail("a flop sits on two chains")
    total = design.scan_flops(top)
    others = design.other_flops(top, {})
    progress(f"{len(on_chains)} of {total} scan flops on the chains; other flops: "
             + (", ".join(f"{count} {cell}" for cell, count in sorted(others.items())) or "none"))
    if len(on_chains) != total:
        fail(f"{total - len(on_chains)} scan flops are off the chains")

    # Chain inversion
    for chain, (segments, flops, inverters) in traced.items():
        if inverters % 2:
            fail(f"{arguments.top} chain {chain}: {inverters} inverters, so the chain does not invert "
                 f"by the parity of its {len(flops)} flops")

    # Compare with the stitch lines of the flow
    logs = {}
    for value in arguments.log:
        level, path = value.split("=", 1)
        logs[level] = read_log(path, level)
    for level in [arguments.top] + [value.split("=", 1)[0] for value in arguments.partition]:
        if level not in logs:
            fail(f"no flow log given for {level}")
    instance_cells = {name: cell for cell, name, _ in top.instances if cell in modules}
    for chain, (segments, flops, inverters) in traced.items():
        own = 0
        for scope, inner, count in segments:
            if scope == arguments.top:
                own += count
                continue
            cell = instance_cells.get(scope.split("/")[0])
            logged = logs[cell].get(inner)
            if logged != count:
                fail(f"{scope} chain {inner}: {count} flops in the netlist, {logged} in the flow log")
        if arguments.partition:
            logged = logs[arguments.top].get(chain, 0)
        else:
            logged = logs[arguments.top].get(chain)
        if logged != own:
            fail(f"{arguments.top} chain {chain}: {own} own flops in the netlist, {logged} in the flow log")
    progress("chain lengths agree with the flow log")

    # Shift at the period of the shift constraints, whose times are in ps
    clocks, period, held = read_shift_sdc(arguments.sdc)
    period_ns = period / 1000.0
    for value in arguments.hold:
        port, level = value.split("=", 1)
        held[port] = int(level)

    # Shift the longest chain through twice, so every flop carries known bits out
    lengths = [len(traced[chain][1]) for chain in chains]
    cycles = 2 * max(lengths) + arguments.extra
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write(f"top {arguments.top}\n")
        handle.write(f"cycles {cycles}\nperiod_ns {period_ns}\n")
        for chain in chains:
            segments, flops, inverters = traced[chain]
            parts = " ".join(f"{scope}[{inner}]={count}" for scope, inner, count in segments)
            handle.write(f"chain {chain} {len(flops)} inverters {inverters} {parts}\n")
    testbench = os.path.join(arguments.out, "scan_flush_tb.sv")
    write_testbench(testbench, arguments.top, top, clocks, period_ns, held, lengths, cycles)
    netlists = [arguments.netlist] + [value.split("=", 1)[1] for value in arguments.partition]
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join([testbench] + netlists + arguments.models) + "\n")
    progress(f"testbench {testbench}: {len(chains)} chains, {cycles} cycles of {period_ns} ns")


def verdict(arguments):
    chains_file = os.path.join(arguments.out, "chains.txt")
    if not os.path.isfile(chains_file) or not os.path.isfile(arguments.sim_log):
        fail(f"no trace or simulation log in {arguments.out}")
    with open(chains_file) as handle:
        chains = [line.split() for line in handle if line.startswith("chain ")]
    with open(arguments.sim_log) as handle:
        text = handle.read()
    results = re.findall(r"scan flush: chain (\d+): (\d+) flops, [a-z ]+, (\d+) bits compared, (\d+) wrong", text)
    passed = re.search(rf"scan flush: PASS: {len(chains)} of {len(chains)} chains", text)
    if len(results) != len(chains):
        fail(f"{arguments.sim_log}: {len(results)} chain results for {len(chains)} chains")
    for (chain, length, bits, wrong), expected in zip(results, chains):
        if chain != expected[1] or length != expected[2] or int(wrong) != 0 or int(bits) == 0:
            fail(f"chain {chain}: {wrong} of {bits} bits wrong")
    if not passed:
        fail(f"{arguments.sim_log}: no pass line")
    total = sum(int(bits) for _, _, bits, _ in results)
    lengths = ", ".join(length for _, length, _, _ in results)
    print(f"scan flush: PASS: {len(chains)} chains of {lengths} flops, {total} bits compared", flush=True)


def main():
    parser = argparse.ArgumentParser(prog="scan_flush.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    command.add_argument("--log", action="append", default=[], metavar="LEVEL=LOG")
    command.add_argument("--sdc", required=True)
    command.add_argument("--hold", action="append", default=[], metavar="PORT=LEVEL")
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--extra", type=int, default=64)
    command.add_argument("--out", required=True)
    command = commands.add_parser("verdict")
    command.add_argument("--out", required=True)
    command.add_argument("--sim-log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()

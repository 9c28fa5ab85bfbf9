#!/usr/bin/env python3
# Functional ECO patch from a resynthesized netlist

import argparse
import fnmatch
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile
import time
import zlib

import numpy as np

started = time.time()


def say(text):
    print(f"eco: {text}", flush=True)


def fail(text):
    print(f"eco: FAILED: {text}", flush=True)
    sys.exit(1)


# Liberty functions
class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            for line in source:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match:
                    cell = Cell()
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    if match.group(1) == "bus":
                        cell.kind = "other"
                    continue
                if re.match(r"ff\s*\(", text):
                    cell.kind = "register"
                elif re.match(r"(latch|statetable|memory)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "other"
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin:
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
            cell.kind = "other"
    return cells


def compile_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return compile(text, function, "eval")


# Flat netlists
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.insts = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        statement = r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);"
        for match in re.finditer(statement, body, re.M | re.S):
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)", connections):
                if pin.group(2):
                    pins[pin.group(1)] = plain(pin.group(2))
            self.insts[name] = [master, pins]
        self.index()

    def cell(self, inst):
        return self.cells.get(self.insts[inst][0])

    def kind(self, inst):
        cell = self.cell(inst)
        return cell.kind if cell else "other"

    def is_output(self, inst, pin):
        cell = self.cell(inst)
        if cell is None or pin not in cell.inputs and pin not in cell.outputs:
            return None
        return pin in cell.outputs

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))

    # Free inputs: ports, register states, outputs of macros and clock gates
    def source(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if self.ports.get(net) == "input":
            return "port:" + net
        if net not in self.driver:
            return "open:" + net
        inst, pin = self.driver[net]
        kind = self.kind(inst)
        if kind == "comb":
            return None
        if kind == "register" and pin in ("Q", "QN"):
            return ("register", inst, pin)
        return "pin:" + inst + "/" + pin

    def fanins(self, inst):
        master, pins = self.insts[inst]
        return [pins[pin] for pin in self.cells[master].inputs if pin in pins]

    def outputs(self, inst):
        master, pins = self.insts[inst]
        return [pins[pin] for pin in self.cells[master].outputs if pin in pins]

    def cone(self, nets):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source(net) is not None:
                continue
            inst = self.driver[net][0]
            if inst not in gates:
                gates.add(inst)
                stack.extend(self.fanins(inst))
        return gates

    def fanout(self, nets, others=None):
        gates = set()
        registers = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if others is not None and self.ports.get(net) == "output":
                others.add("port " + net)
            for inst, pin in self.loads.get(net, ()):
                kind = self.kind(inst)
                if kind == "comb":
                    if inst not in gates:
                        gates.add(inst)
                        stack.extend(self.outputs(inst))
                elif kind == "register" and pin == "D":
                    registers.add(inst)
                elif others is not None:
                    others.add(f"{inst}/{pin}")
        return gates, registers

    def registers(self):
        return {name: pins["D"] for name, (master, pins) in self.insts.items()
                if self.kind(name) == "register" and "D" in pins}


# Bit-parallel simulation
class Simulator:
    def __init__(self, netlist, stimulus):
        self.netlist = netlist
        self.stimulus = stimulus
        self.values = {}
        self.code = {}

    def constant(self, bit):
        return np.full(self.stimulus.words, np.uint64(0xFFFFFFFFFFFFFFFF) if bit else np.uint64(0))

    def evaluate(self, inst, values):
        master, pins = self.netlist.insts[inst]
        cell = self.netlist.cells[master]
        env = {pin: values[pins[pin]] for pin in cell.inputs if pin in pins}
        results = {}
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            code = self.code.get((master, pin))
            if code is None:
                code = self.code[(master, pin)] = compile_function(function)
            result = eval(code, {"v": env})
            results[pins[pin]] = self.constant(result) if isinstance(result, int) else result
        return results

    def source_value(self, key):
        if key in ("1'b0", "1'b1"):
            return self.constant(key == "1'b1")
        if isinstance(key, tuple):
            state = self.stimulus.value(key[1])
            return ~state if key[2] == "QN" else state
        return self.stimulus.value(key)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.netlist.source(top)
            if key is not None:
                self.values[top] = self.source_value(key)
                stack.pop()
                continue
            inst = self.netlist.driver[top][0]
            pending = [n for n in self.netlist.fanins(inst) if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values.update(self.evaluate(inst, self.values))
            stack.pop()
        return self.values[net]


class Stimulus:
    """Random words for each free input, with the solver's patterns written over the first columns."""

    def __init__(self, random_words, patterns, seed):
        self.random_words = random_words
        self.patterns = patterns
        self.words = random_words + (len(patterns) + 63) // 64
        self.seed = seed
        self.cache = {}

    # Draw each input's words from its own name, so that no order of reading changes them
    def value(self, key):
        if key not in self.cache:
            rng = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
            words = rng.integers(0, 2**64, self.words, dtype=np.uint64)
            if self.patterns:
                bits = np.unpackbits(words[self.random_words:].view(np.uint8), bitorder="little")
                for column, pattern in enumerate(self.patterns):
                    if key in pattern:
                        bits[column] = pattern[key]
                words[self.random_words:] = np.packbits(bits, bitorder="little").view(np.uint64)
            self.cache[key] = words
        return self.cache[key]


# Propositional encoding for the solver
class Formula:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.inputs = {}
        self.tables = {}

    def new(self):
        self.count += 1
        return self.count

    def free(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.new()
        return self.inputs[key]

    def table(self, netlist, master, pin):
        if (master, pin) not in self.tables:
            cell = netlist.cells[master]
            code = compile_function(cell.outputs[pin])
            rows = []
            for bits in itertools.product((0, 1), repeat=len(cell.inputs)):
                rows.append((bits, eval(code, {"v": dict(zip(cell.inputs, bits))}) & 1))
            self.tables[(master, pin)] = (cell.inputs, rows)
        return self.tables[(master, pin)]

    def encode(self, netlist, net, literals):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in literals:
                stack.pop()
                continue
            key = netlist.source(top)
            if key is not None:
                if key in ("1'b0", "1'b1"):
                    literal = self.new()
                    self.clauses.append([literal if key == "1'b1" else -literal])
                elif isinstance(key, tuple):
                    literal = self.free(key[1])
                    literal = -literal if key[2] == "QN" else literal
                else:
                    literal = self.free(key)
                literals[top] = literal
                stack.pop()
                continue
            inst = netlist.driver[top][0]
            pending = [n for n in netlist.fanins(inst) if n not in literals]
            if pending:
                stack.extend(pending)
                continue
            master, pins = netlist.insts[inst]
            for pin in netlist.cells[master].outputs:
                if pin not in pins:
                    continue
                names, rows = self.table(netlist, master, pin)
                output = self.new()
                ins = [literals[pins[name]] for name in names]
                for bits, bit in rows:
                    clause = [-literal if set_ else literal for literal, set_ in zip(ins, bits)]
                    clause.append(output if bit else -output)
                    self.clauses.append(clause)
                literals[pins[pin]] = output
            stack.pop()
        return literals[net]

    def differ(self, a, b):
        output = self.new()
        self.clauses += [[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]]
        self.clauses.append([output])

    def solve(self, seed):
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            cnf.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(["z3", "-dimacs", f"sat.random_seed={seed}", "sat.phase=random", cnf.name],
                                    capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(cnf.name)
        if "UNSATISFIABLE" in result.stdout:
            return None
        if "SATISFIABLE" not in result.stdout:
            fail(f"the solver gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}")
        true = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                true.update(int(item) for item in line[2:].split() if item != "0")
        return {key: literal in true for key, literal in self.inputs.items()}


def miter(first, first_net, second, second_net, seed):
    formula = Formula()
    formula.differ(formula.encode(first, first_net, {}), formula.encode(second, second_net, {}))
    return formula.solve(seed)


def signature_bytes(words):
    return words.tobytes()


# Choose where the base netlist takes the new functions
# Inverter that takes over a base net
# It drives what the base's old driver drove, so it takes at least that driver's drive, and
# drive 3 from six loads and 4 from twelve, from 2 up to 4: a fixed INVx2 on a select of
# twenty loads cost the second stepping 15 ps at 833.3 ps.
def inverter_for(base, net):
    drive = 2
    old = base.driver.get(net)
    if old is not None:
        match = re.match(r"^[A-Z0-9]+?x(\d+)", base.insts[old[0]][0])
        if match:
            drive = max(drive, int(match.group(1)))
    loads = len(base.loads.get(net, ()))
    drive = max(drive, 4 if loads >= 12 else 3 if loads >= 6 else 2)
    drive = min(drive, 4)
    while drive > 2 and f"INVx{drive}_ASAP7_75t_SL" not in base.cells:
        drive -= 1
    return f"INVx{drive}_ASAP7_75t_SL"


def drive_of(master):
    match = re.match(r"^[A-Z0-9]+?x(\d*)(p\d+)?", master)
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float((match.group(1) or "0") + (match.group(2) or "").replace("p", "."))


# Top gate of a copy that takes over a base net
# It takes at least the old driver's drive, as the inverters do, where its function comes in
# that drive. An OR2x2 that took layer 0's select of 18 loads over from an OR2x6 spent 79 ps.
def gate_for(base, net, master):
    match = re.match(r"^([A-Z0-9]+?)x\w+_ASAP7_75t_(R|L|SL)$", master)
    old = base.driver.get(net)
    if not match or old is None or drive_of(base.insts[old[0]][0]) is None:
        return master
    family, flavor = match.groups()
    want = max(drive_of(master), drive_of(base.insts[old[0]][0]))
    twins = [cell for cell in base.cells
             if re.match(rf"^{family}x\w+_ASAP7_75t_{flavor}$", cell) and drive_of(cell) is not None
             and base.cells[cell].inputs == base.cells[master].inputs]
    stronger = sorted((drive_of(cell), cell) for cell in twins if drive_of(cell) >= want)
    return stronger[0][1] if stronger else master


def plan(base, patched, targets, patterns, arguments):
    stimulus = Stimulus(arguments.random_words, patterns, arguments.seed)
    base_sim = Simulator(base, stimulus)
    patched_sim = Simulator(patched, stimulus)
    random_part = slice(0, arguments.random_words)

    differing = [r for r in sorted(targets)
                 if not np.array_equal(base_sim.value(base.insts[r][1]["D"]), patched_sim.value(patched.insts[r][1]["D"]))]
    say(f"{len(differing)} of {len(targets)} registers take a new next state on {stimulus.words * 64} patterns")
    if not differing:
        fail("no register changes on the patterns")

    # Sign every net of both cones
    base_gates = base.cone([base.insts[r][1]["D"] for r in differing])
    patched_gates = patched.cone([patched.insts[r][1]["D"] for r in differing])
    base_nets = set()
    for inst in base_gates:
        base_nets.update(base.outputs(inst))
        base_nets.update(base.fanins(inst))
    patched_nets = set()
    for inst in patched_gates:
        patched_nets.update(patched.outputs(inst))
        patched_nets.update(patched.fanins(inst))
    by_signature = {}
    by_random = {}
    for net in sorted(base_nets):
        words = base_sim.value(net)
        by_signature.setdefault(signature_bytes(words), []).append(net)
        if base.source(net) is None:
            by_random.setdefault(signature_bytes(words[random_part]), []).append((net, False))
            by_random.setdefault(signature_bytes(~words[random_part]), []).append((net, True))
    say(f"cones: {len(base_gates)} base gates, {len(patched_gates)} patched gates")

    # Find the old twin of each new net
    # A twin equals the new net wherever the change is idle (the random patterns) and
    # differs where it acts. Nets nearly constant on the random patterns twin by chance.
    total_bits = arguments.random_words * 64
    twins = []
    for net in sorted(patched_nets):
        if patched.source(net) is not None:
            continue
        words = patched_sim.value(net)
        if signature_bytes(words) in by_signature or signature_bytes(~words) in by_signature:
            continue
        ones = int(np.unpackbits(words[random_part].view(np.uint8)).sum())
        if ones < total_bits // 100 or ones > total_bits - total_bits // 100:
            continue
        for base_net, inverted in by_random.get(signature_bytes(words[random_part]), []):
            twins.append((base_net, net, inverted))
    say(f"{len(twins)} old twins of new nets")

    # Order the gates of the base for incremental simulation
    level = {}

    def depth(inst):
        stack = [inst]
        while stack:
            top = stack[-1]
            if top in level:
                stack.pop()
                continue
            pending = []
            for net in base.fanins(top):
                if base.source(net) is None and base.driver[net][0] not in level:
                    pending.append(base.driver[net][0])
            if pending:
                stack.extend(pending)
                continue
            level[top] = 1 + max((level[base.driver[net][0]] for net in base.fanins(top) if base.source(net) is None), default=0)
            stack.pop()
        return level[inst]

    target_nets = {r: patched_sim.value(patched.insts[r][1]["D"]) for r in targets}
    groups = {}
    for base_net, patched_net, inverted in twins:
        groups.setdefault(patched_net, []).append((base_net, inverted))

    def lookup(net, *layers):
        for layer in layers:
            if net in layer:
                return layer[net]
        return base_sim.value(net)

    # Give one base net new words and carry them to the registers behind it
    def substitute(layers, base_net, words):
        gates, registers = base.fanout([base_net])
        local = {base_net: words}
        for inst in sorted(gates, key=depth):
            inputs = {net: lookup(net, local, *layers) for net in base.fanins(inst)}
            local.update(base_sim.evaluate(inst, inputs))
        return local, registers

    # Give every old twin of a new net its words, skipping twins that follow from others
    def substitute_group(values, patched_net, twins=None):
        words = patched_sim.value(patched_net)
        local = {}
        registers = set()
        points = []
        twins = groups[patched_net] if twins is None else twins
        order = sorted(twins, key=lambda twin: (depth(base.driver[twin[0]][0]), twin[0]))
        for base_net, inverted in order:
            want = ~words if inverted else words
            if np.array_equal(lookup(base_net, local, values), want):
                continue
            more, reached = substitute([local, values], base_net, want)
            local.update(more)
            registers |= reached
            points.append((base_net, inverted))
        return local, registers, points

    # Count the gates to copy for a new net, cut at nets that the base has
    def copy_cost(patched_net):
        gates = set()
        stack = [patched_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or patched.source(net) is not None:
                continue
            seen.add(net)
            if net != patched_net and signature_bytes(patched_sim.value(net)) in by_signature:
                continue
            inst = patched.driver[net][0]
            if inst not in gates:
                gates.add(inst)
                stack.extend(patched.fanins(inst))
        return len(gates)

    # Take the new net that mends most registers and harms none, until all are mended
    values = {}
    chosen = []
    broken = set(differing)
    used = set()
    while broken:
        best = None
        def judge(local, registers):
            mended = 0
            harmed = 0
            for register in registers:
                if register not in targets:
                    harmed += 1
                    continue
                same = np.array_equal(lookup(base.insts[register][1]["D"], local, values), target_nets[register])
                if register in broken and same:
                    mended += 1
                elif register not in broken and not same:
                    harmed += 1
            return mended, harmed

        for patched_net in sorted(groups):
            if patched_net in used:
                continue
            local, registers, points = substitute_group(values, patched_net)
            if not points:
                continue
            mended, harmed = judge(local, registers)
            if harmed or not mended:
                continue

            # Drop twins that the others make needless
            # A twin stays while it reaches a register that the others do not: a register
            # that reads several new nets (the changed flag reads every layer's select) is
            # mended only once all of them are in, so its count cannot judge the twin yet.
            for point in list(points):
                if len(points) == 1:
                    break
                fewer = [p for p in points if p != point]
                trial_local, trial_registers, trial_points = substitute_group(values, patched_net, fewer)
                trial_mended, trial_harmed = judge(trial_local, trial_registers)
                if trial_mended >= mended and not trial_harmed and trial_registers >= registers:
                    local, registers, points = trial_local, trial_registers, trial_points

            score = (mended, -(copy_cost(patched_net) + len(points) - 1))
            if best is None or score > best[0]:
                best = (score, patched_net, points, local)
        if best is None:
            register = sorted(broken)[0]
            base_net = base.insts[register][1]["D"]
            patched_net = patched.insts[register][1]["D"]
            groups[patched_net] = [(base_net, False)]
            local, _, points = substitute_group(values, patched_net)
            best = ((1, 0), patched_net, points, local)
            say(f"no point mends {register} with others; its next state is rebuilt")
        _, patched_net, points, local = best
        values.update(local)
        used.add(patched_net)
        chosen.append((patched_net, points))
        broken = {r for r in broken if not np.array_equal(lookup(base.insts[r][1]["D"], values), target_nets[r])}
        say(f"rebuild {' '.join(b + (' (inverted)' if i else '') for b, i in points)} from {patched_net}: "
            f"mends {best[0][0]} registers, {len(broken)} left")
    return chosen, stimulus, base_sim, patched_sim, by_signature, values


# Copy the new logic into the base netlist
# Each point takes a copy of the patched cone of its new net, cut where the base has a net of
# the same function. The copy's inputs are then rewired, one at a time, to the point's old
# function, to another net of the copy or to either's complement wherever the new net keeps
# its words, which drops the part of the copy that only repeats the old logic.
def build_patch(base, patched, chosen, base_sim, patched_sim, by_signature, values, prefix):
    changed_nets = set(b for _, points in chosen for b, _ in points)
    gates, _ = base.fanout(changed_nets)
    unsafe = set(changed_nets)
    for inst in gates:
        unsafe.update(base.outputs(inst))
    sources = {}
    for net in base.driver:
        key = base.source(net)
        if key is not None:
            sources[key] = net
    for net, direction in base.ports.items():
        if direction == "input":
            sources["port:" + net] = net

    # New nets that earlier copies already drive, by their words
    rebuilt = {}
    rebuilt_nets = set()

    # Take a base net of the same function, the net that an earlier copy drives with the
    # same new function, or the same free input
    def match(net):
        key = patched.source(net)
        if key is not None:
            return sources.get(key, net if key in ("1'b0", "1'b1") else None)
        earlier = rebuilt.get(signature_bytes(patched_sim.value(net)))
        if earlier is not None:
            return earlier
        for candidate in by_signature.get(signature_bytes(patched_sim.value(net)), []):
            if candidate not in unsafe:
                return candidate
        return None

    names = iter(f"{prefix}eco_{index}" for index in itertools.count(1))
    net_names = iter(f"{prefix}eco_net_{index}" for index in itertools.count(1))
    records = []
    copies = {}
    kept_drivers = set()

    for patched_net, points in chosen:
        direct = [b for b, inverted in points if not inverted]
        inverted = [b for b, inv in points if inv]
        want = patched_sim.value(patched_net)

        # Old function from a point whose own cone holds no other point
        old_inst = old_pin = old_words = None
        for base_net, inv in points:
            others = changed_nets - {base_net}
            if any(others & set(base.fanins(gate)) for gate in base.cone([base_net])):
                continue
            old_inst, old_pin = base.driver[base_net]
            old_words = ~base_sim.value(base_net) if inv else base_sim.value(base_net)
            old_source = (base_net, inv)
            break

        # Region of the copy: signals are ("net", patched net), ("old",) and ("not", signal)
        wiring = {}
        cut = {}

        def signal_of(inst, pin):
            return wiring.get((inst, pin), ("net", patched.insts[inst][1][pin]))

        def region():
            gates = []
            seen = set()
            stack = [patched.driver[patched_net][0]]
            while stack:
                inst = stack.pop()
                if inst in seen:
                    continue
                seen.add(inst)
                gates.append(inst)
                master, pins = patched.insts[inst]
                for pin in patched.cells[master].inputs:
                    if pin not in pins:
                        continue
                    signal = signal_of(inst, pin)
                    while signal[0] == "not":
                        signal = signal[1]
                    if signal[0] != "net":
                        continue
                    net = signal[1]
                    if net not in cut:
                        cut[net] = match(net)
                        if cut[net] is None and patched.source(net) is not None:
                            fail(f"the patched net {net} has no counterpart in the base")
                    if cut[net] is None:
                        stack.append(patched.driver[net][0])
            return gates

        def inverters():
            count = 0
            for signal in wiring.values():
                while signal[0] == "not":
                    count += 1
                    signal = signal[1]
            return count

        def ordered(gates):
            order = {}

            def level(inst):
                if inst not in order:
                    order[inst] = 0
                    depth_ = 0
                    master, pins = patched.insts[inst]
                    for pin in patched.cells[master].inputs:
                        signal = signal_of(inst, pin)
                        while signal[0] == "not":
                            signal = signal[1]
                        if signal[0] == "net" and cut.get(signal[1]) is None and signal[1] in patched.driver:
                            depth_ = max(depth_, level(patched.driver[signal[1]][0]) + 1)
                    order[inst] = depth_
                return order[inst]

            return sorted(gates, key=level)

        # Prove the rewired copy, on the base's own cut nets, equal to the new net
        def proved(gates):
            formula = Formula()
            base_literals = {}
            patched_literals = {}
            literals = {}

            def literal(signal):
                if signal[0] == "not":
                    return -literal(signal[1])
                if signal[0] == "old":
                    value = formula.encode(base, old_source[0], base_literals)
                    return -value if old_source[1] else value
                net = signal[1]
                if cut.get(net) in rebuilt_nets:
                    return formula.encode(patched, net, patched_literals)
                if cut.get(net) is not None:
                    return formula.encode(base, cut[net], base_literals)
                return literals[net]

            for inst in ordered(gates):
                master, pins = patched.insts[inst]
                cell = patched.cells[master]
                ins = [literal(signal_of(inst, pin)) for pin in cell.inputs]
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    _, rows = formula.table(patched, master, pin)
                    output = formula.new()
                    for bits, bit in rows:
                        clause = [-l if set_ else l for l, set_ in zip(ins, bits)]
                        clause.append(output if bit else -output)
                        formula.clauses.append(clause)
                    literals[pins[pin]] = output
            formula.differ(literals[patched_net], formula.encode(patched, patched_net, {}))
            return formula.solve(0) is None

        def evaluate(gates):
            words = {}

            def value(signal):
                if signal[0] == "not":
                    return ~value(signal[1])
                if signal[0] == "old":
                    return old_words
                net = signal[1]
                return words[net] if net in words else patched_sim.value(net)

            for inst in ordered(gates):
                master, pins = patched.insts[inst]
                cell = patched.cells[master]
                env = {pin: value(signal_of(inst, pin)) for pin in cell.inputs if pin in pins}
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        code = patched_sim.code.get((master, pin))
                        if code is None:
                            code = patched_sim.code[(master, pin)] = compile_function(function)
                        result = eval(code, {"v": env})
                        words[pins[pin]] = base_sim.constant(result) if isinstance(result, int) else result
            return words.get(patched_net)

        def cost():
            return len(region()) + inverters()

        # Rewire inputs from the top of the copy down while the new net keeps its words
        done = set()
        while True:
            gates = region()
            pending = [inst for inst in gates if inst not in done]
            if not pending:
                break
            inst = pending[0]
            done.add(inst)
            master, pins = patched.insts[inst]
            for pin in patched.cells[master].inputs:
                if pin not in pins:
                    continue
                original = signal_of(inst, pin)
                best = (cost(), original)
                fanin_nets = set()
                signal = original
                while signal[0] == "not":
                    signal = signal[1]
                if signal[0] == "net" and cut.get(signal[1]) is None and signal[1] in patched.driver:
                    for gate in patched.cone([signal[1]]):
                        fanin_nets.update(patched.outputs(gate))
                candidates = [("old",), ("not", ("old",))] if old_inst else []
                for net in sorted(fanin_nets & set(n for g in gates for n in patched.outputs(g))):
                    candidates += [("net", net), ("not", ("net", net))]
                for candidate in candidates:
                    if candidate == original:
                        continue
                    wiring[(inst, pin)] = candidate
                    trial = cost()
                    if trial < best[0] and np.array_equal(evaluate(region()), want) and proved(region()):
                        best = (trial, candidate)
                wiring[(inst, pin)] = best[1]
                if best[1] == original and (inst, pin) in wiring and original == ("net", pins[pin]):
                    del wiring[(inst, pin)]
        gates = region()
        if not np.array_equal(evaluate(gates), want) or not proved(gates):
            fail(f"the copy of {patched_net} lost its function")

        # Write the copy, its inverters, and the old driver on a net of its own
        primary_net = direct[0] if direct else next(net_names)
        nets = {}
        old_net = None

        def wire(signal):
            nonlocal old_net
            inverted_ = False
            while signal[0] == "not":
                inverted_ = not inverted_
                signal = signal[1]
            if signal[0] == "old":
                inverted_ ^= old_source[1]
                if old_net is None:
                    old_net = next(net_names)
                    kept_drivers.add((old_inst, old_pin, old_net))
                net = old_net
            elif cut.get(signal[1]) is not None:
                net = cut[signal[1]]
            elif signal[1] == patched_net:
                net = primary_net
            else:
                if ("net", signal[1]) not in nets:
                    nets[("net", signal[1])] = next(net_names)
                net = nets[("net", signal[1])]
            if not inverted_:
                return net
            if ("not", net) not in nets:
                inverter = next(names)
                nets[("not", net)] = next(net_names)
                records.extend([("add", inverter, "INVx1_ASAP7_75t_SL"), ("connect", inverter, "A", net),
                                ("connect", inverter, "Y", nets[("not", net)])])
            return nets[("not", net)]

        top = patched.driver[patched_net]
        top_name = None
        for inst in gates:
            master, pins = patched.insts[inst]
            name = next(names)
            copies[name] = inst
            if inst == top[0]:
                top_name = name
            drives_point = inst == top[0] and direct
            records.append(("add", name, gate_for(base, primary_net, master) if drives_point else master))
            for pin in patched.cells[master].inputs:
                if pin in pins:
                    records.append(("connect", name, pin, wire(signal_of(inst, pin))))
            for pin in patched.cells[master].outputs:
                if pin in pins and cut.get(pins[pin]) is None:
                    records.append(("connect", name, pin, wire(("net", pins[pin]))))

        # Drive the other points: clones of the top gate, and inverters
        master, pins = patched.insts[top[0]]
        for clone_net in direct[1:]:
            name = next(names)
            copies[name] = top[0]
            records.append(("add", name, gate_for(base, clone_net, master)))
            for pin in patched.cells[master].inputs:
                if pin in pins:
                    records.append(("connect", name, pin, wire(signal_of(top[0], pin))))
            records.append(("connect", name, top[1], clone_net))
        for inverted_net in inverted:
            name = next(names)
            records += [("add", name, inverter_for(base, inverted_net)), ("connect", name, "A", primary_net),
                        ("connect", name, "Y", inverted_net)]
        say(f"{patched_net}: {len(gates)} gates copied for {len(points)} points, "
            f"{'with' if old_net else 'without'} the old function")

        # Later copies may read the new function from here
        rebuilt[signature_bytes(want)] = primary_net
        rebuilt_nets.add(primary_net)

        # Offer the nets inside the copy too, where they keep their patched function
        # A gate keeps it when none of its inputs was rewired and each comes from a free input,
        # an earlier copy or such a gate. Without this, the copies of the single registers each
        # took their own inverter of the same select (four INVx5 on layer 0's).
        exact = set()
        for inst in ordered(gates):
            master, pins = patched.insts[inst]
            kept = True
            for pin in patched.cells[master].inputs:
                if pin not in pins:
                    continue
                net = pins[pin]
                if signal_of(inst, pin) != ("net", net):
                    kept = False
                elif cut.get(net) is not None:
                    kept = kept and (cut[net] in rebuilt_nets or patched.source(net) is not None)
                else:
                    kept = kept and patched.driver.get(net, (None,))[0] in exact
            if not kept:
                continue
            exact.add(inst)
            for pin in patched.cells[master].outputs:
                net = pins.get(pin)
                if net is None or cut.get(net) is not None or net == patched_net:
                    continue
                words = signature_bytes(patched_sim.value(net))
                if ("net", net) in nets and words not in rebuilt:
                    rebuilt[words] = nets[("net", net)]
                    rebuilt_nets.add(nets[("net", net)])

    # Leave unread outputs of the copies open
    def drives_net(record):
        if record[1] in copies:
            return patched.is_output(copies[record[1]], record[2])
        return record[2] == "Y"

    read = {r[3] for r in records if r[0] == "connect" and not drives_net(r)}
    kept = [r for r in records
            if not (r[0] == "connect" and drives_net(r) and r[3] not in read and r[3] not in changed_nets)]
    moves = []
    for base_net in sorted(changed_nets):
        inst, pin = base.driver[base_net]
        moves.append(("disconnect", inst, pin))
        for old_inst, old_pin, old_net in kept_drivers:
            if (old_inst, old_pin) == (inst, pin):
                moves.append(("connect", inst, pin, old_net))
    return moves + kept, copies


def apply(netlist, records):
    for record in records:
        if record[0] == "add":
            netlist.insts[record[1]] = [record[2], {}]
        elif record[0] == "connect":
            netlist.insts[record[1]][1][record[2]] = record[3]
        elif record[0] == "disconnect":
            del netlist.insts[record[1]][1][record[2]]
        elif record[0] == "remove":
            del netlist.insts[record[1]]
    netlist.index()


# Remove gates whose outputs no longer reach anything
def sweep(netlist, candidates):
    removed = []
    while True:
        dead = []
        for name in sorted(candidates):
            if name not in netlist.insts or netlist.kind(name) != "comb":
                continue
            outputs = netlist.outputs(name)
            if all(not netlist.loads.get(net) and netlist.ports.get(net) != "output" for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del netlist.insts[name]
        removed += dead
        netlist.index()


# Stop on a combinational loop through the new logic
def check_loops(netlist, nets):
    gates, _ = netlist.fanout(nets)
    state = {}
    for start in gates:
        if start in state:
            continue
        state[start] = 1
        stack = [(start, iter([load for net in netlist.outputs(start) for load, _ in netlist.loads.get(net, ())]))]
        while stack:
            inst, loads = stack[-1]
            for load in loads:
                if load not in gates:
                    continue
                if state.get(load) == 1:
                    fail(f"the patch closes a loop through {load}")
                if load not in state:
                    state[load] = 1
                    stack.append((load, iter([l for net in netlist.outputs(load) for l, _ in netlist.loads.get(net, ())])))
                    break
            else:
                state[inst] = 2
                stack.pop()


def main():
    parser = argparse.ArgumentParser(description="Writes the records that carry the new logic of the changed "
                                     "registers from a resynthesized netlist into a base netlist.")
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cell functions")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True, help="patch records to write")
    parser.add_argument("--random-words", type=int, default=16, help="64-bit words of random patterns")
    parser.add_argument("--solutions", type=int, default=16, help="solver patterns for each changed register")
    parser.add_argument("--variants", type=int, default=8, help="variants of each solver pattern")
    parser.add_argument("--flip", type=float, default=0.03, help="share of inputs that a variant flips")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=4, help="rounds of counterexamples before giving up")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    say(f"base {arguments.base}: {len(base.insts)} cells; patched {arguments.patched}: {len(patched.insts)} cells")
    unknown = sorted({master for master, _ in base.insts.values() if master not in cells}
                     | {master for master, _ in patched.insts.values() if master not in cells})
    say(f"cells without a Liberty function, taken as free outputs: {' '.join(unknown) or 'none'}")

    # Find the changed registers in both netlists
    base_registers = base.registers()
    patched_registers = patched.registers()
    seeds = sorted(r for r in base_registers if any(fnmatch.fnmatchcase(r, p) for p in arguments.registers))
    if not seeds:
        fail(f"no register matches {' '.join(arguments.registers)}")
    missing = [r for r in seeds if r not in patched_registers]
    if missing:
        fail(f"{len(missing)} registers are not in the patched netlist, the first {missing[0]}")
    say(f"{len(seeds)} changed registers match {' '.join(arguments.registers)}")

    # Draw patterns on which each changed register differs
    rng = np.random.default_rng(arguments.seed)
    patterns = []
    for register in seeds:
        for solution in range(arguments.solutions):
            found = miter(base, base_registers[register], patched, patched_registers[register], solution)
            if found is None:
                fail(f"{register} takes the same next state in both netlists")
            for variant in range(arguments.variants):
                pattern = dict(found)
                if variant:
                    for key in pattern:
                        if rng.random() < arguments.flip:
                            pattern[key] = not pattern[key]
                patterns.append(pattern)
    say(f"{len(patterns)} patterns from the solver, {time.time() - started:.0f} s")

    # Check every register behind the changed cones
    seed_gates = base.cone([base_registers[r] for r in seeds])
    seed_nets = set()
    for inst in seed_gates:
        seed_nets.update(base.outputs(inst))
    _, behind = base.fanout(seed_nets)
    targets = (behind | set(seeds)) & set(patched_registers)
    say(f"{len(targets)} registers behind the changed cones are compared")

    prefix = os.path.commonprefix(seeds)
    prefix = prefix[:prefix.rfind(".") + 1]
    for round_ in range(arguments.rounds):
        base = Netlist(arguments.base, cells)
        chosen, _, base_sim, patched_sim, by_signature, values = plan(base, patched, targets, patterns, arguments)
        records, _ = build_patch(base, patched, chosen, base_sim, patched_sim, by_signature, values, prefix)
        changed_nets = [b for _, points in chosen for b, _ in points]
        others = set()
        _, reached = base.fanout(changed_nets, others)
        if others:
            fail(f"the patch reaches {len(others)} pins that are not a register's data, the first {sorted(others)[0]}")
        old_logic = base.cone(changed_nets)
        apply(base, records)
        check_loops(base, changed_nets)
        removed = sweep(base, old_logic)
        records += [("remove", name) for name in removed]

        # Prove each reached register against the patched netlist
        proved = sorted(reached | set(seeds))
        counterexamples = []
        for register in proved:
            if register not in patched_registers:
                fail(f"{register} is reached by the patch but is not in the patched netlist")
            found = miter(base, base.insts[register][1]["D"], patched, patched_registers[register], 0)
            if found is not None:
                counterexamples.append((register, found))
        if not counterexamples:
            break
        say(f"round {round_ + 1}: {len(counterexamples)} registers still differ, the first "
            f"{counterexamples[0][0]}; their counterexamples join the patterns")
        for register, found in counterexamples:
            for variant in range(arguments.variants):
                pattern = dict(found)
                if variant:
                    for key in pattern:
                        if rng.random() < arguments.flip:
                            pattern[key] = not pattern[key]
                patterns.append(pattern)
    else:
        fail(f"the patch still differs after {arguments.rounds} rounds")
    say(f"proved {len(proved)} registers equal to the patched netlist")

    # Write the patch
    added = [r[1] for r in records if r[0] == "add"]
    with open(arguments.out, "w") as out:
        for record in records:
            out.write(" ".join(record) + "\n")
    for patched_net, points in chosen:
        say(f"{' '.join(b + (' (inverted)' if i else '') for b, i in points)} take {patched_net}")
    say(f"{len(added)} cells added, {len(removed)} cells removed, {len(changed_nets)} nets rebuilt")
    say(f"wrote {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

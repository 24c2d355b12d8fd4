#!/usr/bin/env python3
"""Nets of a layout that carry wires of its RTL, and a layout checked against its RTL, by simulation"""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# Flat netlists, from OpenROAD or Yosys. Every connection becomes a list of one-bit nets, most
# significant first; constants become nets named 1'b0 and 1'b1.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = 1 if base == 2 else 4
        bits = "".join("0" if digit in "xz" and per_digit == 1 else
                       ("0000" if digit in "xz" else (digit if per_digit == 1 else format(int(digit, 16), "04b")))
                       for digit in digits)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(net, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        if "'" in token:
            return constant_bits(token)
        net = name(token)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                return bits_of(net, first, last)
            take("]")
            return [f"{net}[{first}]"]
        width = netlist.widths.get(net)
        return bits_of(net, *width) if width else [net]

    if take() != "module":
        raise Failure(f"{path}: no module")
    netlist.module = take()
    while take() != ";":
        pass

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            width = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                declared = name(take())
                if width:
                    netlist.widths[declared] = width
                if token != "wire":
                    netlist.ports[declared] = (token, width)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths to {left[0]}")
            netlist.assigns.extend(zip(left, right))
        else:
            cell = token
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((cell, instance, pins))
    return netlist


def port_bits(netlist, port):
    direction, width = netlist.ports[port]
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# Kit flops, with their data and output pins; the scan input and enable are held in functional mode
KIT_FLOPS = [
    (re.compile(r"^SDFHx\d_ASAP7_75t_\w+$"), "D", "QN"),
    (re.compile(r"^DFFHQNx\d_ASAP7_75t_\w+$"), "D", "QN"),
    (re.compile(r"^DFFASRHQNx\d_ASAP7_75t_\w+$"), "D", "QN"),
]
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
SKIPPED_OUTPUTS = re.compile(r"^scan_out\[")
CLOCK_PINS = {"clk", "CLK", "C"}

# Yosys fine-grained gates
GATES = {
    "$_BUF_": lambda p, m: p["A"],
    "$_NOT_": lambda p, m: m ^ p["A"],
    "$_AND_": lambda p, m: p["A"] & p["B"],
    "$_NAND_": lambda p, m: m ^ (p["A"] & p["B"]),
    "$_OR_": lambda p, m: p["A"] | p["B"],
    "$_NOR_": lambda p, m: m ^ (p["A"] | p["B"]),
    "$_XOR_": lambda p, m: p["A"] ^ p["B"],
    "$_XNOR_": lambda p, m: m ^ p["A"] ^ p["B"],
    "$_ANDNOT_": lambda p, m: p["A"] & (m ^ p["B"]),
    "$_ORNOT_": lambda p, m: p["A"] | (m ^ p["B"]),
    "$_MUX_": lambda p, m: (p["A"] & (m ^ p["S"])) | (p["B"] & p["S"]),
    "$_NMUX_": lambda p, m: m ^ ((p["A"] & (m ^ p["S"])) | (p["B"] & p["S"])),
    "$_AOI3_": lambda p, m: m ^ ((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p, m: m ^ ((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p, m: m ^ ((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p, m: m ^ ((p["A"] | p["B"]) & (p["C"] | p["D"])),
}
YOSYS_FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_([PN])([PN01]*)_$")


def clean(name):
    return name.replace("\\", "")


# Liberty functions, compiled to bitwise Python over a dict of pin values

def read_liberty(files):
    cells = {}
    for file in files:
        opener = gzip.open if str(file).endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            outputs = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function and re.search(r"direction\s*:\s*output", body):
                    outputs[pin] = compile_function(function.group(1))
            if outputs:
                cells[name] = outputs
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        constant = text.strip() == "1"
        return lambda p, m: m if constant else 0
    expression = re.sub(r"([A-Za-z_]\w*)", r'p["\1"]', text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(f"({expression}) & m", text, "eval")
    return lambda p, m: eval(code, {}, {"p": p, "m": m})


def is_flop(cell):
    return bool(YOSYS_FLOP.match(cell)) or any(pattern.match(cell) for pattern, _, _ in KIT_FLOPS)


# Synthesis may merge the words of a register array differently after an unrelated change to the
# RTL (8 words of 6 bits in one netlist, 2 of 24 in another), so two-dimensional register names
# are compared by their position in the whole array.
def memory_words(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\](\$_\w+_)", name)
        if match:
            groups.setdefault((match.group(1), match.group(4)), []).append((name, int(match.group(2)), int(match.group(3))))
    renamed = {}
    for (prefix, suffix), members in groups.items():
        width = max(bit for _, _, bit in members) + 1
        for name, word, bit in members:
            renamed[name] = f"{prefix}[#{word * width + bit}]{suffix}"
    return renamed


# Circuits: nets, their drivers and the sources whose values are drawn

class Circuit:
    def __init__(self, netlist, liberty):
        self.drivers = {}
        self.loads = {}
        self.flops = {}
        self.inputs = set()
        self.outputs = []
        self.macro_pins = {}
        self.macro_inputs = {}
        self.macro_outputs = {}
        for port, (direction, _) in netlist.ports.items():
            for bit in port_bits(netlist, port):
                if direction == "input":
                    self.inputs.add(clean(bit))
                elif not SKIPPED_OUTPUTS.match(bit):
                    self.outputs.append(clean(bit))
        for left, right in netlist.assigns:
            self.drivers[clean(left)] = ("buffer", clean(right))
        renamed = memory_words([clean(instance) for cell, instance, _ in netlist.instances if is_flop(clean(cell))])
        for cell, instance, pins in netlist.instances:
            instance = renamed.get(clean(instance), clean(instance))
            pins = {pin: [clean(net) for net in nets] for pin, nets in pins.items()}
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((instance, pin))
            self.add_cell(clean(cell), instance, pins, liberty)

        # Macros and clock gates: outputs are drawn and inputs compared. A pin is an output
        # when no other cell drives its net.
        for instance, pins in self.macro_pins.items():
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    key = f"{instance}/{pin}[{index}]"
                    if net not in self.drivers and net not in self.inputs and not net[0].isdigit():
                        self.macro_outputs[net] = f"pin:{key}"
                    elif pin not in CLOCK_PINS:
                        self.macro_inputs[key] = net

    def add_cell(self, cell, instance, pins, liberty):
        for pattern, data, output in KIT_FLOPS:
            if pattern.match(cell):
                self.flops[instance] = ("kit", pins.get(data, [None])[0], None)
                for net in pins.get(output, []):
                    self.drivers[net] = ("state", instance, True)
                return
        if YOSYS_FLOP.match(cell):
            self.flops[instance] = ("yosys", cell, {pin: nets[0] for pin, nets in pins.items() if nets})
            for net in pins.get("Q", []):
                self.drivers[net] = ("state", instance, False)
            return
        outputs = {"Y": GATES[cell]} if cell in GATES else liberty.get(cell)
        if outputs:
            inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in outputs and nets}
            for pin, function in outputs.items():
                for net in pins.get(pin, []):
                    self.drivers[net] = ("gate", function, inputs, cell)
            return
        if any(pins.values()):
            self.macro_pins[instance] = pins

    def source_key(self, net):
        driver = self.drivers.get(net)
        if driver is not None:
            return f"reg:{driver[1]}" if driver[0] == "state" else None
        if net in self.inputs:
            return None if re.sub(r"\[\d+\]$", "", net) in HELD_INPUTS else f"port:{net}"
        return self.macro_outputs.get(net)

    # Sources of a net, or None once they outnumber the limit
    def support(self, net, limit, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "state":
                key = self.source_key(current)
                memo[current] = frozenset([key]) if key else frozenset()
                stack.pop()
                continue
            inputs = [driver[1]] if driver[0] == "buffer" else list(driver[2].values())
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for item in inputs:
                if memo[item] is None:
                    result = None
                    break
                result = result | memo[item]
                if len(result) > limit:
                    result = None
                    break
            memo[current] = result
            stack.pop()
        return memo[net]


class Simulation:
    """Values of every net for a set of states, one bit of each integer per state"""

    def __init__(self, circuit, width, seed, fixed=None):
        self.circuit = circuit
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.fixed = fixed or {}
        self.values = {}
        self.undriven = set()

    def draw(self, key):
        if key in self.fixed:
            return self.fixed[key]
        state = int.from_bytes(hashlib.sha256(f"{self.seed}:{key}".encode()).digest(), "big")
        value = 0
        while value.bit_length() < self.width:
            state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 256)
            value = (value << 256) | state
        return value & self.mask

    def leaf(self, net):
        circuit = self.circuit
        if net[0].isdigit():
            return self.mask if net.endswith("1") else 0
        driver = circuit.drivers.get(net)
        if driver is not None:
            state = self.draw(f"reg:{driver[1]}")
            return self.mask ^ state if driver[2] else state
        if net in circuit.inputs:
            port = re.sub(r"\[\d+\]$", "", net)
            if port in HELD_INPUTS:
                return self.mask if HELD_INPUTS[port] else 0
            return self.draw(f"port:{net}")
        if net in circuit.macro_outputs:
            return self.draw(circuit.macro_outputs[net])
        self.undriven.add(net)
        return 0

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        drivers = self.circuit.drivers
        mask = self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or driver[0] == "state":
                values[current] = self.leaf(current)
            elif driver[0] == "buffer":
                if driver[1] not in values:
                    stack.append(driver[1])
                    continue
                values[current] = values[driver[1]]
            else:
                inputs = driver[2]
                pending = [item for item in inputs.values() if item not in values]
                if pending:
                    if len(stack) > len(drivers) + 10:
                        raise Failure(f"combinational loop near {current}")
                    stack.extend(pending)
                    continue
                values[current] = driver[1]({pin: values[item] for pin, item in inputs.items()}, mask)
            stack.pop()
        return values[net]

    def next_state(self, instance):
        kind, first, pins = self.circuit.flops[instance]
        mask = self.mask
        if kind == "kit":
            return self.value(first) if first else 0
        match = YOSYS_FLOP.match(first)
        family, polarities = match.group(1), match.group(2) + match.group(3)
        state = self.draw(f"reg:{instance}")
        data = self.value(pins["D"])

        def active(pin, polarity):
            level = self.value(pins[pin])
            return level if polarity == "P" else mask ^ level

        if family == "DFF":
            return data
        if family == "DFFE":
            enable = active("E", polarities[1])
            return (data & enable) | (state & (mask ^ enable))
        reset = active("R", polarities[1])
        reset_value = mask if polarities[2] == "1" else 0
        if family == "SDFF":
            return (reset_value & reset) | (data & (mask ^ reset))
        enable = active("E", polarities[3])
        if family == "SDFFE":
            loaded = (data & enable) | (state & (mask ^ enable))
            return (reset_value & reset) | (loaded & (mask ^ reset))
        reset_or_data = (reset_value & reset) | (data & (mask ^ reset))
        return (reset_or_data & enable) | (state & (mask ^ enable))


# Two netlists of the same RTL: registers, outputs and macro inputs. Where a function has few
# sources in both, every combination of them is simulated, which makes the comparison exact;
# the rest rests on the random states.

EXACT_LIMIT = 22


def enumeration(sources):
    states = 1 << len(sources)
    fixed = {}
    for index, key in enumerate(sorted(sources)):
        period = 1 << index
        fixed[key] = int(("1" * period + "0" * period) * max(1, states // (2 * period)), 2) & ((1 << states) - 1)
    return states, fixed


def flop_support(circuit, name, memo):
    kind, first, pins = circuit.flops[name]
    if kind == "kit":
        return circuit.support(first, EXACT_LIMIT, memo) if first else frozenset()
    result = frozenset([f"reg:{name}"])
    for pin in ("D", "E", "R"):
        if pin in pins:
            part = circuit.support(pins[pin], EXACT_LIMIT, memo)
            if part is None:
                return None
            result |= part
    return result


def compare(design, reference, width, seed, report, limit=20):
    design_sim = Simulation(design, width, seed)
    reference_sim = Simulation(reference, width, seed)
    design_memo = {}
    reference_memo = {}
    faults = []

    def agree(design_support, reference_support, evaluate):
        if design_support is not None and reference_support is not None:
            sources = design_support | reference_support
            if len(sources) <= EXACT_LIMIT:
                states, fixed = enumeration(sources)
                exact = (Simulation(design, states, seed, fixed), Simulation(reference, states, seed, fixed))
                return evaluate(*exact), True
        return evaluate(design_sim, reference_sim), False

    def tally(title, items, check):
        failed = []
        exact = 0
        for item in items:
            same, whole = check(item)
            exact += whole
            if not same:
                failed.append(item)
        report(f"{title}: {len(items) - len(failed)} agree ({exact} over every state of their sources), "
               f"{len(failed)} differ")
        for item in failed[:limit]:
            report(f"  differs: {item}")
        return failed

    shared = sorted(set(design.flops) & set(reference.flops))
    only_design = sorted(set(design.flops) - set(reference.flops))
    only_reference = sorted(set(reference.flops) - set(design.flops))
    report(f"registers: {len(shared)} in both, {len(only_design)} only in the design, "
           f"{len(only_reference)} only in the reference")
    for name in (only_design + only_reference)[:limit]:
        report(f"  in one netlist only: {name}")
    faults.extend(only_design + only_reference)

    faults.extend(tally("next states", shared, lambda name: agree(
        flop_support(design, name, design_memo), flop_support(reference, name, reference_memo),
        lambda d, r: d.next_state(name) == r.next_state(name))))

    outputs = [bit for bit in reference.outputs if bit in design.outputs]
    missing = sorted(set(reference.outputs) ^ set(design.outputs))
    if missing:
        report(f"outputs in one netlist only: {', '.join(missing[:limit])}")
    faults.extend(missing)
    faults.extend(tally("outputs", outputs, lambda bit: agree(
        design.support(bit, EXACT_LIMIT, design_memo), reference.support(bit, EXACT_LIMIT, reference_memo),
        lambda d, r: d.value(bit) == r.value(bit))))

    pins = sorted(set(design.macro_inputs) & set(reference.macro_inputs))
    faults.extend(tally("macro inputs", pins, lambda key: agree(
        design.support(design.macro_inputs[key], EXACT_LIMIT, design_memo),
        reference.support(reference.macro_inputs[key], EXACT_LIMIT, reference_memo),
        lambda d, r: d.value(design.macro_inputs[key]) == r.value(reference.macro_inputs[key]))))

    for name, simulation in (("design", design_sim), ("reference", reference_sim)):
        if simulation.undriven:
            report(f"{len(simulation.undriven)} undriven nets read as 0 in the {name}, "
                   f"such as {sorted(simulation.undriven)[:3]}")
    return faults, design_sim, reference_sim


# Probes. A probe names a wire of the RTL, or adds one to a module as an expression:
#   u_switch_alloc.out_granted
#   rtr_ahb_slave u_ahb_regs.u_slave.respond = state == STATE_RESPOND

PROBE_WIRE = "eco_probe_"


def read_probes(path):
    probes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        added = re.fullmatch(r"(\w+)\s+([\w.\[\]]+)\s*=\s*(.+)", line)
        if added:
            module, path_name, expression = added.groups()
            prefix, _, wire = path_name.rpartition(".")
            probes.append({"name": path_name, "module": module, "expression": expression,
                           "wire": PROBE_WIRE + wire, "reference": f"{prefix}.{PROBE_WIRE}{wire}"})
        elif re.fullmatch(r"[\w.\[\]]+", line):
            probes.append({"name": line, "module": None, "wire": line.rpartition(".")[2], "reference": line})
        else:
            raise Failure(f"{path} line {number} is no probe: {line}")
    return probes


def write_rtl(probes, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    added = {}
    for probe in probes:
        if probe["module"]:
            added.setdefault(probe["module"], []).append(probe)
    written = []
    for file in files:
        text = Path(file).read_text()
        for module, entries in list(added.items()):
            match = re.search(rf"^\s*module\s+{module}\b.*?^endmodule\b", text, re.M | re.S)
            if not match:
                continue
            lines = "".join(f"  logic {entry['wire']};\n  assign {entry['wire']} = {entry['expression']};\n"
                            for entry in entries)
            end = match.end() - len("endmodule")
            text = text[:end] + "  // probes for the database ECO\n" + lines + "\n" + text[end:]
            del added[module]
        target = folder / Path(file).name
        target.write_text(text)
        written.append(str(target))
    if added:
        raise Failure(f"no module {', '.join(added)} in the RTL")
    return written


EXHAUSTIVE_LIMIT = 20
PAIR_LIMIT = 2000


# A wire that synthesis folded into larger gates may still be the AND or the OR of two nets, in
# either sense; the ECO script then adds that one gate.
def find_pair(value, mask, by_value):
    senses = []
    for signature, nets in by_value.items():
        senses.append((signature, nets[0], "+"))
        senses.append((mask ^ signature, nets[0], "-"))
    for operator, fits in (("and", lambda sense: value & ~sense == 0), ("or", lambda sense: sense & ~value == 0)):
        parts = [entry for entry in senses if entry[0] not in (0, mask, value) and fits(entry[0])][:PAIR_LIMIT]
        for index, (first, first_net, first_sense) in enumerate(parts):
            for second, second_net, second_sense in parts[index + 1:]:
                # one kit gate takes two nets of the same sense: AND2, NOR2, OR2 or NAND2
                if second_sense != first_sense:
                    continue
                if (first & second if operator == "and" else first | second) == value:
                    return (first_net, first_sense, operator, second_net, second_sense)
    return None


def find_probes(design, reference, probes, width, seed, report):
    design_sim = Simulation(design, width, seed)
    reference_sim = Simulation(reference, width, seed)
    design_memo = {}
    reference_memo = {}
    by_value = {}
    for net in design.drivers:
        by_value.setdefault(design_sim.value(net), []).append(net)
    mask = design_sim.mask

    def rank(candidate):
        net, polarity = candidate
        driver = design.drivers[net]
        cell = driver[3] if driver[0] == "gate" else ""
        return (bool(re.match(r"^(BUF|INV|HB)", cell)), polarity != "+", len(design.loads.get(net, [])))

    found = []
    missing = []
    for probe in probes:
        target = probe["reference"]
        bits = [net for net in reference.drivers if net == target or re.fullmatch(re.escape(target) + r"\[\d+\]", net)]
        bits.sort(key=lambda net: int(net[net.rindex("[") + 1:-1]) if net != target else 0)
        if not bits:
            missing.append(f"{probe['name']} (not in the reference)")
            continue
        for bit in bits:
            name = probe["name"] + bit[len(target):]
            support = reference.support(bit, EXHAUSTIVE_LIMIT, reference_memo)
            if support is not None:
                # Few sources: every combination of them is simulated, so the match is exact.
                if not support:
                    missing.append(f"{name} (constant)")
                    continue
                order = sorted(support)
                states = 1 << len(order)
                fixed = {}
                for index, key in enumerate(order):
                    period = 1 << index
                    pattern = int(("1" * period + "0" * period) * max(1, states // (2 * period)), 2)
                    fixed[key] = pattern & ((1 << states) - 1)
                exact_reference = Simulation(reference, states, seed, fixed)
                exact_design = Simulation(design, states, seed, fixed)
                value = exact_reference.value(bit)
                full = exact_reference.mask
                candidates = []
                for net in design.drivers:
                    net_support = design.support(net, EXHAUSTIVE_LIMIT, design_memo)
                    if net_support is None or not net_support <= support:
                        continue
                    result = exact_design.value(net)
                    if result == value:
                        candidates.append((net, "+"))
                    elif result == full ^ value:
                        candidates.append((net, "-"))
                how = f"exact over {len(order)} sources"
            else:
                value = reference_sim.value(bit)
                if value in (0, mask):
                    missing.append(f"{name} (constant in {width} random states)")
                    continue
                candidates = [(net, "+") for net in by_value.get(value, [])]
                candidates += [(net, "-") for net in by_value.get(mask ^ value, [])]
                how = f"{width} random states"
            if not candidates and support is None:
                pair = find_pair(value, mask, by_value)
                if pair:
                    found.append((name, [pair]))
                    report(f"{name} ({how}): no single net, {' '.join(pair)}")
                    continue
            if not candidates:
                missing.append(name)
                continue
            candidates.sort(key=rank)
            found.append((name, candidates))
            report(f"{name} ({how}): " + ", ".join(f"{net} {polarity}" for net, polarity in candidates[:6])
                   + (f" and {len(candidates) - 6} more" if len(candidates) > 6 else ""))
    return found, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["rtl", "find", "check"])
    parser.add_argument("files", nargs="+", help="rtl: the RTL files; find and check: DESIGN REFERENCE")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--probes", help="probe file (rtl, find)")
    parser.add_argument("--out", required=True, help="rtl: folder; find and check: report")
    parser.add_argument("--width", type=int, default=4096, help="random states simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    status = 0
    try:
        if arguments.mode == "rtl":
            probes = read_probes(arguments.probes) if arguments.probes else []
            folder = Path(arguments.out)
            written = write_rtl(probes, arguments.files, folder / "rtl")
            (folder / "rtl_files").write_text(" ".join(written) + "\n")
            wires = {re.sub(r"\[\d+\]$", "", probe["reference"]) for probe in probes}
            (folder / "keep").write_text(" ".join(sorted(wires)) + "\n")
            return 0
        if len(arguments.files) != 2:
            raise Failure("find and check take a design and a reference netlist")
        liberty = read_liberty(arguments.liberty)
        design = Circuit(read_netlist(arguments.files[0]), liberty)
        reference = Circuit(read_netlist(arguments.files[1]), liberty)
        report(f"design {arguments.files[0]}: {len(design.drivers)} driven nets, {len(design.flops)} registers")
        report(f"reference {arguments.files[1]}: {len(reference.drivers)} driven nets, {len(reference.flops)} registers")
        report(f"{arguments.width} random states, seed {arguments.seed}")
        faults, _, _ = compare(design, reference, arguments.width, arguments.seed, report)
        if arguments.mode == "check":
            report(f"check {'FAIL' if faults else 'PASS'}: {len(faults)} differences")
            status = 1 if faults else 0
        else:
            if faults:
                raise Failure(f"the design is not the reference's RTL ({len(faults)} differences)")
            found, missing = find_probes(design, reference, read_probes(arguments.probes),
                                         arguments.width, arguments.seed, report)
            table = Path(arguments.out).with_suffix(".probes")
            table.write_text("".join(f"{name} {' '.join(candidates[0])}\n" for name, candidates in found))
            if missing:
                raise Failure(f"no design net for {len(missing)} probes: {', '.join(missing[:8])}")
            report(f"find PASS: {len(found)} probe bits in {table}")
    except Failure as error:
        report(f"ERROR: {error}")
        status = 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

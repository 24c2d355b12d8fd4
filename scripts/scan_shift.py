#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate-level netlist, judged against the chains traced in it"""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tests" / "scan" / "scan_shift_tb.sv"
SEQUENTIAL_MODELS = REPOSITORY / "tests" / "scan" / "sequential_cells.v"

# Kit cells modelled by our own sequential models: family pattern, model, inputs, outputs
SEQUENTIAL_FAMILIES = [
    (r"SDFHx\d", "scan_model_sdfh", ["CLK", "D", "SE", "SI"], ["QN"]),
    (r"DFFHQNx\d", "scan_model_dffhqn", ["CLK", "D"], ["QN"]),
    (r"DFFASRHQNx\d", "scan_model_dffasrhqn", ["CLK", "D", "SETN", "RESETN"], ["QN"]),
    (r"ICGx\w+", "scan_model_icg", ["CLK", "ENA", "SE"], ["GCLK"]),
]
KIT_SUFFIX = r"_ASAP7_75t_(L|R|SL|SRAM)"
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*" + KIT_SUFFIX + "$")

BUFFER = re.compile(r"^(BUF|HB)\w*" + KIT_SUFFIX + "$")
INVERTER = re.compile(r"^(INV|CKINV)\w*" + KIT_SUFFIX + "$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d" + KIT_SUFFIX + "$")
CLOCK_GATE = re.compile(r"^ICG\w*" + KIT_SUFFIX + "$")

MIN_WINDOW = 32


class Failure(Exception):
    pass


def step(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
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
        if token.startswith("\\"):
            bare = token[1:]
            return bare if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bare) else token
        return token

    # A net is a name, a bit of a bus, a constant or a concatenation of these.
    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        if re.match(r"\d+'", token):
            return [token]
        net = name(token)
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            net = f"{net}[{index}]"
        return [net]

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
    increment = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + increment, increment)]


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.clocks = set()
        self.faults = []

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def trace_chains(netlist, chains, fabric_chain):
    loads = {}
    drivers = {}
    for cell, instance, pins in netlist.instances:
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((cell, instance, pin))
        if BUFFER.match(cell) or INVERTER.match(cell):
            for net in pins.get("Y", []):
                drivers[net] = pins.get("A", [None])[0]
        elif CLOCK_GATE.match(cell):
            for net in pins.get("GCLK", []):
                drivers[net] = pins.get("CLK", [None])[0]
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append(("assign", left, None))
        drivers[left] = right
    pins_of = {instance: pins for _, instance, pins in netlist.instances}
    inputs = {bit for port, (direction, _) in netlist.ports.items() if direction == "input"
              for bit in port_bits(netlist, port)}
    outputs = {bit for port, (direction, _) in netlist.ports.items() if direction == "output"
               for bit in port_bits(netlist, port)}

    # Scan inputs and scan_out ports reached from a net through buffers, inverters and assigns
    def successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for cell, instance, pin in loads.get(net, []):
                if cell == "assign":
                    pending.append((instance, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    flip = 1 if INVERTER.match(cell) else 0
                    for output in pins_of[instance].get("Y", []):
                        pending.append((output, inversions + flip))
        return found

    def clock_root(net):
        seen = set()
        while net not in inputs:
            if net in seen or net not in drivers:
                return f"undriven net {net}"
            seen.add(net)
            net = drivers[net]
        return net

    scan_flops = {instance for cell, instance, _ in netlist.instances if SCAN_FLOP.match(cell)}
    placed = {}
    result = []
    for index in range(chains):
        chain = Chain(index)
        result.append(chain)
        start = f"scan_in[{index}]"
        if start not in inputs:
            chain.faults.append(f"no port {start}")
            continue
        net = start
        while True:
            found = successors(net)
            if len(found) != 1:
                what = "breaks" if not found else f"fans out to {len(found)} scan inputs or ports"
                chain.faults.append(f"{what} after {len(chain.flops)} flops")
                break
            kind, target, inversions = found[0]
            chain.inverters += inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.faults.append(f"ends at {target}")
                break
            if target in placed:
                chain.faults.append(f"reaches {target} of chain {placed[target]}")
                break
            placed[target] = index
            chain.flops.append(target)
            pins = pins_of[target]
            chain.clocks.add(clock_root(pins["CLK"][0]) if pins.get("CLK") else "no clock")
            net = pins["QN"][0] if pins.get("QN") else None
            if net is None:
                chain.faults.append(f"{target} has no QN net")
                break
        expected = "clk_fabric" if index == fabric_chain else "clk_router"
        if chain.clocks - {expected}:
            chain.faults.append(f"flops on {', '.join(sorted(chain.clocks - {expected}))}, not {expected}")
    unplaced = len(scan_flops) - len(placed)
    return result, unplaced, len(scan_flops)


# Cell models

def write_models(netlist, liberty, macro_models, folder):
    used = {}
    for cell, _, pins in netlist.instances:
        used.setdefault(cell, []).append(bool(pins))

    # Combinational cells from the Liberty functions
    script = folder / "liberty_models.ys"
    library_file = folder / "liberty_models.v"
    script.write_text("".join(f"read_liberty -ignore_miss_dir {file}\n" for file in liberty)
                      + f"write_verilog -noattr {library_file}\n")
    run(["yosys", "-q", "-s", str(script)], folder / "yosys.log", 600)
    library = {}
    for block in re.findall(r"^module .*?^endmodule\n", library_file.read_text(), re.M | re.S):
        library[re.match(r"module\s+(\\\S+|\w+)", block).group(1)] = block

    macros = {}
    for file in macro_models:
        for module in re.findall(r"^\s*module\s+(\w+)", Path(file).read_text(), re.M):
            macros[module] = file

    text = ["// Generated by scripts/scan_shift.py from the kit's Liberty and tests/scan/sequential_cells.v\n"]
    missing = []
    counts = {"Liberty": 0, "own sequential": 0, "macro": 0, "physical only": 0}
    macro_files = set()
    for cell in sorted(used):
        family = next((entry for entry in SEQUENTIAL_FAMILIES
                       if re.fullmatch(entry[0] + KIT_SUFFIX, cell)), None)
        if family:
            _, model, ins, outs = family
            ports = ins + outs
            text.append(f"module {cell} ({', '.join(ports)});\n"
                        f"  input {', '.join(ins)};\n  output {', '.join(outs)};\n"
                        f"  {model} model ({', '.join(f'.{port}({port})' for port in ports)});\n"
                        "endmodule\n")
            counts["own sequential"] += 1
        elif SEQUENTIAL_CELL.match(cell):
            missing.append(f"{cell} (sequential, no own model)")
        elif cell in library:
            text.append(library[cell])
            counts["Liberty"] += 1
        elif cell in macros:
            macro_files.add(macros[cell])
            counts["macro"] += 1
        elif not any(used[cell]):
            text.append(f"module {cell} ();\nendmodule\n")
            counts["physical only"] += 1
        else:
            missing.append(cell)
    if missing:
        raise Failure(f"no model for {len(missing)} cell types: {', '.join(missing[:10])}")
    models = folder / "cell_models.v"
    models.write_text("\n".join(text))
    step("cell models: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    return [models, SEQUENTIAL_MODELS] + sorted(Path(file) for file in macro_files)


def write_ports(netlist, chains, folder):
    fixed = {
        "clk_router": "clk_router", "clk_fabric": "clk_fabric",
        "rst_router_n": "1'b1", "rst_fabric_n": "1'b1",
        "scan_en": "1'b1", "scan_mode": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out",
    }
    for port in fixed:
        if port not in netlist.ports:
            raise Failure(f"the netlist has no port {port}")
    for port in ("scan_in", "scan_out"):
        if len(port_bits(netlist, port)) != chains:
            raise Failure(f"{port} has {len(port_bits(netlist, port))} bits, not {chains}")
    lines = []
    for port, (direction, _) in sorted(netlist.ports.items()):
        if port in fixed:
            lines.append(f"    .{port}({fixed[port]})")
        elif direction == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    (folder / "scan_shift_ports.svh").write_text(",\n".join(lines) + "\n")


# iverilog runs its compiler as a child process, so a tool that is stopped early is ended with its
# whole process group rather than alone.
def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            finally:
                if process.poll() is None:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran out of its {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"cannot run {command[0]}: {error}")
    if status != 0:
        tail = "".join(Path(log).read_text().splitlines(True)[-15:])
        raise Failure(f"{command[0]} failed with status {status}, see {log}:\n{tail}")


# Judging the trace

def read_trace(path, chains, cycles):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Failure(f"{path} is not complete")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(lines[:-1]):
        match = re.fullmatch(rf"(\d+) ([01xz]{{{chains}}}) ([01xz]{{{chains}}})", line)
        if not match or int(match.group(1)) != number:
            raise Failure(f"{path} line {number + 1} cannot be read: {line!r}")
        for chain in range(chains):
            inputs[chain].append(match.group(2)[chains - 1 - chain])
            outputs[chain].append(match.group(3)[chains - 1 - chain])
    if len(lines) - 1 != cycles:
        raise Failure(f"{path} holds {len(lines) - 1} cycles, not {cycles}")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Smallest delay and polarity at which the output repeats the input, over at least MIN_WINDOW cycles
def measure(source, output):
    inverted = invert(source)
    for delay in range(len(output) - MIN_WINDOW + 1):
        window = output[delay:]
        if window == source[:len(window)]:
            return delay, 0
        if window == inverted[:len(window)]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the combinational cells")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the memories")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fabric-chain", type=int, default=15)
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    started = time.time()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    report_file = folder / "scan_shift.rpt"
    report_file.unlink(missing_ok=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    try:
        for file in [arguments.netlist, TESTBENCH, SEQUENTIAL_MODELS, *arguments.liberty, *arguments.macro_models]:
            if not Path(file).is_file():
                raise Failure(f"missing file {file}")

        step(f"reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist)
        step(f"{len(netlist.instances)} instances, {len(netlist.assigns)} assigns")

        chains, unplaced, flop_count = trace_chains(netlist, arguments.chains, arguments.fabric_chain)
        lengths = [len(chain.flops) for chain in chains]
        longest = max(lengths)
        step(f"{flop_count} scan flops, {sum(lengths)} traced in chains, longest chain {longest}")

        models = write_models(netlist, arguments.liberty, arguments.macro_models, folder)
        write_ports(netlist, arguments.chains, folder)

        # One random stream per chain, long enough that the longest chain's whole pattern comes out
        pattern_bits = longest + arguments.margin
        cycles = longest + pattern_bits
        generator = random.Random(arguments.seed)
        streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(arguments.chains)]
        pattern_file = folder / "pattern.mem"
        pattern_file.write_text("".join(
            "".join(str(streams[chain][cycle]) for chain in reversed(range(arguments.chains))) + "\n"
            for cycle in range(cycles)))

        step(f"compiling, {cycles} cycles")
        simulation = folder / "scan_shift.vvp"
        simulation.unlink(missing_ok=True)
        run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb",
             f"-Pscan_shift_tb.CHAINS={arguments.chains}", f"-Pscan_shift_tb.CYCLES={cycles}",
             "-I", str(folder), str(TESTBENCH), *map(str, models), arguments.netlist],
            folder / "iverilog.log", arguments.timeout)

        step("simulating")
        trace_file = folder / "scan_shift.trace"
        trace_file.unlink(missing_ok=True)
        run(["vvp", "-n", str(simulation), f"+pattern={pattern_file}", f"+trace={trace_file}"],
            folder / "vvp.log", arguments.timeout)
        inputs, outputs = read_trace(trace_file, arguments.chains, cycles)
        for chain in range(arguments.chains):
            if inputs[chain] != "".join(map(str, streams[chain])):
                raise Failure(f"scan_in[{chain}] in the trace is not the pattern")

        # Judge each chain
        say(f"scan shift simulation of {arguments.netlist}")
        say(f"{cycles} cycles, a random stream per chain (seed {arguments.seed}), "
            f"at least {pattern_bits} bits checked at every scan_out")
        say()
        say(f"{'chain':>5}  {'clock':<10}  {'flops':>5}  {'inverters':>9}  {'expected':>13}  {'measured':>13}  "
            f"{'X cycles':>8}  result")
        failed_structure = []
        failed_shift = []
        polarity = ("even", "odd")
        for chain in chains:
            index = chain.index
            source = inputs[index]
            output = outputs[index]
            length = len(chain.flops)
            measured = measure(source, output)
            unknown = sum(1 for bit in output[length:] if bit in "xz")
            expected_text = "-" if chain.faults else f"{length} {polarity[chain.parity]}"
            measured_text = "none" if measured is None else f"{measured[0]} {polarity[measured[1]]}"
            shift_ok = (measured is not None and measured == (length, chain.parity) and unknown == 0)
            notes = []
            if chain.faults:
                failed_structure.append(index)
                notes.extend(chain.faults)
            if not shift_ok:
                failed_shift.append(index)
                if measured is None:
                    others = []
                    for other in range(arguments.chains):
                        found = measure(inputs[other], output) if other != index else None
                        if found:
                            others.append(f"scan_in[{other}] after {found[0]}")
                    notes.append("scan_out follows " + (", ".join(others) if others else "no scan_in"))
            result = "pass" if shift_ok and not chain.faults else "FAIL"
            clock = ",".join(sorted(chain.clocks)) or "-"
            say(f"{index:>5}  {clock:<10}  {length:>5}  {chain.inverters:>9}  {expected_text:>13}  "
                f"{measured_text:>13}  {unknown:>8}  {result}" + (f"  ({'; '.join(notes)})" if notes else ""))
        say()
        say(f"{sum(lengths)} of {flop_count} scan flops in chains, {unplaced} in none")
        if unplaced:
            failed_structure.append("unchained flops")
        if failed_structure:
            say(f"structure faults: {', '.join(map(str, failed_structure))}")
        if failed_shift:
            say(f"shift mismatch in chains {', '.join(map(str, failed_shift))}")
        verdict = "FAIL" if failed_structure or failed_shift else "PASS"
    except Failure as error:
        say(f"ERROR: {error}")
        verdict = "FAIL"

    say(f"scan shift {verdict} in {time.time() - started:.0f} s")
    report_file.write_text("\n".join(report) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

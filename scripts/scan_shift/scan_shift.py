#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LEF = FLOW_HOME / "platforms/asap7/lef"

EXTRA_CYCLES = 64        # bits compared on the longest chain
FLOP_DELAY_NS = 0.1      # clock to output of every flop model
SHIFT_PERIOD_NS = 10.0   # 100 MHz in scan shift
SEED = 20251

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<constant>\d+'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<other>.)
""", re.X | re.S)


class Instance:
    __slots__ = ("master", "name", "pins", "spans", "span")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}       # pin -> bits, most significant first
        self.spans = {}      # pin -> text span of its connection
        self.span = [start, start]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port -> (direction, bits)
        self.ranges = {}     # bus -> (msb, lsb)
        self.instances = {}
        self.aliases = {}    # assigned bit -> source bit

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > len(self.aliases):
                raise CheckError(f"{self.name}: assign loop at {bit}")
        return bit

    def inputs(self):
        return {bit for direction, bits in self.ports.values() if direction == "input" for bit in bits}


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.items = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise CheckError(f"{path}: unexpected {match[0]!r} at offset {match.start()}")
            value = match["escaped"] if kind == "escaped" else match[0]
            self.items.append((kind, value, match.start(), match.end()))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self):
        if self.at >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end of file")
        item = self.items[self.at]
        self.at += 1
        return item

    def expect(self, value):
        item = self.take()
        if item[1] != value:
            raise CheckError(f"{self.path}: expected {value!r} at offset {item[2]}, found {item[1]!r}")
        return item


def constant_bits(text):
    width, base, digits = re.fullmatch(r"(\d+)'([bBhH])(\S+)", text).groups()
    digits = digits.replace("_", "").lower()
    if base in "hH":
        digits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def expression(reader, module):
    kind, value, start, _ = reader.take()
    if value == "{":
        bits = expression(reader, module)
        while reader.peek() == ",":
            reader.take()
            bits += expression(reader, module)
        reader.expect("}")
        return bits
    if kind == "constant":
        return constant_bits(value)
    if kind not in ("name", "escaped"):
        raise CheckError(f"{reader.path}: unexpected {value!r} at offset {start}")
    if reader.peek() != "[":
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]
    reader.take()
    msb = int(reader.take()[1])
    lsb = msb
    if reader.peek() == ":":
        reader.take()
        lsb = int(reader.take()[1])
    reader.expect("]")
    step = -1 if msb >= lsb else 1
    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]


def declaration(reader, module, direction):
    msb = lsb = None
    if reader.peek() == "[":
        reader.take()
        msb = int(reader.take()[1])
        reader.expect(":")
        lsb = int(reader.take()[1])
        reader.expect("]")
    while True:
        name = reader.take()[1]
        if msb is None:
            bits = [name]
        else:
            module.ranges[name] = (msb, lsb)
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if direction != "wire":
            module.ports[name] = (direction, bits)
        if reader.peek() != ",":
            break
        reader.take()
    reader.expect(";")


def instance(reader, module, master, start):
    name = reader.take()[1]
    inst = Instance(master, name, start)
    reader.expect("(")
    while reader.peek() == ".":
        reader.take()
        pin = reader.take()[1]
        reader.expect("(")
        begin = reader.items[reader.at][2]
        bits = [] if reader.peek() == ")" else expression(reader, module)
        end = reader.items[reader.at - 1][3] if bits else begin
        reader.expect(")")
        inst.pins[pin] = bits
        inst.spans[pin] = (begin, end)
        if reader.peek() == ",":
            reader.take()
    reader.expect(")")
    inst.span[1] = reader.expect(";")[3]
    if name in module.instances:
        raise CheckError(f"{reader.path}: instance {name} appears twice")
    module.instances[name] = inst


def parse_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        reader.expect("module")
        module = Module(reader.take()[1])
        reader.expect("(")
        while reader.take()[1] != ")":
            pass
        reader.expect(";")
        while True:
            kind, value, start, _ = reader.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                declaration(reader, module, value)
            elif value == "assign":
                left = expression(reader, module)
                reader.expect("=")
                right = expression(reader, module)
                reader.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} at offset {start}")
                module.aliases.update(zip(left, right))
            elif kind in ("name", "escaped"):
                instance(reader, module, value, start)
            else:
                raise CheckError(f"{path}: unexpected {value!r} at offset {start}")
        modules[module.name] = module
    return modules, reader.text


# CELL MODELS
def kit_library():
    primitives = {}
    modules = {}
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match[1], match[0])
    if not modules:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    return primitives, modules


def model_ports(text):
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, [name.strip()])
    return ports


def lef_ports(macro):
    path = KIT_LEF / f"{macro}.lef"
    if not path.exists():
        return None
    widths = {}
    directions = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", path.read_text(), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1].lower()
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        directions[base] = direction
        widths[base] = max(widths.get(base, -1), int(index) if index else -1)
    return {name: (directions[name], widths[name]) for name in directions}


def macro_stub(macro, ports):
    # Macros carry no scan flops, so a stub with quiet outputs is enough.
    lines = [f"module {macro} ({', '.join(ports)});"]
    for name, (direction, msb) in ports.items():
        width = f" [{msb}:0]" if msb >= 0 else ""
        lines.append(f"  {direction}{width} {name};")
    for name, (direction, msb) in ports.items():
        if direction == "output":
            lines.append(f"  assign {name} = {max(msb + 1, 1)}'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def untimed(name, text):
    # The bench runs without timing, so the timing checks of a sequential model and the gates
    # that form their conditions are dropped, which saves a third of the run time. The delayed
    # copies of the pins that the checks would drive become the pins themselves.
    if "\t// Timing" not in text:
        raise CheckError(f"cell model {name}: no timing section")
    function = text[:text.index("\t// Timing")] + "endmodule"
    return re.sub(r"\bdelayed_(\w+)", r"\1", function)


def cell_models(masters, path):
    primitives, kit = kit_library()
    texts = []
    ports = {}
    for master in sorted(masters):
        match = KIT_CELL.match(master)
        base = f"{match[1]}R" if match else None
        if base in kit:
            text = kit[base].replace(f"module {base} ", f"module {master} ", 1)
            if "delayed_" in text:
                text = untimed(base, text)
            if "altos_dff" in text:
                # A clock tree of zero-delay buffers must not let data pass two flops on one edge.
                text, count = re.subn(r"^(\s*)buf \((QN?), (\w+)\);", rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);",
                                      text, flags=re.M)
                if count != 1:
                    raise CheckError(f"cell model {base}: {count} flop outputs found, expected 1")
            texts.append(text + "\n")
            ports[master] = model_ports(text)
            continue
        pins = lef_ports(master)
        if pins is None:
            raise CheckError(f"no simulation model for {master}")
        texts.append(macro_stub(master, pins))
        ports[master] = {name: (direction, [name]) for name, (direction, _) in pins.items()}
    path.write_text("`timescale 1ns/10ps\n\n" + "\n".join(primitives.values()) + "\n\n" + "\n".join(texts))
    return ports


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0      # 1 when the chain inverts
        self.clocks = set()
        self.flops = []      # scan_out first
        self.blocks = []     # (instance, chain) of hardened blocks passed
        self.problems = []


def output_pins(master, ports):
    return {pin for pin, (direction, _) in ports.get(master, {}).items() if direction == "output"}


def drivers_of(module, ports):
    drivers = {}
    for inst in module.instances.values():
        outputs = output_pins(inst.master, ports)
        for pin in outputs & inst.pins.keys():
            for bit in inst.pins[pin]:
                drivers.setdefault(bit, []).append((inst, pin, bit))
    return drivers


def pin_bit(inst, pin, index, ports):
    bits = inst.pins.get(pin, [])
    declared = ports[inst.master][pin][1]
    position = declared.index(f"{pin}[{index}]")
    if len(bits) != len(declared):
        raise CheckError(f"{inst.name}: {pin} has {len(bits)} bits connected, {len(declared)} declared")
    return bits[position]


def clock_root(module, inputs, drivers, bit, memo):
    path = []
    while True:
        bit = module.resolve(bit)
        if bit in memo:
            root = memo[bit]
            break
        path.append(bit)
        if bit in inputs:
            root = bit
            break
        found = drivers.get(bit, [])
        if len(found) != 1:
            root = None
            break
        inst = found[0][0]
        if BUFFER.match(inst.master) or INVERTER.match(inst.master):
            bit = inst.pins["A"][0]
        elif CLOCK_GATE.match(inst.master):
            bit = inst.pins["CLK"][0]
        else:
            root = None
            break
    for step in path:
        memo[step] = root
    return root


def trace(module, ports, blocks):
    """Trace every chain from scan_out back to scan_in. `blocks` maps a hardened master to its chains."""
    problems = []
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise CheckError(f"{module.name}: no scan_in or scan_out port")
    inputs = module.inputs()
    drivers = drivers_of(module, ports)
    memo = {}
    count = len(module.ports["scan_out"][1])
    chains = []
    visited = set()
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        bit = module.resolve(f"scan_out[{index}]")
        while True:
            if bit in inputs:
                if bit != f"scan_in[{index}]":
                    chain.problems.append(f"starts at {bit}")
                break
            found = drivers.get(bit, [])
            if len(found) != 1:
                chain.problems.append(f"net {bit} has {len(found)} drivers")
                break
            inst, pin, driven = found[0]
            if inst.name in visited:
                chain.problems.append(f"meets {inst.name} twice")
                break
            if SCAN_FLOP.match(inst.master) and pin == "QN":
                visited.add(inst.name)
                chain.length += 1
                chain.parity ^= 1
                chain.flops.append(inst.name)
                chain.clocks.add(clock_root(module, inputs, drivers, inst.pins["CLK"][0], memo))
                bit = module.resolve(inst.pins["SI"][0]) if inst.pins.get("SI") else None
            elif BUFFER.match(inst.master) or INVERTER.match(inst.master):
                visited.add(inst.name)
                chain.parity ^= 1 if INVERTER.match(inst.master) else 0
                bit = module.resolve(inst.pins["A"][0])
            elif inst.master in blocks and pin == "scan_out":
                position = inst.pins[pin].index(driven)
                inner_index = int(re.search(r"\[(\d+)\]$", ports[inst.master][pin][1][position])[1])
                inner = blocks[inst.master][inner_index]
                key = f"{inst.name} chain {inner_index}"
                if key in visited:
                    chain.problems.append(f"meets {key} twice")
                    break
                visited.add(key)
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.blocks.append((inst.name, inner_index))
                for clock in inner.clocks:
                    chain.clocks.add(clock_root(module, inputs, drivers, inst.pins[clock][0], memo))
                bit = module.resolve(pin_bit(inst, "scan_in", inner_index, ports))
            else:
                chain.problems.append(f"passes {inst.name} ({inst.master}) pin {pin}")
                break
            if bit is None:
                chain.problems.append(f"{inst.name} has no scan input")
                break
        if len(chain.clocks) != 1 or None in chain.clocks:
            chain.problems.append(f"clocks {sorted(str(clock) for clock in chain.clocks)}")
        if chain.length == 0:
            chain.problems.append("no flops")
        problems += [f"{module.name} chain {index}: {problem}" for problem in chain.problems]

    # COVERAGE
    flops = [inst.name for inst in module.instances.values() if SCAN_FLOP.match(inst.master)]
    missing = [name for name in flops if name not in visited]
    if missing:
        problems.append(f"{module.name}: {len(missing)} scan flops on no chain, e.g. {missing[:3]}")
    for inst in module.instances.values():
        for inner in blocks.get(inst.master, []):
            if f"{inst.name} chain {inner.index}" not in visited:
                problems.append(f"{module.name}: {inst.name} chain {inner.index} on no chain")
    return chains, problems


# SIMULATION
DEVICE_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out")


def device_wrapper(module, chains, path):
    for needed in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in module.ports:
            raise CheckError(f"{module.name} has no port {needed}")
    lines = [
        "module scan_shift_device (",
        "  input  logic clk,",
        "  input  logic pclk,",
        "  input  logic rst_n,",
        "  input  logic presetn,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output wire  [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_device (",
    ]
    connections = []
    for name, (direction, bits) in module.ports.items():
        if name in DEVICE_PORTS:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ({len(bits)}'b0)")
        else:
            connections.append(f"    .{name} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log, timeout, what):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{what} failed with status {result.returncode}, see {log}\n{tail}")
    return seconds


def simulate(work, module, netlists, chains, models, timeout, seed):
    count = len(chains)
    if count > 64:
        raise CheckError(f"{count} chains, the bench takes at most 64")
    cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
    pclk_mask = 0
    for chain in chains:
        if chain.clocks == {"pclk"}:
            pclk_mask |= 1 << chain.index
        elif chain.clocks != {"clk"}:
            raise CheckError(f"chain {chain.index} runs on {chain.clocks}, the bench drives clk and pclk")

    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(count))) + "\n"
                                    for bits in pattern))
    observed_file = work / "observed.txt"
    observed_file.unlink(missing_ok=True)
    device_wrapper(module, count, work / "device.sv")

    binary = work / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_bench",
                       f"-Pscan_shift_bench.CHAINS={count}",
                       f"-Pscan_shift_bench.CYCLES={cycles}",
                       f"-Pscan_shift_bench.PCLK_CHAINS=64'h{pclk_mask:x}",
                       f"-Pscan_shift_bench.PERIOD={SHIFT_PERIOD_NS}",
                       str(HERE / "bench.sv"), str(work / "device.sv"), str(models)] + [str(path) for path in netlists]
    compile_seconds = run(compile_command, work / "compile.log", timeout, "iverilog")
    run_seconds = run(["vvp", "-n", str(binary), f"+pattern={pattern_file}", f"+observed={observed_file}"],
                      work / "run.log", timeout, "vvp")
    if "scan_shift_bench:" not in (work / "run.log").read_text() or not observed_file.exists():
        raise CheckError(f"vvp ended without its closing line, see {work / 'run.log'}")

    observed = [line.strip() for line in observed_file.read_text().splitlines()
                if line.strip() and not line.startswith("//")]
    if len(observed) != cycles or any(len(line) != count for line in observed):
        raise CheckError(f"{observed_file}: {len(observed)} lines, expected {cycles} of {count} bits")
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"simulation: {cycles} cycles, compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, "
          f"peak memory {memory:.0f} MB")
    return pattern, [[line[count - 1 - chain] for chain in range(count)] for line in observed]


def fit(pattern, observed, chain, delay, parity):
    return all(observed[cycle][chain] == str(pattern[cycle - delay][chain] ^ parity)
               for cycle in range(delay, len(observed)))


def compare(level, chains, pattern, observed):
    failed = 0
    print(f"{'level':<8}{'chain':>5}{'length':>8}  {'parity':<8}{'clock':<7}result")
    for chain in chains:
        if fit(pattern, observed, chain.index, chain.length, chain.parity):
            result = "pass"
        else:
            failed += 1
            result = "FAIL"
            fits = [(delay, parity) for delay in range(len(observed) - EXTRA_CYCLES // 2) for parity in (0, 1)
                    if fit(pattern, observed, chain.index, delay, parity)]
            if fits:
                result += f", shifts as length {fits[0][0]} parity {'odd' if fits[0][1] else 'even'}"
            else:
                first = next(cycle for cycle in range(chain.length, len(observed))
                             if observed[cycle][chain.index] != str(pattern[cycle - chain.length][chain.index]
                                                                    ^ chain.parity))
                result += f", no length fits, first mismatch at cycle {first}"
        via = "".join(f", {name} chain {inner}" for name, inner in chain.blocks)
        clock = "/".join(sorted(str(clock) for clock in chain.clocks))
        parity = "odd" if chain.parity else "even"
        print(f"{level:<8}{chain.index:>5}{chain.length:>8}  {parity:<8}{clock:<7}{result}{via}")
    return failed


# LEVELS
def write_netlist(odb, netlist, timeout):
    if not odb.exists():
        raise CheckError(f"{odb} does not exist")
    environment = dict(os.environ, SCAN_SHIFT_ODB=str(odb), SCAN_SHIFT_NETLIST=str(netlist))
    netlist.unlink(missing_ok=True)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(HERE / "write_netlist.tcl")],
                                env=environment, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out writing {netlist}")
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def load_level(work, odb, name, timeout):
    netlist = work / f"{name}.v"
    write_netlist(odb, netlist, timeout)
    modules, text = parse_netlist(netlist)
    if name not in modules:
        raise CheckError(f"{netlist} has no module {name}")
    return netlist, modules[name], text


def masters_of(*modules):
    return {inst.master for module in modules for inst in module.instances.values()}


def check_lane(args, work):
    netlist, lane, _ = load_level(work, args.lane_odb, "lane", args.timeout)
    ports = cell_models(masters_of(lane), work / "cells.v")
    chains, problems = trace(lane, ports, {})
    return report("lane", work, lane, [netlist], chains, problems, args)


def trace_top(lane, top, ports):
    lane_chains, problems = trace(lane, ports, {})
    chains, top_problems = trace(top, dict(ports, lane=lane.ports), {"lane": lane_chains})
    problems += top_problems

    # LANE CHAINS AT THE TOP
    # Bit 4l+c of the top's scan buses must be chain c of lane l, and no lane chain may pass any
    # top flop.
    lane_count = len(lane_chains)
    for chain in chains:
        lane_index, inner = divmod(chain.index, lane_count)
        if chain.index < 8 * lane_count:
            expected = [(f"u_lane{lane_index}", inner)]
            if chain.blocks != expected or chain.flops:
                problems.append(f"top chain {chain.index}: passes {chain.blocks} and {len(chain.flops)} top flops, "
                                f"expected {expected} alone")
        elif chain.blocks:
            problems.append(f"top chain {chain.index}: passes lane chains {chain.blocks}")
    return chains, problems


def check_top(args, work):
    lane_netlist, lane, _ = load_level(work, args.lane_odb, "lane", args.timeout)
    top_netlist, top, _ = load_level(work, args.top_odb, "silverfish", args.timeout)
    ports = cell_models(masters_of(lane, top) - {"lane"}, work / "cells.v")
    chains, problems = trace_top(lane, top, ports)
    return report("top", work, top, [lane_netlist, top_netlist], chains, problems, args)


def report(level, work, module, netlists, chains, problems, args):
    for problem in problems:
        print(f"trace: {problem}")
    flops = sum(1 for inst in module.instances.values() if SCAN_FLOP.match(inst.master))
    print(f"trace: {module.name} has {len(chains)} chains and {flops} scan flops of its own")
    if problems:
        return False
    pattern, observed = simulate(work, module, netlists, chains, work / "cells.v", args.timeout, args.seed)
    return compare(level, chains, pattern, observed) == 0


# SELF-TEST
def break_chain(text, module, chains, path):
    """Reconnect the scan input of a flop in the middle of a chain to the scan input of the flop
    before it, which leaves that flop off the chain."""
    chain = chains[1 % len(chains)]
    order = list(reversed(chain.flops))
    target = module.instances[order[len(order) // 2]]
    bypassed = module.instances[order[len(order) // 2 - 1]]
    begin, end = target.spans["SI"]
    old = text[target.span[0]:target.span[1]]
    source_begin, source_end = bypassed.spans["SI"]
    new = text[target.span[0]:begin] + text[source_begin:source_end] + text[end:target.span[1]]
    if text.count(old) != 1:
        raise CheckError(f"self-test: the statement of {target.name} matches {text.count(old)} times")
    path.write_text(text.replace(old, new))
    print(f"self-test: chain {chain.index}, {target.name} now shifts from the input of {bypassed.name}")
    return chain.index


def reference(module, bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if match and match[1] in module.ranges or re.fullmatch(r"[A-Za-z_][\w$]*", bit):
        return bit
    return f"\\{bit} "


def swap_lane_chains(text, module, path):
    """Swap the nets on scan_in[0] and scan_in[1] of the first lane."""
    inst = next(inst for name, inst in sorted(module.instances.items()) if inst.master == "lane")
    bits = list(inst.pins["scan_in"])
    first, second = (len(bits) - 1 - index for index in (0, 1))
    bits[first], bits[second] = bits[second], bits[first]
    begin, end = inst.spans["scan_in"]
    old = text[inst.span[0]:inst.span[1]]
    new = (text[inst.span[0]:begin] + "{" + ", ".join(reference(module, bit) for bit in bits) + "}"
           + text[end:inst.span[1]])
    if text.count(old) != 1:
        raise CheckError(f"self-test: the statement of {inst.name} matches {text.count(old)} times")
    path.write_text(text.replace(old, new))
    print(f"self-test: {inst.name} takes its chain 0 and chain 1 inputs from each other's nets")


def selftest(args, work):
    print("=== intact lane netlist")
    intact_work = work / "intact"
    intact_work.mkdir(parents=True)
    netlist, lane, text = load_level(intact_work, args.lane_odb, "lane", args.timeout)
    models = intact_work / "cells.v"
    ports = cell_models(masters_of(lane), models)
    chains, problems = trace(lane, ports, {})
    intact = report("lane", intact_work, lane, [netlist], chains, problems, args)

    print("=== broken copy of the lane netlist")
    broken_work = work / "broken"
    broken_work.mkdir(parents=True)
    broken_netlist = broken_work / "lane.v"
    break_chain(text, lane, chains, broken_netlist)
    broken_lane = parse_netlist(broken_netlist)[0]["lane"]

    # Both halves of the check must see the break: the trace of the copy on its own, and the
    # simulation of the copy against the chains traced on the intact netlist.
    _, broken_problems = trace(broken_lane, ports, {})
    for problem in broken_problems:
        print(f"trace: {problem}")
    pattern, observed = simulate(broken_work, broken_lane, [broken_netlist], chains, models, args.timeout, args.seed)
    simulation_failed = compare("broken", chains, pattern, observed) > 0

    # The top is traced but not simulated here, because its simulation takes most of an hour.
    print("=== broken copy of the top netlist")
    top_work = work / "top"
    top_work.mkdir(parents=True)
    _, top, top_text = load_level(top_work, args.top_odb, "silverfish", args.timeout)
    top_ports = cell_models(masters_of(lane, top) - {"lane"}, top_work / "cells.v")
    _, top_problems = trace_top(lane, top, top_ports)
    for problem in top_problems:
        print(f"trace: {problem}")
    broken_top_netlist = top_work / "silverfish_broken.v"
    swap_lane_chains(top_text, top, broken_top_netlist)
    broken_top = parse_netlist(broken_top_netlist)[0]["silverfish"]
    _, broken_top_problems = trace_top(lane, broken_top, top_ports)
    for problem in broken_top_problems:
        print(f"trace: {problem}")

    print(f"self-test: intact lane netlist {'passes' if intact else 'FAILS'}, "
          f"trace of the broken lane {'fails' if broken_problems else 'PASSES'}, "
          f"simulation of the broken lane {'fails' if simulation_failed else 'PASSES'}, "
          f"trace of the intact top {'FAILS' if top_problems else 'passes'}, "
          f"trace of the broken top {'fails' if broken_top_problems else 'PASSES'}")
    return (intact and bool(broken_problems) and simulation_failed and not top_problems
            and bool(broken_top_problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top", "selftest"])
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--lane-odb", type=pathlib.Path)
    parser.add_argument("--top-odb", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    args.lane_odb = args.lane_odb or ROOT / f"build/lane/results/asap7/lane/base/{args.stage}.odb"
    args.top_odb = args.top_odb or ROOT / f"build/silverfish/results/asap7/silverfish/base/{args.stage}.odb"

    work = args.build / args.stage / args.level
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        check = {"lane": check_lane, "top": check_top, "selftest": selftest}[args.level]
        passed = check(args, work)
    except CheckError as error:
        print(f"error: {error}")
        passed = False
    print(f"scan shift {args.level} at {args.stage}: {'PASS' if passed else 'FAIL'} "
          f"({time.monotonic() - start:.0f} s)")
    sys.exit(0 if passed else 1)


main()

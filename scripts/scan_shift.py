import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from kit_cells import KitError, kit_roots

CHAINS = {"fdeq_part": 2, "fdeq": 19}
PARTITION = "fdeq_part"
CLOCKS = ("clk", "pclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")
PERIOD_NS = 5.0
EXTRA_BITS = 64
MACRO_MODELS = Path("rtl/macros")

# The kit's flip-flops switch their outputs in zero time, and the clock tree of a netlist puts a
# few more zero-delay gates ahead of one flip-flop than ahead of its neighbour. Each flip-flop
# and latch output therefore gets this delay, so that no stage sees its predecessor's new value.
CLOCK_TO_OUTPUT_NS = 0.01


class Failure(Exception):
    pass


# verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d+|\S")
SKIPPED = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "tri", "supply0", "supply1", "logic")


class Module:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def constant_bits(token):
    size, _, value = token.replace(" ", "").partition("'")
    base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(d * width if d in "xz?" else bin(int(d, 16))[2:].zfill(width) for d in digits)
    count = int(size) if size else max(len(bits), 32)
    bits = bits[-count:].rjust(count, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise Failure(f"{self.path}: {message} near '{context}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected '{expected}'" if expected else "unexpected end")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            count = None
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            if count is not None:
                self.take("}")
                bits *= count
            return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if not re.match(r"\\|[A-Za-z_]", token):
            self.fail(f"'{token}' is not understood")
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return span(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        return port_bits(module, name)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        declared = self.range()
        while True:
            name = plain(self.take())
            if declared:
                module.ranges[name] = declared
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.peek() == "=":
                self.fail("initialized declarations are not read")
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            module.assigns.append((left, right))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        inst = Instance(self.take(), None)
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        inst.name = plain(self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{inst.name}: only named connections are read")
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            inst.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(inst)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(plain(self.take()), self.position)
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token in DIRECTIONS:
                        self.fail("ANSI port lists are not read")
                    if token != ",":
                        module.ports.append(plain(token))
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                token = self.peek()
                if token is None:
                    self.fail(f"module {module.name} has no endmodule")
                if token in DECLARATIONS:
                    self.declaration(module)
                elif token == "assign":
                    self.assign(module)
                elif token in ("parameter", "localparam", "defparam", "specify", "always", "initial"):
                    self.fail(f"'{token}' has no place in a netlist")
                else:
                    self.instance(module)
            self.take("endmodule")
            module.end = self.position
            found[module.name] = module
        return found


def read_netlist(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    text = SKIPPED.sub(" ", path.read_text(errors="replace"))
    modules = Parser(path, text).modules()
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def span(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def port_bits(module, name):
    declared = module.ranges.get(name)
    return span(name, *declared) if declared else [name]


# kit cell models

class CellModels:
    def __init__(self):
        stdcell = kit_roots()[1] / "verilog" / "stdcell"
        files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
        self.models = {}
        self.primitives = {}
        for path in files:
            if not path.is_file():
                raise KitError(f"{path} does not exist")
            text = path.read_text(errors="replace")
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.S | re.M):
                self.models[match.group(1)] = self.describe(match.group(0), match.group(3))
        if not self.models:
            raise KitError(f"no cell models in {stdcell}")

    @staticmethod
    def describe(text, body):
        body_only = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body_only, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        gates = re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", body_only, re.M)
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        kind = "other"
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
            kind = "buffer" if gates[0][0] == "buf" else "inverter"
        elif {"SI", "SE"} <= set(inputs) and outputs == ["QN"]:
            kind = "scan"
        sequential = "altos_dff" in body_only or ("altos_latch" in body_only and "GCLK" not in outputs)
        return {"text": text, "pins": pins, "kind": kind, "sequential": sequential}

    def find(self, cell):
        match = re.fullmatch(r"(.+_ASAP7_75t_)[A-Z]+", cell)
        if not match:
            return None
        return self.models.get(cell) or self.models.get(match.group(1) + "R")

    def write(self, cells, path):
        lines = ["`timescale 1ns/10ps"]
        lines += self.primitives.values()
        for cell in sorted(cells):
            model = self.find(cell)
            text = re.sub(r"^module\s+\w+", f"module {cell}", model["text"], count=1)
            if model["sequential"]:
                text = re.sub(r"^(\s*)buf\s*\(\s*(Q|QN)\s*,", rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2,", text,
                              flags=re.M)
            text = untimed(text)
            lines.append(text)
        Path(path).write_text("\n".join(lines) + "\n")


# The gates behind the timing checks of a sequential cell switch with every data change and
# cost a quarter of the run time of Icarus, so they are dropped with the checks. The delayed
# copies of the inputs that the checks drive are then wired to the inputs.
def untimed(text):
    head, marker, _ = text.partition("// Timing")
    if not marker:
        return text
    delayed = re.findall(r"\bdelayed_(\w+)\b", head)
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed)
                      if "__" not in name)
    return head + assigns + "endmodule\n"


# chain tracing

class Netlist:
    def __init__(self, module, models, blocks):
        self.module = module
        self.models = models
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not a.startswith("'") and not b.startswith("'") and self.find(a) != self.find(b):
                    self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        self.outputs = {}
        for inst in module.instances:
            directions, widths = self.pins_of(inst.cell)
            if directions is None:
                continue
            for pin, bits in inst.pins.items():
                indices = widths.get(pin, [None])
                if not bits:
                    continue
                if len(bits) != len(indices):
                    raise Failure(f"{module.name}: {inst.name} pin {pin} has {len(bits)} bits, "
                                  f"{inst.cell} has {len(indices)}")
                for bit, index in zip(bits, indices):
                    net = self.find(bit)
                    if directions.get(pin) == "input":
                        self.loads.setdefault(net, []).append((inst, pin, index))
                    elif directions.get(pin) == "output":
                        self.outputs[(inst.name, pin, index)] = net

    def find(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def pins_of(self, cell):
        model = self.models.find(cell)
        if model:
            return model["pins"], {}
        block = self.blocks.get(cell)
        if block:
            widths = {}
            for name in block["module"].ports:
                bits = port_bits(block["module"], name)
                widths[name] = [int(b[len(name) + 1:-1]) if b != name else None for b in bits]
            return block["module"].directions, widths
        return None, None

    def follow(self, start, scan_outs):
        ends = []
        stack = [(start, 0, 0)]
        visited = set()
        while stack:
            net, inverters, buffers = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in scan_outs:
                ends.append(("port", scan_outs[net], inverters, buffers))
            for inst, pin, index in self.loads.get(net, []):
                model = self.models.find(inst.cell)
                if model and model["kind"] in ("buffer", "inverter"):
                    output = next(p for p, d in model["pins"].items() if d == "output")
                    following = self.outputs.get((inst.name, output, None))
                    if following is not None:
                        stack.append((following, inverters + (model["kind"] == "inverter"),
                                      buffers + (model["kind"] == "buffer")))
                elif model and model["kind"] == "scan" and pin == "SI":
                    ends.append(("flop", inst, inverters, buffers))
                elif inst.cell in self.blocks and pin == "scan_in":
                    ends.append(("block", (inst, index), inverters, buffers))
        return ends

    def trace(self, count):
        scan_outs = {self.find(f"scan_out[{k}]"): k for k in range(count)}
        self.on_chains = set()
        chains = []
        for chain in range(count):
            net = self.find(f"scan_in[{chain}]")
            stages = inverters = buffers = 0
            seen = set()
            parts = []
            while True:
                ends = self.follow(net, scan_outs)
                where = f"chain {chain} after {stages} stages at net {net}"
                if not ends:
                    raise Failure(f"{where}: reaches no scan flip-flop and no scan_out")
                if len(ends) > 1:
                    names = ", ".join(describe(end) for end in ends)
                    raise Failure(f"{where}: forks to {names}")
                kind, target, more_inverters, more_buffers = ends[0]
                inverters += more_inverters
                buffers += more_buffers
                if kind == "port":
                    if target != chain:
                        raise Failure(f"{where}: ends at scan_out[{target}]")
                    break
                if kind == "flop":
                    if target.name in seen:
                        raise Failure(f"{where}: loops back to {target.name}")
                    seen.add(target.name)
                    self.on_chains.add(target.name)
                    stages += 1
                    net = self.outputs.get((target.name, "QN", None))
                    if net is None:
                        raise Failure(f"{where}: {target.name} has no QN net")
                    continue
                inst, index = target
                inner = self.blocks[inst.cell]["chains"][index]
                if (inst.name, index) in seen:
                    raise Failure(f"{where}: loops back to {inst.name}")
                seen.add((inst.name, index))
                stages += inner["stages"]
                inverters += inner["inverters"]
                buffers += inner["buffers"]
                parts.append(f"{inst.name} chain {index}")
                net = self.outputs.get((inst.name, "scan_out", index))
                if net is None:
                    raise Failure(f"{where}: scan_out[{index}] of {inst.name} is not connected")
            if stages == 0:
                raise Failure(f"chain {chain} holds no flip-flop")
            chains.append({"stages": stages, "inverters": inverters, "buffers": buffers,
                           "inverted": (stages + inverters) % 2 == 1, "parts": parts})
        return chains

    def off_chains(self):
        flops = [inst.name for inst in self.module.instances
                 if (self.models.find(inst.cell) or {}).get("kind") == "scan"]
        return len(flops), [name for name in flops if name not in self.on_chains]


def describe(end):
    kind, target = end[0], end[1]
    if kind == "port":
        return f"scan_out[{target}]"
    if kind == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"


def top_module(modules, level, path):
    if level not in modules:
        raise Failure(f"{path} holds {', '.join(sorted(modules))}, not {level}")
    return modules[level]


def check_ports(module, count, path):
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        width = len(port_bits(module, name)) if name in module.directions else 0
        if module.directions.get(name) != direction or width != count:
            raise Failure(f"{path}: {module.name} needs {direction} {name}[{count - 1}:0], has {width} bits")


# simulation

def bench(module, count, cycles, pattern_file, log_file):
    connections = []
    for name in module.ports:
        direction = module.directions.get(name)
        if name in CLOCKS and direction == "input":
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            width = len(port_bits(module, name))
            connections.append(f".{name}({width}'b{'1' if name in HELD_HIGH else '0'})")
    half = PERIOD_NS / 2
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/10ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
    {ports}
  );

  always #{half} clock = ~clock;

  initial begin
    $readmemb("{pattern_file}", pattern);
    log = $fopen("{log_file}", "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clock);
    $fdisplay(log, "%b", scan_out);
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end
endmodule
"""


def run(command, deadline, limit, log, cwd=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise Failure(f"timed out ahead of {Path(command[0]).name} (limit {limit:g} s)")
    # a session of its own, so that a time-out also stops the compilers under Verilator
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, cwd=cwd)
    try:
        output, _ = process.communicate(timeout=remaining)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise Failure(f"{Path(command[0]).name} timed out (limit {limit:g} s for building and running)")
    Path(log).write_text(output)
    if process.returncode != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()][:5]
        raise Failure(f"{Path(command[0]).name} exited with {process.returncode}, see {log}: " + " | ".join(errors))
    return output


def compile_commands(simulator, sources, work, threads):
    bench_file = str(work / "bench.v")
    if simulator == "icarus":
        tools = [shutil.which("iverilog"), shutil.which("vvp")]
        if not all(tools):
            raise Failure("iverilog or vvp is not on PATH")
        build = [tools[0], "-g2012", "-o", str(work / "bench.vvp"), "-s", "scan_shift_bench", bench_file]
        return build + [str(s) for s in sources], [tools[1], "-n", str(work / "bench.vvp")]
    tool = shutil.which("verilator")
    if not tool:
        raise Failure("verilator is not on PATH")
    build = [tool, "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--Mdir", str(work / "verilator"), "--top-module", "scan_shift_bench", "-o", "bench", bench_file]
    return build + [str(s) for s in sources], [str(work / "verilator" / "bench")]


def simulate(sources, module, chains, work, deadline, args):
    count = len(chains)
    length = max(chain["stages"] for chain in chains) + EXTRA_BITS
    cycles = max(chain["stages"] for chain in chains) + length
    generators = [random.Random(1000 + chain) for chain in range(count)]
    patterns = [[generators[c].randint(0, 1) for _ in range(length)] for c in range(count)]
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            bits = [str(patterns[c][cycle]) if cycle < length else "0" for c in range(count)]
            handle.write("".join(reversed(bits)) + "\n")
    log = work / "shift.log"
    if log.exists():
        log.unlink()
    (work / "bench.v").write_text(bench(module, count, cycles, work / "pattern.txt", log))

    build, execute = compile_commands(args.simulator, sources, work, args.threads)
    started = time.monotonic()
    run(build, deadline, args.timeout, work / "build.log")
    compiled = time.monotonic()
    run(execute, deadline, args.timeout, work / "run.log")
    finished = time.monotonic()

    lines = log.read_text().split() if log.exists() else []
    if not lines or lines[-1] != "done" or len(lines) != cycles + 1:
        raise Failure(f"the simulation stopped early: {max(len(lines) - 1, 0)} of {cycles} cycles in {log}")
    outputs = [line[::-1] for line in lines[:-1]]
    print(f"simulation with {args.simulator}: {cycles} cycles of {PERIOD_NS:g} ns, {length}-bit pattern for "
          f"each chain, built in {compiled - started:.1f} s, ran in {finished - compiled:.1f} s")
    return patterns, outputs


def shift_found(pattern, outputs, chain, delay, inverted):
    for offset, bit in enumerate(pattern):
        value = outputs[delay + offset - 1][chain]
        if value != str(bit ^ inverted):
            return offset
    return None


def judge(chain, traced, pattern, outputs):
    stages, inverted = traced["stages"], int(traced["inverted"])
    label = f"chain {chain}"
    mismatch = shift_found(pattern, outputs, chain, stages, inverted)
    if mismatch is None:
        parity = "inverted" if inverted else "not inverted"
        return True, f"{label}: pattern out after {stages} cycles, {parity} (limit {stages} as traced)"
    for delay in range(1, len(outputs) - len(pattern) + 2):
        for parity in (inverted, 1 - inverted):
            if shift_found(pattern, outputs, chain, delay, parity) is None:
                state = "inverted" if parity else "not inverted"
                return False, (f"{label}: pattern out after {delay} cycles, {state} "
                               f"(limit {stages} cycles, {'inverted' if inverted else 'not inverted'}, as traced)")
    cycle = stages + mismatch
    seen = outputs[cycle - 1][chain]
    return False, (f"{label}: pattern never seen at scan_out[{chain}], bit {mismatch} at cycle {cycle} "
                   f"is {seen} (limit {stages} cycles as traced)")


def sources_for(simulated, models, work):
    kit, bare = set(), set()
    sources = []
    names = {module.name for module in simulated}
    for module in simulated:
        for inst in module.instances:
            cell = inst.cell
            if cell in names or cell in kit or cell in bare:
                continue
            macro = MACRO_MODELS / f"{cell}.sv"
            if models.find(cell):
                kit.add(cell)
            elif macro.is_file():
                if macro not in sources:
                    sources.append(macro)
            elif inst.pins:
                raise Failure(f"no simulation model for {cell} ({inst.name})")
            else:
                bare.add(cell)
    models.write(kit, work / "cells.v")
    sources.append(work / "cells.v")
    if bare:
        (work / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(bare)))
        sources.append(work / "physical.v")
    return sources


def main(args):
    deadline = time.monotonic() + args.timeout
    work = Path(args.work or f"build/scan_shift/{args.level}")
    work.mkdir(parents=True, exist_ok=True)
    count = CHAINS[args.level]
    models = CellModels()

    modules = read_netlist(args.netlist)
    top = top_module(modules, args.level, args.netlist)
    check_ports(top, count, args.netlist)
    others = sorted(set(modules) - {args.level})
    if any(name != PARTITION for name in others):
        raise Failure(f"{args.netlist}: modules {', '.join(others)} besides {args.level}, "
                      "only a flat netlist with partition instances is traced")
    netlists = [Path(args.netlist)]
    if others:
        # the partition's definition in the top netlist gives way to its final netlist
        text = SKIPPED.sub(" ", Path(args.netlist).read_text(errors="replace"))
        netlists = [work / f"{args.level}_top.v"]
        netlists[0].write_text(" ".join(Parser(args.netlist, text).tokens[top.start - 2:top.end]) + "\n")

    # partition chains first, for the top
    failures = 0
    blocks = {}
    simulated = [top]
    if args.level == "fdeq":
        if not args.partition:
            raise Failure("the top needs --partition with the final netlist of fdeq_part")
        part_modules = read_netlist(args.partition)
        part = top_module(part_modules, PARTITION, args.partition)
        check_ports(part, CHAINS[PARTITION], args.partition)
        if len(part_modules) > 1:
            raise Failure(f"{args.partition}: {len(part_modules)} modules, only a flat netlist is traced")
        part_netlist = Netlist(part, models, {})
        part_chains = part_netlist.trace(CHAINS[PARTITION])
        print(f"{PARTITION} from {args.partition}:")
        report_chains(part_chains)
        failures += off_chain_item(PARTITION, part_netlist)
        blocks[PARTITION] = {"module": part, "chains": part_chains}
        simulated.append(part)
        netlists.append(Path(args.partition))

    netlist = Netlist(top, models, blocks)
    chains = netlist.trace(count)
    print(f"{args.level} from {args.netlist}:")
    report_chains(chains)
    failures += off_chain_item(args.level, netlist)

    sources = netlists + sources_for(simulated, models, work)
    patterns, outputs = simulate(sources, top, chains, work, deadline, args)
    for index, chain in enumerate(chains):
        passed, text = judge(index, chain, patterns[index], outputs)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    return failures


def off_chain_item(level, netlist):
    total, off = netlist.off_chains()
    passed = total > 0 and not off
    listed = f", off: {', '.join(off[:4])}{' ...' if len(off) > 4 else ''}" if off else ""
    print(f"{'PASS' if passed else 'FAIL'} {level} scan flip-flops on a chain: {total - len(off)} of {total}"
          f"{listed} (limit all)")
    return not passed


def report_chains(chains):
    for index, chain in enumerate(chains):
        through = f", through {', '.join(chain['parts'])}" if chain["parts"] else ""
        state = "inverted" if chain["inverted"] else "not inverted"
        print(f"  chain {index}: flip-flops {chain['stages']}, inverters {chain['inverters']}, "
              f"buffers {chain['buffers']}, {state}{through}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a final netlist")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist", help="final Verilog netlist of the level")
    parser.add_argument("--partition", help="final netlist of fdeq_part, for the top")
    parser.add_argument("--work", help="folder for the bench and its logs (default: build/scan_shift/LEVEL)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="build jobs of Verilator (default: 4)")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for building and running")
    arguments = parser.parse_args()
    try:
        failed = main(arguments)
    except (Failure, KitError) as error:
        print(f"FAIL {error}")
        print(f"FAIL scan_shift {arguments.level}: not simulated", flush=True)
        sys.exit(1)
    print(f"{'FAIL' if failed else 'PASS'} scan_shift {arguments.level}: {failed} failed", flush=True)
    sys.exit(1 if failed else 0)

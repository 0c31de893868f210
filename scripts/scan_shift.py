#!/usr/bin/env python3
"""Trace the scan chains of a level's netlist and shift patterns through them in Verilator."""
import argparse
import collections
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBS = KIT / "lib/NLDM"
SRAMS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
PLAIN_STATE = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
STITCH_LINE = re.compile(r"^chain (\d+) on (\S+): (\d+) flops")

# inputs held in shift, unless the shift SDC sets a case value
HOLDS = {"scan_en": 1, "rst_n": 1, "s_axi_aresetn": 1}

MARGIN = 64
SEEDS = (1, 2)


class Fail(Exception):
    pass


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


# netlist reader

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)"
                   r"|([A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")


def tokenize(text):
    tokens = []
    for escaped, word, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(escaped if SIMPLE.match(escaped) else "\\" + escaped)
        elif word or symbol:
            tokens.append(word or symbol)
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Fail(f"netlist: expected {expected or 'a token'} at token {self.at}, found {token}")
        self.at += 1
        return token

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, buses):
        token = self.peek()
        if token in (")", ","):
            return []
        if token == "{":
            self.take("{")
            bits = self.bits(buses)
            while self.peek() == ",":
                self.take(",")
                bits += self.bits(buses)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(msb, lsb)]
        if name in buses:
            return [f"{name}[{bit}]" for bit in span(*buses[name])]
        return [name]


def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = set()
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        if second.startswith("'"):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def port_bits(self, direction):
        return [bit for name, (kind, bits) in self.ports.items() if kind == direction for bit in bits]

    def connect(self, outputs):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for bit in self.port_bits("input"):
            self.drivers[self.find(bit)] = ("port", bit)
        for bit in self.port_bits("output"):
            self.loads[self.find(bit)].append(("port", bit))
        for index, inst in enumerate(self.instances):
            driven = outputs(inst)
            for pin, net in inst.pins.items():
                if net is None or net.startswith("'"):
                    continue
                net = inst.pins[pin] = self.find(net)
                if pin in driven:
                    self.drivers[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))


def read_netlist(path):
    tokens = tokenize(Path(path).read_text())
    reader = Reader(tokens)
    reader.take("module")
    design = Design(reader.take())
    while reader.take() != ";":
        pass
    buses = {}
    assigns = []
    while True:
        token = reader.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bounds = reader.bounds()
            while True:
                name = reader.take()
                if bounds:
                    buses[name] = bounds
                design.wires.add(name)
                if token != "wire":
                    bits = [f"{name}[{bit}]" for bit in span(*bounds)] if bounds else [name]
                    design.ports[name] = (token, bits)
                if reader.take() == ";":
                    break
        elif token == "assign":
            target = reader.bits(buses)
            reader.take("=")
            source = reader.bits(buses)
            reader.take(";")
            if len(target) != len(source):
                raise Fail(f"netlist: assign of {len(source)} bits to {len(target)}")
            assigns.extend(zip(target, source))
        else:
            name = reader.take()
            if name == "#":
                raise Fail(f"netlist: parameters on instance of {token}")
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.bits(buses)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            design.instances.append(Instance(token, name, pins))
    if reader.peek() is not None:
        raise Fail("netlist: more than one module; a flat netlist is expected")
    for target, source in assigns:
        design.join(target, source)
    return design


# cell models

def cell_libs():
    libs = []
    for flavor in ("RVT", "LVT", "SLVT"):
        libs.append(LIBS / f"asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib")
        libs.append(LIBS / f"asap7sc7p5t_INVBUF_{flavor}_TT_nldm_220122.lib.gz")
        for group in ("AO", "OA", "SIMPLE"):
            libs.append(LIBS / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_211120.lib.gz")
    return libs


DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)


def read_ports(verilog):
    modules = {}
    for body in re.split(r"^module ", verilog, flags=re.M)[1:]:
        name = re.match(r"[\w$]+", body).group(0)
        ports = {}
        for direction, msb, lsb, port in DECLARATION.findall(body.split("endmodule")[0]):
            ports[port] = (direction, (int(msb), int(lsb)) if msb else None)
        modules[name] = ports
    return modules


def build_models(work, black_box_libs, timeout):
    libs = cell_libs()
    for lib in libs + black_box_libs:
        if not lib.exists():
            raise Fail(f"missing Liberty file {lib}")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    script += [f"read_liberty -lib {lib}" for lib in black_box_libs]
    script += [f"write_verilog -noattr {work}/cells.v",
               f"write_verilog -noattr -blackboxes {work}/black_box_ports.v"]
    (work / "models.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "models.log"), "-s", str(work / "models.ys")],
        timeout, "yosys", env=dict(os.environ, TMPDIR="/tmp"))
    cells = read_ports((work / "cells.v").read_text())
    boxes = read_ports((work / "black_box_ports.v").read_text())
    boxes = {name: ports for name, ports in boxes.items() if name not in cells}
    return cells, boxes


CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def declare(direction, name, bounds, kind=""):
    width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
    return f"{direction}{kind}{width} {name}"


def randomize(name, bounds, indent):
    if not bounds:
        return f"{indent}{name} = 1'($urandom);\n"
    low, high = sorted(bounds)
    return f"{indent}for (int b = {low}; b <= {high}; b++) {name}[b] = 1'($urandom);\n"


def black_box_model(name, ports, four_state):
    # Outputs are unknown, or in two-state simulation change at random
    # between clock edges. A block with scan ports passes scan_in straight
    # to scan_out, so the chains of the level above end at its pins.
    bypass = "scan_in" in ports and "scan_out" in ports
    header = ",\n".join(f"  {declare(direction, port, bounds, ' logic' if direction == 'output' else '')}"
                        for port, (direction, bounds) in ports.items())
    text = f"module {name} (\n{header}\n);\n"
    if bypass:
        text += "  assign scan_out = scan_in;\n"
    outputs = [(port, bounds) for port, (direction, bounds) in ports.items()
               if direction == "output" and not (bypass and port == "scan_out")]
    if four_state:
        text += "".join(f"  assign {port} = 'x;\n" for port, bounds in outputs)
    elif outputs:
        noise = "".join(randomize(port, bounds, "    ") for port, bounds in outputs)
        text += f"  initial forever begin\n    #997;\n{noise}  end\n"
    return text + "endmodule\n"


def pin_outputs(cells, boxes):
    outputs = {}
    for name, ports in list(cells.items()) + list(boxes.items()):
        bits = set()
        for port, (direction, bounds) in ports.items():
            if direction == "output":
                bits.update([f"{port}[{bit}]" for bit in span(*bounds)] if bounds else [port])
        outputs[name] = bits
    return outputs


def expand_pins(design, library):
    for inst in design.instances:
        ports = library.get(inst.cell)
        pins = {}
        for pin, bits in inst.pins.items():
            bounds = ports.get(pin, (None, None))[1] if ports else None
            if bounds:
                keys = [f"{pin}[{bit}]" for bit in span(*bounds)]
                if len(bits) != len(keys):
                    raise Fail(f"netlist: {plain_name(inst.name)}/{pin} has {len(bits)} of {len(keys)} bits")
                pins.update(zip(keys, bits))
            elif len(bits) > 1:
                raise Fail(f"netlist: {plain_name(inst.name)}/{pin} has {len(bits)} bits")
            else:
                pins[pin] = bits[0] if bits else None
        inst.pins = pins


# chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.passes = []
        self.parity = 0
        self.clocks = set()
        self.error = None


def scan_loads(design, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for who, pin in design.loads.get(net, ()):
            if who == "port":
                match = SCAN_OUT.match(pin)
                if match:
                    found.append(("out", int(match.group(1)), parity))
                continue
            inst = design.instances[who]
            if SCAN_FLOP.match(inst.cell):
                if pin == "SI":
                    found.append(("flop", who, parity))
            elif BUFFER.match(inst.cell) and pin == "A" and inst.pins.get("Y"):
                stack.append((inst.pins["Y"], parity))
            elif INVERTER.match(inst.cell) and pin == "A" and inst.pins.get("Y"):
                stack.append((inst.pins["Y"], parity ^ 1))
            elif SCAN_IN.match(pin):
                found.append(("box", who, int(SCAN_IN.match(pin).group(1)), parity))
    return found


def clock_root(design, net, cache):
    path = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            break
        who, pin = driver
        if who == "port":
            root = pin
            break
        inst = design.instances[who]
        if BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
            net = inst.pins.get("A")
        elif CLOCK_GATE.match(inst.cell):
            net = inst.pins.get("CLK")
        else:
            break
    for visited in path:
        cache[visited] = root
    return root


def trace_chains(design):
    chains = {}
    on_chain = set()
    cache = {}
    for bit in design.port_bits("input"):
        match = SCAN_IN.match(bit)
        if not match:
            continue
        chain = Chain(int(match.group(1)))
        chains[chain.index] = chain
        net = design.find(bit)
        while True:
            found = scan_loads(design, net)
            if len(found) != 1:
                where = f"after {len(chain.flops)} flops" + (f" ({chain.flops[-1]})" if chain.flops else "")
                chain.error = (f"breaks {where}: no scan load on net {plain_name(net)}" if not found else
                               f"forks {where} into {len(found)} scan loads")
                break
            kind, who, *rest = found[0]
            chain.parity ^= rest[-1]
            if kind == "out":
                if who != chain.index:
                    chain.error = f"ends at scan_out[{who}]"
                break
            inst = design.instances[who]
            if kind == "box":
                if (plain_name(inst.name), rest[0]) in chain.passes:
                    chain.error = f"passes {plain_name(inst.name)} chain {rest[0]} a second time"
                    break
                chain.passes.append((plain_name(inst.name), rest[0]))
                net = inst.pins.get(f"scan_out[{rest[0]}]")
            else:
                if who in on_chain:
                    chain.error = f"meets {plain_name(inst.name)} a second time"
                    break
                on_chain.add(who)
                chain.flops.append(plain_name(inst.name))
                chain.clocks.add(clock_root(design, inst.pins.get("CLK"), cache))
                chain.parity ^= 1
                net = inst.pins.get("QN")
            if net is None:
                chain.error = f"stops at an open output of {plain_name(inst.name)}"
                break
    flops = [index for index, inst in enumerate(design.instances) if SCAN_FLOP.match(inst.cell)]
    loose = [plain_name(design.instances[index].name) for index in flops if index not in on_chain]
    plain = [plain_name(inst.name) for inst in design.instances if PLAIN_STATE.match(inst.cell)]
    return chains, len(flops), loose, plain


# stitched database, read inside OpenROAD

def database_chains(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    design = Design(block.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        direction = "input" if bterm.getIoType() == "INPUT" else "output"
        design.ports[bterm.getName()] = (direction, [bterm.getName()])
        if bterm.getNet():
            design.join(bterm.getNet().getName(), bterm.getName())
    outputs = {}
    for inst in block.getInsts():
        pins = {}
        driven = set()
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            pin = term.getMTerm().getName()
            pins[pin] = term.getNet().getName() if term.getNet() else None
            if term.isOutputSignal():
                driven.add(pin)
        design.instances.append(Instance(inst.getMaster().getName(), inst.getName(), pins))
        outputs[id(design.instances[-1])] = driven
    design.connect(lambda inst: outputs[id(inst)])
    chains, count, loose, plain = trace_chains(design)
    result = {index: {"flops": chain.flops, "error": chain.error} for index, chain in chains.items()}
    Path(output).write_text(json.dumps({"chains": result, "flops": count}))


# simulation

TESTBENCH = """`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CYCLES = @CYCLES@;
  localparam int HALF = @HALF@;

@DECLARATIONS@
  logic @SCAN_RANGE@ vectors [CYCLES];
  string trace_name;
  integer trace;

  @TOP@ dut (
@CONNECTIONS@
  );

  initial begin
    $readmemb("@VECTORS@", vectors);
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "no +trace= given");
    trace = $fopen(trace_name, "w");
@HOLDS@
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = vectors[cycle];
@RANDOM@
      #(HALF - 1) $fdisplay(trace, "%b", scan_out);
      #1;
@RISE@
      #HALF;
@FALL@
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def shift_mode(sdc):
    clocks = {}
    holds = {}
    text = sdc.read_text()
    clock = r"create_clock\b[^\n]*?-period\s+([\d.]+)[^\n]*?\[get_ports\s+\{?(\w+)\}?\]"
    for period, port in re.findall(clock, text):
        clocks[port] = float(period)
    for value, port in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", text):
        holds[port] = int(value)
    if not clocks:
        raise Fail(f"{sdc}: no clock")
    if len(set(clocks.values())) != 1:
        raise Fail(f"{sdc}: clocks of different periods {clocks}")
    return clocks, holds


def write_testbench(design, work, clocks, holds, cycles, period_ps):
    width = len(design.ports["scan_in"][1])
    declarations = []
    connections = []
    holds_text = []
    random_text = []
    for name, (direction, bits) in design.ports.items():
        bounds = None
        if bits[0] != name:
            bounds = tuple(int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in (bits[0], bits[-1]))
        kind = "  logic" if direction == "input" else "  wire"
        declarations.append(declare(kind, name, bounds) + ";")
        connections.append(f"    .{name}({name})")
        if direction != "input" or name == "scan_in":
            continue
        if name in clocks:
            holds_text.append(f"    {name} = 1'b0;")
        elif name in holds:
            holds_text.append(f"    {name} = {len(bits)}'d{holds[name]};")
        else:
            random_text.append(randomize(name, bounds, "      ").rstrip("\n"))
    fields = {
        "CYCLES": str(cycles),
        "HALF": str(int(period_ps / 2)),
        "DECLARATIONS": "\n".join(declarations),
        "SCAN_RANGE": f"[{width - 1}:0]",
        "TOP": design.name,
        "CONNECTIONS": ",\n".join(connections),
        "VECTORS": str(work / "vectors.txt"),
        "HOLDS": "\n".join(holds_text),
        "RANDOM": "\n".join(random_text),
        "RISE": "\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        "FALL": "\n".join(f"      {clock} = 1'b0;" for clock in clocks),
    }
    text = TESTBENCH
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    (work / "scan_shift_tb.sv").write_text(text)
    return width


def run(command, timeout, what, cwd=None, env=None, log=None):
    if shutil.which(command[0]) is None and not Path(command[0]).exists():
        raise Fail(f"{what}: {command[0]} not found")
    # Each tool runs in its own process group, so that a time-out also ends
    # the compilers that Verilator starts.
    process = subprocess.Popen(command, cwd=cwd, env=env, text=True, start_new_session=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise Fail(f"{what}: timed out after {timeout} s")
    if log:
        Path(log).write_text(output)
    if process.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise Fail(f"{what}: exit code {process.returncode}\n{tail}")
    return output


HEADER = re.compile(r"^(\s+[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(?=\s*\()", re.M)


def simulation_netlist(design, netlist, work):
    # Verilator refuses an instance named like a net, as the flow names the
    # scan enable buffers, so such instances are renamed in a copy.
    clashes = {inst.name for inst in design.instances} & design.wires
    if not clashes:
        return Path(netlist).resolve()

    def rename(match):
        name = match.group(2).strip()
        name = name if not name.startswith("\\") or not SIMPLE.match(name[1:]) else name[1:]
        if name not in clashes:
            return match.group(0)
        return match.group(1) + (name + "_cell" if SIMPLE.match(name) else name + "_cell ")

    copy = work / "netlist.v"
    copy.write_text(HEADER.sub(rename, Path(netlist).read_text()))
    return copy


def simulate(design, netlist, work, boxes, physical, clocks, holds, patterns, cycles, args):
    # the kit's time unit is the picosecond
    period = next(iter(clocks.values()))
    width = write_testbench(design, work, clocks, holds, cycles, period)
    with open(work / "vectors.txt", "w") as vectors:
        for cycle in range(cycles):
            vectors.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    gates = {inst.cell for inst in design.instances if CLOCK_GATE.match(inst.cell)}
    (work / "clock_gates.v").write_text("".join(CLOCK_GATE_MODEL.format(name=cell) for cell in sorted(gates)))
    four_state = args.simulator == "icarus"
    stubs = "`timescale 1ps/1ps\n"
    stubs += "".join(black_box_model(name, ports, four_state) for name, ports in boxes.items())
    stubs += "".join(f"module {cell};\nendmodule\n" for cell in sorted(physical))
    (work / "black_boxes.sv").write_text(stubs)
    sources = [str(work / name) for name in
               ("scan_shift_tb.sv", "cells.v", "clock_gates.v", "black_boxes.sv")]
    sources.append(str(simulation_netlist(design, netlist, work)))

    start = time.time()
    if four_state:
        program = work / "scan_shift_tb.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program)] + sources, args.timeout,
            "iverilog", cwd=work, log=work / "iverilog.log")
        runs = {"four-state": ["vvp", "-n", str(program)]}
    else:
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        # The generated C++ is compiled without optimization, which takes a
        # quarter of the time and costs a few seconds of simulation.
        run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps",
             "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-Wno-PINMISSING", "-Wno-IMPLICIT", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", "-j", str(args.jobs), "--Mdir", str(objects),
             "-o", "scan_shift_tb"] + sources,
            args.timeout, "verilator", cwd=work, log=work / "verilator.log")
        # Two-state: every register and macro output starts at random, and
        # two seeds must agree with the pattern wherever it is checked.
        runs = {f"seed {seed}": [str(objects / "scan_shift_tb"), f"+verilator+seed+{seed}",
                                 "+verilator+rand+reset+2"] for seed in SEEDS}
    compiled = time.time() - start

    traces = {}
    start = time.time()
    for label, command in runs.items():
        trace = work / f"trace_{label.replace(' ', '_')}.txt"
        trace.unlink(missing_ok=True)
        run(command + [f"+trace={trace}"], args.timeout, f"simulation {label}", cwd=work,
            log=work / f"simulation_{label.replace(' ', '_')}.log")
        lines = trace.read_text().split() if trace.exists() else []
        if len(lines) != cycles or any(len(line) != width for line in lines):
            raise Fail(f"simulation {label}: trace has {len(lines)} of {cycles} cycles")
        traces[label] = ["".join(line[width - 1 - chain] for line in lines) for chain in range(width)]
    if not four_state:
        shutil.rmtree(work / "obj", ignore_errors=True)
    return traces, compiled, time.time() - start


def shift_of(observed, pattern, cycles):
    flipped = "".join("1" if bit == "0" else "0" for bit in pattern)
    for shift in range(cycles - MARGIN):
        for parity, expected in ((0, pattern), (1, flipped)):
            if observed[shift:] == expected[:cycles - shift]:
                return shift, parity
    return None


# mutation for the failing demonstration

def mutate(netlist, chain, how, work):
    text = Path(netlist).read_text()
    flops = chain.flops
    if len(flops) < 3:
        raise Fail(f"--break: chain {chain.index} has {len(flops)} flops")

    def header(name):
        escaped = re.escape("\\" + name) + r"\s" if not SIMPLE.match(name) else re.escape(name) + r"\b"
        match = re.search(r"^(\s*\S+\s+)(" + escaped + r")(\s*\()", text, re.M)
        if not match:
            raise Fail(f"--break: instance {name} not found")
        return match

    if how in ("cut", "enable"):
        target = flops[len(flops) // 2]
        start = header(target).start()
        end = text.index(";", start)
        pin, value = ("SI", "") if how == "cut" else ("SE", "1'b0")
        statement = re.sub(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({value})", text[start:end])
        text = text[:start] + statement + text[end:]
        note = (f"{pin} of {target} (flop {len(flops) // 2} of chain {chain.index}) "
                f"{'left open' if how == 'cut' else 'tied low'}")
    else:
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        spans = sorted([(header(first).span(2), second), (header(second).span(2), first)], reverse=True)
        for (start, end), name in spans:
            text = text[:start] + ("\\" + name + " " if not SIMPLE.match(name) else name) + text[end:]
        note = f"{first} and {second} of chain {chain.index} exchanged"
    copy = work / f"{Path(netlist).stem}_{how}.v"
    copy.write_text(text)
    return copy, note


# main

def check(args):
    netlist = Path(args.netlist)
    if not netlist.exists():
        raise Fail(f"missing netlist {netlist}")
    level_dir = netlist.parent
    work = Path(args.work) if args.work else level_dir / f"scan_shift_{netlist.stem}"
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    black_box_libs = [LIBS / f"{sram}.lib" for sram in SRAMS] + [Path(lib) for lib in args.black_box_lib]

    start = time.time()
    cells, boxes = build_models(work, black_box_libs, args.timeout)
    library = dict(cells)
    library.update(boxes)
    outputs = pin_outputs(cells, boxes)

    def load(path):
        design = read_netlist(path)
        expand_pins(design, library)
        missing = sorted({inst.cell for inst in design.instances if inst.cell not in library
                          and not CLOCK_GATE.match(inst.cell) and inst.pins})
        if missing:
            raise Fail(f"no model for cells {', '.join(missing)}")
        design.connect(lambda inst: outputs.get(inst.cell, {"GCLK"} if CLOCK_GATE.match(inst.cell)
                                                else set()))
        return design

    design = load(netlist)
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        raise Fail(f"{design.name} has no scan_in or scan_out port")
    chains, flop_count, loose, plain = trace_chains(design)

    if args.broken:
        target = args.break_chain
        if target is None:
            target = min(index for index, chain in chains.items() if len(chain.flops) >= 3)
        netlist, note = mutate(netlist, chains[target], args.broken, work)
        print(f"break: {note}, in {netlist}")
        design = load(netlist)
        chains, flop_count, loose, plain = trace_chains(design)
    traced = time.time() - start

    stitch_log = Path(args.stitch_log) if args.stitch_log else level_dir / "logs/6_stitch.log"
    if not stitch_log.exists():
        raise Fail(f"missing stitch log {stitch_log}")
    stitched = {}
    for line in stitch_log.read_text().splitlines():
        match = STITCH_LINE.match(line)
        if match:
            stitched[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not stitched:
        raise Fail(f"{stitch_log}: no chain lines")

    database = Path(args.stitch_db) if args.stitch_db else level_dir / "6_stitch.odb"
    if not database.exists():
        raise Fail(f"missing stitched database {database}")
    reference_file = work / "stitch_chains.json"
    reference_file.unlink(missing_ok=True)
    run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
         "--database-chains", str(database), str(reference_file)], args.timeout, "openroad",
        log=work / "database.log")
    reference = json.loads(reference_file.read_text())
    reference_count = reference["flops"]
    reference = {int(index): chain for index, chain in reference["chains"].items()}

    sdc = Path(args.sdc) if args.sdc else ROOT / f"constraints/{design.name}_shift.sdc"
    if not sdc.exists():
        raise Fail(f"missing shift constraints {sdc}")
    clocks, holds = shift_mode(sdc)
    for port in list(clocks) + list(holds) + ["scan_en"]:
        if port not in design.ports:
            raise Fail(f"{sdc}: port {port} not in {design.name}")
    holds = {**{port: value for port, value in HOLDS.items() if port in design.ports}, **holds}

    longest = max(len(chain.flops) for chain in chains.values())
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.pattern_seed)
    width = len(design.ports["scan_in"][1])
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    cells_used = {inst.cell for inst in design.instances}
    used_boxes = {name: ports for name, ports in boxes.items() if name in cells_used}
    physical = {cell for cell in cells_used if cell not in library and not CLOCK_GATE.match(cell)}
    traces, compiled, simulated = simulate(design, netlist, work, used_boxes, physical, clocks, holds,
                                           patterns, cycles, args)

    failed = False
    print(f"{design.name}: {netlist}, {len(design.instances)} cells, {flop_count} scan flops, "
          f"{len(chains)} chains, clocks {' '.join(clocks)}, {cycles} shift cycles, "
          f"{args.simulator} {', '.join(traces)}")
    for index in sorted(chains):
        chain = chains[index]
        problems = []
        if chain.error:
            problems.append(chain.error)
        expected = stitched.get(index)
        clock = "-"
        if len(chain.clocks) > 1:
            problems.append(f"mixes clocks {sorted(map(str, chain.clocks))}")
        elif chain.clocks:
            clock = str(next(iter(chain.clocks)))
        if expected:
            stitch_text = str(expected[1])
            if len(chain.flops) != expected[1]:
                problems.append(f"{len(chain.flops)} flops where the stitch reported {expected[1]}")
            if chain.clocks and clock != expected[0]:
                problems.append(f"on {clock} where the stitch used {expected[0]}")
        else:
            stitch_text = "-"
            if not chain.passes or chain.flops:
                problems.append("not reported by the stitch")
        if index not in reference:
            problems.append("missing from the stitched database")
            order = "-"
        elif reference[index]["flops"] != chain.flops:
            old, new = reference[index]["flops"], chain.flops
            first = next((at for at, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            problems.append(f"order differs from the stitched database at flop {first}: "
                            f"{new[first] if first < len(new) else 'end'} where the database has "
                            f"{old[first] if first < len(old) else 'end'}")
            order = "differs"
        else:
            order = "same"
        latency = len(chain.flops)
        pattern = "".join(map(str, patterns[index]))
        expected_bits = pattern if chain.parity == 0 else "".join("1" if b == "0" else "0" for b in pattern)
        for label, observed in traces.items():
            window = observed[index][latency:]
            if any(bit not in "01" for bit in window):
                problems.append(f"{label}: unknown value on scan_out[{index}] after {latency} cycles")
            elif window != expected_bits[:cycles - latency]:
                measured = shift_of(observed[index], pattern, cycles)
                seen = (f"shifts by {measured[0]} cycles, {'inverting' if measured[1] else 'non-inverting'}"
                        if measured else "does not show the pattern")
                problems.append(f"{label}: scan_out[{index}] {seen}")
        passes = "".join(f" through {name} chain {port}" for name, port in chain.passes)
        status = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"chain {index:2d}  {clock:10s} {len(chain.flops):5d} flops{passes}  stitch {stitch_text:>5s}  "
              f"order {order:7s} shift {latency} cycles {'inverting' if chain.parity else 'non-inverting'}  "
              f"{status}")
        for problem in problems:
            print(f"    {problem}")
    for index in sorted(set(stitched) - set(chains)):
        print(f"chain {index:2d}  in the stitch log but has no scan_in port  FAIL")
        failed = True
    if flop_count != reference_count:
        print(f"{flop_count} scan flops where the stitched database has {reference_count}  FAIL")
        failed = True
    if loose:
        print(f"{len(loose)} scan flops on no chain, {loose[0]} first  FAIL")
        failed = True
    if plain:
        print(f"{len(plain)} flops without scan, {plain[0]} first  FAIL")
        failed = True
    print(f"time: trace {traced:.0f} s, {args.simulator} build {compiled:.0f} s, "
          f"simulation {simulated:.0f} s")
    return not failed


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--database-chains":
        database_chains(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", help="default: LEVEL_DIR/logs/6_stitch.log")
    parser.add_argument("--stitch-db", help="default: LEVEL_DIR/6_stitch.odb")
    parser.add_argument("--sdc", help="default: constraints/LEVEL_shift.sdc")
    parser.add_argument("--black-box-lib", action="append", default=[],
                        help="Liberty of a hardened block that the netlist instantiates")
    parser.add_argument("--work", help="default: LEVEL_DIR/scan_shift_NETLIST")
    parser.add_argument("--break", dest="broken", choices=("cut", "swap", "enable"),
                        help="check a copy with one chain cut, two of its flops exchanged, "
                        "or one flop's scan enable tied low")
    parser.add_argument("--break-chain", type=int, help="default: the first chain with flops")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus is four-state and slower")
    parser.add_argument("--pattern-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.time()
    try:
        passed = check(args)
    except Fail as error:
        print(f"error: {error}")
        passed = False
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        passed = False
    print(f"time: total {time.time() - start:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

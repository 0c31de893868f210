#!/usr/bin/env python3
"""Hold the passing bus of a pucch_top gate netlist to exactly three register stages."""
import argparse
import collections
import glob
import json
import os
import pathlib
import re
import subprocess
import sys

TOP = "pucch_top"
CLOCK = "clk"
STAGES = 3
BUSES = [("pass_in_data", "pass_out_data"), ("pass_in_valid", "pass_out_valid")]
DEPTH_LIMIT = 8
LIBERTY = "platforms/asap7/lib/NLDM"

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
FALLING_FLOP = re.compile(r"^(DFFL|SDFL)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
FLOP_DATA = "D"
FLOP_CLOCK = "CLK"
FLOP_OUTPUTS = ["Q", "QN"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


def liberty_files():
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / LIBERTY
    files = []
    for group in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
        for flavor in ("RVT", "LVT", "SLVT"):
            files += glob.glob(str(folder / f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
    if len(files) != 15:
        stop(f"found {len(files)} of the kit's 15 slow Liberty files in {folder}")
    return sorted(files)


DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);")
INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
KEYWORDS = ("module", "wire", "input", "output", "inout", "assign")


# OpenROAD may give a buffer the name of the net that it drives, which Yosys
# refuses, so such instances are renamed in a copy.
def readable_copy(path, out):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    nets = set()
    renamed = 0
    for number, line in enumerate(lines):
        if line.lstrip().startswith("module "):
            nets = set()
        elif match := DECLARATION.match(line):
            nets.update(NAME.findall(match.group(1)))
        elif (match := INSTANCE.match(line)) and match.group(2) in nets \
                and match.group(1).split()[0] not in KEYWORDS:
            lines[number] = match.group(1) + match.group(2) + "_cell" + line[match.end(2):]
            renamed += 1
    if not renamed:
        return path
    copy = out / f"{pathlib.Path(path).stem}_renamed.v"
    copy.write_text("".join(lines))
    print(f"note: {renamed} instances that share a net's name are renamed with _cell in {copy}")
    return copy


# Yosys reads the netlist, takes the cells' pin directions from Liberty and
# flattens the stations, so that assigns and ports share one bit number. A
# hardened block has no view here, so its pins have no direction.
def read_netlist(path, out):
    out.mkdir(parents=True, exist_ok=True)
    path = readable_copy(path, out)
    graph = out / f"{pathlib.Path(path).stem}.json"
    graph.unlink(missing_ok=True)
    commands = [f"read_liberty -lib {lib}" for lib in liberty_files()]
    commands += [f"read_verilog {path}", f"hierarchy -top {TOP}", "flatten", f"write_json {graph}"]
    try:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"}, timeout=900)
    except subprocess.TimeoutExpired:
        stop(f"yosys took over 900 s to read {path}")
    if result.returncode != 0 or not graph.is_file():
        stop(f"yosys could not read {path}:\n{result.stderr.strip()[-2000:]}")
    return json.loads(graph.read_text())["modules"][TOP]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, module):
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
        self.ports = module["ports"]
        self.port_of = collections.defaultdict(list)
        for name, port in self.ports.items():
            wide = len(port["bits"]) > 1
            for index, bit in enumerate(port["bits"]):
                self.port_of[bit].append((bit_name(name, index if wide else None), port["direction"]))
        self.sinks = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions") or {}
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, int):
                        wanted = self.drivers if directions.get(pin) == "output" else self.sinks
                        wanted[bit].append((name, pin))
        self.clock_cache = {}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if not KIT_CELL.search(cell_type):
            return "block"
        for kind, pattern in (("clock_gate", CLOCK_GATE), ("latch", LATCH), ("flop", FLOP)):
            if pattern.match(cell_type):
                return kind
        return "logic"

    def pins(self, name, direction):
        directions = self.cells[name].get("port_directions") or {}
        return [pin for pin, way in directions.items() if way == direction]

    def bits(self, name, pins):
        return [bit for pin in pins for bit in self.cells[name]["connections"].get(pin, [])]

    # the port behind a clock pin, through buffers and clock gates only
    def clock_source(self, bit):
        if bit not in self.clock_cache:
            self.clock_cache[bit] = self.find_clock_source(bit)
        return self.clock_cache[bit]

    def find_clock_source(self, bit):
        for _ in range(64):
            inputs = [name for name, direction in self.port_of.get(bit, []) if direction == "input"]
            if inputs:
                return inputs[0]
            if len(self.drivers.get(bit, [])) != 1:
                return "no single driver"
            name, _ = self.drivers[bit][0]
            cell_type = self.cells[name]["type"]
            if self.kind(name) == "clock_gate":
                bit = self.bits(name, [FLOP_CLOCK])[0]
            elif CLOCK_BUFFER.match(cell_type) and len(self.pins(name, "input")) == 1:
                bit = self.bits(name, self.pins(name, "input"))[0]
            else:
                return f"{cell_type} {name}"
        return "a chain of over 64 buffers"

    def register_problem(self, name):
        cell_type = self.cells[name]["type"]
        if FALLING_FLOP.match(cell_type):
            return f"falling-edge register {name}"
        source = self.clock_source(self.bits(name, [FLOP_CLOCK])[0])
        if source != CLOCK:
            return f"register {name} clocked from {source}"
        return None

    # every path forward from an input bit, with the registers that it crosses
    def fan_out(self, start):
        reached = collections.defaultdict(set)
        problems = set()
        seen = set()
        stack = [(start, 0)]
        while stack:
            bit, depth = stack.pop()
            if (bit, depth) in seen:
                continue
            seen.add((bit, depth))
            if depth > DEPTH_LIMIT:
                problems.add(f"over {DEPTH_LIMIT} registers, a loop")
                continue
            for name, direction in self.port_of.get(bit, []):
                if direction == "output":
                    reached[name].add(depth)
            for name, pin in self.sinks.get(bit, []):
                kind = self.kind(name)
                if kind in ("block", "latch"):
                    problems.add(f"enters {kind} {name}")
                elif kind == "flop" and pin == FLOP_DATA:
                    if problem := self.register_problem(name):
                        problems.add(problem)
                    stack += [(next_bit, depth + 1) for next_bit in self.bits(name, FLOP_OUTPUTS)]
                elif kind == "logic":
                    stack += [(next_bit, depth) for next_bit in self.bits(name, self.pins(name, "output"))]
        return reached, problems

    # every source of an output bit, back through logic and register data
    # pins; clock and enable pins are not followed
    def fan_in(self, start):
        found = collections.defaultdict(set)
        problems = set()
        seen = set()
        stack = [(start, 0)]
        while stack:
            bit, depth = stack.pop()
            if not isinstance(bit, int):
                problems.add(f"tied to {bit}")
                continue
            if (bit, depth) in seen:
                continue
            seen.add((bit, depth))
            if depth > DEPTH_LIMIT:
                problems.add(f"over {DEPTH_LIMIT} registers, a loop")
                continue
            inputs = [name for name, direction in self.port_of.get(bit, []) if direction == "input"]
            if inputs:
                found[inputs[0]].add(depth)
                continue
            if len(self.drivers.get(bit, [])) != 1:
                problems.add(f"{len(self.drivers.get(bit, []))} drivers")
                continue
            name, _ = self.drivers[bit][0]
            kind = self.kind(name)
            if kind in ("block", "latch", "clock_gate"):
                problems.add(f"driven by {kind} {name}")
            elif kind == "flop":
                if problem := self.register_problem(name):
                    problems.add(problem)
                stack += [(next_bit, depth + 1) for next_bit in self.bits(name, [FLOP_DATA])]
            elif not self.pins(name, "input"):
                problems.add(f"tied by {self.cells[name]['type']}")
            else:
                stack += [(next_bit, depth) for next_bit in self.bits(name, self.pins(name, "input"))]
        return found, problems


def check_bus(netlist, source, target):
    if source not in netlist.ports or target not in netlist.ports:
        fail(f"{source} or {target} is not a port of {TOP}")
        return
    width = len(netlist.ports[source]["bits"])
    if len(netlist.ports[target]["bits"]) != width:
        fail(f"{source} and {target} differ in width")
        return
    faults = collections.defaultdict(set)
    examples = {}
    others = set()
    good = 0
    for index in range(width):
        source_bit = bit_name(source, index if width > 1 else None)
        target_bit = bit_name(target, index if width > 1 else None)
        bad = set()

        def fault(kind, where):
            faults[kind].add(index)
            examples.setdefault(kind, where)
            bad.add(kind)

        reached, problems = netlist.fan_out(netlist.ports[source]["bits"][index])
        for problem in problems:
            fault(f"{source}: {problem}", source_bit)
        for output, depths in reached.items():
            if not output.startswith(target):
                others.add(output)
            elif output != target_bit:
                fault(f"{source} reaches another bit of {target}", f"{source_bit} to {output}")
            elif depths != {STAGES}:
                fault(f"paths cross {sorted(depths)} registers", f"{source_bit} to {output}")
        if target_bit not in reached:
            fault(f"{target} bit not reached from its own input bit", target_bit)

        found, problems = netlist.fan_in(netlist.ports[target]["bits"][index])
        for problem in problems:
            fault(f"{target}: {problem}", target_bit)
        if source_bit not in found:
            fault(f"{target} bit not fed by its own input bit", target_bit)
        for input_bit, depths in found.items():
            if input_bit != source_bit:
                fault(f"{target} also depends on another input", f"{input_bit} to {target_bit}")
            elif depths != {STAGES}:
                fault(f"paths cross {sorted(depths)} registers", f"{source_bit} to {target_bit}")

        good += not bad

    status = "PASS" if not faults else "FAIL"
    print(f"{source} -> {target}: {good} of {width} bits through exactly {STAGES} registers: {status}")
    for kind, indices in sorted(faults.items()):
        fail(f"{kind}: {len(indices)} bits, first {examples[kind]}")
    if others:
        print(f"  note: {source} also reaches {len(others)} other output bits, first {sorted(others)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate netlist of pucch_top (synth.v or a placed .v)")
    parser.add_argument("--out", default="build/pass_bus_check")
    args = parser.parse_args()
    if not pathlib.Path(args.netlist).is_file():
        stop(f"no netlist at {args.netlist}")

    netlist = Netlist(read_netlist(args.netlist, pathlib.Path(args.out)))
    for source, target in BUSES:
        check_bus(netlist, source, target)

    print("PASS" if not failures else "FAIL")
    sys.exit(1 if failures else 0)


main()

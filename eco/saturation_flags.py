#!/usr/bin/env python3
"""Overflow flags of the correlator's drain values, proven on a flat engine netlist."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from itertools import combinations, product

import numpy as np

VALUES = 24
WIDTH = 21
CORRELATOR = "u_correlator/"
OVERFLOW_REGISTER = CORRELATOR + "corr_overflow_reg"
READ_BANK = "u_grid_buf/read_bank_reg"
SHIFT_BITS = {0: range(0, 4), 1: range(134, 138)}
SUPPORT_LIMIT = 40
sys.setrecursionlimit(100000)


class ProofError(Exception):
    pass


def fail(message):
    raise ProofError(message)


def data_register(value, bit):
    return f"{CORRELATOR}transformed[{(VALUES - 1 - value) * WIDTH + bit}]_reg"


def drain_register(value, bit):
    pair, part = divmod(value, 2)
    return f"{CORRELATOR}drain_word[{20 * pair + 10 * (1 - part) + bit}]_reg"


def shift_registers():
    return [f"u_grid_buf/bank_desc[{index}]_reg" for bank in (0, 1) for index in SHIFT_BITS[bank]]


# cell functions and output pins from the kit's slow libraries
def read_libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
             if re.search(r"_(RVT|LVT|SLVT)_SS_nldm_.*\.lib(\.gz)?$", name)]
    if not paths:
        fail(f"no slow libraries in {folder}")
    functions, outputs, sequential = {}, defaultdict(set), set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                else:
                    match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                    if match and pin:
                        functions[(cell, pin)] = match.group(1)
    return functions, outputs, sequential


class Netlist:
    def __init__(self, path, functions, outputs, sequential):
        with open(path) as handle:
            text = handle.read()
        start = text.find("module ")
        if start < 0:
            fail(f"no module in {path}")
        body = text[text.index(");", start) + 2:]
        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(int)
        for match in cell_pattern.finditer(body):
            master, name = match.group(1), match.group(2).strip().lstrip("\\")
            if master in ("wire", "input", "output", "inout", "assign"):
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(match.group(3))}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin, master in sequential)
                else:
                    self.loads[net] += 1
        if OVERFLOW_REGISTER not in self.cells:
            fail(f"{OVERFLOW_REGISTER} not in {path}")
        self.support_cache = {}

    # registers and undriven nets that a net depends on, or None past the limit
    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        self.support_cache[net] = None
        driver = self.driver.get(net)
        if driver is None:
            found = frozenset([net])
        elif driver[2]:
            found = frozenset([driver[0]])
        else:
            name, pin, _ = driver
            master, pins = self.cells[name]
            found = set()
            for input_pin, input_net in pins.items():
                if input_pin == pin or input_pin not in self.function_inputs(master, pin):
                    continue
                below = self.support(input_net)
                if below is None:
                    found = None
                    break
                found |= below
                if len(found) > SUPPORT_LIMIT:
                    found = None
                    break
            found = None if found is None else frozenset(found)
        self.support_cache[net] = found
        return found

    def function_inputs(self, master, pin):
        function = self.functions.get((master, pin))
        if function is None:
            fail(f"no function for {master}/{pin}")
        return set(re.findall(r"\b([A-Za-z_]\w*)\b", function))

    def cone(self, net):
        found, stack = set(), [net]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.driver.get(net)
            if driver and not driver[2]:
                name, pin, _ = driver
                stack.extend(n for p, n in self.cells[name][1].items() if p != pin)
        return found

    def evaluate(self, net, inputs, cache):
        if net in cache:
            return cache[net]
        driver = self.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver and is not an input of the proof")
        name, pin, state = driver
        master, pins = self.cells[name]
        if state:
            if name not in inputs:
                fail(f"register {name} is not an input of the proof")
            function = self.functions.get((master, pin), pin)
            result = ~inputs[name] if "!" in function or pin == "QN" else inputs[name]
        else:
            function = self.functions[(master, pin)]
            values = {p: self.evaluate(pins[p], inputs, cache) for p in self.function_inputs(master, pin)}
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            result = eval(expression, {}, {"values": values})
            if not isinstance(result, np.ndarray):
                result = np.full(len(next(iter(inputs.values()))), bool(int(result)))
        cache[net] = result
        return result


# Every state of a value's bits 20:9 and of the shift select, 2**21 cases.
# A value whose flag synthesis merged into a wider gate is matched as the OR
# of two nets of the cone.
def proof_inputs(value):
    names = [data_register(value, bit) for bit in range(9, WIDTH)] + [READ_BANK] + shift_registers()
    index = np.arange(1 << len(names), dtype=np.uint32)
    return {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(names)}


def reference_flag(value, inputs, order):
    data = {bit: inputs[data_register(value, bit)] for bit in range(9, WIDTH)}
    selected = inputs[READ_BANK] if order == 0 else ~inputs[READ_BANK]
    shift = np.zeros_like(selected, dtype=np.uint32)
    for position, (low, high) in enumerate(zip(SHIFT_BITS[0], SHIFT_BITS[1])):
        bit = np.where(selected, inputs[f"u_grid_buf/bank_desc[{low}]_reg"],
                       inputs[f"u_grid_buf/bank_desc[{high}]_reg"])
        shift |= bit.astype(np.uint32) << position
    flag = np.zeros_like(selected)
    for position in range(11):
        flag |= (data[9 + position] ^ data[20]) & (position >= shift)
    return flag


def derive(netlist):
    control = set([READ_BANK] + shift_registers())
    overflow_cone = netlist.cone(netlist.cells[OVERFLOW_REGISTER][1]["D"])
    data_value = {data_register(value, bit): value for value in range(VALUES) for bit in range(9, WIDTH)}
    for name in list(data_value) + sorted(control):
        if name not in netlist.cells:
            fail(f"register {name} not in the netlist")

    # nets of the cone that depend on one value alone
    partial = defaultdict(list)
    for net in overflow_cone:
        support = netlist.support(net)
        if not support:
            continue
        values = {data_value[source] for source in support if source in data_value}
        if len(values) == 1 and {source for source in support if source not in data_value} <= control:
            partial[values.pop()].append(net)

    table, orders = {}, set()
    for value in range(VALUES):
        inputs = proof_inputs(value)
        cache = {}
        candidates = sorted(partial[value])
        functions = {net: netlist.evaluate(net, inputs, cache) for net in candidates}
        references = {order: reference_flag(value, inputs, order) for order in (0, 1)}
        found = []
        for order, reference in references.items():
            for net in candidates:
                if np.array_equal(functions[net], reference):
                    found.append((order, [(net, "high")]))
                elif np.array_equal(functions[net], ~reference):
                    found.append((order, [(net, "low")]))
        if not found:
            for order, reference in references.items():
                for first, second in combinations(candidates, 2):
                    for levels in product(("high", "low"), repeat=2):
                        terms = [functions[first] if levels[0] == "high" else ~functions[first],
                                 functions[second] if levels[1] == "high" else ~functions[second]]
                        if np.array_equal(terms[0] | terms[1], reference):
                            found.append((order, [(first, levels[0]), (second, levels[1])]))
        if not found:
            fail(f"no flag for value {value} among {len(candidates)} nets of the overflow cone")
        if len(found) > 1:
            fail(f"value {value} has {len(found)} flags: {found}")
        order, rows = found[0]
        orders.add(order)
        table[value] = rows
    if len(orders) != 1:
        fail("the values disagree on the bank order of the shift select")
    return table, orders.pop()


def check_registers(netlist):
    for value in range(VALUES):
        sign = data_register(value, WIDTH - 1)
        if "QN" not in netlist.cells[sign][1]:
            fail(f"sign register {sign} has no QN")
        own = {data_register(value, bit) for bit in range(WIDTH)}
        every = {data_register(other, bit) for other in range(VALUES) for bit in range(WIDTH)}
        for bit in range(10):
            name = drain_register(value, bit)
            if name not in netlist.cells:
                fail(f"drain register {name} not in the netlist")
            support = netlist.support(netlist.cells[name][1]["D"])
            if support is None or not support & own or support & (every - own):
                fail(f"D of {name} does not depend on value {value} alone")


def read_table(path):
    table = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or fields[2] not in ("high", "low"):
                fail(f"{path}:{number}: expected 'value net high|low', got '{line}'")
            table[int(fields[0])].append((fields[1], fields[2]))
    return dict(table)


def write_table(path, table):
    with open(path, "w") as handle:
        handle.write("# overflow flag of each drain value and its level on overflow; a value with\n"
                     "# two rows overflows when either net is at its level\n")
        for value in range(VALUES):
            for net, level in table[value]:
                handle.write(f"{value} {net} {level}\n")


def prove_table(netlist, table, order):
    errors = []
    for value in range(VALUES):
        rows = table.get(value)
        if not rows:
            errors.append(f"value {value} has no row")
            continue
        missing = [net for net, _ in rows if net not in netlist.driver]
        if missing:
            errors.append(f"value {value}: no driver for {' '.join(missing)}")
            continue
        inputs = proof_inputs(value)
        cache = {}
        flag = np.zeros(1 << len(inputs), dtype=bool)
        try:
            for net, level in rows:
                term = netlist.evaluate(net, inputs, cache)
                flag |= term if level == "high" else ~term
        except ProofError as error:
            errors.append(f"value {value}: {error}")
            continue
        if not np.array_equal(flag, reference_flag(value, inputs, order)):
            errors.append(f"value {value}: {' | '.join(f'{net} {level}' for net, level in rows)} is not its overflow")
    extra = sorted(set(table) - set(range(VALUES)))
    if extra:
        errors.append(f"rows for unknown values {extra}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat engine netlist (final.v)")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="TABLE")
    group.add_argument("--check", metavar="TABLE")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, *read_libraries())
    check_registers(netlist)
    derived, order = derive(netlist)
    print(f"saturation flags: {VALUES} values proven over 2**21 states, bank order {order}, "
          f"{sum(len(rows) > 1 for rows in derived.values())} merged")

    if args.write:
        write_table(args.write, derived)
        print(f"saturation flags: written to {args.write}")
        return

    table = read_table(args.check)
    errors = prove_table(netlist, table, order)
    for value in range(VALUES):
        if sorted(table.get(value, [])) != sorted(derived[value]):
            errors.append(f"value {value}: table {table.get(value)} differs from the netlist's {derived[value]}")
    for error in errors:
        print(f"saturation flags: {error}", file=sys.stderr)
    if errors:
        fail(f"{args.check} FAILED with {len(errors)} differences")
    print(f"saturation flags: {args.check} matches {args.netlist}")


if __name__ == "__main__":
    try:
        main()
    except ProofError as error:
        sys.exit(f"saturation flags: {error}")

#!/usr/bin/env python3
"""Registers changed by the patched RTL and their fan-in cones.

Both synthesized netlists are simulated on the same random values at
every register output, input port and macro output, matched by name,
and each register's inputs are compared bit for bit. A register whose
inputs differ, or that only the new netlist has, is changed, and its
fan-in cone in the new netlist, down to those leaves, is written out
for the layout script to copy. The comparison only finds the candidates:
the equivalence checks of the sign-off run prove the result.
"""

import argparse
import os
import glob
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
BLOCK = 256
BLOOM_BITS = 4096

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeram")
CLOCK_PINS = {"CLK", "clk"}


# ================================================================
# Cell functions
# ================================================================

def read_functions(platform):
    """Output pins and Python expressions of every combinational cell."""
    functions = defaultdict(dict)
    paths = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")
    if not paths:
        sys.exit(f"cone: no SS libraries under {platform}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin, direction = found.group(1), None
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    direction = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin and direction == "output":
                    text = found.group(1)
                    if not re.fullmatch(r"[\w\s()!*+]*", text):
                        sys.exit(f"cone: function of {cell}/{pin} not read: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "MASK"
                    functions[cell][pin] = expression
    return functions


# ================================================================
# Netlist
# ================================================================

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_connection(text):
    """Nets of one pin connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the port directions."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if "assign" in re.findall(r"^\s*(assign)\b", text, re.M):
        sys.exit(f"cone: {path} has assignments, which are not read")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            nets = split_connection(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[clean(name)] = (master, pins)
    if not instances:
        sys.exit(f"cone: no instances in {path}")
    return instances, ports


GENERATED = re.compile(r"^_\d+_$")


class Design:
    """One netlist, simulated on random leaf values."""

    def __init__(self, path, functions, kept=()):
        self.instances, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.leaf = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.match(master) or MACRO.match(master):
                if SEQUENTIAL.match(master):
                    self.registers[name] = (master, pins)
                for pin, net in pins.items():
                    if self.output_pin(master, pin):
                        self.leaf[net] = f"pin {name} {pin}"
                        self.driver[net] = (name, pin)
                continue
            if master not in functions:
                sys.exit(f"cone: no function for {master} ({name})")
            for pin, net in pins.items():
                if pin in functions[master]:
                    self.driver[net] = (name, pin)
                    if name in kept:
                        self.leaf[net] = f"pin {name} {pin}"
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaf[port] = f"port {port}"

    def output_pin(self, master, pin):
        if MACRO.match(master):
            return pin.startswith("rd_out")
        return pin in ("Q", "QN", "GCLK")

    def simulate(self):
        """Half the patterns are uniform; in the other half each leaf is
        1 with a probability of 1/8, 1/2 or 7/8, drawn for every block, so
        that wide decodes are reached too."""
        self.values = {}
        self.blooms = {}
        for net, key in self.leaf.items():
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
            draw = random.Random(seed)
            value = draw.getrandbits(WIDTH // 2)
            for block in range(WIDTH // 2 // BLOCK):
                bits = draw.getrandbits(BLOCK)
                bias = draw.choice((0, 1, 2))
                if bias == 0:
                    bits &= draw.getrandbits(BLOCK) & draw.getrandbits(BLOCK)
                elif bias == 2:
                    bits |= draw.getrandbits(BLOCK) | draw.getrandbits(BLOCK)
                value |= bits << (WIDTH // 2 + block * BLOCK)
            self.values[net] = value
            bloom = 0
            for _ in range(4):
                bloom |= 1 << draw.randrange(BLOOM_BITS)
            self.blooms[net] = bloom
        for constant, value in (("1'b0", 0), ("1'b1", MASK)):
            self.values[constant] = value
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        """Value of a net, evaluating its cone without recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                sys.exit(f"cone: net {top} has no driver")
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            inputs = [pins[input_pin] for input_pin in pins if input_pin not in self.functions[master]]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in pins.items()
                     if input_pin not in self.functions[master]}
            bloom = 0
            for input_pin, input_net in pins.items():
                if input_pin not in self.functions[master]:
                    bloom |= self.blooms.get(input_net, 0)
            for output_pin, expression in self.functions[master].items():
                if output_pin in pins:
                    self.values[pins[output_pin]] = eval(expression, {"MASK": MASK}, scope) & MASK
                    self.blooms[pins[output_pin]] = bloom
            stack.pop()
        return self.values[net]

    def register_inputs(self, name):
        """Values and leaf sets (as Bloom filters) of a register's inputs."""
        master, pins = self.registers[name]
        return {pin: (self.values[net], self.blooms.get(net, 0)) for pin, net in pins.items()
                if not self.output_pin(master, pin) and pin not in CLOCK_PINS}

    def clock_source(self, name):
        """Leaf that clocks a register, through buffers and inverters."""
        master, pins = self.registers[name]
        net = pins.get("CLK")
        while net in self.driver and net not in self.leaf:
            driver, _ = self.driver[net]
            driver_master, driver_pins = self.instances[driver]
            inputs = [input_net for pin, input_net in driver_pins.items() if pin not in self.functions[driver_master]]
            if len(inputs) != 1:
                return f"gate {driver}"
            net = inputs[0]
        return self.leaf.get(net, net)

    def cone(self, nets):
        """Combinational cells behind the nets, in an order that has each
        cell's drivers first."""
        order, seen = [], set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if net in self.leaf or net.startswith("1'b") or net not in self.driver:
                continue
            name, _ = self.driver[net]
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.functions[master]:
                    stack.append((input_net, False))
        return order


# ================================================================
# Proof of registers whose cones read other leaves
# ================================================================

def smt_term(expression, scope):
    """SMT-LIB term of a cell function over the terms of its input pins."""
    tokens = re.findall(r"\w+|[~&|()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() == "|":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def parse_and():
        terms = [parse_not()]
        while peek() == "&":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def parse_not():
        token = take()
        if token == "~":
            return f"(not {parse_not()})"
        if token == "(":
            term = parse_or()
            if take() != ")":
                sys.exit(f"cone: unbalanced function {expression}")
            return term
        if token == "MASK" or token == "1":
            return "true"
        if token == "0":
            return "false"
        return scope[token]

    term = parse_or()
    if peek() is not None:
        sys.exit(f"cone: function not read: {expression}")
    return term


def smt_cone(design, net, tag, lines, defined):
    """Defines the cone of one net; returns the net's term."""
    for name in design.cone([net]):
        master, pins = design.instances[name]
        scope = {}
        for pin, input_net in pins.items():
            if pin in design.functions[master]:
                continue
            if input_net in ("1'b0", "1'b1"):
                scope[pin] = "true" if input_net == "1'b1" else "false"
            elif input_net in design.leaf:
                scope[pin] = leaf_symbol(design.leaf[input_net], lines, defined)
            else:
                scope[pin] = f"{tag}_{input_net}"
        for pin, expression in design.functions[master].items():
            if pin in pins and f"{tag}_{pins[pin]}" not in defined:
                defined.add(f"{tag}_{pins[pin]}")
                lines.append(f"(define-fun {tag}_{pins[pin]} () Bool {smt_term(expression, scope)})")
    if net in design.leaf:
        return leaf_symbol(design.leaf[net], lines, defined)
    return f"{tag}_{net}"


def leaf_symbol(key, lines, defined):
    symbol = "|" + key.replace("|", "_") + "|"
    if symbol not in defined:
        defined.add(symbol)
        lines.append(f"(declare-const {symbol} Bool)")
    return symbol


def proved_equal(old, new, name, folder):
    """True when the solver shows every data input of the register equal."""
    lines, defined = [], set()
    differences = []
    for pin, net in sorted(new.registers[name][1].items()):
        if new.output_pin(new.registers[name][0], pin) or pin in CLOCK_PINS:
            continue
        old_term = smt_cone(old, old.registers[name][1][pin], "old", lines, defined)
        new_term = smt_cone(new, net, "new", lines, defined)
        differences.append(f"(not (= {old_term} {new_term}))")
    lines.append(f"(assert (or {' '.join(differences)} false))")
    lines.append("(check-sat)")
    stem = re.sub(r"[^\w]+", "_", name)
    path = f"{folder}/{stem}.smt2"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-T:60", path], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        print(f"cone: no answer for {name} ({answer or result.stderr.strip()}); taken as changed")
    return answer == "unsat"


# ================================================================
# Comparison and cone
# ================================================================

def family(master):
    """Cell function without drive strength and threshold flavour."""
    return re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="synthesized netlist of the frozen RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("output", help="cone description for the layout script")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--proofs", required=True, help="folder for the solver's inputs")
    args = parser.parse_args()
    os.makedirs(args.proofs, exist_ok=True)

    # Cells that the RTL instantiates keep their names in both netlists
    # and in the layout, so their outputs are leaves too.
    functions = read_functions(args.platform)
    old = Design(args.old, functions)
    new = Design(args.new, functions)
    kept = {name for name, (master, _) in new.instances.items()
            if not GENERATED.match(name) and name in old.instances and name not in new.registers
            and family(old.instances[name][0]) == family(master) and master in functions}
    old = Design(args.old, functions, kept)
    new = Design(args.new, functions, kept)
    old.simulate()
    new.simulate()

    # A register whose inputs differ in value is changed. One that only
    # reads other leaves is changed unless the solver proves its inputs
    # equal.
    changed, added, proved = [], [], []
    for name in sorted(new.registers):
        if name not in old.registers:
            added.append(name)
            continue
        old_inputs = old.register_inputs(name)
        new_inputs = new.register_inputs(name)
        if family(old.registers[name][0]) != family(new.registers[name][0]):
            changed.append(name)
        elif old.clock_source(name) != new.clock_source(name):
            changed.append(name)
        elif any(old_inputs[pin][0] != new_inputs[pin][0] for pin in new_inputs):
            changed.append(name)
        elif old_inputs != new_inputs:
            if proved_equal(old, new, name, args.proofs):
                proved.append(name)
            else:
                changed.append(name)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"cone: registers of the frozen netlist missing from the new one: {removed[:10]}")
    if not changed and not added:
        sys.exit("cone: no register changed")

    roots = changed + added
    nets = []
    for name in roots:
        master, pins = new.registers[name]
        nets.extend(net for pin, net in pins.items() if not new.output_pin(master, pin) and pin not in CLOCK_PINS)
    cells = [name for name in new.cone(nets) if family(new.instances[name][0]) != "BUF"]

    # Net references: leaves by register pin, port or macro pin; the
    # cone's own nets by number.
    internal = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        if net in new.leaf:
            return new.leaf[net]
        if net in new.driver and family(new.instances[new.driver[net][0]][0]) == "BUF":
            return reference(new.instances[new.driver[net][0]][1]["A"])
        if net not in internal:
            internal[net] = len(internal)
        return f"net {internal[net]}"

    lines = [f"# cone of {len(roots)} registers, {len(cells)} cells; written by eco/cone.py"]
    for name in cells:
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {name} {master} {{{connections}}}")
    for name in roots:
        master, pins = new.registers[name]
        kind = "added" if name in added else "changed"
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                               if not new.output_pin(master, pin) and pin not in CLOCK_PINS)
        lines.append(f"register {{{name}}} {master} {kind} {{{connections}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    usage = defaultdict(int)
    for name in cells:
        usage[new.instances[name][0]] += 1
    report = [f"registers compared      {len(old.registers)}",
              f"registers proved equal  {len(proved)} (other leaves, same function)",
              f"registers changed       {len(changed)}",
              f"registers added         {len(added)}",
              f"cone cells              {len(cells)}",
              ""]
    report += [f"changed  {name}" for name in changed]
    report += [f"proved   {name}" for name in proved]
    report += [f"added    {name}" for name in added]
    report += [""] + [f"cell {count:4d}  {master}" for master, count in sorted(usage.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6 + len(changed) + len(added)]))


if __name__ == "__main__":
    main()

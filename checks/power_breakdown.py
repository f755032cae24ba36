#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Power breakdown tables of a signed-off layout
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import itertools
import json
import os
import re
import sys
import tomllib

UNIT_GATES = ("u_load_gate", "u_solver_gate", "u_score_gate", "u_rank_gate")
SUB_UNITS = ("u_solver.u_fma",)
CLOCK_PORTS = ("clk", "pclk")
ENABLE_BANDS = ((0.0, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50), (0.50, 1.0000001))
LOW_ENABLE = 0.25
SIGNOFF_TOLERANCE = 1e-4


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing input {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: not a number: {text!r}") from None


# Inputs
def read_report(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures section")
    result = {}
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "internal_power_mw", "switching_power_mw",
                "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path} has no figure {key}")
        result[key] = float(figures[key])
    return result


def read_power_table(path, columns):
    table = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            raise BreakdownError(f"{path}: header {header} is not {list(columns)}")
        for count, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {count}: {len(fields)} fields, {len(header)} expected")
            where = f"{path} line {count}"
            table[fields[0]] = fields[1:]
            for index, column in enumerate(header[1:]):
                if column.endswith("_w"):
                    table[fields[0]][index] = number(fields[index + 1], where)
    if not table:
        raise BreakdownError(f"{path} has no rows")
    return table


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
)


def read_activity(path):
    activity = {}
    loop = []
    with open(need(path)) as handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                where = f"{path} line {count}"
                activity[key] = (number(match.group(2), where), number(match.group(3), where))
            else:
                loop.append((count, line))
    if [line for _, line in loop] != list(ACTIVITY_LOOP):
        first = next(((count, line) for (count, line), expected in zip(loop, ACTIVITY_LOOP + ("",) * len(loop))
                      if line != expected), loop[0] if loop else (0, "<end of file>"))
        raise BreakdownError(f"{path} line {first[0]} not parsed: {first[1][:80]!r}")
    if not activity:
        raise BreakdownError(f"{path} sets no activity")
    return activity


def power_script_libraries(signoff):
    path = need(os.path.join(signoff, "power", "power.tcl"))
    text = open(path).read()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        raise BreakdownError(f"{path}: ::so::here or ::so::libs line not found")
    origin = os.path.dirname(here.group(1))
    paths = re.findall(r'"([^"]+)"', libs.group(1))
    if not paths:
        raise BreakdownError(f"{path}: no Liberty file in ::so::libs")
    return [signoff + lib[len(origin):] if lib.startswith(origin + "/") else lib for lib in paths]


CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_LINE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
FUNCTION_LINE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


def read_functions(paths):
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(need(path), "rt") as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN_LINE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = FUNCTION_LINE.match(line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not functions:
        raise BreakdownError("no cell function found in the Liberty files")
    return functions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(need(path)) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["kind", "instance", "cell", "pin", "direction", "net", "role"]:
                raise BreakdownError(f"{path}: unexpected header {header}")
            for count, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise BreakdownError(f"{path} line {count}: {len(fields)} fields, 7 expected")
                kind, name, cell, pin, direction, net, role = fields
                if kind == "port":
                    self.ports[name] = net
                    if direction == "input" and net:
                        self.driver[net] = ("port", name)
                elif kind == "cell":
                    self.cells[name] = (cell, role)
                elif kind == "pin":
                    self.pins[name].append((pin, direction, net, role))
                    if net and direction == "output":
                        self.driver[net] = (name, pin)
                    elif net and direction == "input":
                        self.loads[net].append((name, pin))
                else:
                    raise BreakdownError(f"{path} line {count}: unknown kind {kind!r}")
        if not self.cells:
            raise BreakdownError(f"{path} lists no cell")

    def cell(self, name):
        return self.cells[name][0]

    def role(self, name):
        return self.cells[name][1]

    def outputs(self, name):
        return [(pin, net) for pin, direction, net, _ in self.pins[name] if direction == "output" and net]

    def inputs(self, name):
        return [(pin, net) for pin, direction, net, _ in self.pins[name] if direction == "input" and net]

    def pin_net(self, name, pin):
        for candidate, _, net, _ in self.pins[name]:
            if candidate == pin:
                return net
        return ""

    def is_register(self, name):
        return any(role == "register_clock" for _, _, _, role in self.pins[name])

    def is_gate(self, name):
        return self.role(name) != "macro" and any(role == "clock" for _, _, _, role in self.pins[name])

    def source(self, net):
        # Back through buffers and inverters, with the count of inversions
        inversions = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "port" or self.role(instance) not in ("buffer", "inverter"):
                return instance, pin, inversions
            inversions += self.role(instance) == "inverter"
            ins = self.inputs(instance)
            if len(ins) != 1:
                return instance, pin, inversions
            net = ins[0][1]
        return None, None, inversions


# Clock network
def trace_clocks(netlist):
    network = {"tree": set(), "gate": set(), "mux": set()}
    sinks, sram_sinks, data_sinks = set(), set(), set()
    queue = []
    for port in CLOCK_PORTS:
        if not netlist.ports.get(port):
            raise BreakdownError(f"clock port {port} has no net in the netlist")
        queue.append(netlist.ports[port])
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads[net]:
            role = next(r for p, _, _, r in netlist.pins[instance] if p == pin)
            if role == "register_clock":
                sinks.add(instance)
                continue
            if netlist.role(instance) == "macro":
                if role == "clock":
                    sram_sinks.add(instance)
                else:
                    data_sinks.add(instance)
                continue
            if role == "clock":
                network["gate"].add(instance)
            elif netlist.role(instance) in ("buffer", "inverter"):
                network["tree"].add(instance)
            elif netlist.is_register(instance):
                data_sinks.add(instance)
                continue
            else:
                network["mux"].add(instance)
            for _, out in netlist.outputs(instance):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return network, sinks, sram_sinks, data_sinks


# Liberty function to sum of products
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01])")


def parse_function(text):
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise BreakdownError(f"function {text!r} not parsed at {position}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", [node, parse_and()])
        return node

    def parse_and():
        factors = [parse_not()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise BreakdownError(f"function {text!r}: unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise BreakdownError(f"function {text!r}: unexpected {token!r}")
        return ("var", token)

    node = parse_or()
    if peek() is not None:
        raise BreakdownError(f"function {text!r}: trailing {peek()!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    results = [evaluate(child, values) for child in node[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return results[0] != results[1]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(child) for child in node[1]))


HOLD_TERMS = {}


def hold_terms(function, positive, own, sign):
    # Prime implicants of the function (or its complement) that hold the
    # literal own=sign. A truth table is used because the kit's functions
    # are written as sums of products, whose complements expand too far.
    key = (function, positive, own, sign)
    if key in HOLD_TERMS:
        return HOLD_TERMS[key]
    node = parse_function(function)
    names = sorted(variables(node))
    if own not in names:
        raise BreakdownError(f"function {function!r} has no input {own}")
    others = [name for name in names if name != own]

    def implicant(cube):
        free = [name for name in names if name not in cube]
        for bits in itertools.product((False, True), repeat=len(free)):
            values = dict(cube)
            values.update(zip(free, bits))
            if evaluate(node, values) != positive:
                return False
        return True

    implicants = set()
    for choice in itertools.product((None, True, False), repeat=len(others)):
        cube = {name: value for name, value in zip(others, choice) if value is not None}
        cube[own] = sign
        if implicant(cube):
            implicants.add(frozenset(cube.items()))
    primes = []
    for cube in implicants:
        smaller = [cube - {literal} for literal in cube]
        if any(part in implicants for part in smaller if (own, sign) in part):
            continue
        if implicant(dict(cube - {(own, sign)})):
            continue
        primes.append(cube)
    HOLD_TERMS[key] = primes
    return primes


# Register naming
REGISTER_NAME = re.compile(r"^(.*?)\$_([A-Z]+)_[A-Za-z0-9]*_?$")


def register_group(name):
    match = REGISTER_NAME.match(name)
    if not match:
        return None, None
    base = re.sub(r"(\[\d+\])+$", "", match.group(1))
    kind = match.group(2)
    if kind in ("DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"):
        return base, "enable"
    if kind in ("DFF", "SDFF", "DFFSR", "ALDFF"):
        return base, "plain"
    return base, "other"


def enable_estimate(netlist, functions, activity, register):
    data_net = netlist.pin_net(register, "D")
    if not data_net:
        return None, "no D pin"
    cell_name, output, inversions = netlist.source(data_net)
    if cell_name is None or cell_name == "port":
        return None, "D not driven by a cell"
    if netlist.is_register(cell_name) or netlist.role(cell_name) == "macro":
        return None, "D driven by a register"
    cell = netlist.cell(cell_name)
    function = functions.get(cell, {}).get(output)
    if function is None:
        return None, f"no Liberty function for {cell}/{output}"
    own = {}
    for pin, net in netlist.inputs(cell_name):
        source, source_pin, flips = netlist.source(net)
        if source == register and source_pin in ("Q", "QN"):
            own[pin] = (source_pin == "Q") == (flips % 2 == 0)
    if not own:
        return None, f"own output not among the inputs of {cell}"
    holding = set()
    for pin, sign in own.items():
        holding.update(hold_terms(function, inversions % 2 == 0, pin, sign))
    if len(holding) != 1:
        return None, f"{len(holding)} hold terms in {cell}"
    duty = 1.0
    for pin, sign in next(iter(holding)):
        if pin in own:
            continue
        key = f"{cell_name}.{pin}"
        if key not in activity:
            raise BreakdownError(f"no activity for {key}")
        duty *= activity[key][1] if sign else 1.0 - activity[key][1]
    return 1.0 - duty, cell


# Unit attribution by connectivity
def unit_of(name):
    if "." not in name:
        return None
    for sub in SUB_UNITS:
        if name.startswith(sub + "."):
            return sub
    return name.split(".", 1)[0]


def attribute_units(netlist, fixed):
    memo = {}

    def forward(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded and name in memo:
                continue
            loads = [load for _, net in netlist.outputs(name) for load, _ in netlist.loads[net]]
            pending = [load for load in loads if load not in fixed and load not in memo]
            if not expanded and pending:
                memo[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            vector = collections.Counter()
            for load in loads:
                if load in fixed:
                    if fixed[load]:
                        vector[fixed[load]] += 1.0
                elif memo.get(load):
                    total = sum(memo[load].values())
                    for unit, weight in memo[load].items():
                        vector[unit] += weight / total
            memo[name] = vector
        return memo[start]

    result = {}
    for name in netlist.cells:
        if name in fixed:
            continue
        vector = forward(name)
        if vector:
            result[name] = (max(sorted(vector), key=vector.get), "fanout")
    for name in netlist.cells:
        if name in fixed or name in result:
            continue
        vector = collections.Counter()
        for _, net in netlist.inputs(name):
            driver = netlist.driver.get(net, ("port", ""))[0]
            unit = fixed.get(driver) or result.get(driver, (None,))[0]
            if unit:
                vector[unit] += 1
        result[name] = (max(sorted(vector), key=vector.get), "fanin") if vector else ("unattributed", "none")
    return result


# Tables
def mw(watts):
    return watts * 1e3


def table(title, header, rows, align=None):
    widths = [len(text) for text in header]
    text_rows = [[str(cell) for cell in row] for row in rows]
    for row in text_rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("-" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{h:{a}{w}}" for h, a, w in zip(header, align, widths)), rule]
    for row in text_rows:
        lines.append("  ".join(f"{c:{a}{w}}" for c, a, w in zip(row, align, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def band_name(low, high):
    return f"{low * 100:.0f}% to {min(high, 1.0) * 100:.0f}%"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--work", required=True, help="folder of power_breakdown.tcl's tables")
    parser.add_argument("--limits", required=True, help="limits file with the assumed SRAM powers")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--json", required=True, help="machine-readable figures to write")
    args = parser.parse_args()

    signoff, work = args.signoff, args.work
    figures = read_report(os.path.join(signoff, "report.json"))
    signed = read_power_table(os.path.join(signoff, "power", "instances.tsv"),
                              ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    functions = read_functions(power_script_libraries(signoff))
    with open(need(args.limits), "rb") as handle:
        try:
            assumed = tomllib.load(handle)["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise BreakdownError(f"{args.limits}: no [power] macro_mw ({error})") from None
    with open(need(os.path.join(work, "done.txt"))) as handle:
        source = handle.read().strip()
    if os.path.realpath(source) != os.path.realpath(signoff):
        raise BreakdownError(f"the tables in {work} are of {source}, not of {signoff}")
    netlist = Netlist(os.path.join(work, "netlist.tsv"))
    columns = ("instance", "internal_w", "switching_w", "leakage_w")
    base = read_power_table(os.path.join(work, "base.tsv"), columns)
    clock_silent = read_power_table(os.path.join(work, "clock_silent.tsv"), columns)
    output_silent = read_power_table(os.path.join(work, "output_silent.tsv"), columns)
    out = {}
    text = []

    # Same load as the sign-off
    worst = 0.0
    for name, row in signed.items():
        total = sum(row[1:4])
        if name not in base:
            if total != 0.0:
                raise BreakdownError(f"{name} has {total} W at sign-off and is missing from base.tsv")
            continue
        worst = max(worst, abs(sum(base[name]) - total))
    missing = [name for name in base if name not in signed]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of base.tsv are not in instances.tsv, such as {missing[0]}")
    total_w = sum(sum(row) for row in base.values())
    signed_w = sum(row[4] for row in signed.values())
    if abs(total_w - signed_w) > SIGNOFF_TOLERANCE * signed_w:
        raise BreakdownError(f"recomputed {mw(total_w):.4f} mW against {mw(signed_w):.4f} mW in instances.tsv")

    # SRAM shares
    srams = [name for name in netlist.cells if netlist.role(name) == "macro"]
    sram_liberty_w = sum(sum(base[name]) for name in srams)
    sram_types = collections.Counter(netlist.cell(name) for name in srams)
    assumed_mw = 0.0
    for cell, count in sram_types.items():
        if cell not in assumed:
            raise BreakdownError(f"{args.limits} gives no assumed power for {cell}")
        assumed_mw += assumed[cell] * count
    sram_share_mw = mw(sram_liberty_w) + assumed_mw
    logic_mw = figures["power_mw"] - sram_share_mw
    breakdown_mw = mw(total_w) + assumed_mw
    difference = breakdown_mw - figures["power_mw"]
    check_macro = sram_share_mw - figures["macro_power_mw"]
    out["total"] = {
        "breakdown_mw": breakdown_mw, "signoff_power_mw": figures["power_mw"],
        "difference_mw": difference, "difference_pct": 100.0 * difference / figures["power_mw"],
        "liberty_total_mw": mw(total_w), "instances_tsv_total_mw": mw(signed_w),
        "worst_instance_difference_w": worst,
        "sram_liberty_mw": mw(sram_liberty_w), "sram_assumed_mw": assumed_mw,
        "sram_share_mw": sram_share_mw, "signoff_macro_power_mw": figures["macro_power_mw"],
        "sram_share_minus_macro_power_mw": check_macro, "logic_mw": logic_mw,
        "sram_instances": dict(sram_types),
    }
    rows = [
        ("breakdown total (Liberty + assumed SRAM)", f"{breakdown_mw:.3f}"),
        ("sign-off power_mw", f"{figures['power_mw']:.3f}"),
        ("difference", f"{difference:+.4f} mW ({100.0 * difference / figures['power_mw']:+.4f}%)"),
        ("Liberty power of all instances", f"{mw(total_w):.3f}"),
        ("instances.tsv total", f"{mw(signed_w):.3f}"),
        ("worst difference of one instance", f"{worst:.3g} W"),
        ("SRAM Liberty power, 20 macros (estimate)", f"{mw(sram_liberty_w):.3f}"),
        ("SRAM assumed power, limits file (estimate)", f"{assumed_mw:.3f}"),
        ("SRAM share (estimate)", f"{sram_share_mw:.3f}"),
        ("sign-off macro_power_mw", f"{figures['macro_power_mw']:.3f}"),
        ("logic power, power_mw less SRAM share", f"{logic_mw:.3f}"),
    ]
    text.append(table("1 Total against the sign-off figure, mW", ("figure", "value"), rows, ["<", ">"]))

    # Clock network and register clock pins
    network, sinks, sram_sinks, data_sinks = trace_clocks(netlist)
    clock_cells = network["tree"] | network["gate"] | network["mux"]
    registers = [name for name in netlist.cells if netlist.is_register(name)]
    split = {}
    negative = []
    for name in registers + srams:
        if name not in clock_silent or name not in output_silent:
            raise BreakdownError(f"{name} is missing from the silent-pin runs")
        clock_pin = output_silent[name][0] - clock_silent[name][0]
        output_arc = base[name][0] - output_silent[name][0]
        if clock_pin < -1e-12 or output_arc < -1e-12:
            negative.append(name)
        split[name] = (clock_pin, output_arc)
    if negative:
        raise BreakdownError(f"{len(negative)} instances with a negative clock-pin or output-arc share, such as {negative[0]}")
    unclocked = [name for name in registers if name not in sinks and not name.startswith("spare_")]
    inferred = sorted(name for name in netlist.cells
                      if netlist.cell(name).startswith("ICG") and unit_of(name) not in UNIT_GATES)
    unit_gates = sorted(name for name in network["gate"] if unit_of(name) in UNIT_GATES)
    stray_gates = sorted(name for name in network["gate"] if unit_of(name) not in UNIT_GATES and name not in inferred)

    classes = collections.OrderedDict()

    def add(label, internal=0.0, switching=0.0, count=0):
        entry = classes.setdefault(label, [0.0, 0.0, 0])
        entry[0] += internal
        entry[1] += switching
        entry[2] += count

    leak_cells = leak_srams = 0.0
    for name in netlist.cells:
        internal, switching, leakage = base[name]
        if netlist.role(name) == "macro":
            leak_srams += leakage
        else:
            leak_cells += leakage
        if name in network["tree"]:
            add("clock tree buffers and inverters", internal, switching, 1)
        elif name in network["gate"] or name in inferred:
            add("unit clock gates" if name in unit_gates else "inferred clock gates", internal, switching, 1)
        elif name in network["mux"]:
            add("clock mux and other clock logic", internal, switching, 1)
        elif name in split and netlist.role(name) == "macro":
            add("SRAM clock pins (estimate)", split[name][0], 0.0, 1)
            add("SRAM other pins and outputs (estimate)", internal - split[name][0], switching, 1)
        elif name in split:
            add("register clock pins", split[name][0], 0.0, 1)
            add("register internal without clock pin", internal - split[name][0], 0.0, 1)
            add("register output switching", 0.0, switching, 0)
        else:
            add("combinational logic", internal, switching, 1)
    for label in ("unit clock gates", "inferred clock gates"):
        add(label)
    add("leakage, standard cells", 0.0, 0.0, 0)
    add("leakage, SRAM macros (estimate)", 0.0, 0.0, 0)
    clock_labels = ("clock tree buffers and inverters", "unit clock gates", "inferred clock gates",
                    "clock mux and other clock logic", "register clock pins", "SRAM clock pins (estimate)")
    order = list(clock_labels) + ["register internal without clock pin", "register output switching",
                                  "combinational logic", "SRAM other pins and outputs (estimate)",
                                  "leakage, standard cells", "leakage, SRAM macros (estimate)"]
    rows, class_out = [], []
    class_sum = 0.0
    for label in order:
        internal, switching, count = classes[label]
        total = internal + switching
        if label.startswith("leakage, standard"):
            total = leak_cells
        elif label.startswith("leakage, SRAM"):
            total = leak_srams
        class_sum += total
        rows.append((label, count or "", f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(total):.3f}",
                     f"{100.0 * mw(total) / logic_mw:.1f}%" if "SRAM" not in label else ""))
        class_out.append({"class": label, "cells": count, "internal_mw": mw(internal),
                          "switching_mw": mw(switching), "total_mw": mw(total)})
        if label == clock_labels[-1]:
            clock_total = sum(r["total_mw"] for r in class_out)
            rows.append(("  clock network subtotal", "", "", "", f"{clock_total:.3f}", ""))
    rows.append(("sum of classes (Liberty)", "", "", "", f"{mw(class_sum):.3f}", ""))
    if abs(class_sum - total_w) > 1e-9:
        raise BreakdownError(f"classes add up to {mw(class_sum)} mW, not {mw(total_w)}")
    out["classes"] = class_out
    clock_pin_only = sum(split[name][0] + split[name][1] for name in registers)
    out["clock_split"] = {
        "register_clock_pins_mw": mw(sum(split[name][0] for name in registers)),
        "register_output_arcs_mw": mw(sum(split[name][1] for name in registers)),
        "silent_clock_pin_difference_mw": mw(clock_pin_only),
        "registers": len(registers), "registers_on_traced_network": len(sinks),
        "registers_not_reached": len(unclocked), "sram_clock_pins_reached": len(sram_sinks),
        "clock_as_data_sinks": sorted(data_sinks),
        "clock_mux_cells": sorted(f"{name} ({netlist.cell(name)})" for name in network["mux"]),
        "unit_gates": unit_gates, "inferred_gates": inferred, "other_gates_on_network": stray_gates,
    }
    note = [
        "Internal and switching columns hold dynamic power; leakage has rows of its own.",
        f"Clock network traced from ports {', '.join(CLOCK_PORTS)} through buffers, inverters, gates and",
        f"other logic to {len(sinks)} register clock pins and {len(sram_sinks)} SRAM clock pins.",
        f"Clock mux and other clock logic: {', '.join(out['clock_split']['clock_mux_cells']) or 'none'}.",
        f"Unit gates: {', '.join(unit_gates) or 'none'}; inferred gates: {len(inferred)}.",
        f"Registers not reached by the trace (spares excepted): {len(unclocked)}; clock into data pins: {len(data_sinks)}.",
        "Clock-pin share: every register and SRAM was computed again with its clock pin's density",
        "at zero (duty kept), and again with its outputs' density at zero. OpenSTA weighs an output's",
        "internal power by its related clock pin's density, so the first run also drops the output arcs.",
        "Clock pin = (silent outputs) - (silent clock); output arcs = (as signed off) - (silent outputs).",
        f"Silent clock pin alone: {mw(clock_pin_only):.3f} mW on registers, of which "
        f"{out['clock_split']['register_output_arcs_mw']:.3f} mW are CLK->QN output arcs.",
        f"Percentages are of the logic power, {logic_mw:.3f} mW.",
    ]
    text.append(table("2 Power by class, mW", ("class", "cells", "internal", "switching", "total", "of logic"), rows))
    text.append("\n".join(note) + "\n")

    # Units
    fixed = {}
    for name in netlist.cells:
        if name in clock_cells:
            fixed[name] = "clock network"
        elif name.startswith("spare_"):
            fixed[name] = "spare cells"
        elif unit_of(name):
            fixed[name] = unit_of(name)
    attributed = attribute_units(netlist, fixed)
    how = collections.Counter(method for _, method in attributed.values())
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name in netlist.cells:
        unit = fixed.get(name) or attributed[name][0]
        entry = units[unit]
        power = sum(base[name])
        if netlist.role(name) == "macro":
            entry[4] += power
        else:
            entry[0] += 1
            entry[2] += power
            if name not in fixed:
                entry[1] += 1
                entry[3] += power
            if name in split:
                entry[5] += split[name][0]
    top = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for unit, entry in units.items():
        key = unit.split(".", 1)[0]
        top[key] = [a + b for a, b in zip(top[key], entry)]
    rows, unit_out = [], []
    for unit in sorted(top, key=lambda key: -top[key][2]):
        entry = top[unit]
        rows.append((unit, entry[0], entry[1], f"{mw(entry[3]):.3f}", f"{mw(entry[5]):.3f}", f"{mw(entry[2]):.3f}",
                     f"{100.0 * mw(entry[2]) / logic_mw:.1f}%", f"{mw(entry[4]):.3f}" if entry[4] else ""))
        unit_out.append({"unit": unit, "cells": entry[0], "attributed_cells": entry[1],
                         "attributed_mw": mw(entry[3]), "register_clock_pin_mw": mw(entry[5]),
                         "logic_mw": mw(entry[2]), "sram_liberty_mw": mw(entry[4])})
        for sub in SUB_UNITS:
            if sub.split(".", 1)[0] == unit and sub in units:
                part = units[sub]
                rows.append((f"  of which {sub}", part[0], part[1], f"{mw(part[3]):.3f}", f"{mw(part[5]):.3f}",
                             f"{mw(part[2]):.3f}", f"{100.0 * mw(part[2]) / logic_mw:.1f}%", ""))
                unit_out.append({"unit": sub, "cells": part[0], "attributed_cells": part[1],
                                 "attributed_mw": mw(part[3]), "register_clock_pin_mw": mw(part[5]),
                                 "logic_mw": mw(part[2]), "sram_liberty_mw": 0.0, "part_of": unit})
    unit_sum = sum(entry[2] + entry[4] for entry in top.values())
    if abs(unit_sum - total_w) > 1e-9:
        raise BreakdownError(f"units add up to {mw(unit_sum)} mW, not {mw(total_w)}")
    rows.append(("sum of units", sum(e[0] for e in top.values()), sum(e[1] for e in top.values()), "", "",
                 f"{mw(sum(e[2] for e in top.values())):.3f}", "", f"{mw(sram_liberty_w):.3f}"))
    out["units"] = unit_out
    text.append(table("3 Power by unit, mW",
                      ("unit", "cells", "attributed", "attributed mW", "reg. clock pins", "logic", "of logic",
                       "SRAM (estimate)"), rows))
    text.append("\n".join([
        "Cells with a hierarchical name belong to its first instance name; the clock network and spare",
        "cells have rows of their own. Every other cell is attributed by connectivity: each of its",
        "loads votes for its unit, a load without a unit passes on its own votes, shared equally, and",
        "the cell goes to the unit with the most votes. A cell whose fanout reaches no unit takes the",
        f"majority of its drivers. Attributed by fanout {how['fanout']}, by fanin {how['fanin']},",
        f"unattributed {how['none']}. Logic includes leakage; register clock pins are part of logic.",
    ]) + "\n")

    # Threshold voltage
    flavours = collections.OrderedDict((key, [0, 0.0, 0.0]) for key in ("R", "L", "SL"))
    for name in netlist.cells:
        cell = netlist.cell(name)
        if netlist.role(name) == "macro":
            key = "SRAM macro"
        else:
            match = re.search(r"_(R|L|SL)$", cell)
            key = match.group(1) if match else "other"
        entry = flavours.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += sum(base[name])
        entry[2] += base[name][2]
    cell_count = sum(e[0] for k, e in flavours.items() if k != "SRAM macro")
    rows, vt_out = [], []
    names = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
    for key, (count, power, leakage) in flavours.items():
        macro = key == "SRAM macro"
        rows.append((names.get(key, key) + (" (estimate)" if macro else ""), count,
                     "" if macro else f"{100.0 * count / cell_count:.1f}%", f"{mw(power):.3f}", f"{mw(leakage):.4f}",
                     "" if macro else f"{100.0 * mw(power) / logic_mw:.1f}%"))
        vt_out.append({"flavour": key, "cells": count, "total_mw": mw(power), "leakage_mw": mw(leakage)})
    out["threshold_voltage"] = vt_out
    text.append(table("4 Power by threshold voltage, mW", ("flavour", "cells", "of cells", "total", "leakage", "of logic"), rows))

    # Hold cells
    hold = collections.OrderedDict()
    for name in netlist.cells:
        cell = netlist.cell(name)
        repair = bool(re.fullmatch(r"hold\d+", name))
        if re.match(r"HB[1-4]", cell):
            key = "HB1 to HB4, hold repair (hold<N>)" if repair else "HB1 to HB4, other names"
        elif repair:
            key = f"hold repair buffers (hold<N>), {re.sub(r'_ASAP7.*', '', cell)}"
        else:
            continue
        entry = hold.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += sum(base[name])
    rows, hold_out = [], []
    for key in sorted(hold):
        count, power = hold[key]
        rows.append((key, count, f"{mw(power):.3f}", f"{100.0 * mw(power) / logic_mw:.2f}%"))
        hold_out.append({"group": key, "cells": count, "total_mw": mw(power)})
    hold_cells = sum(e[0] for e in hold.values())
    hold_mw = mw(sum(e[1] for e in hold.values()))
    rows.append(("all hold cells and buffers", hold_cells, f"{hold_mw:.3f}", f"{100.0 * hold_mw / logic_mw:.2f}%"))
    out["hold_cells"] = {"groups": hold_out, "cells": hold_cells, "total_mw": hold_mw}
    text.append(table("5 Hold cells, mW", ("cells", "count", "total", "of logic"), rows))

    # Register groups
    clock_key = "clk"
    if clock_key not in activity:
        raise BreakdownError("no activity for port clk")
    cycles = activity[clock_key][0] / 2.0
    behind = {}
    for gate in inferred:
        enable = f"{gate}.ENA"
        if enable not in activity:
            raise BreakdownError(f"no activity for {enable}")
        queue = [net for pin, net in netlist.outputs(gate)]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, pin in netlist.loads[net]:
                if netlist.is_register(load):
                    behind[load] = (gate, activity[enable][1])
                elif netlist.role(load) in ("buffer", "inverter"):
                    for _, next_net in netlist.outputs(load):
                        if next_net not in seen:
                            seen.add(next_net)
                            queue.append(next_net)
    groups = collections.OrderedDict()
    reasons = collections.Counter()
    resolved_at = collections.Counter()
    structural = 0
    inconsistent = 0
    kinds = collections.Counter()
    for name in sorted(registers):
        if name.startswith("spare_"):
            kinds["spare"] += 1
            continue
        rtl, kind = register_group(name)
        if rtl is None:
            rtl, kind = name, "other"
        kinds[kind] += 1
        enable = None
        if name in behind:
            gate, enable = behind[name]
            key = (f"{gate} ({rtl})", "gated")
        else:
            key = (rtl, kind)
            if kind == "enable":
                enable, reason = enable_estimate(netlist, functions, activity, name)
                if enable is None:
                    reasons[re.sub(r" (in|at|for|of) \S+$", "", reason)] += 1
                else:
                    structural += 1
                    resolved_at[re.sub(r"x\w+$", "", reason)] += 1
        group = groups.setdefault(key, {"bits": 0, "resolved": [], "power": 0.0, "clock_pin": 0.0,
                                        "output_density": 0.0, "unresolved": 0,
                                        "bits_resolved": []})
        group["bits"] += 1
        group["power"] += sum(base[name])
        group["clock_pin"] += split[name][0]
        output = next((f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        if output is None:
            raise BreakdownError(f"no activity for the output of {name}")
        group["output_density"] += activity[output][0]
        if enable is None and kind in ("enable", "gated"):
            group["unresolved"] += 1
        elif enable is not None:
            group["resolved"].append(enable)
            group["bits_resolved"].append((enable, sum(base[name]), split[name][0]))
            if activity[output][0] / cycles > enable + 0.001:
                inconsistent += 1
    enable_bits = kinds["enable"] + len(behind)
    summary = [
        f"Registers {len(registers)}: with enable {kinds['enable']}, without {kinds['plain']}, "
        f"other {kinds['other']}, spare {kinds['spare']}, behind inferred gates {len(behind)}.",
        f"Enable activity resolved structurally for {structural} of {kinds['enable']} enable registers; "
        f"unresolved {kinds['enable'] - structural}.",
        "Resolved at: " + ", ".join(f"{cell} {count}" for cell, count in resolved_at.most_common()) + ".",
        "Left unresolved: " + "; ".join(f"{reason} {count}" for reason, count in reasons.most_common()) + ".",
        f"Resolved registers whose output toggles more often per cycle than their enable activity: {inconsistent}.",
        "Method: the D pin is traced back through buffers and inverters to the first other cell. Its",
        "function, in the D pin's polarity, is expanded into product terms; the one term holding the",
        "register's own output (QN through an inverter or Q) is the hold term, and the hold duty is the",
        "product of the duties of its other inputs, taken as independent. Enable activity = 1 - hold duty,",
        "as a share of the workload's time. Behind an inferred gate it is the duty of the gate's ENA pin.",
    ]
    out["register_summary"] = {"registers": len(registers), "kinds": dict(kinds), "behind_inferred": len(behind),
                               "resolved": structural, "resolved_at": dict(resolved_at), "inconsistent_with_output": inconsistent,
                               "unresolved_reasons": dict(reasons)}
    band_rows, band_out = [], []
    for low, high in ENABLE_BANDS:
        bits = power = clock_pin = 0.0
        for (rtl, kind), group in groups.items():
            if kind not in ("enable", "gated") or not group["resolved"]:
                continue
            for value, bit_power, bit_clock in group["bits_resolved"]:
                if low <= value < high:
                    bits += 1
                    power += bit_power
                    clock_pin += bit_clock
        band_rows.append((band_name(low, high), int(bits), f"{mw(power):.3f}", f"{mw(clock_pin):.3f}"))
        band_out.append({"band": band_name(low, high), "bits": int(bits), "power_mw": mw(power),
                         "clock_pin_mw": mw(clock_pin)})
    unresolved_bits = sum(g["unresolved"] for (r, k), g in groups.items() if k in ("enable", "gated"))
    band_rows.append(("unresolved", unresolved_bits, "", ""))
    band_out.append({"band": "unresolved", "bits": unresolved_bits})
    out["enable_bands"] = band_out
    text.append(table("6 Register groups by enable activity", ("figure", "value"), [], ["<", ">"]).split("\n")[0] + "\n")
    text.append("\n".join(summary) + "\n")
    text.append(table("6.1 Enable registers by enable activity, bits and mW",
                      ("enable activity", "bits", "power", "clock pins"), band_rows))

    low_rows, low_out = [], []
    unresolved_rows = []
    for (rtl, kind), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        if kind not in ("enable", "gated"):
            continue
        if not group["resolved"]:
            unresolved_rows.append((rtl, group["bits"], f"{mw(group['power']):.4f}", f"{mw(group['clock_pin']):.4f}"))
            continue
        mean = sum(group["resolved"]) / len(group["resolved"])
        if mean < LOW_ENABLE:
            toggles = group["output_density"] / group["bits"] / cycles
            low_rows.append((rtl, group["bits"], len(group["resolved"]), f"{100 * mean:.1f}%",
                             f"{100 * min(group['resolved']):.1f}-{100 * max(group['resolved']):.1f}%",
                             f"{mw(group['power']):.4f}", f"{mw(group['clock_pin']):.4f}", f"{toggles:.4f}"))
            low_out.append({"group": rtl, "kind": kind, "bits": group["bits"], "resolved_bits": len(group["resolved"]),
                            "enable_activity": mean, "power_mw": mw(group["power"]),
                            "clock_pin_mw": mw(group["clock_pin"]), "output_toggles_per_cycle": toggles})
    out["low_enable_groups"] = low_out
    out["unresolved_groups"] = [{"group": r[0], "bits": r[1], "power_mw": float(r[2]), "clock_pin_mw": float(r[3])}
                                for r in unresolved_rows]
    low_bits = sum(g["bits"] for g in low_out)
    low_power = sum(g["power_mw"] for g in low_out)
    low_clock = sum(g["clock_pin_mw"] for g in low_out)
    low_saving = sum(g["clock_pin_mw"] * (1.0 - g["enable_activity"]) for g in low_out)
    out["low_enable_summary"] = {"groups": len(low_out), "bits": low_bits, "power_mw": low_power,
                                 "clock_pin_mw": low_clock, "clock_pin_idle_mw": low_saving}
    text.append(table(f"6.2 Register groups under {LOW_ENABLE:.0%} enable activity, largest first, mW "
                      f"({len(low_out)} groups, {low_bits} bits, {low_power:.3f} mW, clock pins {low_clock:.3f} mW, "
                      f"of it while disabled {low_saving:.3f} mW)",
                      ("group", "bits", "resolved", "enable", "range", "power", "clock pins", "output toggles per cycle"),
                      low_rows))
    text.append(table(f"6.3 Enable register groups left unresolved, largest first, mW ({len(unresolved_rows)} groups)",
                      ("group", "bits", "power", "clock pins"), unresolved_rows))

    plain_rows, plain_out = [], []
    for (rtl, kind), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        if kind != "plain":
            continue
        toggles = group["output_density"] / group["bits"] / cycles
        plain_rows.append((rtl, group["bits"], f"{mw(group['power']):.4f}", f"{mw(group['clock_pin']):.4f}",
                           f"{toggles:.4f}"))
        plain_out.append({"group": rtl, "bits": group["bits"], "power_mw": mw(group["power"]),
                          "clock_pin_mw": mw(group["clock_pin"]), "output_toggles_per_cycle": toggles})
    out["plain_groups"] = plain_out
    text.append(table(f"6.4 Register groups without enable, largest first, mW ({len(plain_out)} groups, "
                      f"{sum(g['bits'] for g in plain_out)} bits, {sum(g['power_mw'] for g in plain_out):.3f} mW)",
                      ("group", "bits", "power", "clock pins", "output toggles per cycle"), plain_rows))

    header = [
        "Power breakdown of the final layout",
        f"sign-off folder: {os.path.abspath(signoff)}",
        "workload, netlist, parasitics and Liberty files as in power/power.tcl of that folder; TT corner",
        "SRAM figures rest on the kit's abstract SRAM views and the assumed SRAM powers: estimates",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(header + text))
    with open(args.json, "w") as handle:
        json.dump(out, handle, indent=1)
    print(f"POWER BREAKDOWN {breakdown_mw:.3f} mW against power_mw {figures['power_mw']:.3f} mW "
          f"({100.0 * difference / figures['power_mw']:+.3f}%), logic {logic_mw:.3f} mW: {args.report}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)

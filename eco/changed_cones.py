#!/usr/bin/env python3
"""Registers whose next-state logic differs between two synthesised netlists, and the edits that copy
their new fan-in cones into the flat netlist of a routed database.

Each netlist is flattened to instance paths as the flow's flatten stage names them. Every input of a
register, clock gate or macro, and every output port, is an endpoint. Its cone runs back to register,
clock-gate and macro outputs, input ports and constants, which are named by instance and pin, so that the
two netlists share names there. Cones are compared by structure first; an endpoint whose structure
differs is then compared by logic with ABC's combinational equivalence check, and counts as changed only
where that check finds a difference.
"""
import argparse
import gzip
import multiprocessing
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)


# liberty: pin directions and functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                width = re.search(r"bus_type\s*:\s*\"?\w*?(\d+)\"?", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            stateful = name.startswith("fake") or bool(
                re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\s*[\(:]", body))
            cells[name] = {"pins": pins, "stateful": stateful}
    return cells


# structural Verilog as Yosys and OpenROAD write it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|#")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse_modules(path):
    items = tokens(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        name = items[index + 1]
        index += 2
        while items[index] != ";":
            index += 1
        index += 1
        module = {"ports": {}, "widths": {}, "cells": [], "assigns": []}
        while items[index] != "endmodule":
            word = items[index]
            if word in ("input", "output", "inout", "wire", "reg"):
                index += 1
                msb = lsb = None
                if items[index] == "[":
                    msb, lsb = int(items[index + 1]), int(items[index + 3])
                    index += 5
                while True:
                    net = items[index]
                    if word != "wire" and word != "reg":
                        module["ports"][net] = word
                    module["widths"][net] = (msb, lsb)
                    index += 1
                    if items[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif word == "assign":
                end = items.index(";", index)
                equal = items.index("=", index)
                module["assigns"].append((items[index + 1:equal], items[equal + 1:end]))
                index = end + 1
            else:
                master, instance = items[index], items[index + 1]
                index += 2
                assert items[index] == "(", (path, master, instance, items[index:index + 5])
                index += 1
                connections = {}
                while items[index] != ")":
                    if items[index] == ",":
                        index += 1
                        continue
                    assert items[index] == ".", (path, instance, items[index:index + 5])
                    pin = items[index + 1]
                    index += 3
                    depth = 1
                    start = index
                    while depth:
                        if items[index] == "(":
                            depth += 1
                        elif items[index] == ")":
                            depth -= 1
                        index += 1
                    connections[pin] = items[start:index - 1]
                index += 2
                module["cells"].append((master, instance, connections))
        modules[name] = module
        index += 1
    return modules


def bits_of(module, expression):
    """The bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            if base == "d":
                value = bin(int(digits))[2:]
            elif base == "h":
                value = "".join("xxxx" if c in "xX" else "zzzz" if c in "zZ" else bin(int(c, 16))[2:].zfill(4) for c in digits)
            else:
                value = digits
            value = value.zfill(width)[-width:]
            bits += ["const:" + c.lower() for c in value]
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1] == "[":
            high = int(expression[index + 2])
            if expression[index + 3] == ":":
                low = int(expression[index + 4])
                index += 6
            else:
                low = high
                index += 4
            step = -1 if high >= low else 1
            bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            continue
        msb, lsb = module["widths"].get(token, (None, None))
        if msb is None:
            bits.append(token)
        else:
            step = -1 if msb >= lsb else 1
            bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        index += 1
    return bits


class Flat:
    """A flattened netlist: leaf cells with their pins on union-found nets."""

    def __init__(self, path, library, top):
        self.modules = parse_modules(path)
        self.library = library
        self.parent = {}
        self.cells = {}
        self.ports = {}
        top_module = self.modules[top]
        for port, direction in top_module["ports"].items():
            for bit in bits_of(top_module, [port]):
                self.ports[bit] = direction
        self.expand(top, "")
        self.alias = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                direction = self.direction(master, pin)
                if direction == "output":
                    self.drivers[root] = (name, pin)
                else:
                    self.loads[root].append((name, pin))

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if master not in self.library:
            raise SystemExit(f"changed cones FAIL: no liberty cell {master}")
        entry = self.library[master]["pins"].get(pin) or self.library[master]["pins"].get(base)
        if entry is None:
            raise SystemExit(f"changed cones FAIL: cell {master} has no pin {pin}")
        return entry[0]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and top ports keep their names as roots
        if second.startswith("const:") or (second in self.ports and not first.startswith("const:")):
            first, second = second, first
        self.parent[second] = first

    def expand(self, module_name, prefix):
        module = self.modules[module_name]

        def net(bit):
            return bit if bit.startswith("const:") else prefix + bit

        for left, right in module["assigns"]:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                self.union(net(a), net(b))
        for master, instance, connections in module["cells"]:
            if master in self.modules:
                child = self.modules[master]
                child_prefix = prefix + instance + "/"
                for pin, expression in connections.items():
                    inner = bits_of(child, [pin])
                    outer = bits_of(module, expression)
                    for a, b in zip(inner, outer):
                        self.union(child_prefix + a, net(b))
                self.expand(master, child_prefix)
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = bits_of(module, expression)
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = net(bit)
                self.cells[prefix + instance] = (master, pins)

    def is_boundary(self, name):
        return self.library[self.cells[name][0]]["stateful"]

    def key(self, name):
        return self.alias.get(name) or register_key(name)


def pair_anonymous(old, new):
    """Registers that synthesis left unnamed (_1868_) take their numbers from a count over the whole run, so
    they are paired in order of number within each module instance."""
    def anonymous(flat):
        groups = defaultdict(list)
        for name in flat.cells:
            match = re.fullmatch(r"(.*/)?_(\d+)_", name)
            if match and flat.is_boundary(name):
                groups[match.group(1) or ""].append((int(match.group(2)), name))
        return {prefix: [name for _, name in sorted(names)] for prefix, names in groups.items()}
    old_groups, new_groups = anonymous(old), anonymous(new)
    for prefix in sorted(set(old_groups) | set(new_groups)):
        old_names, new_names = old_groups.get(prefix, []), new_groups.get(prefix, [])
        if len(old_names) != len(new_names):
            raise SystemExit(f"changed cones FAIL: {len(old_names)} unnamed registers in {prefix or 'the top'} "
                             f"before and {len(new_names)} after")
        for old_name, new_name in zip(old_names, new_names):
            new.alias[new_name] = old_name


def register_key(name):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


CLOCK_PINS = {"CLK", "clk"}


class Cones:
    """Structural ids of every net's fan-in cone, shared between netlists."""

    def __init__(self):
        self.ids = {}

    def identify(self, flat, memo, root):
        if root in memo:
            return memo[root]
        if root.startswith("const:"):
            key = ("const", root)
        elif root in flat.drivers:
            name, pin = flat.drivers[root]
            master, pins = flat.cells[name]
            if flat.is_boundary(name):
                key = ("leaf", flat.key(name), pin)
            else:
                inputs = tuple((p, self.identify(flat, memo, flat.find(n))) for p, n in sorted(pins.items())
                               if flat.direction(master, p) != "output")
                key = ("gate", master, pin, inputs)
        elif root in flat.ports:
            key = ("port", root)
        else:
            key = ("undriven", root)
        memo[root] = self.ids.setdefault(key, len(self.ids))
        return memo[root]


def endpoints(flat):
    points = {}
    for name, (master, pins) in flat.cells.items():
        if not flat.is_boundary(name):
            continue
        for pin, net in pins.items():
            if flat.direction(master, pin) == "input" and pin not in CLOCK_PINS:
                points[(flat.key(name), pin)] = flat.find(net)
    for port, direction in flat.ports.items():
        if direction == "output":
            points[("port", port)] = flat.find(port)
    return points


def cone_cells(flat, root, seen, kept):
    """Combinational cells in a net's fan-in cone, drivers first, stopping at nets in kept."""
    order = []
    stack = [(root, False)]
    while stack:
        net, done = stack.pop()
        driver = flat.drivers.get(net)
        if driver is None or flat.is_boundary(driver[0]) or net in kept:
            continue
        name = driver[0]
        if done:
            order.append(name)
            continue
        if name in seen:
            continue
        seen.add(name)
        stack.append((net, True))
        master, pins = flat.cells[name]
        for pin, pin_net in pins.items():
            if flat.direction(master, pin) != "output":
                stack.append((flat.find(pin_net), False))
    return order


# logic comparison of two cones with ABC, one endpoint at a time
TABLES = {}


def truth_table(library, master, pin, support):
    """The on-set of a cell output as BLIF rows."""
    key = (master, pin, support)
    if key not in TABLES:
        function = library[master]["pins"][pin][1]
        if function is None:
            raise SystemExit(f"changed cones FAIL: {master}/{pin} has no function")
        expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", lambda m: f"v['{m.group(1)}']", function)
        expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        code = compile(expression.strip(), master, "eval")
        rows = []
        for row in range(1 << len(support)):
            v = {p: bool(row >> i & 1) for i, p in enumerate(support)}
            if eval(code):
                rows.append("".join("1" if v[p] else "0" for p in support) + " 1" if support else "1")
        TABLES[key] = rows
    return TABLES[key]


def cone_blif(flat, root, library, model):
    lines = [f".model {model}"]
    inputs = {}
    gates = []

    def leaf_name(net):
        driver = flat.drivers.get(net)
        if net.startswith("const:"):
            return net
        if driver is not None and flat.is_boundary(driver[0]):
            return f"L:{flat.key(driver[0])}/{driver[1]}"
        return f"P:{net}"

    def visit(net, seen):
        driver = flat.drivers.get(net)
        if net in seen:
            return seen[net]
        if driver is None or flat.is_boundary(driver[0]) or net.startswith("const:"):
            name = leaf_name(net)
            if not name.startswith("const:"):
                inputs[name] = True
            seen[net] = name
            return name
        cell, out_pin = driver
        master, pins = flat.cells[cell]
        names = {}
        for pin, pin_net in pins.items():
            if flat.direction(master, pin) != "output":
                names[pin] = visit(flat.find(pin_net), seen)
        output = f"N:{net}"
        seen[net] = output
        gates.append((master, out_pin, names, output))
        return output

    out = visit(root, {})
    safe = {}

    def label(name):
        return safe.setdefault(name, f"s{len(safe)}")

    lines.append(".inputs " + " ".join(sorted(label(n) for n in inputs)) if inputs else ".inputs")
    lines.append(".outputs endpoint")
    for constant in ("const:0", "const:1", "const:x", "const:z"):
        value = "1" if constant == "const:1" else ""
        lines += [f".names {label(constant)}"] + ([value] if value else [])
    for master, out_pin, names, output in gates:
        support = sorted(names)
        lines.append(".names " + " ".join(label(names[p]) for p in support) + " " + label(output))
        lines += truth_table(library, master, out_pin, tuple(support))
    lines.append(f".names {label(out)} endpoint\n1 1")
    lines.append(".end")
    return "\n".join(lines) + "\n", {label(n): n for n in inputs}


def equal_by_logic(old, new, old_root, new_root, library, work):
    old_text, old_inputs = cone_blif(old, old_root, library, "old")
    new_text, new_inputs = cone_blif(new, new_root, library, "new")
    if set(old_inputs.values()) != set(new_inputs.values()):
        # differing supports: align them by giving both every input
        pass
    names = sorted(set(old_inputs.values()) | set(new_inputs.values()))
    rename = {name: f"i{k}" for k, name in enumerate(names)}

    def aligned(text, inputs):
        mapping = {label: rename[name] for label, name in inputs.items()}
        body = []
        for line in text.splitlines():
            if line.startswith(".inputs"):
                body.append(".inputs " + " ".join(rename[n] for n in names))
                continue
            body.append(" ".join(mapping.get(word, "t_" + word if re.fullmatch(r"s\d+", word) else word)
                                 for word in line.split(" ")))
        return "\n".join(body) + "\n"

    (work / "old.blif").write_text(aligned(old_text, old_inputs))
    (work / "new.blif").write_text(aligned(new_text, new_inputs))
    result = subprocess.run(["yosys-abc", "-c", f"cec {work}/old.blif {work}/new.blif"],
                            capture_output=True, text=True, timeout=600)
    if "Networks are equivalent" in result.stdout:
        return True
    if "NOT EQUIVALENT" in result.stdout or "are NOT EQUIVALENT" in result.stdout:
        return False
    raise SystemExit(f"changed cones FAIL: ABC gave no verdict:\n{result.stdout}\n{result.stderr}")


COMPARE = None
WIDTH = 256
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


def signatures(flat, library, roots):
    """Values of nets under random leaf values, which are the same for a leaf name in either netlist."""
    memo = {}

    def leaf(net):
        driver = flat.drivers.get(net)
        if net.startswith("const:"):
            return MASK if net == "const:1" else 0
        if driver is not None and flat.is_boundary(driver[0]):
            name = f"L:{flat.key(driver[0])}/{driver[1]}"
        else:
            name = f"P:{net}"
        return random.Random(name).getrandbits(WIDTH)

    def value(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = flat.drivers.get(net)
            if driver is None or flat.is_boundary(driver[0]) or net.startswith("const:"):
                memo[net] = leaf(net)
                stack.pop()
                continue
            master, pins = flat.cells[driver[0]]
            inputs = {p: flat.find(n) for p, n in pins.items() if flat.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack += missing
                continue
            key = (master, driver[1])
            if key not in FUNCTIONS:
                function = library[master]["pins"][driver[1]][1]
                expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", lambda m: f"v['{m.group(1)}']", function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                FUNCTIONS[key] = compile(f"({expression}) & {MASK}", master, "eval")
            v = {p: memo[n] for p, n in inputs.items()}
            memo[net] = eval(FUNCTIONS[key]) & MASK
            stack.pop()
        return memo[root]

    return {root: value(root) for root in roots}


def compare_one(item):
    number, key = item
    old, new, old_points, new_points, library, work = COMPARE
    folder = work / str(number)
    folder.mkdir()
    return equal_by_logic(old, new, old_points[key], new_points[key], library, folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist, synthesised")
    parser.add_argument("--new", required=True, help="patched sources, synthesised")
    parser.add_argument("--final", required=True, help="the routed database's flat netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="yarkergate_mag")
    parser.add_argument("--edits", required=True, help="Tcl edits for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Flat(args.old, library, args.top)
    new = Flat(args.new, library, args.top)
    pair_anonymous(old, new)
    cones = Cones()
    old_memo, new_memo = {}, {}
    old_points, new_points = endpoints(old), endpoints(new)

    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise SystemExit(f"changed cones FAIL: endpoints gone from the new netlist: {removed[:10]}")
    structural = []
    for key, root in sorted(new_points.items()):
        if key in old_points and cones.identify(old, old_memo, old_points[key]) == cones.identify(new, new_memo, root):
            continue
        structural.append(key)

    work = Path(tempfile.mkdtemp(prefix="changed_cones_"))
    changed, restructured, added = [], [], []
    compared = [key for key in structural if key in old_points]
    added = [key for key in structural if key not in old_points]
    global COMPARE
    COMPARE = (old, new, old_points, new_points, library, work)
    with multiprocessing.Pool(args.jobs) as pool:
        verdicts = pool.map(compare_one, list(enumerate(compared)), chunksize=16)
    for key, equal in zip(compared, verdicts):
        (restructured if equal else changed).append(key)

    new_registers = sorted({new.key(n) for n in new.cells if new.is_boundary(n)}
                           - {old.key(n) for n in old.cells if old.is_boundary(n)})

    # nets of the new cones that an unchanged gate of the database already drives: the old netlist has a
    # gate of the same structure there, and the database still holds that gate with the same function
    final = Flat(args.final, library, args.top)
    old_gates = {}
    for root, number in old_memo.items():
        driver = old.drivers.get(root)
        if driver is not None and not old.is_boundary(driver[0]):
            old_gates.setdefault(number, driver)
    kept = {}
    for root, number in new_memo.items():
        if number not in old_gates:
            continue
        name, pin = old_gates[number]
        if name not in final.cells:
            continue
        old_function = library[old.cells[name][0]]["pins"][pin][1]
        db_master, db_pins = final.cells[name]
        if pin in db_pins and library[db_master]["pins"].get(pin, (None, None))[1] == old_function:
            kept[root] = final.find(db_pins[pin])

    # nets of the new cones whose function an unchanged gate of the database already gives, after
    # restructuring: equal values under random leaves, then proved by ABC
    seen = set()
    candidates = []
    for key in changed + added:
        candidates += [new.find(n) for name in cone_cells(new, new_points[key], seen, kept)
                       for p, n in new.cells[name][1].items() if new.direction(new.cells[name][0], p) == "output"]
    old_roots = [root for root, number in old_memo.items() if number in old_gates]
    old_values = signatures(old, library, old_roots)
    by_value = defaultdict(list)
    for root in old_roots:
        by_value[old_values[root]].append(root)
    new_values = signatures(new, library, candidates)
    proved = 0
    attempts = 0
    for root in candidates:
        if root in kept:
            continue
        for old_root in by_value.get(new_values[root], [])[:3]:
            name, pin = old.drivers[old_root]
            if name not in final.cells:
                continue
            old_function = library[old.cells[name][0]]["pins"][pin][1]
            db_master, db_pins = final.cells[name]
            if pin not in db_pins or library[db_master]["pins"].get(pin, (None, None))[1] != old_function:
                continue
            attempts += 1
            folder = work / f"match{attempts}"
            folder.mkdir()
            if equal_by_logic(old, new, old_root, root, library, folder):
                kept[root] = final.find(db_pins[pin])
                proved += 1
                break

    # the new cones, once each, in the order they are built
    seen = set()
    order = []
    for key in changed + added:
        order += cone_cells(new, new_points[key], seen, kept)

    write_edits(args, library, final, new, new_points, changed + added, new_registers, order, kept)

    with open(args.report, "w") as report:
        report.write(f"endpoints: {len(new_points)} in the new netlist, {len(old_points)} in the old\n")
        report.write(f"structurally different: {len(structural)}\n")
        report.write(f"equal by logic (ABC cec): {len(restructured)}\n")
        report.write(f"changed by logic: {len(changed)}\n")
        report.write(f"new endpoints: {len(added)}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"cone cells to copy: {len(order)}\n")
        report.write(f"nets of the new cones that unchanged gates of the database drive: {len(kept)}, "
                     f"{proved} of them proved equal after restructuring\n")
        for label, keys in (("changed", changed), ("new", added), ("equal by logic", restructured)):
            for key in keys:
                report.write(f"{label} {key[0]} {key[1]}\n")
        for name in new_registers:
            report.write(f"new register {name}\n")
    print("".join(open(args.report).readlines()[:8]), end="")


# the database's own names, from its flat netlist
def write_edits(args, library, final, new, new_points, endpoints_changed, new_registers, order, kept):
    by_key = {}
    for name in final.cells:
        by_key.setdefault(register_key(name), name)

    def tcl(word):
        return "{" + word + "}"

    lines = []
    net_names = {}

    def new_net(root):
        if root not in net_names:
            net_names[root] = f"eco_errors_net{len(net_names)}"
            lines.append(f"eco_net {net_names[root]}")
        return net_names[root]

    def source(root):
        """The database net for a leaf of a new cone, or a new net."""
        if root.startswith("const:"):
            return ("const", root[-1])
        if root in kept:
            return ("net", kept[root])
        driver = new.drivers.get(root)
        if driver is not None and new.is_boundary(driver[0]):
            key = new.key(driver[0])
            if key in by_key:
                db_name = by_key[key]
                db_net = final.cells[db_name][1].get(driver[1])
                if db_net is None:
                    raise SystemExit(f"changed cones FAIL: {db_name} has no pin {driver[1]} in the database")
                return ("net", final.find(db_net))
            return ("net_new", new_net(root))
        if driver is None:
            if root in new.ports:
                return ("port", root)
            raise SystemExit(f"changed cones FAIL: net {root} has no driver in the new netlist")
        return ("net_new", new_net(root))

    def connect_word(root):
        kind, value = source(root)
        if kind == "const":
            if value not in "01":
                raise SystemExit(f"changed cones FAIL: constant {value} in a new cone")
            return f"const {value}"
        if kind == "port":
            return f"port {tcl(value)}"
        return f"net {tcl(value)}"

    for number, name in enumerate(order):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            root = new.find(net)
            if new.direction(master, pin) == "output":
                connections.append(f"{pin} net {tcl(new_net(root))}")
            else:
                connections.append(f"{pin} {connect_word(root)}")
        lines.append(f"eco_cell eco_errors_{number} {master} {tcl(name)} {{{' '.join(connections)}}}")

    for name in new_registers:
        cell = next(n for n in new.cells if new.key(n) == name)
        master, pins = new.cells[cell]
        clock = new.find(pins["CLK"])
        siblings = sorted({by_key[new.key(n)] for n, (m, p) in new.cells.items()
                           if new.is_boundary(n) and "CLK" in p and new.find(p["CLK"]) == clock
                           and new.key(n) in by_key and final.library[final.cells[by_key[new.key(n)]][0]]["pins"].get("SI")})
        if not siblings:
            raise SystemExit(f"changed cones FAIL: no register in the database shares the clock of {name}")
        output = new.find(pins["QN"])
        lines.append(f"eco_register {tcl(cell)} {master} {{D {connect_word(new.find(pins['D']))} QN net {tcl(new_net(output))}}} "
                     f"{{{' '.join(tcl(s) for s in siblings)}}}")

    for register, pin in endpoints_changed:
        if register == "port":
            raise SystemExit(f"changed cones FAIL: output port {pin} changed; the script does not rewire ports")
        if register not in by_key:
            if register in new_registers:
                continue
            raise SystemExit(f"changed cones FAIL: endpoint {register} is not in the database")
        lines.append(f"eco_endpoint {tcl(by_key[register])} {pin} {connect_word(new_points[(register, pin)])}")

    Path(args.edits).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

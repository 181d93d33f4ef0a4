#!/usr/bin/env python3
"""Registers that hold through a recirculating mux, grouped into banks by their enable."""
import argparse
import collections
import csv
import gzip
import os
import re
import sys

MAX_DEPTH = 6
MAX_VARIABLES = 18
MAX_WIDENING = 4
MAX_CONE = 2000
MAX_WRITTEN = 6
MAX_ROWS = 4
MAX_TEXT = 400000
PASS_THROUGH = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def fail(message):
    sys.exit(f"banks: {message}")


# Liberty: pin directions, output functions, and which cells store state
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except OSError as error:
        fail(str(error))
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", body))
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            tail = body[pin.end():]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail)
            next_pin = re.search(r"\bpin\s*\(", tail)
            limit = next_pin.start() if next_pin else len(tail)
            pins[pin.group(1)] = (direction.group(1) if direction and direction.start() < limit else "",
                                  function.group(1) if function and function.start() < limit else None)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            tail = body[bus.end():]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
            pins[bus.group(1)] = (direction.group(1) if direction else "", None)
        cells[name] = {"sequential": sequential, "pins": pins}
    if not cells:
        fail(f"no cells in {path}")
    return cells


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def family(cell):
    return re.sub(r"x[0-9p]+f?$", "", base_name(cell))


# Liberty function text to a Python expression on integer truth tables
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']", text)
    expression = []
    for token in tokens:
        if token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "^":
            expression.append("^")
        elif token == "!":
            expression.append("~")
        elif token in ("(", ")"):
            expression.append(token)
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("ALL")
        elif token in inputs:
            expression.append(f"v[{token!r}]")
        else:
            fail(f"function '{text}': unknown term {token}")
    source = " ".join(expression)
    # Liberty's 'A B' (juxtaposition) is also an AND
    source = re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", source)
    return eval(f"lambda v, ALL: ({source}) & ALL")


class Text:
    """Verilog text of a cell function, built by the same compiled functions as the truth tables."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Text):
            return value
        return Text("1'b1" if value else "1'b0")

    def __and__(self, other):
        if other is ONE:
            return self
        return Text(f"({self.text} & {Text.of(other).text})")

    def __rand__(self, other):
        return self.__and__(other)

    def __or__(self, other):
        return Text(f"({self.text} | {Text.of(other).text})")

    def __ror__(self, other):
        return self.__or__(other)

    def __xor__(self, other):
        return Text(f"({self.text} ^ {Text.of(other).text})")

    def __rxor__(self, other):
        return self.__xor__(other)

    def __invert__(self):
        return Text(f"(~{self.text})")


ONE = Text("1'b1")


# Verilog netlist of one flat module
def read_netlist(path, library):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(str(error))
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module in {path}")
    body = text[header.end():]
    ports = {}
    for direction, rest in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        rest = rest.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in rest.split(","):
                ports[name.strip()] = direction
    instances = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
    for match in instance.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        if cell not in library:
            fail(f"cell {cell} of {name} is in no Liberty file")
        nets = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                members = [member.strip() for member in net[1:-1].split(",")]
                width = len(members)
                for index, member in enumerate(members):
                    nets[f"{pin}[{width - 1 - index}]"] = member
            elif net:
                nets[pin] = net
        instances[name] = (cell, nets)
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    return ports, instances


def pin_direction(library, cell, pin):
    pins = library[cell]["pins"]
    if pin in pins:
        return pins[pin][0]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in pins:
        return pins[bus][0]
    fail(f"{cell} has no pin {pin}")


def split_name(register):
    name = register.lstrip("\\").split("$")[0]
    depth = 0
    cut = -1
    for index, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index
    module = name[:cut] if cut >= 0 else ""
    leaf = name[cut + 1:]
    stem = re.sub(r"\[\d+\]$", "", leaf)
    return module, stem, name


PORT_BUSES = set()


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\[\d+\]", net) and net.split("[")[0] in PORT_BUSES:
        return net
    return net if net.startswith("\\") else "\\" + net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for bank_registers.csv and bank_enables.csv")
    parser.add_argument("--bind", required=True, help="bench file of enable counters bound into the block")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    ports, instances = read_netlist(args.netlist, library)
    PORT_BUSES.update(name.split("[")[0] for name in ports if "[" in name)
    if not instances:
        fail(f"no instances in {args.netlist}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            if pin_direction(library, cell, pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_logic(name):
        cell = instances[name][0]
        return not library[cell]["sequential"] and family(cell) not in ("TIEHI", "TIELO") and \
            any(function for direction, function in library[cell]["pins"].values() if direction == "output")

    functions = {}

    def output_function(name):
        cell, nets = instances[name]
        if cell not in functions:
            pins = library[cell]["pins"]
            inputs = [pin for pin, (direction, function) in pins.items() if direction == "input"]
            outputs = {pin: compile_function(function, inputs) for pin, (direction, function) in pins.items()
                       if direction == "output" and function}
            functions[cell] = outputs
        return functions[cell]

    # Input ports in the combinational fan-in of a net (memoized), through every logic cell
    port_cone = {}

    def ports_behind(net):
        if net in port_cone:
            return port_cone[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in port_cone:
                found |= port_cone[current]
                continue
            if current in ports and ports[current] == "input":
                found.add(current)
                continue
            if current not in driver:
                continue
            name, pin = driver[current]
            if not is_logic(name):
                continue
            for input_pin, input_net in instances[name][1].items():
                if pin_direction(library, instances[name][0], input_pin) == "input":
                    stack.append(input_net)
        port_cone[net] = found
        return found

    registers = sorted(name for name, (cell, nets) in instances.items()
                       if library[cell]["sequential"] and "D" in nets and family(cell) not in ("ICG",))
    if not registers:
        fail("no registers with a D pin")

    def inputs_of(name):
        cell, nets = instances[name]
        return [(pin, net) for pin, net in nets.items() if pin_direction(library, cell, pin) == "input"]

    def outputs_of(name):
        cell, nets = instances[name]
        return [(pin, net) for pin, net in nets.items() if pin_direction(library, cell, pin) == "output"]

    constants = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

    # A register's condition for new data as a truth table over the leaves of a region of logic
    # cells around its D pin. Leaves are taken back through buffers and inverters, so that an
    # enable and its complement are one variable. Returns the reason where the register does not
    # hold through a mux, else the leaves the condition depends on, its true rows over them, the
    # single nets that hold the register when off, and whether it can also toggle.
    def enable_over(region, state_nets, d_net):
        def trace(net):
            inverted = 0
            while True:
                if net in state_nets or net in constants or net not in driver:
                    return net, inverted
                name, pin = driver[net]
                if name in region:
                    return net, inverted
                kind = family(instances[name][0])
                if kind in PASS_THROUGH:
                    net = instances[name][1]["A"]
                elif kind in ("INV", "CKINVDC"):
                    net = instances[name][1]["A"]
                    inverted ^= 1
                else:
                    return net, inverted

        leaves = set()
        for name in region:
            for pin, net in inputs_of(name):
                leaf, inverted = trace(net)
                if leaf not in state_nets and leaf not in constants and \
                        not (leaf in driver and driver[leaf][0] in region):
                    leaves.add(leaf)
        variables = sorted(leaves)
        if len(variables) + 1 > MAX_VARIABLES:
            return "too many inputs"
        size = 1 << (len(variables) + 1)
        everything = (1 << size) - 1

        def pattern(index):
            period = 1 << index
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                word |= word << length
                length *= 2
            return word

        state = pattern(0)
        tables = {net: pattern(index + 1) for index, net in enumerate(variables)}
        for net, inverted in state_nets.items():
            tables[net] = (everything ^ state) if inverted else state

        def evaluate(net):
            leaf, inverted = trace(net)
            if leaf in constants:
                value = everything if constants[leaf] else 0
            elif leaf in tables:
                value = tables[leaf]
            else:
                name, pin = driver[leaf]
                values = {input_pin: evaluate(input_net) for input_pin, input_net in inputs_of(name)}
                value = output_function(name)[pin](values, everything)
                tables[leaf] = value
            return value ^ everything if inverted else value

        function = evaluate(d_net)
        # Cofactors on the state at the even rows: hold where D follows the state, and a toggle
        # where D inverts it
        even = everything & ~state
        low = function & even
        high = (function & state) >> 1
        hold = high & ~low & even
        if hold == 0:
            return "never holds"
        toggles = bool(low & ~high & even)
        change = even & ~hold
        support = []
        for index, net in enumerate(variables):
            period = 1 << (index + 1)
            mask = pattern(index + 1)
            if (change & ~mask) != ((change & mask) >> period):
                support.append((index, net))
        if not support:
            return "constant enable"
        rows = []
        for row in range(1 << len(support)):
            position = sum(1 << (index + 1) for bit, (index, net) in enumerate(support) if row >> bit & 1)
            if change >> position & 1:
                rows.append(row)
        # Single nets that hold the register whenever they are off
        candidates = []
        for bit, (index, net) in enumerate(support):
            if not any(row >> bit & 1 == 0 for row in rows):
                candidates.append(net)
            if not any(row >> bit & 1 == 1 for row in rows):
                candidates.append("!" + net)
        return [net for index, net in support], rows, candidates, toggles

    # The register's condition for new data as Verilog, D with the state at 0 against D with it at 1
    def change_text(region, state_nets, d_net):
        def text(net, value, memo):
            if net in memo:
                return memo[net]
            if net in state_nets:
                result = Text("1'b1" if value ^ state_nets[net] else "1'b0")
            elif net in constants:
                result = Text("1'b1" if constants[net] else "1'b0")
            elif net in driver and (driver[net][0] in region or family(instances[driver[net][0]][0]) in
                                    PASS_THROUGH | {"INV", "CKINVDC"}):
                name, pin = driver[net]
                values = {input_pin: text(input_net, value, memo) for input_pin, input_net in inputs_of(name)}
                result = output_function(name)[pin](values, ONE)
            else:
                result = Text(verilog_name(net) + " ")
            memo[net] = result
            return result

        return (~((~text(d_net, 0, {})) & text(d_net, 1, {}))).text

    held = []
    kinds = collections.Counter()
    for register in registers:
        cell, nets = instances[register]
        state_nets = {nets[pin]: (1 if pin == "QN" else 0) for pin in ("Q", "QN") if pin in nets}
        if not state_nets:
            fail(f"{register} has no Q or QN")
        if "CLK" not in nets:
            fail(f"{register} has no CLK pin")

        # Cone of D, logic cells only, a few levels deep not counting buffers and inverters
        cone = set()
        frontier = [(nets["D"], 0)]
        while frontier:
            net, depth = frontier.pop(0)
            if net not in driver:
                continue
            name, pin = driver[net]
            if name in cone or not is_logic(name):
                continue
            if family(instances[name][0]) not in PASS_THROUGH | {"INV", "CKINVDC"}:
                depth += 1
            if depth > MAX_DEPTH:
                continue
            cone.add(name)
            frontier += [(input_net, depth) for input_pin, input_net in inputs_of(name)]

        # Cells of that cone that the register's own output reaches
        region = set()
        frontier = list(state_nets)
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, []):
                if name in cone and name not in region:
                    region.add(name)
                    frontier += [output_net for output_pin, output_net in outputs_of(name)]
        if not region:
            kinds["no feedback"] += 1
            continue

        change = change_text(region, state_nets, nets["D"])
        if len(change) > MAX_TEXT:
            fail(f"{register}: its mux takes {len(change)} characters of Verilog")

        # Widen the region behind the leaves until the change condition is one net, since
        # synthesis often merges the enable into the data logic
        result = enable_over(region, state_nets, nets["D"])
        for step in range(MAX_WIDENING):
            if isinstance(result, str) or len(result[0]) == 1:
                break
            wider = set(region)
            for net in result[0]:
                if net in driver and is_logic(driver[net][0]):
                    wider.add(driver[net][0])
            if wider == region:
                break
            attempt = enable_over(wider, state_nets, nets["D"])
            if isinstance(attempt, str):
                break
            region = wider
            if len(attempt[0]) <= len(result[0]) or not result[2]:
                result = attempt
        if isinstance(result, str):
            kinds[result] += 1
            if result == "too many inputs":
                print(f"banks: not analysed, its mux has over {MAX_VARIABLES - 1} inputs: {register.lstrip(chr(92))}")
            continue
        support, rows, candidates, toggles = result
        kinds["toggles" if toggles else "holds through a mux"] += 1
        held.append({"register": register, "support": support, "rows": rows, "candidates": candidates,
                     "change": change, "toggles": toggles, "clock": nets["CLK"], "state": next(iter(state_nets))})

    if not held:
        fail("no register holds through a mux")

    # Banks: registers of one module and name stem with one enable. Where the change condition
    # of a register has several nets, its enable is the net that holds it whenever off and that
    # most registers of its stem share; the gate-level run counts any load outside it.
    shared = collections.defaultdict(collections.Counter)
    for entry in held:
        module, stem, plain = split_name(entry["register"])
        entry["module"], entry["bank"], entry["name"] = module, stem, plain
        shared[(module, stem)].update(entry["candidates"])
    banks = collections.OrderedDict()
    for entry in held:
        votes = shared[(entry["module"], entry["bank"])]
        if entry["candidates"]:
            enable = sorted(entry["candidates"], key=lambda net: (-votes[net], net))[0]
            net = enable.lstrip("!")
            entry["function"] = ([net], [0] if enable.startswith("!") else [1])
            entry["expression"] = ("!" if enable.startswith("!") else "") + verilog_name(net) + " "
        else:
            entry["function"] = (entry["support"], entry["rows"])
            entry["expression"] = entry["change"]
        key = (entry["module"], entry["bank"], tuple(entry["function"][0]), tuple(entry["function"][1]))
        banks.setdefault(key, []).append(entry)

    # Banks of one stem whose enables are copies of one function of the registers, macros and
    # ports behind them are one bank: synthesis and repair duplicate enable logic.
    behind_cache = {}

    def leaves_behind(net):
        if net not in behind_cache:
            behind_cache[net] = leaves_walk(net)
        return behind_cache[net]

    def leaves_walk(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in constants:
                continue
            seen.add(current)
            if current not in driver or not is_logic(driver[current][0]):
                found.add(current)
                if len(found) > MAX_VARIABLES:
                    return None
                continue
            if len(seen) > MAX_CONE:
                return None
            stack += [input_net for input_pin, input_net in inputs_of(driver[current][0])]
        return found

    def signatures(functions):
        leaves = set()
        for nets, rows in functions:
            for net in nets:
                behind = leaves_behind(net)
                if behind is None:
                    return None
                leaves |= behind
        if len(leaves) > MAX_VARIABLES:
            return None
        variables = sorted(leaves)
        size = 1 << len(variables)
        everything = (1 << size) - 1
        tables = {}
        for index, net in enumerate(variables):
            period = 1 << index
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                word |= word << length
                length *= 2
            tables[net] = word & everything

        def evaluate(net):
            if net in constants:
                return everything if constants[net] else 0
            if net not in tables:
                name, pin = driver[net]
                values = {input_pin: evaluate(input_net) for input_pin, input_net in inputs_of(name)}
                tables[net] = output_function(name)[pin](values, everything)
            return tables[net]

        found = []
        for nets, rows in functions:
            value = 0
            for row in rows:
                term = everything
                for bit, net in enumerate(nets):
                    term &= evaluate(net) if row >> bit & 1 else everything ^ evaluate(net)
                value |= term
            found.append(value)
        return found

    # A register whose enable was taken as a net it needs joins a bank of its stem whose single
    # enable net is exactly its condition for new data, where there is one.
    single = collections.defaultdict(list)
    for key, members in banks.items():
        if all(len(entry["support"]) == 1 for entry in members):
            single[key[:2]].append(key)
    moved = collections.OrderedDict()
    for key, members in banks.items():
        for entry in members:
            entry["method"] = "net" if len(entry["support"]) == 1 else ("necessary net" if entry["candidates"]
                                                                          else "function")
            target = key
            if entry["method"] == "necessary net" and single[key[:2]]:
                others = single[key[:2]]
                values = signatures([(entry["support"], entry["rows"])] + [banks[other][0]["function"] for other in others])
                if values is not None:
                    for other, value in zip(others, values[1:]):
                        if value == values[0]:
                            target = other
                            entry["method"] = "same function as net"
                            entry["function"] = banks[other][0]["function"]
                            entry["expression"] = banks[other][0]["expression"]
                            break
            moved.setdefault(target, []).append(entry)
    banks = moved

    by_stem = collections.defaultdict(list)
    for key, members in banks.items():
        by_stem[key[:2]].append(key)
    merged = collections.OrderedDict()
    for stem_key, keys in by_stem.items():
        values = signatures([banks[key][0]["function"] for key in keys]) if len(keys) > 1 else None
        groups = collections.OrderedDict()
        for index, key in enumerate(keys):
            groups.setdefault(values[index] if values is not None else key, []).append(key)
        for group in groups.values():
            merged[tuple(group)] = [entry for key in group for entry in banks[key]]

    def describe(nets, rows):
        if len(nets) == 1:
            return nets[0] if rows == [1] else "!" + nets[0]
        false_rows = sorted(set(range(1 << len(nets))) - set(rows))
        if len(nets) <= MAX_WRITTEN or len(rows) <= MAX_ROWS:
            return sum_of_products(nets, rows)
        if len(false_rows) <= MAX_ROWS:
            return "!(" + sum_of_products(nets, false_rows) + ")"
        return "function of " + " ".join(nets)

    def sum_of_products(nets, rows):
        # Prime implicants of the true rows, then a greedy cover
        count = len(nets)
        terms = {(row, 0) for row in rows}
        primes = set()
        while terms:
            joined = set()
            used = set()
            for first in terms:
                for second in terms:
                    if first[1] == second[1] and bin(first[0] ^ second[0]).count("1") == 1:
                        joined.add((first[0] & second[0], first[1] | (first[0] ^ second[0])))
                        used.update((first, second))
            primes |= terms - used
            terms = joined
        cover = []
        left = set(rows)
        while left:
            best = max(sorted(primes), key=lambda prime: sum(1 for row in left if row & ~prime[1] == prime[0]))
            cover.append(best)
            left = {row for row in left if row & ~best[1] != best[0]}
        text = []
        for value, free in cover:
            literals = [(net if value >> bit & 1 else "!" + net) for bit, net in enumerate(nets) if not free >> bit & 1]
            text.append(" & ".join(literals) if literals else "1")
        return " | ".join(f"({term})" if " & " in term and len(cover) > 1 else term for term in text)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bank_registers.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["register_id", "register", "instance", "module", "bank", "bank_id", "enable_net",
                         "enable_method", "change_nets", "toggles", "clock_net"])
        register_id = 0
        for bank_id, members in enumerate(merged.values()):
            for entry in members:
                entry["id"] = register_id
                writer.writerow([register_id, entry["name"], entry["register"].lstrip("\\"), entry["module"], entry["bank"],
                                 bank_id, describe(*entry["function"]), entry["method"], " ".join(entry["support"]),
                                 "yes" if entry["toggles"] else "no", entry["clock"]])
                register_id += 1
    with open(os.path.join(args.out, "bank_enables.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["bank_id", "module", "bank", "width", "enable_net", "enable_nets", "enable_drivers", "copies",
                         "input_ports", "toggles", "enable_method", "enable_by_driver"])
        for bank_id, (keys, members) in enumerate(merged.items()):
            enables = []
            nets = []
            for key in keys:
                function = banks[key][0]["function"]
                enables.append(describe(*function))
                nets += [net for net in function[0] if net not in nets]
            reached = set()
            for net in nets:
                reached |= ports_behind(net)
            drivers = [driver[net][0].lstrip("\\") for net in nets if net in driver]

            # The same enable with each register or macro output named by its pin
            def by_driver(net):
                if net in driver and not is_logic(driver[net][0]):
                    return driver[net][0].lstrip("\\") + "/" + driver[net][1]
                return net

            readable = " = ".join(describe([by_driver(net) for net in banks[key][0]["function"][0]],
                                           banks[key][0]["function"][1]) for key in keys)
            writer.writerow([bank_id, keys[0][0], keys[0][1], len(members), " = ".join(enables), " ".join(nets),
                             " ".join(drivers), len(keys), " ".join(sorted(reached)),
                             sum(1 for entry in members if entry["toggles"]),
                             " ".join(sorted({entry["method"] for entry in members})), readable])

    # Counters for the gate-level run, one a register
    with open(args.bind, "w") as target:
        target.write("// Enable and load counters of the registers that hold through a mux\n\n")
        for members in merged.values():
            for entry in members:
                target.write(f"bind matapedia_frc census_register #(.ID({entry['id']})) u_census_register_{entry['id']} "
                             f"(.clock({verilog_name(entry['clock'])} ), .enable({entry['expression']}), "
                             f".change({entry['change']}), .state({verilog_name(entry['state'])} ));\n")

    # Clock gate cells, counted in the same run
    # The RTL's own gates are the u_cell of each frc_clock_gate. Every other gate cell was
    # inferred by synthesis and carries a name of its own.
    gates = sorted(name for name, (cell, nets) in instances.items() if family(cell) == "ICG")
    if ports.get("lsi_tvalid") != "input":
        fail("no input port lsi_tvalid, which marks the end of the start-up for the gate counters")
    gate_rows = []
    with open(args.bind, "a") as target:
        target.write("\n// Edge counters of the clock gate cells\n\n")
        for gate_id, name in enumerate(gates):
            cell, nets = instances[name]
            missing = [pin for pin in ("CLK", "ENA", "SE", "GCLK") if pin not in nets]
            if missing:
                fail(f"clock gate {name} has no {' '.join(missing)} pin")
            kind = "instantiated" if name.lstrip("\\").endswith(".u_cell") else "inferred"
            pins = {pin: nets[pin] if nets[pin] in constants else verilog_name(nets[pin])
                    for pin in ("CLK", "ENA", "SE", "GCLK")}
            target.write(f"bind matapedia_frc census_gate_cell #(.ID({gate_id})) u_census_gate_cell_{gate_id} "
                         f"(.clock({pins['CLK']} ), .enable({pins['ENA']} ), .test_enable({pins['SE']} ), "
                         f".gated_clock({pins['GCLK']} ), .start(lsi_tvalid));\n")
            gate_rows.append([gate_id, name.lstrip("\\"), cell, kind, nets["CLK"], nets["ENA"], nets["SE"], nets["GCLK"]])
    if not gate_rows:
        fail("no clock gate cells")
    with open(os.path.join(args.out, "clock_gate_cells.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["gate_id", "instance", "cell", "kind", "clock_net", "enable_net", "test_enable_net",
                         "gated_clock_net"])
        writer.writerows(gate_rows)

    print("banks: %d registers, %d hold through a mux or toggle in %d banks (%d before copies of an enable were joined)"
          % (len(registers), len(held), len(merged), len(banks)))
    for kind, number in kinds.most_common():
        print(f"banks: {kind}: {number}")
    for method, number in collections.Counter(entry["method"] for entry in held).most_common():
        print(f"banks: enable found as {method}: {number} registers")
    print("banks: %d clock gate cells, %d inferred by synthesis" % (
        len(gate_rows), sum(1 for row in gate_rows if row[3] == "inferred")))


if __name__ == "__main__":
    main()

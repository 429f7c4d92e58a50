"""Functional patch from the released to the new synthesized netlist of one design

usage: python3 eco/lib/cone_diff.py --released R.v --new N.v --liberty CELLS.lib --lef A.lef [--lef B.lef ...]
           --db-nets NETS.txt --prefix eco1 --patch PATCH.tcl
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys


# Liberty: output functions of the combinational cells

def liberty_cells(path):
    """Cell name to (sequential, {output pin: function}) from a Liberty file."""
    cells = {}
    text = open(path).read()
    group = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    pin = None
    for match in group.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = name
                cells[cell] = [False, {}]
            elif kind == "pin" and cell and len(stack) == 3:
                pin = name
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                cells[cell][0] = True
        elif match.group(0) == "}":
            kind = stack.pop() if stack else None
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind == "pin" and len(stack) == 2:
                pin = None
        elif cell and pin and len(stack) == 3 and match.group(3) == "function":
            cells[cell][1][pin] = match.group(4).strip()
    return {name: (sequential, functions) for name, (sequential, functions) in cells.items()}


def compile_function(function, inputs):
    """A Liberty function as a Python function of the input values (integers, one bit per pattern)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(full & ~{primary()})"
        if token == "(":
            text = disjunction()
            take()
        elif token in ("0", "1"):
            text = "full" if token == "1" else "0"
        else:
            text = f"values[{inputs.index(token)}]"
        while peek() == "'":
            take()
            text = f"(full & ~{text})"
        return text

    def conjunction():
        text = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            text = f"({text} & {primary()})"
        return text

    def exclusive():
        text = conjunction()
        while peek() == "^":
            take()
            text = f"({text} ^ {conjunction()})"
        return text

    def disjunction():
        text = exclusive()
        while peek() in ("|", "+"):
            take()
            text = f"({text} | {exclusive()})"
        return text

    return eval(f"lambda values, full: {disjunction()}")


def truth_table(function, inputs):
    """Truth table of a Liberty function over inputs, as an integer with one bit per row."""
    rows = 1 << len(inputs)
    values = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(len(inputs))]
    return compile_function(function, inputs)(values, (1 << rows) - 1)


def symmetric_groups(function, inputs):
    """Inputs in groups that can be exchanged without changing the function."""
    table = truth_table(function, inputs)
    parent = list(range(len(inputs)))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first in range(len(inputs)):
        for second in range(first + 1, len(inputs)):
            swapped = list(inputs)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if truth_table(function, swapped) == table:
                parent[root(second)] = root(first)
    groups = {}
    for index, name in enumerate(inputs):
        groups.setdefault(root(index), []).append(name)
    return [tuple(group) for group in groups.values()]


# LEF: pin directions of every master

def lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# Verilog: one flat module as written by Yosys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def database_name(escaped):
    """The name that OpenROAD's Verilog reader gives an escaped identifier."""
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.aliases = {}
        tokens = []
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        for match in TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(("name", database_name(match.group(1))))
            elif match.group(2) is not None:
                tokens.append(("name", match.group(2)))
            elif match.group(3) is not None:
                tokens.append(("constant", match.group(3)))
            elif match.group(4) is not None:
                tokens.append(("number", match.group(4)))
            else:
                tokens.append(("mark", match.group(5)))
        self.parse(tokens)
        for master, pins in self.cells.values():
            for pin, net in pins.items():
                while net in self.aliases:
                    net = self.aliases[net]
                pins[pin] = net

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token == ("mark", ";"):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == ("mark", "["):
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                if width:
                    self.buses[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0][1]
        if head == "assign":
            split = tokens.index(("mark", "="))
            for left, right in zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])):
                self.aliases[left] = right
            return
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("mark", "."):
                pin = tokens[index + 1][1]
                depth = 0
                index += 3
                expression = []
                while True:
                    token = tokens[index]
                    if token == ("mark", "("):
                        depth += 1
                    elif token == ("mark", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    expression.append(token)
                    index += 1
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index += 1
        self.cells[name] = (master, pins)

    def bits(self, expression):
        """Signals of an expression, most significant first: names, bit selects, constants, concatenations."""
        bits = []
        index = 0
        while index < len(expression):
            kind, value = expression[index]
            if kind == "name":
                if index + 1 < len(expression) and expression[index + 1] == ("mark", "["):
                    bits.append(f"{value}[{expression[index + 2][1]}]")
                    index += 4
                    continue
                if value in self.buses:
                    high, low = self.buses[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(value)
            elif kind == "constant":
                width, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                for bit in reversed(range(int(width))):
                    bits.append(f"1'b{number >> bit & 1}")
            index += 1
        return bits

    def port_bits(self, direction):
        found = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.buses:
                high, low = self.buses[name]
                found.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                found.append(name)
        return found


# cell models

class Cells:
    """What each master is to a cone: a leaf (register, latch, clock gate, macro), a tie cell, or a gate."""

    def __init__(self, library, directions):
        self.library = library
        self.directions = directions
        self.kinds = {}

    def direction(self, master, pin):
        pins = self.directions[master]
        return pins.get(pin) or pins.get(pin.split("[")[0])

    def kind(self, master):
        """("leaf",), ("tie", {pin: value}) or ("gate", {output: Gate})."""
        if master in self.kinds:
            return self.kinds[master]
        if master not in self.directions:
            raise SystemExit(f"cone_diff: no LEF for master {master}")
        pins = self.directions[master]
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        outputs = sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")
        sequential, functions = self.library.get(master, (True, {}))
        if not sequential and outputs and not inputs and all(functions.get(pin) in ("0", "1") for pin in outputs):
            kind = ("tie", {pin: functions[pin] for pin in outputs})
        elif sequential or not outputs or any(pin not in functions for pin in outputs):
            kind = ("leaf",)
        else:
            gates = {}
            for pin in outputs:
                used = [name for name in inputs if re.search(rf"\b{name}\b", functions[pin])]
                table = truth_table(functions[pin], used)
                buffer = len(used) == 1 and table == 0b10
                gates[pin] = Gate(re.sub(r"_\d+$", "", master), used, symmetric_groups(functions[pin], used),
                                  buffer, compile_function(functions[pin], used), table)
            kind = ("gate", gates)
        self.kinds[master] = kind
        return kind


class Gate:
    def __init__(self, family, inputs, groups, buffer, function, table):
        self.family = family
        self.inputs = inputs
        self.groups = groups
        self.buffer = buffer
        self.function = function
        self.table = table


# shapes and simulation values

PATTERNS = 1024
FULL = (1 << PATTERNS) - 1


class Shapes:
    """Interns each cone shape as a number, shared by both netlists, so that equal numbers mean equal
    cones. Each leaf also gets random values, by its name, for the simulation of both netlists."""

    def __init__(self):
        self.numbers = {}
        self.leaf_values = {}

    def shape(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def leaf(self, key):
        number = self.shape(key)
        if number not in self.leaf_values:
            if key[0] == "constant":
                value = FULL if key[1] == "1" else 0
            elif key[0] == "undriven":
                value = 0
            else:
                digest = b"".join(hashlib.blake2b(repr((key, part)).encode(), digest_size=64).digest()
                                  for part in range(PATTERNS // 512))
                value = int.from_bytes(digest, "little")
            self.leaf_values[number] = value
        return number


class Design:
    """One netlist with the driver, shape and simulation value of every net."""

    def __init__(self, netlist, cells, shapes):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for bit in netlist.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if cells.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
        self.shapes = {}
        self.values = {}
        self.leaves = {}
        for _, pins in netlist.cells.values():
            for net in pins.values():
                self.resolve(net, shapes)
        for net in list(self.drivers):
            self.resolve(net, shapes)
        for bit in netlist.port_bits("output"):
            self.resolve(self.alias(bit), shapes)
        self.ends = self.endpoints()

    def alias(self, net):
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        return net

    def leaf_key(self, net):
        """The leaf that a net is, or None for a gate output."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        name, pin = driver[1], driver[2]
        kind = self.cells.kind(self.netlist.cells[name][0])
        if kind[0] == "leaf":
            return ("register", name, pin)
        if kind[0] == "tie":
            return ("constant", kind[1][pin])
        return None

    def gate(self, net):
        _, name, pin = self.drivers[net]
        master, pins = self.netlist.cells[name]
        return name, pins, self.cells.kind(master)[1][pin]

    def resolve(self, start, shapes):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.shapes:
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                number = shapes.leaf(key)
                self.shapes[net] = number
                self.values[net] = shapes.leaf_values[number]
                self.leaves[net] = key
                stack.pop()
                continue
            name, pins, gate = self.gate(net)
            missing = [pins[pin] for pin in gate.inputs if pins[pin] not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values = [self.values[pins[pin]] for pin in gate.inputs]
            self.values[net] = gate.function(values, FULL)
            if gate.buffer:
                self.shapes[net] = self.shapes[pins[gate.inputs[0]]]
                continue
            key = tuple((group, tuple(sorted(self.shapes[pins[pin]] for pin in group))) for group in gate.groups)
            self.shapes[net] = shapes.shape(("gate", gate.family, self.drivers[net][2], key))

    def endpoints(self):
        """Every input pin of a leaf cell, and every output port, with its net."""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if self.cells.kind(master)[0] != "leaf":
                continue
            for pin, net in pins.items():
                if self.cells.direction(master, pin) == "INPUT":
                    found[(name, pin)] = net
        for bit in self.netlist.port_bits("output"):
            found[("", bit)] = self.alias(bit)
        return found

    def cone_nets(self, roots):
        """The gate outputs in the cones of the roots."""
        found = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in found or net in self.leaves:
                continue
            found.add(net)
            _, pins, gate = self.gate(net)
            stack.extend(pins[pin] for pin in gate.inputs)
        return sorted(found)

    def blif_lines(self, nets, leaf_names):
        """The cones of nets as BLIF lines, driving outputs o0, o1 and so on. Leaves take their names
        from leaf_names, which both netlists share."""
        names = {}
        lines = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in names:
                continue
            if net in self.leaves:
                key = self.leaves[net]
                if key[0] in ("constant", "undriven"):
                    names[net] = f"c{len(names)}"
                    lines.append(f".names {names[net]}" + ("\n1" if key == ("constant", "1") else ""))
                else:
                    names[net] = leaf_names.setdefault(key, f"l{len(leaf_names)}")
                continue
            names[net] = f"n{len(names)}"
            _, pins, gate = self.gate(net)
            stack.extend(pins[pin] for pin in gate.inputs)
            lines.append((net, pins, gate))
        text = []
        for line in lines:
            if isinstance(line, str):
                text.append(line)
                continue
            net, pins, gate = line
            inputs = [names[pins[pin]] for pin in gate.inputs]
            text.append(f".names {' '.join(inputs)} {names[net]}")
            for row in range(1 << len(inputs)):
                if gate.table >> row & 1:
                    text.append("".join(str(row >> index & 1) for index in range(len(inputs))) + " 1")
        for index, net in enumerate(nets):
            text.append(f".names {names[net]} o{index}\n1 1")
        return text


def prove_equal(released, new, pairs, folder):
    """The pairs (released net, new net) whose cones ABC's equivalence check cannot prove equal. Each
    failing output is taken out and the rest checked again; a check without a verdict leaves all it held
    unproven."""
    unproven = []
    remaining = list(pairs)
    while remaining:
        leaf_names = {}
        bodies = {
            "released": released.blif_lines([pair[0] for pair in remaining], leaf_names),
            "new": new.blif_lines([pair[1] for pair in remaining], leaf_names),
        }
        for side, body in bodies.items():
            with open(f"{folder}/{side}_cones.blif", "w") as channel:
                channel.write(".model cones\n.inputs " + " ".join(sorted(leaf_names.values())) + "\n")
                channel.write(".outputs " + " ".join(f"o{index}" for index in range(len(remaining))) + "\n")
                channel.write("\n".join(body) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 {folder}/released_cones.blif {folder}/new_cones.blif"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if "Networks are equivalent" in output:
            break
        failed = re.search(r"Verification failed for at least \d+ outputs:([^\n]*)", output)
        indices = {int(word[1:]) for word in failed.group(1).split() if re.fullmatch(r"o\d+", word)} if failed else set()
        if "NOT EQUIVALENT" not in output or not indices:
            print(f"cone_diff: the equivalence check gave no verdict on {len(remaining)} cones, taken as different")
            unproven.extend(remaining)
            break
        unproven.extend(remaining[index] for index in sorted(indices))
        remaining = [pair for index, pair in enumerate(remaining) if index not in indices]
    return unproven


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def tcl_list(words):
    return "{" + " ".join(tcl_word(word) for word in words) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--db-nets", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    options = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(options.patch))

    cells = Cells(liberty_cells(options.liberty), lef_directions(options.lef))
    shapes = Shapes()
    released = Design(Netlist(options.released), cells, shapes)
    new = Design(Netlist(options.new), cells, shapes)

    # changed endpoints
    # ABC maps logic far from a change differently, so a cone of another shape is no change by itself.
    # Different simulation values show a change at once; the rest of the differing shapes go to ABC's
    # equivalence check, and only what it cannot prove equal is patched.
    common = [end for end in new.ends if end in released.ends]
    reshaped = [end for end in common if new.shapes[new.ends[end]] != released.shapes[released.ends[end]]]
    simulated = [end for end in reshaped if new.values[new.ends[end]] != released.values[released.ends[end]]]
    alike = [end for end in reshaped if end not in set(simulated)]
    pairs = {(released.ends[end], new.ends[end]): end for end in alike}
    unproven = [pairs[pair] for pair in prove_equal(released, new, list(pairs), folder)]
    changed = sorted(set(simulated) | set(unproven))
    print(f"cone_diff: {len(common)} endpoints, {len(reshaped)} with another cone shape, {len(simulated)} changed in "
          f"simulation, {len(alike) - len(unproven)} of the rest proved equal, {len(unproven)} not")

    def leaf_cells(design):
        return {name for name, (master, _) in design.netlist.cells.items() if cells.kind(master)[0] == "leaf"}

    added = sorted(leaf_cells(new) - leaf_cells(released))
    removed = sorted(leaf_cells(released) - leaf_cells(new))
    retyped = sorted(name for name in set(new.netlist.cells) & set(released.netlist.cells)
                     if cells.kind(new.netlist.cells[name][0])[0] == "leaf"
                     and new.netlist.cells[name][0] != released.netlist.cells[name][0])

    # An added register takes its clock from the tree of the registers on the same clock, later; its other
    # inputs are patched as endpoints.
    clocks = {}
    for name in added:
        master, pins = new.netlist.cells[name]
        clock = next((pin for pin in ("CLK", "CLK_N") if pin in pins), None)
        clocks[name] = (master, clock, new.shapes[pins[clock]] if clock else None)
        changed.extend((name, pin) for pin in sorted(pins) if pin != clock and (name, pin) in new.ends)
    siblings = {name: [] for name in added}
    for name in sorted(leaf_cells(new) & leaf_cells(released)):
        pins = new.netlist.cells[name][1]
        for pin in ("CLK", "CLK_N"):
            if pin in pins:
                for added_name, (_, clock, shape) in clocks.items():
                    if clock == pin and shape == new.shapes[pins[pin]]:
                        siblings[added_name].append(name)

    # Released signals that the database still holds, by shape. A new cone reads such a signal where it
    # has the same shape, rather than taking another copy of its logic.
    database_nets = set(open(options.db_nets).read().split("\n"))
    held = {}
    for net, number in released.shapes.items():
        if net in database_nets and net not in released.leaves and number not in held:
            held[number] = net

    # Where a signal of a new cone has another shape but the values of a held signal, ABC's check decides
    # whether the cone may read that signal instead. Constant values are left out: they match too widely.
    by_value = {}
    for net, value in released.values.items():
        if net in database_nets and net not in released.leaves and value not in (0, FULL):
            by_value.setdefault(value, net)
    candidates = [(by_value[new.values[net]], net) for net in new.cone_nets([new.ends[end] for end in changed])
                  if new.shapes[net] not in held and new.values[net] in by_value]
    failed = set(prove_equal(released, new, candidates, folder))
    equal = {net: released_net for released_net, net in candidates if (released_net, net) not in failed}
    print(f"cone_diff: {len(candidates)} signals of the new cones with the values of a held signal, {len(equal)} proved equal")

    # new cones
    signals = {}
    gates = []
    reused = set()

    def leaf_signal(net):
        key = new.leaves.get(net)
        if key is None:
            if new.shapes[net] in held:
                reused.add(held[new.shapes[net]])
                return ("net", held[new.shapes[net]])
            if net in equal:
                reused.add(equal[net])
                return ("net", equal[net])
            return None
        if key[0] == "undriven":
            raise SystemExit(f"cone_diff: net {net} of the new netlist has no driver")
        if key[0] == "constant":
            return ("const", key[1])
        if key[0] == "port":
            return ("port", key[1])
        return ("pin", key[1], key[2])

    def copy_cone(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in signals:
                stack.pop()
                continue
            found = leaf_signal(net)
            if found is not None:
                signals[net] = found
                stack.pop()
                continue
            name, pins, gate = new.gate(net)
            master = new.netlist.cells[name][0]
            inputs = [pins[pin] for pin in sorted(pins) if cells.direction(master, pin) == "INPUT"]
            missing = [input_net for input_net in inputs if input_net not in signals]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if gate.buffer:
                signals[net] = signals[pins[gate.inputs[0]]]
                continue
            # A gate with two outputs drives new nets only, even where another cone reads one of them
            # from a held signal.
            connections = []
            for pin, pin_net in sorted(pins.items()):
                if cells.direction(master, pin) == "OUTPUT":
                    created = ("new", f"{options.prefix}_net_{pin_net.strip('_')}")
                    signals.setdefault(pin_net, created)
                    connections.append((pin, created))
                else:
                    connections.append((pin, signals[pin_net]))
            gates.append((f"{options.prefix}_{name.strip('_')}", master, connections))

    endpoints = []
    for name, pin in changed:
        net = new.ends[(name, pin)]
        copy_cone(net)
        endpoints.append((name, pin, signals[net]))

    # patch for the database
    with open(options.patch, "w") as channel:
        channel.write(f"# written by eco/lib/cone_diff.py from {options.released} and {options.new}\n")
        channel.write("set patch(registers) {\n")
        for name in added:
            master, clock, _ = clocks[name]
            channel.write(f"    {{{tcl_word(name)} {master} {clock or '{}'} {tcl_list(siblings[name])}}}\n")
        channel.write("}\n")
        channel.write(f"set patch(removed_registers) {tcl_list(removed)}\n")
        channel.write(f"set patch(retyped_registers) {tcl_list(retyped)}\n")
        channel.write("set patch(gates) {\n")
        for gate, master, connections in gates:
            pins = " ".join(f"{tcl_word(pin)} {tcl_list(signal)}" for pin, signal in connections)
            channel.write(f"    {{{gate} {master} {{{pins}}}}}\n")
        channel.write("}\n")
        channel.write("set patch(endpoints) {\n")
        for name, pin, signal in endpoints:
            channel.write(f"    {{{tcl_word(name) if name else '{}'} {tcl_word(pin)} {tcl_list(signal)}}}\n")
        channel.write("}\n")

    print(f"cone_diff: {len(changed)} endpoints to patch, {len(gates)} gates to add, {len(reused)} released nets read by them")
    print(f"cone_diff: registers {len(added)} added, {len(removed)} removed, {len(retyped)} of another type")


if __name__ == "__main__":
    sys.exit(main())

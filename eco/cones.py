#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py   Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------

import argparse
import gzip
import random
import re
from collections import Counter, defaultdict

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = False

    def drives(self, pin):
        return pin in self.outputs or self.buses.get(pin.split("[")[0]) == "output"

    def combinational(self):
        return not self.state and bool(self.outputs) and all(self.outputs.values())


# Library, cell and pin groups nest three deep; deeper groups (timing,
# power, pins of a bus) are skipped.
def read_liberty(paths):
    cells = {}
    header = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell, pin, direction, function = [], None, None, None, None
        with opener(path, "rt") as handle:
            for line in handle:
                group = header.match(line)
                if group:
                    kind, name = group[1], group[2].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin, direction, function = name, None, None
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.state = True
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        kind = stack.pop() if stack else None
                        if kind == "bus" and pin is not None and len(stack) == 2:
                            cell.buses[pin] = direction
                            pin = None
                        elif kind == "pin" and pin is not None and len(stack) == 2:
                            if direction == "input":
                                cell.inputs.append(pin)
                            elif direction == "output":
                                cell.outputs[pin] = function
                            pin = None
                        elif kind == "cell":
                            cell = None
                    continue
                value = attribute.match(line)
                if value and cell is not None:
                    if value[1] == "clock_gating_integrated_cell":
                        cell.state = True
                    elif pin is not None and len(stack) == 3:
                        if value[1] == "direction":
                            direction = value[2].strip()
                        elif value[1] == "function":
                            function = value[2].strip()
    return cells


def compile_function(text, pins):
    """A Liberty function as a Python function of integers, bit-parallel."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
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
            return f"(~{primary()} & M)"
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    # Liberty also takes a space for AND.
    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return eval(f"lambda v, M: {either()}")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}

    def is_gate(self, net):
        driver = self.driver.get(net)
        return driver is not None and self.cells[driver[0].cell].combinational()

    def fanin(self, net):
        instance, _ = self.driver[net]
        return [instance.pins[pin] for pin in self.cells[instance.cell].inputs if pin in instance.pins]

    def sources(self):
        """{net: key} of the nets that no gate drives."""
        found = {port: ("port", port) for port in self.inputs}
        for instance in self.instances.values():
            if not self.cells[instance.cell].combinational():
                for pin, net in instance.pins.items():
                    if self.driver.get(net) == (instance, pin):
                        found[net] = ("pin", instance.name, pin)
        return found

    def order(self):
        """Gate-driven nets, each after the nets that its gate reads."""
        done, order = set(), []
        for start in self.driver:
            if start in done or not self.is_gate(start):
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                stack += [(source, False) for source in self.fanin(net) if source not in done and self.is_gate(source)]
        return order

    def endpoints(self):
        """{(instance, pin) or ('port', name): net} for every input of a
        register, clock gate or macro, and every output port."""
        found = {}
        for instance in self.instances.values():
            if self.cells[instance.cell].combinational():
                continue
            for pin, net in instance.pins.items():
                if self.driver.get(net) != (instance, pin):
                    found[(instance.name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhH][0-9a-fA-F_]+|\d+)|(\S)")


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    stream = [escaped or word or number or mark for escaped, word, number, mark in TOKEN.findall(text)]
    netlist = Netlist(cells)
    widths = {}
    position = 0

    # A net at index: name, name[bit], a whole bus or a concatenation,
    # most significant bit first; returns the names and the next index.
    def nets_at(index):
        token = stream[index]
        if token == "{":
            names = []
            index += 1
            while stream[index] != "}":
                part, index = nets_at(index)
                names += part
                if stream[index] == ",":
                    index += 1
            return names, index + 1
        if "'" in token:
            raise SystemExit(f"cones: {path} ties a pin to the constant {token}; only tie cells are taken")
        if index + 1 < len(stream) and stream[index + 1] == "[":
            return [f"{token}[{stream[index + 2]}]"], index + 4
        if token in widths:
            low, high = widths[token]
            return [f"{token}[{bit}]" for bit in range(high, low - 1, -1)], index + 1
        return [token], index + 1

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "wire"):
            position += 1
            span = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                span = (min(low, high), max(low, high))
                position += 5
            while stream[position] != ";":
                name = stream[position]
                if name != ",":
                    if span:
                        widths[name] = span
                    bits = [f"{name}[{bit}]" for bit in range(span[1], span[0] - 1, -1)] if span else [name]
                    if token == "input":
                        netlist.inputs += bits
                    elif token == "output":
                        netlist.outputs += bits
                position += 1
            position += 1
        elif token == "module":
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise SystemExit(f"cones: {path} has an assign statement, which this reader does not take")
        elif stream[position + 2] == "(" and stream[position + 3] == ".":
            master, name = token, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        position += 1
                        continue
                    names, position = nets_at(position)
                    position += 1
                    if len(names) == 1:
                        pins[pin] = names[0]
                    else:
                        for bit, net in enumerate(reversed(names)):
                            pins[f"{pin}[{bit}]"] = net
                else:
                    position += 1
            position += 2
            if master not in cells:
                raise SystemExit(f"cones: no Liberty view of {master} ({name})")
            netlist.instances[name] = Instance(name, master, pins)
        else:
            raise SystemExit(f"cones: cannot read {path} at '{' '.join(stream[position:position + 6])}'")

    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if cell.drives(pin):
                netlist.driver[net] = (instance, pin)
    return netlist


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------


class Signatures:
    """Numbers for nets that depend only on the functions of the gates in
    front of them and on the names of the sources. Equal numbers mean
    equal functions, whatever the gates' names, sizes and pin order."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.inverse = {}
        self.functions = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table) + 2)

    def gate(self, instance, pin, inputs):
        cell = self.cells[instance.cell]
        key = (instance.cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        order = sorted(cell.inputs, key=lambda name: (inputs[name], name))
        size = len(order)
        rows = 1 << size
        ones = (1 << rows) - 1
        columns = []
        for name in cell.inputs:
            rank = order.index(name)
            columns.append(sum(1 << row for row in range(rows) if row >> rank & 1))
        table = self.functions[key](columns, ones)
        support = tuple(inputs[name] for name in order)
        if table == 0:
            return 0
        if table == ones:
            return 1
        if size == 1 and table == 0b10:
            return support[0]
        if size == 1 and table == 0b01:
            if support[0] in self.inverse:
                return self.inverse[support[0]]
            number = self.number(("not", support[0]))
            self.inverse[number] = support[0]
            return number
        return self.number((table, support))

    def of_netlist(self, netlist):
        numbers = {net: self.number(key) for net, key in netlist.sources().items()}
        open_pin = self.number(("open",))
        for net in netlist.order():
            instance, pin = netlist.driver[net]
            inputs = {name: numbers[instance.pins[name]] if name in instance.pins else open_pin
                      for name in self.cells[instance.cell].inputs}
            numbers[net] = self.gate(instance, pin, inputs)
        return numbers


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Each source gets the same random word in both netlists, drawn in five
# parts with a share of ones of 1/2, 1/4, 3/4, 1/8 and 7/8, so that wide
# decodes are met as well as even logic.
def simulate(netlist, words, seed):
    parts = 5
    mask = (1 << (parts * words)) - 1
    compiled = {}

    def word(key):
        draw = random.Random(f"{seed}:{key}")
        value = 0
        for part in range(parts):
            bits = [draw.getrandbits(words) for _ in range(3)]
            value |= [bits[0], bits[0] & bits[1], bits[0] | bits[1],
                      bits[0] & bits[1] & bits[2], bits[0] | bits[1] | bits[2]][part] << (part * words)
        return value

    values = {net: word(key) for net, key in netlist.sources().items()}
    for net in netlist.order():
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance.cell]
        key = (instance.cell, pin)
        if key not in compiled:
            compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        values[net] = compiled[key]([values.get(instance.pins.get(name), 0) for name in cell.inputs], mask)
    return values


# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

# An endpoint that simulation finds equal is taken as unchanged. The
# equivalence checks of the patched netlist against the new RTL and
# netlist are what prove it.
def changed_endpoints(old, new, words):
    """Endpoints of both netlists whose function differs, with a count of
    how each endpoint was judged."""
    signatures = Signatures(new.cells)
    old_numbers, new_numbers = signatures.of_netlist(old), signatures.of_netlist(new)
    old_values, new_values = simulate(old, words, 1), simulate(new, words, 1)
    old_ends, new_ends = old.endpoints(), new.endpoints()

    # A cone that reads a new register has changed, whatever the draw.
    fresh = {net for net, key in new.sources().items() if key[0] == "pin" and key[1] not in old.instances}
    reading = set()
    for net in new.order():
        if any(source in fresh or source in reading for source in new.fanin(net)):
            reading.add(net)

    counts = Counter()
    changed = []
    for end, net in new_ends.items():
        if end not in old_ends:
            continue
        old_net = old_ends[end]
        if old_numbers.get(old_net) == new_numbers.get(net):
            counts["same structure"] += 1
        elif old_values.get(old_net) != new_values.get(net):
            counts["differ in simulation"] += 1
            changed.append(end)
        elif net in fresh or net in reading:
            counts["read a new register"] += 1
            changed.append(end)
        else:
            counts["equal in simulation"] += 1
    gone = [end for end in old_ends if end not in new_ends]
    return changed, gone, counts


def cone(netlist, nets):
    """Gates in front of the nets, back to the sources."""
    gates, stack = {}, list(nets)
    while stack:
        net = stack.pop()
        if not netlist.is_gate(net):
            continue
        instance, _ = netlist.driver[net]
        if instance.name not in gates:
            gates[instance.name] = instance
            stack += netlist.fanin(net)
    return gates


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

PREFIX = "patch_"


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"cones: the name {text} cannot be written as one Tcl word")
    return "{" + text + "}"


def write_patch(path, old, new, changed):
    cells = new.cells
    new_flops = {name: instance for name, instance in new.instances.items()
                 if name not in old.instances and not cells[instance.cell].combinational()}
    for name, instance in new_flops.items():
        if not cells[instance.cell].state or "CLK" not in instance.pins:
            raise SystemExit(f"cones: {name} ({instance.cell}) is new and no register")
    flop_inputs = [net for flop in new_flops.values() for pin, net in flop.pins.items()
                   if pin != "CLK" and not cells[flop.cell].drives(pin)]
    flop_outputs = {net for flop in new_flops.values() for pin, net in flop.pins.items() if cells[flop.cell].drives(pin)}
    ends = new.endpoints()
    gates = cone(new, [ends[end] for end in changed] + flop_inputs)
    sources = new.sources()

    # A net of the patch, or the net at a pin or port that stays
    def reference(net):
        if new.is_gate(net) or net in flop_outputs:
            return f"{{net {tcl_word(PREFIX + net)}}}"
        key = sources.get(net)
        if key is None:
            raise SystemExit(f"cones: {net} has no driver in the new netlist")
        if key[0] == "port":
            return f"{{port {tcl_word(key[1])}}}"
        return f"{{pin {tcl_word(key[1])} {tcl_word(key[2])}}}"

    patch_cells = list(new_flops.values()) + sorted(gates.values(), key=lambda one: one.name)
    nets = sorted({net for instance in patch_cells for pin, net in instance.pins.items() if cells[instance.cell].drives(pin)})

    # Registers of the old netlist on each clock net of the new one
    clocked = defaultdict(list)
    for name, instance in new.instances.items():
        if name in old.instances and "CLK" in instance.pins and cells[instance.cell].state:
            clocked[instance.pins["CLK"]].append(name)

    with open(path, "w") as out:
        out.write("# Written by eco/cones.py\n\n")
        out.write("set patch_nets {\n")
        for net in nets:
            out.write(f"  {tcl_word(PREFIX + net)}\n")
        out.write("}\n\n")

        out.write("set patch_cells {\n")
        for instance in patch_cells:
            name = instance.name if instance.name in new_flops else PREFIX + instance.name
            pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(instance.pins.items()) if pin != "CLK")
            out.write(f"  {{{tcl_word(name)} {instance.cell} {{{pins}}}}}\n")
        out.write("}\n\n")

        # Each new register lists the registers of its own module that
        # share its clock net, or all that share it where none does.
        out.write("set patch_clocks {\n")
        for name, flop in new_flops.items():
            peers = clocked[flop.pins["CLK"]]
            near = [peer for peer in peers if module_of(peer) == module_of(name)] or peers
            if not near:
                raise SystemExit(f"cones: no register shares the clock of {name}")
            out.write(f"  {{{tcl_word(name)} {{{' '.join(tcl_word(peer) for peer in near)}}}}}\n")
        out.write("}\n\n")

        out.write("set patch_pins {\n")
        for instance, pin in changed:
            if instance == "port":
                raise SystemExit(f"cones: the output port {pin} changes, which the patch does not take")
            out.write(f"  {{{tcl_word(instance)} {pin} {reference(ends[(instance, pin)])}}}\n")
        out.write("}\n")
    return new_flops, gates


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the patch that takes a layout of the old netlist to the new one.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch")
    parser.add_argument("--report", required=True, help="changed registers, one a line")
    parser.add_argument("--words", type=int, default=1024, help="bits of each of the five random draws")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old, new = read_netlist(arguments.old, cells), read_netlist(arguments.new, cells)
    print(f"cones: {len(old.instances)} cells in the old netlist, {len(new.instances)} in the new")

    changed, gone, counts = changed_endpoints(old, new, arguments.words)
    if gone:
        raise SystemExit(f"cones: {len(gone)} endpoints of the old netlist are gone, first {gone[0]}; the patch only adds")
    for judged, count in sorted(counts.items()):
        print(f"cones: {count:6d} endpoints {judged}")

    new_flops, gates = write_patch(arguments.patch, old, new, changed)
    print(f"cones: {len(changed)} endpoints changed, {len(new_flops)} new registers, {len(gates)} gates in their cones")

    with open(arguments.report, "w") as out:
        for instance, pin in sorted(changed):
            out.write(f"changed\t{instance}\t{pin}\n")
        for name in sorted(new_flops):
            out.write(f"new\t{name}\t{new_flops[name].cell}\n")
        for name in sorted(gates):
            out.write(f"gate\t{name}\t{gates[name].cell}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")

# Cones end at these: registers, latches, clock gates and the macros.
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def lef_pins(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, top, directions):
        with open(path) as handle:
            stream = tokens(handle.read())
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.directions = directions
        self.parse(stream, top)

    def parse(self, stream, top):
        position = stream.index("module")
        while stream[position + 1] != top:
            position = stream.index("module", position + 1)
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif word == "assign":
                raise SystemExit("the netlist holds an assign statement, which is not handled")
            else:
                position = self.instance(stream, position)

    def declaration(self, stream, position):
        kind = stream[position]
        position += 1
        width = None
        if stream[position] == "[":
            high, low = int(stream[position + 1]), int(stream[position + 3])
            width = (high, low)
            position += 5
        while True:
            name = stream[position]
            if width:
                self.widths[name] = width
            if kind != "wire":
                bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("port", bit)
            position += 1
            if stream[position] == ";":
                return position + 1
            position += 1

    def expression(self, stream, position):
        """Returns the bits of a connection, most significant first, and the position after it."""
        if stream[position] == "{":
            bits = []
            position += 1
            while stream[position] != "}":
                part, position = self.expression(stream, position)
                bits += part
                if stream[position] == ",":
                    position += 1
            return bits, position + 1
        if stream[position] == ")":
            return [], position
        name = stream[position]
        if "'" in name:
            raise SystemExit(f"constant {name} in a connection is not handled")
        position += 1
        if stream[position] == "[":
            high = int(stream[position + 1])
            if stream[position + 2] == ":":
                low = int(stream[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def instance(self, stream, position):
        master, name = stream[position], stream[position + 1]
        if master not in self.directions:
            raise SystemExit(f"instance {name}: no LEF view of {master}")
        position += 2
        if stream[position] != "(":
            raise SystemExit(f"instance {name}: unexpected {stream[position]}")
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            pin = stream[position + 1]
            bits, position = self.expression(stream, position + 3)
            position += 1
            if len(bits) == 1 and pin in self.directions[master]:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if self.direction(master, pin) == "OUTPUT":
                self.driver[net] = ("pin", name, pin)
        return stream.index(";", position) + 1

    def direction(self, master, pin):
        pins = self.directions[master]
        if pin in pins:
            return pins[pin]
        raise SystemExit(f"cell {master} has no pin {pin} in its LEF view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, lef_pins(args.lef))
    new_registers = []
    changed = []
    with open(args.points) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "new" and len(words) == 2:
                new_registers.append(words[1])
            elif words[0] == "changed" and len(words) == 3:
                changed.append((words[1], words[2]))
            else:
                raise SystemExit(f"unparsed line in {args.points}: {line.strip()}")

    # CONE WALK
    # Every net on the way back from a point is either built anew, driven by a copied gate, or found in the
    # database at the register, macro or port that drives it in the patched netlist.
    gates = {}
    boundaries = {}
    internal = set()
    pending = []

    def visit(net):
        if net in internal or net in boundaries:
            return
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver in the patched netlist")
        if driver[0] == "port":
            boundaries[net] = ("port", driver[1])
            return
        _, name, pin = driver
        master, pins = netlist.instances[name]
        if BOUNDARY.match(master):
            boundaries[net] = ("pin", name, pin)
            return
        internal.add(net)
        if name not in gates:
            gates[name] = master
            for input_pin, input_net in pins.items():
                if netlist.direction(master, input_pin) == "INPUT":
                    pending.append(input_net)

    def walk(net):
        pending.append(net)
        while pending:
            visit(pending.pop())

    points = []
    for name, pin in changed:
        if name not in netlist.instances:
            raise SystemExit(f"changed point {name} is not in the patched netlist")
        net = netlist.instances[name][1].get(pin)
        if net is None:
            raise SystemExit(f"changed point {name}/{pin} is not connected in the patched netlist")
        walk(net)
        points.append((name, pin, net))

    flops = []
    for name in new_registers:
        if name not in netlist.instances:
            raise SystemExit(f"new register {name} is not in the patched netlist")
        master, pins = netlist.instances[name]
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"new register {name} is a {master}, which has no QN-only scan twin")
        walk(pins["D"])
        flops.append((name, master, pins))

    # The clock of a new register is found in the database through the registers that share it here.
    neighbours = {}
    for name, (master, pins) in netlist.instances.items():
        if BOUNDARY.match(master) and "CLK" in pins and name not in new_registers and not master.startswith("ICG"):
            neighbours.setdefault(pins["CLK"], []).append(name)

    # OUTPUT
    with open(args.out, "w") as handle:
        for name, master, pins in flops:
            handle.write(f"flop {{{name}}} {master}\n")
            registers = neighbours.get(pins["CLK"], [])
            if not registers:
                raise SystemExit(f"new register {name}: no other register shares its clock")
            handle.write(f"clock {{{name}}} {{{' '.join('{' + register + '}' for register in registers)}}}\n")
        for net in sorted(internal):
            handle.write(f"net {{{net}}}\n")
        for net, where in sorted(boundaries.items()):
            if where[0] == "port":
                handle.write(f"boundary {{{net}}} port {{{where[1]}}}\n")
            else:
                handle.write(f"boundary {{{net}}} pin {{{where[1]}}} {{{where[2]}}}\n")
        for name, master in sorted(gates.items()):
            handle.write(f"gate {{{name}}} {master}\n")
            # An output that no cone reads, such as the carry of an adder cell, stays open.
            for pin, net in netlist.instances[name][1].items():
                if net in internal or net in boundaries:
                    handle.write(f"connect {{{name}}} {{{pin}}} {{{net}}}\n")
        for name, master, pins in flops:
            handle.write(f"connect {{{name}}} D {{{pins['D']}}}\n")
        for name, pin, net in points:
            handle.write(f"point {{{name}}} {{{pin}}} {{{net}}}\n")
    print(f"{len(gates)} gates, {len(internal)} nets, {len(boundaries)} boundary nets, "
          f"{len(flops)} registers, {len(points)} points")


if __name__ == "__main__":
    sys.exit(main())

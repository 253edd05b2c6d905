#!/usr/bin/env python3
"""Finds the nets of a metal-only patch in a routed netlist, and proves the patched netlist against the
patched design's netlist by random simulation.

The patch (a small gate-level module of spare cell types) names its inputs after signals of the design. A
probe netlist, synthesised from the unpatched design with those signals brought out as ports, gives each
signal's function. The routed netlist's net with the same function is the patch's input; where the patch
replaces a signal, that net's loads move to the patch's output. The patched routed netlist must then give
every register input and every output port the function that the patched design's own netlist gives them.
"""

import argparse
import gzip
import random
import re
import sys

WORDS = 32768
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PREFIXES = ("eco3_", "eco2_", "eco_")
SOURCE_PINS = ("QN", "Q", "rd_out", "rdata_out", "GCLK")


def fail(text):
    sys.exit(f"METAL PATCH FAILED: {text}")


# LIBERTY
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = python_expression(found.group(1))
            if outputs:
                functions[name] = outputs
    return functions, sequential


def python_expression(text):
    text = re.sub(r"!\s*(\w+)", r"(MASK^\1)", text)
    text = re.sub(r"!\s*\(", "(MASK^", text)
    text = text.replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, "<function>", "eval")


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;\n]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        if module:
            for direction, name in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\w+)", module.group(2)):
                (self.inputs if direction == "input" else self.outputs).add(name)
        self.assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)
        self.cells = []
        for cell, name, body in CELL.findall(text[module.end():] if module else text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells.append([cell, name.lstrip("\\").strip(), pins])


def register_key(name):
    for prefix in PREFIXES:
        if name.startswith(prefix):
            name = name[len(prefix):]
    return name


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def simulate(netlist, functions, sequential, sources, mask, constants):
    """Every net's value: sources give register outputs, macro outputs and inputs by key."""
    value = dict(constants)
    for port in netlist.inputs:
        if port not in value:
            value[port] = sources.setdefault(("port", port), random.getrandbits(WORDS))
    driven = {}
    for cell, name, pins in netlist.cells:
        if cell in functions:
            for pin, net in pins.items():
                if pin in functions[cell]:
                    driven[normal(net)] = (cell, name, pins)
        else:
            # registers, macros and clock gates: their outputs are sources
            key = register_key(name)
            for pin, net in pins.items():
                if pin.split("[")[0] in SOURCE_PINS:
                    value[normal(net)] = sources.setdefault(("cell", key, pin), random.getrandbits(WORDS))
    for left, right in netlist.assigns:
        driven[normal(left)] = ("assign", right, None)
    scope = {"MASK": mask}
    order = []
    state = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in driven:
                if re.fullmatch(r"1'b[01]", current):
                    value[current] = mask if current.endswith("1") else 0
                else:
                    value[current] = sources.setdefault(("open", current), random.getrandbits(WORDS))
                stack.pop()
                continue
            cell, name, pins = driven[current]
            if cell == "assign":
                needed = [normal(name)]
            else:
                needed = [normal(net) for pin, net in pins.items() if pin not in functions[cell]]
            missing = [net for net in needed if net not in value]
            if missing:
                if state.get(current) == "open":
                    fail(f"combinational loop at {current}")
                state[current] = "open"
                stack.extend(missing)
                continue
            stack.pop()
            if cell == "assign":
                value[current] = value[normal(name)]
                continue
            local = dict(scope)
            for pin, net in pins.items():
                if pin not in functions[cell]:
                    local[pin] = value[normal(net)]
            for pin, code in functions[cell].items():
                if pin in pins:
                    value[normal(pins[pin])] = eval(code, {}, local) & mask

    for net in list(driven):
        evaluate(net)
    return value, evaluate


def register_inputs(netlist, value, evaluate):
    """Each register's data input, each macro input and each output port, by key."""
    found = {}
    for cell, name, pins in netlist.cells:
        if "D" in pins and ("QN" in pins or "Q" in pins):
            net = normal(pins["D"])
            evaluate(net)
            found[("D", register_key(name))] = value[net]
        elif cell.startswith("fake"):
            # macro inputs, clocks aside
            for pin, net in pins.items():
                if pin.split("[")[0] in SOURCE_PINS or "clk" in pin:
                    continue
                net = normal(net)
                evaluate(net)
                found[(pin, register_key(name))] = value[net]
    for port in netlist.outputs:
        if port in value and not port.startswith("scan_out"):
            found[("port", port)] = value[port]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--net", action="append", default=[],
                        help="NAME=REGISTER/PIN: a patch signal that is the net on a register's pin")
    parser.add_argument("--keep", action="append", default=[],
                        help="INSTANCE/PIN: a load of a replaced net that keeps the old function")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    random.seed(args.seed)
    mask = (1 << WORDS) - 1
    functions, sequential = read_functions(args.lib)
    constants = {}
    for item in args.const:
        name, level = item.split("=")
        constants[name] = mask if level == "1" else 0

    routed = Netlist(args.routed)
    probe = Netlist(args.probe)
    patched = Netlist(args.patched)
    patch = Netlist(args.patch)
    for netlist, label in ((routed, "routed"), (probe, "probe"), (patched, "patched")):
        unknown = sorted({cell for cell, _, _ in netlist.cells if cell not in functions and not cell.startswith(("DFF", "SDF", "ICG", "fake", "TAP", "FILL", "DECAP"))})
        if unknown:
            fail(f"{label} netlist has cells without a function: {unknown[:5]}")

    # SIGNALS
    sources = {}
    probe_value, _ = simulate(probe, functions, sequential, sources, mask, constants)
    routed_value, routed_eval = simulate(routed, functions, sequential, sources, mask, constants)
    by_value = {}
    for net, bits in routed_value.items():
        by_value.setdefault(bits, []).append(net)
    drivers = {}
    loads = {}
    for cell, name, pins in routed.cells:
        for pin, net in pins.items():
            net = normal(net)
            if cell in functions and pin in functions[cell] or pin.split("[")[0] in SOURCE_PINS:
                drivers[net] = (name, cell, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    lines = []
    signal_nets = {}
    # A patch port inv_X is the inverse of signal X, and new_X (new_inv_X) replaces X (its inverse).
    def signal_of(port):
        return port[4:] if port.startswith("inv_") else port

    patch_inputs = sorted(port for port in patch.inputs)
    replaced = sorted({signal_of(port[4:]) for port in patch.outputs if port.startswith("new_")})
    pinned = {}
    for item in args.net:
        name, where = item.split("=", 1)
        register, pin = where.rsplit("/", 1)
        found = [pins[pin] for cell, inst, pins in routed.cells if register_key(inst) == register and pin in pins]
        if len(found) != 1:
            fail(f"signal {name}: {len(found)} registers {register} with a pin {pin} in the routed netlist")
        pinned[name] = normal(found[0])
    for signal in sorted({signal_of(port) for port in patch_inputs} | set(replaced)):
        if signal in signal_nets:
            continue
        if signal in pinned:
            signal_nets[signal] = ([pinned[signal]], [], [pinned[signal]])
            lines.append(f"signal {signal} net {pinned[signal]} by name")
            continue
        probe_port = f"eco_probe_{signal}"
        if probe_port not in probe_value:
            fail(f"the probe netlist has no port {probe_port}")
        bits = probe_value[probe_port]
        if bits in (0, mask):
            fail(f"signal {signal} is constant in the probe netlist")
        same = [net for net in by_value.get(bits, []) if net not in routed.inputs]
        inverse = [net for net in by_value.get(mask ^ bits, []) if net not in routed.inputs]
        if not same and not inverse:
            fail(f"no net of the routed netlist carries {signal} or its inverse")
        # the roots: nets whose driver reads no net of the same or the inverse function
        alike = set(same) | set(inverse)
        roots = []
        for net in same + inverse:
            driver = drivers.get(net)
            feeds = []
            if driver:
                name, cell, _ = driver
                for entry in routed.cells:
                    if entry[1] == name:
                        feeds = [normal(value) for pin, value in entry[2].items() if cell in functions and pin not in functions[cell]]
                        break
            if not any(feed in alike for feed in feeds):
                roots.append(net)
        signal_nets[signal] = (same, inverse, roots)
        lines.append(f"signal {signal} nets {len(same)} inverse {len(inverse)} roots {' '.join(roots)}")

    # PATCH
    # A patch input reads its signal's root of the same polarity, or of the other through a new inverter. The
    # loads of each root of a replaced signal move to the patch's output, or to its inverse.
    register_names = [name for cell, name, pins in patched.cells if "D" in pins and "QN" in pins]
    new_cells = []
    names = {}
    for port in patch_inputs:
        same, inverse, roots = signal_nets[signal_of(port)]
        wanted = [net for net in roots if (net in same) != port.startswith("inv_")]
        if wanted:
            names[port] = wanted[0]
        else:
            names[port] = f"eco3_{port}"
            new_cells.append(["INVx1_ASAP7_75t_R", f"eco3_{port}_inverter", {"A": roots[0], "Y": names[port]}])
    for cell, name, pins in patch.cells:
        if "QN" in pins:
            matches = [register for register in register_names if re.search(rf"\.{re.escape(name)}\$", register)]
            if len(matches) != 1:
                fail(f"patch register {name} matches {len(matches)} registers of the patched netlist")
            name = matches[0]
        mapped = {pin: names.get(normal(net), f"eco3_{normal(net)}") for pin, net in pins.items()}
        new_cells.append([cell, f"eco3_{name}", mapped])
    moves = []
    for signal in replaced:
        same, inverse, roots = signal_nets[signal]
        for net in roots:
            if net in same:
                moves.append((net, f"eco3_new_{signal}"))
            elif f"new_inv_{signal}" in patch.outputs:
                moves.append((net, f"eco3_new_inv_{signal}"))
            else:
                moves.append((net, f"eco3_new_{signal}_n"))
                if not any(cell[1] == f"eco3_new_{signal}_inverse" for cell in new_cells):
                    new_cells.append(["INVx1_ASAP7_75t_R", f"eco3_new_{signal}_inverse",
                                      {"A": f"eco3_new_{signal}", "Y": f"eco3_new_{signal}_n"}])
    target = dict(moves)
    original = routed.cells

    def apply(kept):
        """The routed netlist with the moves applied, except at the load pins in kept."""
        moved = {}
        cells = []
        for cell, name, pins in original:
            pins = dict(pins)
            for pin, net in list(pins.items()):
                key = normal(net)
                if key in target and (name, pin) not in kept and not (cell in functions and pin in functions[cell]) \
                        and pin.split("[")[0] not in SOURCE_PINS:
                    pins[pin] = target[key]
                    moved[key] = moved.get(key, 0) + 1
            cells.append([cell, name, pins])
        routed.cells = cells + new_cells
        value, evaluate = simulate(routed, functions, sequential, sources, mask, constants)
        return moved, register_inputs(routed, value, evaluate)

    # PROOF BY SIMULATION
    # The patched routed netlist and the patched design's netlist from the same sources. A load of a replaced
    # signal's root may need the old function (synthesis can share the net with logic that the patch leaves
    # alone), so a moved load in the cone of a register that still differs is put back if that removes the
    # difference and makes no other.
    patched_value, patched_eval = simulate(patched, functions, sequential, sources, mask, constants)
    reference = register_inputs(patched, patched_value, patched_eval)
    kept = {tuple(item.rsplit("/", 1)) for item in args.keep}
    moved, after = apply(kept)

    def differing(after):
        return {key for key in reference if key in after and after[key] != reference[key]}

    wrong = differing(after)
    candidates = [(name, pin) for cell, name, pins in original for pin, net in pins.items()
                  if normal(net) in target and not (cell in functions and pin in functions[cell])
                  and pin.split("[")[0] not in SOURCE_PINS]
    for candidate in candidates:
        if not wrong:
            break
        trial = kept | {candidate}
        trial_moved, trial_after = apply(trial)
        trial_wrong = differing(trial_after)
        if len(trial_wrong) < len(wrong) and trial_wrong <= wrong:
            kept, moved, after, wrong = trial, trial_moved, trial_after, trial_wrong
            lines.append(f"kept {candidate[0]}/{candidate[1]} on its old net")
    compared = [key for key in reference if key in after]
    differ = [key for key in compared if after[key] != reference[key]]
    missing = [key for key in reference if key not in after]
    lines.append(f"compared {len(compared)} register inputs and ports")
    for key in missing[:20]:
        lines.append(f"missing {key[0]} {key[1]}")
    for key in differ[:40]:
        lines.append(f"differs {key[0]} {key[1]}")
    for cell, name, pins in new_cells:
        lines.append(f"cell {name} {cell} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for net, destination in moves:
        lines.append(f"move {net} {destination} loads {moved.get(net, 0)}")
    for name, pin in sorted(kept):
        lines.append(f"keep {name} {pin}")
    patch_inputs = patch_inputs
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("cell ")))
    if missing or differ:
        fail(f"{len(differ)} register inputs or ports differ and {len(missing)} are missing after the patch")
    print(f"METAL PATCH FOUND: {len(new_cells)} cells, {len(moves)} nets moved, {len(compared)} register inputs and ports alike")


if __name__ == "__main__":
    main()

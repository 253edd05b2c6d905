#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"\n  (\S+) (\\\S+ |\S+) +\((.*?)\n  \);", re.S)


def instance_key(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        self.top = top
        self.ports = []
        self.assigns = []

    def block(self, name):
        for match in INSTANCE.finditer(self.text):
            if instance_key(match.group(2)) == name:
                return match
        raise SystemExit(f"no instance {name}")

    def add_input(self, port):
        self.ports.append(port)

    def cut_register(self, name, port):
        match = self.block(name)
        output = re.search(r"\.QN\(([^()]*)\)", match.group(3))
        if not output:
            raise SystemExit(f"register {name} has no QN connection")
        self.text = self.text[:match.start()] + self.text[match.end():]
        self.assigns.append(f"  assign {output.group(1).strip()} = {port};")
        self.add_input(port)

    def free_pin(self, name, pin, port):
        match = self.block(name)
        body = match.group(3)
        base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        connection = re.search(r"\." + re.escape(base) + r"\(([^()]*)\)", body)
        if not connection:
            raise SystemExit(f"pin {pin} of {name} is not connected")
        expression = connection.group(1).strip()
        if bit is None:
            replacement = port
        else:
            if not expression.startswith("{"):
                raise SystemExit(f"bus pin {pin} of {name} is not a concatenation")
            parts = [part.strip() for part in expression.strip("{} ").split(",")]
            parts[len(parts) - 1 - int(bit)] = port
            replacement = "{ " + ", ".join(parts) + " }"
        body = body[:connection.start(1)] + replacement + body[connection.end(1):]
        self.text = self.text[:match.start(3)] + body + self.text[match.end(3):]
        self.add_input(port)

    def write(self, path):
        text = self.text
        header = re.search(r"module " + re.escape(self.top) + r"\((.*?)\);", text, re.S)
        if not header:
            raise SystemExit(f"no module {self.top}")
        added = "".join(", " + port for port in self.ports)
        text = text[:header.end(1)] + added + text[header.end(1):]
        end = text.index(";", header.start()) + 1
        declarations = "".join(f"\n  input {port};" for port in self.ports)
        text = text[:end] + declarations + text[end:]
        if self.assigns:
            close = text.rindex("endmodule")
            text = text[:close] + "\n".join(self.assigns) + "\n" + text[close:]
        with open(path, "w") as handle:
            handle.write(text)


def run_check(args, work, frozen, patched, round_index):
    report = f"report_{round_index}.json"
    libraries = ", ".join(f"'{path}'" for path in args.lib)
    lines = [
        "input_paths: ['in/frozen.v', 'in/patched.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "registers: paired",
        f"clock: [{', '.join(args.clock)}]",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (item.split("=") for item in args.const)) + "}",
        f"report_json: '{report}'",
        f"log_file: 'eqcheck_{round_index}.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    frozen.write(os.path.join(work, "in", "frozen.v"))
    patched.write(os.path.join(work, "in", "patched.v"))
    with open(os.path.join(work, f"run_{round_index}.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    path = os.path.join(work, report)
    if not os.path.exists(path):
        raise SystemExit(f"round {round_index}: the checker exited {status} without a report")
    with open(path) as handle:
        return status, json.load(handle)


# A register's next state is named REGISTER:data, a clock gate's enable GATE:input, and a macro's input
# pin INSTANCE.PIN.
def point_pin(point):
    if ":" in point:
        instance, _, pin = point.rpartition(":")
        if pin == "data":
            return instance, "D"
        if pin == "input":
            return instance, "ENA"
        raise SystemExit(f"point {point} is not a register's data or a clock gate's enable")
    instance, _, pin = point.rpartition(".")
    if not instance:
        raise SystemExit(f"point {point} is not an instance pin")
    return instance, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--rounds", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The checker refuses a working folder reached through a link and inputs inside that folder.
    work = os.path.realpath(args.work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)
    frozen = Netlist(args.frozen, args.top)
    patched = Netlist(args.patched, args.top)

    # NEW REGISTERS
    # The checker pairs registers by name and refuses registers without a partner, so those that only the
    # patched netlist has are cut out of it and become inputs of both designs.
    status, report = run_check(args, work, frozen, patched, 0)
    new_registers = []
    if status != 0:
        unmatched = report.get("diagnosis", {}).get("unmatched", [])
        removed = [entry["register"] for entry in unmatched if entry["design"] != "candidate"]
        if removed:
            raise SystemExit(f"registers removed by the change are not handled: {', '.join(removed[:8])}")
        new_registers = [entry["register"] for entry in unmatched]
        if not new_registers and status != 1:
            raise SystemExit(f"round 0: the checker exited {status}: {report.get('why')}")
    for index, name in enumerate(new_registers):
        frozen.add_input(f"eco_cut_{index}")
        patched.cut_register(name, f"eco_cut_{index}")

    # CHANGED POINTS
    # The checker stops at the first point that differs, so each failing point is driven from a new shared
    # input in both designs and the check runs again. The round that passes proves every other point equal.
    changed = []
    round_index = 0
    while True:
        round_index += 1
        if round_index > args.rounds:
            raise SystemExit(f"still differing after {args.rounds} rounds")
        status, report = run_check(args, work, frozen, patched, round_index)
        if status == 0:
            break
        failing = [entry["candidate"] for entry in report.get("diagnosis", {}).get("failing", [])]
        failing += [entry["candidate"] for entry in report.get("comparison", {}).get("differences", [])]
        failing = [point for point in dict.fromkeys(failing) if point_pin(point) not in changed]
        if status != 1 or not failing:
            raise SystemExit(f"round {round_index}: the checker exited {status} with no new failing point: "
                             f"{report.get('why')}")
        for point in failing:
            instance, pin = point_pin(point)
            port = f"eco_free_{len(changed)}"
            frozen.free_pin(instance, pin, port)
            patched.free_pin(instance, pin, port)
            changed.append((instance, pin))
            print(f"round {round_index}: {instance} {pin} differs")

    with open(args.out, "w") as handle:
        for name in new_registers:
            handle.write(f"new {name}\n")
        for instance, pin in changed:
            handle.write(f"changed {instance} {pin}\n")
    print(f"{len(new_registers)} new registers, {len(changed)} changed points, "
          f"the rest proved equal in round {round_index}")


if __name__ == "__main__":
    sys.exit(main())

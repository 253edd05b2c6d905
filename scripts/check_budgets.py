"""Hold the slice's port budgets to the delays outside its pins, measured on the routed top."""
import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(in|out)put_delay\s+\{\*\}\$core\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
UNTIMED = {"clk", "scan_en"}


def read_budgets(path):
    budgets = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            raise SystemExit(f"{path}:{number}: port delay not understood: {line}")
        direction, side, value, patterns = match.groups()
        budgets.append((direction + "put", side, float(value), patterns.strip("{}").split()))
    if not budgets:
        raise SystemExit(f"{path}: no port delays")
    return budgets


def budget_for(budgets, port, direction, side):
    found = None
    for entry_direction, entry_side, value, patterns in budgets:
        if entry_direction != direction or entry_side != side:
            continue
        bare = port.split("[")[0]
        for pattern in patterns:
            if fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) or pattern == bare:
                found = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the slice's constraints of a mode")
    parser.add_argument("--report", action="append", required=True, help="MODE:CORNER=FILE, a measurement of the top")
    args = parser.parse_args()

    sdc = {}
    for item in args.sdc:
        mode, path = item.split("=", 1)
        sdc[mode] = read_budgets(path)

    failures = 0
    for item in args.report:
        key, path = item.split("=", 1)
        mode, corner = key.split(":")
        side = "max" if corner == "slow" else "min"
        pins = 0
        worst = {}
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if not fields or fields[0] in ("port_reference", "reference", "mode"):
                continue
            if fields[0] == "unmeasured_pins":
                continue
            if fields[0] != "pin" or len(fields) != 5:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
            _, instance, port, direction, figure = fields
            if port in UNTIMED or figure == "none":
                continue
            budget = budget_for(sdc[mode], port, direction, side)
            if budget is None:
                print(f"FAIL {mode} {corner} {instance}/{port}: no {side} budget for this {direction}")
                failures += 1
                continue
            pins += 1
            value = float(figure)
            margin = budget - value if side == "max" else value - budget
            group = port.split("[")[0]
            if group not in worst or margin < worst[group][0]:
                worst[group] = (margin, instance, value, budget)
            if margin < 0:
                print(f"FAIL {mode} {corner} {instance}/{port} {direction}: outside {value:.1f} ps, budget {budget:.0f} ps")
                failures += 1
        if pins == 0:
            raise SystemExit(f"{path}: no measured pin")
        for group in sorted(worst):
            margin, instance, value, budget = worst[group]
            print(f"{mode} {corner} {group}: outside {value:.1f} ps at {instance}, budget {budget:.0f} ps, left {margin:.1f} ps")
    if failures:
        print(f"BUDGETS FAILED: {failures} pins outside their budgets")
        sys.exit(1)
    print("BUDGETS PASSED")


if __name__ == "__main__":
    main()

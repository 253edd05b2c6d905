#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8
KEY_BITS = 256
CELL = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(", re.M)


SPARE_ENABLE = re.compile(r"^\s*SDF\w+\s+(spare_\d+_\w+)\s*\([^;]*?\.SE\((spare_\d+_low)\)", re.M | re.S)


def count_cells(netlist):
    """Scan flops and slices. A spare flop whose scan enable is still on its group's tie net is unused and on
    no chain, so it is left out; once an ECO has used it, it is on a chain and counts."""
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f"FAIL scan shift: cannot read {netlist}: {error}")
    flops = 0
    slices = 0
    for cell, _ in CELL.findall(text):
        if cell.startswith("SDF"):
            flops += 1
        elif cell == "rsm_slice":
            slices += 1
    flops -= len(SPARE_ENABLE.findall(text))
    return flops, slices


def expected_lengths(args):
    """The shortest and longest chain and the total flop count that the netlists allow."""
    flops, slices = count_cells(args.netlist)
    if flops < CHAINS:
        sys.exit(f"FAIL scan shift: {args.netlist} holds {flops} scan flops")
    shortest = flops // CHAINS
    longest = -(-flops // CHAINS)
    total = flops
    if args.slice_netlist:
        slice_flops, _ = count_cells(args.slice_netlist)
        if slices != 4:
            sys.exit(f"FAIL scan shift: {args.netlist} holds {slices} slices, not 4")
        shortest += slices * (slice_flops // CHAINS)
        longest += slices * -(-slice_flops // CHAINS)
        total += slices * slice_flops
    elif slices:
        sys.exit(f"FAIL scan shift: {args.netlist} holds slices, but no slice netlist was given")
    return shortest, longest, total


def read_log(log):
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    ended = None
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL scan shift: cannot read {log}: {error}")
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if words[1] == "END":
            ended = int(words[2])
            continue
        if len(words) != 4 or len(words[2]) != CHAINS or len(words[3]) != CHAINS or int(words[1]) != len(inputs[0]):
            sys.exit(f"FAIL scan shift: unreadable line in {log}: {line}")
        for k in range(CHAINS):
            inputs[k].append(words[2][CHAINS - 1 - k])
            outputs[k].append(words[3][CHAINS - 1 - k].lower())
    if ended is None or ended != len(inputs[0]):
        sys.exit(f"FAIL scan shift: {log} ends before the shift does")
    return inputs, outputs


def measure(inputs, outputs):
    """The delay and inversion that carry the input stream to the output, or a reason why none does."""
    cycles = len(inputs)
    key = "".join(outputs[cycles - KEY_BITS:])
    if any(bit not in "01" for bit in key):
        return None, f"unknown or floating value at scan_out in the last {KEY_BITS} cycles"
    stream = "".join(inputs)
    found = []
    for inverted in (0, 1):
        wanted = key if not inverted else key.translate(str.maketrans("01", "10"))
        start = stream.find(wanted)
        while start >= 0:
            found.append((cycles - KEY_BITS - start, inverted))
            start = stream.find(wanted, start + 1)
    if len(found) != 1:
        return None, f"the last {KEY_BITS} output bits match the input stream at {len(found)} delays"
    delay, inverted = found[0]
    for cycle in range(delay, cycles):
        if outputs[cycle] != str(int(inputs[cycle - delay]) ^ inverted):
            return None, f"output at cycle {cycle} is {outputs[cycle]}, not the input of cycle {cycle - delay}"
    return (delay, inverted), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cycles", "judge"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--log")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    shortest, longest, total = expected_lengths(args)
    needed = longest + 2 * KEY_BITS
    if args.command == "cycles":
        print(needed)
        return
    if not args.log:
        sys.exit("FAIL scan shift: no --log")

    inputs, outputs = read_log(args.log)
    if len(inputs[0]) < needed:
        sys.exit(f"FAIL scan shift: {len(inputs[0])} cycles shifted, {needed} needed")

    # Every ASAP7 scan flop passes its QN on, so each flop inverts once and a chain of n flops inverts
    # when n is odd. Lockup latches and buffers add neither a cycle nor an inversion.
    failures = 0
    lengths = []
    for k in range(CHAINS):
        result, reason = measure(inputs[k], outputs[k])
        if result is None:
            print(f"FAIL chain {k}: {reason}")
            failures += 1
            continue
        length, inverted = result
        lengths.append(length)
        faults = []
        if not shortest <= length <= longest:
            faults.append(f"{length} flops, expected {shortest} to {longest}")
        if inverted != length % 2:
            faults.append(f"{'inverted' if inverted else 'not inverted'} with {length} flops")
        if faults:
            print(f"FAIL chain {k}: {', '.join(faults)}")
            failures += 1
        else:
            print(f"pass chain {k}: {length} flops, {'inverted' if inverted else 'not inverted'}")
    if len(lengths) == CHAINS and sum(lengths) != total:
        print(f"FAIL chains: {sum(lengths)} flops shifted through, the netlist holds {total}")
        failures += 1

    name = f" of {args.level}" if args.level else ""
    if failures:
        print(f"SCAN SHIFT FAILED{name}: {failures} findings")
        sys.exit(1)
    print(f"SCAN SHIFT PASSED{name}: {CHAINS} chains, {total} flops, {len(inputs[0])} cycles")


if __name__ == "__main__":
    main()

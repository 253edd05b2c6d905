#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["cut", "swap"], required=True)
    parser.add_argument("--steps", type=int, default=5)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append({"name": match.group(2), "span": match.span(3), "si": pins.get("SI"), "qn": pins.get("QN")})
    if len(flops) < 2 * args.steps:
        sys.exit(f"break_chain: only {len(flops)} scan flops in {args.netlist}")
    by_si = {}
    for flop in flops:
        by_si.setdefault(flop["si"], []).append(flop)

    # From the middle of the netlist, the first flop whose successors along the chain are wired QN to SI
    # without a buffer between them.
    def successor(flop):
        following = by_si.get(flop["qn"], [])
        return following[0] if len(following) == 1 else None

    chosen = None
    for first in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        walk = [first]
        while len(walk) <= args.steps and walk[-1] is not None:
            walk.append(successor(walk[-1]))
        if walk[-1] is not None:
            chosen = walk
            break
    if chosen is None:
        sys.exit("break_chain: no run of directly wired scan flops")

    first, last = chosen[0], chosen[-1]
    edits = {first["name"]: "1'b0" if args.mode == "cut" else last["si"]}
    if args.mode == "swap":
        edits[last["name"]] = first["si"]
    pieces = []
    position = 0
    for flop in sorted((f for f in flops if f["name"] in edits), key=lambda f: f["span"][0]):
        start, end = flop["span"]
        pins = text[start:end]
        changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({edits[flop['name']]})", pins)
        if count != 1:
            sys.exit(f"break_chain: no SI pin on {flop['name']}")
        pieces.append(text[position:start])
        pieces.append(changed)
        position = end
    pieces.append(text[position:])
    open(args.out, "w").write("".join(pieces))
    if args.mode == "cut":
        print(f"break_chain: SI of {first['name']} tied low")
    else:
        print(f"break_chain: SI of {first['name']} and {last['name']}, {args.steps} flops apart, swapped")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bad input for the scan shift check's spare rule: one unused spare flop of the netlist gets the scan enable of
an ordinary flop, as if an ECO had taken it into use, but stays off every chain. The check must then count it
and find one flop missing from the chains."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
ENABLE = re.compile(r"\.SE\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    spare = None
    enable = None
    for match in INSTANCE.finditer(text):
        found = ENABLE.search(match.group(3))
        if found is None:
            continue
        if match.group(2).startswith("spare_") and re.fullmatch(r"spare_\d+_low", found.group(1)):
            spare = spare or (match.span(3), match.group(2))
        elif not match.group(2).startswith("spare_"):
            enable = enable or found.group(1)
    if spare is None or enable is None:
        sys.exit(f"unlink_spare: no unused spare flop or no ordinary scan enable in {args.netlist}")
    (start, end), name = spare
    pins = ENABLE.sub(f".SE({enable})", text[start:end], count=1)
    open(args.out, "w").write(text[:start] + pins + text[end:])
    print(f"unlink_spare: {name} now takes {enable} as its scan enable and is on no chain")


if __name__ == "__main__":
    main()

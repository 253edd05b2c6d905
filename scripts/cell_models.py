#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


# Flops and latches drive their outputs 50 ps after the clock. The clock trees have no delay in these
# models, so without it a flop late in the tree by a few delta cycles would take its neighbour's new value.
OUTPUT_DELAY = "#0.05"


def delay_outputs(text):
    count = 0

    def one_module(match):
        nonlocal count
        body = match.group(0)
        if not re.match(r"module\s+(DFF|SDF|DHL|DLL)", body):
            return body
        body, found = re.subn(r"\bbuf\s*\((Q|QN)\s*,", rf"buf {OUTPUT_DELAY} (\1,", body)
        if found != 1:
            sys.exit(f"cell_models: no single output buffer in {body.split('(')[0]}")
        count += 1
        return body

    text = re.sub(r"^module\s.*?^endmodule", one_module, text, flags=re.M | re.S)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    args = parser.parse_args()

    # The kit ships RVT models alone. The other flavours have the same functions under other names, and
    # the primitives inside are guarded against a second definition.
    sources = []
    for part in MODEL_FILES:
        found = sorted(pathlib.Path(args.kit).glob(f"asap7sc7p5t_{part}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one {part} model file in {args.kit}, found {len(found)}")
        sources.append(found[0])

    text = []
    modules = 0
    delayed = 0
    for vt in FLAVOURS:
        for source in sources:
            body = source.read_text()
            renamed, count = re.subn(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{vt}", body)
            if not count:
                sys.exit(f"cell_models: no cell names in {source}")
            modules += len(re.findall(r"^\s*module\s", renamed, re.M))
            renamed, count = delay_outputs(renamed)
            delayed += count
            text.append(renamed)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))
    print(f"cell_models: {modules} modules, {delayed} with a delayed output, in {out}")


if __name__ == "__main__":
    main()

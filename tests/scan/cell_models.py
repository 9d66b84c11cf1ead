#!/usr/bin/env python3
"""Run-time copies of the kit's cell models for gate-level simulation."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")

# Storage behind each of the kit's sequential primitives
# Arguments after the notifier: clock, data, then set and reset where present.
STORAGE = {
    "altos_dff": "always @(posedge {clk}) {state} <= {d};",
    "altos_dff_r": "always @(posedge {clk} or posedge {r}) if ({r}) {state} <= 1'b0; else {state} <= {d};",
    "altos_dff_s": "always @(posedge {clk} or posedge {s}) if ({s}) {state} <= 1'b1; else {state} <= {d};",
    "altos_dff_sr_0": "always @(posedge {clk} or posedge {s} or posedge {r}) "
                      "if ({r}) {state} <= 1'b0; else if ({s}) {state} <= 1'b1; else {state} <= {d};",
    "altos_dff_sr_1": "always @(posedge {clk} or posedge {s} or posedge {r}) "
                      "if ({s}) {state} <= 1'b1; else if ({r}) {state} <= 1'b0; else {state} <= {d};",
    "altos_latch": "always_latch if ({clk}) {state} = {d};",
    "altos_latch_r": "always_latch if ({r}) {state} = 1'b0; else if ({clk}) {state} = {d};",
    "altos_latch_s": "always_latch if ({s}) {state} = 1'b1; else if ({clk}) {state} = {d};",
    "altos_latch_sr_0": "always_latch if ({r}) {state} = 1'b0; else if ({s}) {state} = 1'b1; "
                        "else if ({clk}) {state} = {d};",
    "altos_latch_sr_1": "always_latch if ({s}) {state} = 1'b1; else if ({r}) {state} = 1'b0; "
                        "else if ({clk}) {state} = {d};",
}


def convert(text, replace_primitives):
    lines = []
    skip = False
    state_count = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()

        # Drop the timing section, which only feeds the specify block
        if stripped == "// Timing":
            skip = True
            continue
        if skip:
            if stripped == "endspecify":
                skip = False
            continue
        if stripped.startswith("module "):
            state_count = 0

        # Replace each sequential primitive by plain storage
        call = re.match(r"\s*(altos_\w+)\s*\((.*)\);", line)
        if replace_primitives and call:
            primitive = call.group(1)
            if primitive.endswith("_err"):
                continue
            if primitive not in STORAGE:
                raise SystemExit(f"no storage for {primitive}")
            args = [arg.strip() for arg in call.group(2).split(",")]
            names = {"q": args[0], "clk": args[2], "d": args[3]}
            if primitive.endswith("_r") or primitive.endswith("_s"):
                names[primitive[-1]] = args[4]
            if "_sr_" in primitive:
                names["s"] = args[4]
                names["r"] = args[5]
            state = f"primitive_state_{state_count}"
            state_count += 1
            lines.append(f"\treg {state};\n")
            lines.append("\t" + STORAGE[primitive].format(state=state, **names) + "\n")
            lines.append(f"\tassign {names['q']} = {state};\n")
            continue
        lines.append(line)

        # Tie each delayed copy of an input to the input
        # The kit drives them only from timing checks, which the simulators skip.
        declaration = re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line)
        if declaration and "__bar" not in line:
            for name in re.findall(r"delayed_(\w+)", declaration.group(1)):
                lines.append(f"\tassign delayed_{name} = {name};\n")
    if skip:
        raise SystemExit("a timing section does not end")
    text = "".join(lines)

    # Leave out the primitives once nothing uses them
    if replace_primitives:
        text = re.sub(r"^primitive .*?^endprimitive\n", "", text, flags=re.S | re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        raise SystemExit(f"expected five RVT model files in {args.kit}, found {len(sources)}")
    os.makedirs(args.out, exist_ok=True)
    modules = 0
    for source in sources:
        text = convert(open(source).read(), args.simulator == "verilator")
        name = os.path.basename(source)[:-2]
        for flavour in FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            with open(os.path.join(args.out, f"{name}_{flavour}.v"), "w") as file:
                file.write(copy)
        modules += len(re.findall(r"^module ", text, flags=re.M))
    print(f"cell models: {modules} cells in {len(sources)} files, three flavours, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

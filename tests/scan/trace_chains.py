#!/usr/bin/env python3
"""Scan chain tracing through a gate-level netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.directions = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.drivers = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def split_concat(expression):
    """Return the bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{"
            depth -= char in "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_concat(part))
        return bits
    return [normalize(expression)] if expression else []


def expand_port(module, name):
    """Return the bit names of a port, most significant first."""
    width = module.ports.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse(path, modules):
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                if declaration.group(1) != "wire":
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    for name in declaration.group(5).split(","):
                        module.ports[normalize(name)] = width
                        module.directions[normalize(name)] = declaration.group(1)
                continue
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assignment:
                target = split_concat(assignment.group(1))
                source = split_concat(assignment.group(2))
                for out_bit, in_bit in zip(target, source):
                    module.instances.append(("assign", f"assign {out_bit}", {"A": [in_bit], "Y": [out_bit]}))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
            master = instance.group(1)
            name = normalize(instance.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", instance.group(3)):
                pins[pin.group(1)] = split_concat(pin.group(2))
            module.instances.append((master, name, pins))
        modules[module.name] = module


def index(modules):
    """Record the loads and the driver of each net bit."""
    for module in modules.values():
        for master, name, pins in module.instances:
            outputs = output_pins(master, modules)
            for pin, bits in pins.items():
                if master in modules:
                    names = expand_port(modules[master], pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise SystemExit(f"{module.name}: {name} pin {pin} has {len(bits)} bits, not {len(names)}")
                for pin_name, bit in zip(names, bits):
                    if pin in outputs:
                        module.drivers[bit] = (master, name, pin_name)
                    else:
                        module.loads[bit].append((master, name, pin_name))


def output_pins(master, modules):
    if master == "assign":
        return {"Y"}
    if master in modules:
        module = modules[master]
        return {name for name, direction in module.directions.items() if direction == "output"}
    if SCAN_FLOP.match(master) or master.startswith("DFF"):
        return {"QN", "Q"}
    if master.startswith("ICG"):
        return {"GCLK"}
    if master.startswith("TIE"):
        return {"H", "L"}
    if master.startswith("fake"):
        return {"rd_out", "r0_rd_out"}
    return {"Y", "CON", "SN", "QN", "Q"}


def trace(module, start, chains_of, limit):
    """Follow one chain from a net; return its stages or an error."""
    ends = set(expand_port(module, "scan_out"))
    length = 0
    inversions = 0
    stages = []
    net = start
    seen = set()
    while True:
        # Search the buffer and inverter tree on this net for the next stage
        frontier = [(net, 0)]
        found = []
        visited = set()
        while frontier:
            bit, parity = frontier.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in ends:
                found.append(("port", bit, parity, None))
            for master, name, pin in module.loads.get(bit, []):
                if master == "assign" or BUFFER.match(master) or INVERTER.match(master):
                    inverting = 1 if INVERTER.match(master) else 0
                    output = module.drivers_by_instance.get(name)
                    if output:
                        frontier.append((output, parity + inverting))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, parity, None))
                elif master in chains_of and pin.startswith("scan_in["):
                    found.append(("block", name, parity, (master, pin)))
        if not found:
            return None, f"chain breaks after {length} flops at net {net}"
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            return None, f"chain forks after {length} flops at net {net} into {names}"
        kind, name, parity, block = found[0]
        inversions += parity
        if kind == "port":
            return {"length": length, "inversions": inversions, "end": name, "stages": stages}, None
        if name in seen:
            return None, f"chain loops at {name}"
        seen.add(name)
        if kind == "flop":
            length += 1
            inversions += 1
            stages.append(name)
            net = module.drivers_by_instance[name]
        else:
            master, pin = block
            inner = chains_of[master].get(pin)
            if inner is None:
                return None, f"{name} has no chain from {pin}"
            length += inner["length"]
            inversions += inner["inversions"]
            stages.append(f"{name}/{pin}")
            out_pin = inner["end"]
            net = module.block_outputs.get((name, out_pin))
            if net is None:
                return None, f"{name}/{out_pin} drives no net"
        if length > limit:
            return None, "chain does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        parse(path, modules)
    index(modules)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {', '.join(args.netlist)}")

    # Map each instance to the net on its data output
    for module in modules.values():
        module.drivers_by_instance = {}
        module.block_outputs = {}
        for bit, (master, name, pin) in module.drivers.items():
            if master in modules:
                module.block_outputs[(name, pin)] = bit
            elif pin in ("Y", "QN", "Q"):
                module.drivers_by_instance[name] = bit

    # Trace the blocks first, then the level itself
    order = [name for name in modules if name != args.top] + [args.top]
    chains_of = {}
    report = {"modules": {}}
    failed = 0
    for name in order:
        module = modules[name]
        chains = {}
        scan_flops = {inst for master, inst, pins in module.instances if SCAN_FLOP.match(master)}
        plain_flops = [inst for master, inst, pins in module.instances if master.startswith("DFF")]
        synchronizers = [inst for inst in plain_flops if inst.endswith("_sync_reg")]
        chained = set()
        inputs = expand_port(module, "scan_in") if "scan_in" in module.ports else []
        print(f"{name}: {len(module.instances)} cells, {len(scan_flops)} scan flip-flops, {len(inputs)} scan inputs, "
              f"{len(plain_flops)} plain flip-flops ({len(synchronizers)} synchronizer stages)")
        for port in sorted(inputs, key=lambda bit: int(bit[8:-1])):
            result, error = trace(module, port, chains_of, 10 * len(module.instances) + 10)
            if error:
                print(f"  {port}: FAIL, {error}")
                failed += 1
                continue
            bit = int(port[8:-1])
            expected_end = f"scan_out[{bit}]"
            blocks = [stage.split("/")[0] for stage in result["stages"] if "/" in stage]
            own = [stage for stage in result["stages"] if "/" not in stage]
            chained.update(own)
            through = f", through {' '.join(blocks)}" if blocks else ""
            print(f"  chain {bit}: {result['length']} flops, {result['inversions']} inversions, "
                  f"ends at {result['end']}{through}")
            if result["end"] != expected_end:
                print(f"  {port}: FAIL, ends at {result['end']} instead of {expected_end}")
                failed += 1
            chains[port] = {
                "bit": bit, "length": result["length"], "inversions": result["inversions"],
                "end": result["end"], "through": " ".join(blocks)}
        outside = scan_flops - chained
        if outside:
            print(f"  FAIL: {len(outside)} scan flip-flops on no chain, first {sorted(outside)[0]}")
            failed += 1
        chains_of[name] = chains
        report["modules"][name] = {"scan_flops": len(scan_flops), "chains": chains}

    report["top"] = args.top
    report["failed"] = failed
    with open(args.json, "w") as file:
        json.dump(report, file, indent=1)
    print(f"trace: {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

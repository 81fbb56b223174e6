#!/usr/bin/env python3
"""Flops on clk and behind the clock gates inferred in synthesis, by unit, in a gopak_core netlist."""
import argparse
import collections
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)")
ROOT_GATE_PREFIX = "u_clock_ctrl."


def unit(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def census(path):
    text = Path(path).read_text()
    gates = {}
    flops = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if cell == "sg13g2_slgcp_1" and not name.lstrip("\\").startswith(ROOT_GATE_PREFIX):
            gates[pins["GCLK"]] = name
        elif "CLK" in pins and cell.startswith(("sg13g2_d", "sg13g2_sdf")):
            flops.append((name, pins.get("CLK")))
    on_clk = collections.Counter(unit(name) for name, clock in flops if clock == "clk")
    gated = collections.Counter(unit(name) for name, clock in flops if clock in gates)
    gate_units = collections.defaultdict(set)
    for name, clock in flops:
        if clock in gates:
            gate_units[gates[clock]].add(unit(name))
    per_gate = collections.Counter(next(iter(units)) if len(units) == 1 else "(mixed)" for units in gate_units.values())
    return len(gates), on_clk, gated, per_gate, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    gate_count, on_clk, gated, per_gate, flop_count = census(args.netlist)
    print(f"{flop_count} flops, {gate_count} inferred clock gates, {sum(gated.values())} flops behind them")
    print(f"{'unit':24} {'on clk':>7} {'gated':>7} {'gates':>6}")
    for name in sorted(set(on_clk) | set(gated), key=lambda key: -(on_clk[key] + gated[key])):
        print(f"{name:24} {on_clk[name]:7} {gated[name]:7} {per_gate[name]:6}")


if __name__ == "__main__":
    main()

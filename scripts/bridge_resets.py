#!/usr/bin/env python3
# APB bridge reset structure check

import argparse
import json
import os
import subprocess
import sys
import tempfile

RESET_INPUTS = ("apb_reset", "compute_reset")
CLOCK = "pclk"


def elaborate(bridge, clock_gate, synchroniser, workdir):
    netlist = os.path.join(workdir, "apb_bridge.json")
    script = "; ".join([
        f"read_verilog -lib {clock_gate}",
        f"read_verilog {synchroniser} {bridge}",
        "hierarchy -top apb_bridge",
        "proc",
        "opt_clean",
        f"write_json {netlist}",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("bridge_resets: elaboration failed")
    with open(netlist) as handle:
        return json.load(handle)["modules"]["apb_bridge"]


def bits_of(module, name):
    return module["netnames"][name]["bits"]


def register_name(module, cell):
    for name, net in module["netnames"].items():
        if net["bits"] == cell["connections"]["Q"] and not net.get("hide_name"):
            return name
    return "unnamed"


def sinks(module, bit):
    found = []
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and bit in bits:
                found.append((cell_name, cell, port))
    for port_name, port in module["ports"].items():
        if port["direction"] == "output" and bit in port["bits"]:
            found.append((port_name, None, "output"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bridge", default="rtl/apb_bridge.v")
    parser.add_argument("--clock-gate", default="rtl/clock_gate.v")
    parser.add_argument("--synchroniser", default="rtl/synchroniser.v")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as workdir:
        module = elaborate(args.bridge, args.clock_gate, args.synchroniser, workdir)
    clock_bits = bits_of(module, CLOCK)

    # Allow each reset input only into the D pin of a pclk flop
    faults = []
    for name in RESET_INPUTS:
        if name not in module["netnames"]:
            faults.append(f"input {name} not found")
            continue
        bits = bits_of(module, name)
        loads = sinks(module, bits[0])
        if not loads:
            faults.append(f"{name} drives nothing")
        for cell_name, cell, port in loads:
            if cell is None:
                faults.append(f"{name} reaches output {cell_name} directly")
            elif cell["type"] == "$dff" and port == "D" and cell["connections"]["CLK"] == clock_bits:
                print(f"bridge_resets: {name} -> D of pclk flop {register_name(module, cell)}")
            else:
                faults.append(f"{name} reaches pin {port} of {cell['type']} {cell_name}")

    for fault in faults:
        print(f"bridge_resets: FAULT {fault}")
    passed = not faults
    print(f"bridge_resets: {args.bridge}: {'pass' if passed else 'fail'} ({len(faults)} faults)")
    if args.expect == "fail":
        if passed:
            print("bridge_resets: expected a fault on this bridge, found none")
            return 1
        print("bridge_resets: faults found as expected")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

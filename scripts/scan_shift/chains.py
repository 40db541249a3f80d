#!/usr/bin/env python3
"""Scan chains traced in the routed layout."""
import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a scan bit on unchanged, and their input and output pins
REPEATERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUPS = re.compile(r"^sg13g2_dllrq_\d+$")


def read_def(path):
    """Return the masters of the components and the pins of each net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                name = statement[1]
                pins = []
                position = 2
                while position + 3 < len(statement) and statement[position] == "(":
                    pins.append((statement[position + 1], statement[position + 2]))
                    position += 4
                nets[name] = pins
            statement = []
    return masters, nets


def trace(masters, nets, chain):
    """Follow one chain from its scan input to its scan output gate."""
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    start = pin_net.get(("PIN", f"scan_in[{chain}]"))
    if start is None:
        sys.exit(f"scan: no net on scan_in[{chain}]")
    flops = []
    net, inverted = start, False
    while True:
        # Find the scan loads behind repeaters
        found = []
        pending = [(net, inverted)]
        while pending:
            current, parity = pending.pop()
            for inst, pin in nets.get(current, []):
                master = masters.get(inst, "")
                if FLOPS.match(master) and pin == "SCD":
                    found.append(("flop", inst, parity))
                elif LOCKUPS.match(master) and pin == "D":
                    found.append(("lockup", inst, parity))
                elif master.startswith("sg13g2_and2") and inst.startswith("scan_out_gate") and pin == "B":
                    found.append(("gate", inst, parity))
                elif REPEATERS.match(master) and pin == "A":
                    pending.append((pin_net.get((inst, "X")), parity))
                elif INVERTERS.match(master) and pin == "A":
                    pending.append((pin_net.get((inst, "Y")), not parity))
        if len(found) != 1:
            sys.exit(f"scan: chain {chain} splits or stops after {len(flops)} flops at net {net}: {found}")
        kind, inst, inverted = found[0]
        if kind == "gate":
            # Follow the port buffer to the scan output
            out = pin_net.get((inst, "X"))
            while out != pin_net.get(("PIN", f"scan_out[{chain}]")):
                repeaters = [load for load, pin in nets.get(out, []) if pin == "A" and REPEATERS.match(masters.get(load, ""))]
                if len(repeaters) != 1:
                    sys.exit(f"scan: chain {chain} ends at {inst}, which does not drive scan_out[{chain}]")
                out = pin_net.get((repeaters[0], "X"))
            return flops, inverted
        if kind == "flop":
            flops.append(inst)
        if len(flops) > len(masters):
            sys.exit(f"scan: chain {chain} loops")
        net = pin_net.get((inst, "Q"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("output", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-log", help="stitch log whose chain lengths must agree")
    parser.add_argument("--break-chain", type=int, help="chain to cut in a copy of the netlist")
    parser.add_argument("--netlist", help="netlist to copy with the chain cut")
    parser.add_argument("--broken", help="copy of the netlist with the chain cut")
    arguments = parser.parse_args()

    # Trace every chain
    masters, nets = read_def(arguments.layout)
    print(f"scan: read {len(masters)} components and {len(nets)} nets")
    lengths = []
    inversions = []
    for chain in range(arguments.chains):
        flops, inverted = trace(masters, nets, chain)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        print(f"scan: chain {chain} {len(flops):5d} flops from {flops[0]} to {flops[-1]}"
              + (", inverted" if inverted else ""))

    # Compare with the stitch log
    if arguments.stitch_log:
        logged = {}
        with open(arguments.stitch_log) as log:
            for line in log:
                match = re.match(r"scan: chain (\d+)\s+(\d+) flops", line)
                if match:
                    logged[int(match.group(1))] = int(match.group(2))
        for chain, length in enumerate(lengths):
            if logged.get(chain) != length:
                sys.exit(f"scan: chain {chain} has {length} flops, the stitch logged {logged.get(chain)}")
        print("scan: chain lengths agree with the stitch log")

    # Cut a chain in a copy of the netlist
    # The middle flop of the chain takes a constant on its scan input, which a sound
    # simulation must catch.
    if arguments.break_chain is not None:
        flops = trace(masters, nets, arguments.break_chain)[0]
        name = flops[len(flops) // 2].replace("\\", "")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            name = "\\" + name + " "
        with open(arguments.netlist) as netlist:
            text = netlist.read()
        found = re.search(re.escape(" " + name) + r"\s*\(", text)
        if found is None:
            sys.exit(f"scan: {name} is not in {arguments.netlist}")
        start = found.start()
        end = text.find(");", start)
        cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
        if count != 1:
            sys.exit(f"scan: {name} has no scan input in {arguments.netlist}")
        with open(arguments.broken, "w") as broken:
            broken.write(text[:start] + cell + text[end:])
        print(f"scan: cut chain {arguments.break_chain} at {name.strip()} in {arguments.broken}")

    # Write the lengths for the testbench
    with open(arguments.output, "w") as include:
        include.write(f"// Generated by scripts/scan_shift/chains.py from {arguments.layout}\n")
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")


if __name__ == "__main__":
    main()

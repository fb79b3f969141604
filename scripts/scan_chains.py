"""Scan chains of a stitched netlist, traced from scan_in[k] over each register's SCD and Q to scan_out[k]."""

import argparse
import fnmatch
import re
import sys

from netlist import Netlist, pin_directions

FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
INVERTER = re.compile(r"sg13g2_inv_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
parser.add_argument("--synchronizer-first", default="*.stage1_reg")
parser.add_argument("--include", required=True, help="Verilog include file with the chains' lengths")
arguments = parser.parse_args()
clocks = arguments.clocks.split(",")

netlist = Netlist(arguments.netlist)
directions = pin_directions(arguments.liberty)
drivers, loads = netlist.connectivity(directions)
faults = []


def clock_root(instance):
    net = netlist.find(netlist.instances[instance][1].get("CLK", ""))
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        name, pin = driver
        if name == "":
            return pin
        cell, pins = netlist.instances[name]
        if CLOCK_GATE.match(cell):
            net = netlist.find(pins["CLK"])
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.find(pins["A"])
        else:
            return f"{cell} {name}"
    return "a loop"


# Scan inputs and output ports that a net reaches through buffers and inverters, with the inversion
scan_outputs = {netlist.find(port): port for port in netlist.outputs if port.startswith("scan_out[")}


def reached(net):
    found = []
    pending = [(netlist.find(net), 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("", scan_outputs[net], inverted))
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, pin, inverted))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = "Y" if INVERTER.match(cell) else "X"
                if output in pins:
                    pending.append((netlist.find(pins[output]), inverted ^ bool(INVERTER.match(cell))))
    return found


lengths = []
inversions = []
on_chains = set()
print(f"{'chain':<6} {'clock':<6} {'length':>7}  first and last register")
for index, expected_clock in enumerate(clocks):
    port = f"scan_in[{index}]"
    if port not in netlist.inputs:
        faults.append(f"chain {index}: no port {port}")
        lengths.append(0)
        inversions.append(0)
        continue
    chain = []
    inverted = 0
    net = port
    end = None
    while True:
        targets = reached(net)
        if len(targets) != 1:
            after = chain[-1] if chain else port
            what = "nothing" if not targets else ", ".join(f"{name or port_name}" for name, port_name, _ in targets)
            faults.append(f"chain {index}: after {after} (position {len(chain)}) the scan path reaches {what}")
            break
        name, pin, parity = targets[0]
        inverted ^= parity
        if name == "":
            end = pin
            break
        if name in on_chains:
            faults.append(f"chain {index}: {name} is on a chain already")
            break
        chain.append(name)
        on_chains.add(name)
        net = netlist.instances[name][1].get("Q", "")
    if end is not None and end != f"scan_out[{index}]":
        faults.append(f"chain {index}: ends on {end}")
    if chain:
        roots = {clock_root(name) for name in chain}
        if roots != {expected_clock}:
            faults.append(f"chain {index}: registers clocked from {', '.join(sorted(roots))}, expected {expected_clock}")
        last = chain[-1]
        if fnmatch.fnmatchcase(last, arguments.synchronizer_first):
            faults.append(f"chain {index}: ends on the synchronizer's first stage {last}")
        for position, name in enumerate(chain[:-1]):
            if fnmatch.fnmatchcase(name, arguments.synchronizer_first):
                second = chain[position + 1]
                q_net = netlist.find(netlist.instances[name][1].get("Q", ""))
                if netlist.find(netlist.instances[second][1].get("D", "")) != q_net:
                    faults.append(f"chain {index}: synchronizer stage {name} is followed by {second}, not by its second stage")
        print(f"{index:<6} {expected_clock:<6} {len(chain):>7}  {chain[0]} {last}")
    lengths.append(len(chain) if end else 0)
    inversions.append(inverted)

scan_flops = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
flops = sum(1 for cell, _ in netlist.instances.values() if FLOP.match(cell))
print(f"registers on chains {len(on_chains)} of {scan_flops} scan flops and {flops} flip-flops")

with open(arguments.include, "w") as include:
    include.write(f"localparam integer CHAINS = {len(clocks)};\n")
    include.write("localparam integer CHAIN_LENGTH [0:CHAINS-1] = '{" + ", ".join(map(str, lengths)) + "};\n")
    include.write(f"localparam [CHAINS-1:0] CHAIN_INVERTED = {len(clocks)}'b" + "".join(str(bit) for bit in reversed(inversions)) + ";\n")
    include.write(f"localparam [CHAINS-1:0] CHAIN_ON_HCLK = {len(clocks)}'b"
                  + "".join("1" if clock == "hclk" else "0" for clock in reversed(clocks)) + ";\n")

for fault in faults:
    print(f"FAIL  {fault}")
if faults:
    print(f"SCAN CHAINS FAILED: {len(faults)} of the netlist's scan paths broken or misplaced")
    sys.exit(1)
print(f"SCAN CHAINS TRACED: {len(clocks)} chains from scan_in to scan_out")

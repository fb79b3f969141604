"""Verilator's net activity of a flat netlist, rewritten for each cell pin, which is what OpenSTA reads."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist

NET = re.compile(r"\(\s*(\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TZ \d+\)\s*\(TX (\d+)\)\s*\(TB \d+\)\s*\(TC (\d+)\)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("saif")
parser.add_argument("output")
parser.add_argument("--scope", default="power_activity/bench/dut")
parser.add_argument("--from-ns", type=float, default=0.0)
arguments = parser.parse_args()

text = Path(arguments.saif).read_text()
if "(TIMESCALE 1ps)" not in text:
    sys.exit(f"saif_pins: {arguments.saif} is not in ps")
duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))

# Nets of the design's own scope, recorded without the cells' scopes below it
position = 0
for name in arguments.scope.split("/"):
    match = re.compile(r"\(INSTANCE " + re.escape(name) + r"\s").search(text, position)
    if not match:
        sys.exit(f"saif_pins: no scope {arguments.scope} in {arguments.saif}")
    position = match.end()
end = text.find("(INSTANCE ", position)
nets = {}
for match in NET.finditer(text, position, end if end >= 0 else len(text)):
    name, low, high, unknown, toggles = match.groups()
    nets[name.replace("\\", "")] = [int(low), int(high), int(unknown), int(toggles)]

# Verilator counts the duration and the low time from time 0 even when recording starts later
start = round(arguments.from_ns * 1000)
if duration <= start:
    sys.exit(f"saif_pins: {arguments.saif} ends at {duration} ps, before the window's start at {start} ps")
for activity in nets.values():
    activity[0] -= start
    if activity[0] < 0:
        sys.exit(f"saif_pins: a low time in {arguments.saif} is shorter than the time before the recording")
duration -= start

netlist = Netlist(arguments.netlist)
by_root = {}
for name, activity in nets.items():
    by_root.setdefault(netlist.find(name), activity)


def activity_of(net):
    net = netlist.find(net)
    if net in ("1'b0", "1'b1"):
        return [duration, 0, 0, 0] if net == "1'b0" else [0, duration, 0, 0]
    return by_root.get(net)


def entry(pin, activity):
    low, high, unknown, toggles = activity
    name = pin.replace("[", "\\[").replace("]", "\\]")
    return f"({name} (T0 {low}) (T1 {high}) (TZ 0) (TX {unknown}) (TB 0) (TC {toggles}))"


pins = 0
missing = 0
lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
         f"(DURATION {duration})"]
scopes = arguments.scope.split("/")
lines += [f"(INSTANCE {name}" for name in scopes]
lines.append("(NET")
for port in sorted(netlist.inputs | netlist.outputs):
    activity = activity_of(port)
    if activity:
        lines.append(entry(port, activity))
lines.append(")")
for instance, (cell, connections) in netlist.instances.items():
    found = []
    for pin, net in connections.items():
        pins += 1
        activity = activity_of(net)
        if activity is None:
            missing += 1
            continue
        found.append(entry(pin, activity))
    if found:
        lines += [f"(INSTANCE {instance}", "(NET", *found, ")", ")"]
lines += [")"] * (len(scopes) + 1)
Path(arguments.output).write_text("\n".join(lines) + "\n")

print(f"{Path(arguments.output).name}: {duration / 1e6:.1f} us from {arguments.from_ns / 1000:.1f} us, "
      f"{pins - missing} of {pins} cell pins with activity")
if missing > 0.05 * pins:
    sys.exit(f"saif_pins: {missing} cell pins have no activity in {arguments.saif}")

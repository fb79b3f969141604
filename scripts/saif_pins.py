"""Verilator's net activity of a flat netlist over a window, rewritten for each cell pin, which is what OpenSTA reads."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist

NET = re.compile(r"\(\s*(\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TZ \d+\)\s*\(TX (\d+)\)\s*\(TB \d+\)\s*\(TC (\d+)\)\s*\)")
RECORD = re.compile(r"^POWER RECORD cycle (\d+) at (\d+) ps$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--scope", default="power_activity/bench/dut")
parser.add_argument("--window", action="append", required=True, metavar="FROM:TO",
                    help="run cycles, once per piece")
parser.add_argument("--recording", action="append", required=True, nargs=2, metavar=("SAIF", "LOG"),
                    help="a recording from one of the window's ends, and the log that gives its start")
parser.add_argument("--clock-ps", type=int, required=True)
arguments = parser.parse_args()


def read_recording(saif, log):
    found = RECORD.search(Path(log).read_text())
    if not found:
        sys.exit(f"saif_pins: {log} does not say when {saif} starts")
    cycle, start = int(found.group(1)), int(found.group(2))
    text = Path(saif).read_text()
    if "(TIMESCALE 1ps)" not in text:
        sys.exit(f"saif_pins: {saif} is not in ps")
    end = int(re.search(r"\(DURATION (\d+)\)", text).group(1))

    # Nets of the design's own scope, recorded without the cells' scopes below it
    position = 0
    for name in arguments.scope.split("/"):
        match = re.compile(r"\(INSTANCE " + re.escape(name) + r"\s").search(text, position)
        if not match:
            sys.exit(f"saif_pins: no scope {arguments.scope} in {saif}")
        position = match.end()
    stop = text.find("(INSTANCE ", position)
    nets = {}
    for match in NET.finditer(text, position, stop if stop >= 0 else len(text)):
        name, _, high, unknown, toggles = match.groups()
        nets[name.replace("\\", "")] = (int(high), int(unknown), int(toggles))
    return cycle, dict(start=start, end=end, nets=nets, name=saif)


recordings = dict(read_recording(saif, log) for saif, log in arguments.recording)

# Window pieces in order, each end with its own recording
pieces = []
for text in arguments.window:
    first, last = (int(value) for value in text.split(":"))
    if first >= last or (pieces and first < pieces[-1][1]):
        sys.exit(f"saif_pins: window {' '.join(arguments.window)} is not a list of pieces in order")
    for cycle in (first, last):
        if cycle not in recordings:
            sys.exit(f"saif_pins: no recording from cycle {cycle}")
    pieces.append((first, last))

ends = {recording["end"] for recording in recordings.values()}
if len(ends) != 1:
    sys.exit(f"saif_pins: the recordings of one run end at different times ({sorted(ends)} ps)")

# Each recording runs to the end of the simulation, so a piece's activity is the recording from its
# start less the one from its end. Verilator counts a toggle for every bit that is high when a
# recording starts, so a net's count can be one off in each piece, which we accept.
duration = sum(recordings[last]["start"] - recordings[first]["start"] for first, last in pieces)
cycles = sum(last - first for first, last in pieces)
if duration != cycles * arguments.clock_ps:
    sys.exit(f"saif_pins: the window lasts {duration} ps in the run, not {cycles} cycles of {arguments.clock_ps} ps")
nets = {}
for first, last in pieces:
    later = recordings[last]["nets"]
    for name, (high, unknown, toggles) in recordings[first]["nets"].items():
        if name not in later:
            sys.exit(f"saif_pins: net {name} is missing from {recordings[last]['name']}")
        activity = nets.setdefault(name, [0, 0, 0])
        activity[0] += high - later[name][0]
        activity[1] += unknown - later[name][1]
        activity[2] += toggles - later[name][2]
for name, (high, unknown, toggles) in nets.items():
    if high < 0 or unknown < 0 or toggles < 0:
        sys.exit(f"saif_pins: net {name} has less activity from the window's start than from its end")

netlist = Netlist(arguments.netlist)
by_root = {}
for name, (high, unknown, toggles) in nets.items():
    by_root.setdefault(netlist.find(name), [duration - high - unknown, high, unknown, toggles])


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

print(f"{Path(arguments.output).name}: {duration / 1e6:.2f} us in cycles {' '.join(arguments.window)}, "
      f"{pins - missing} of {pins} cell pins with activity")
if missing > 0.05 * pins:
    sys.exit(f"saif_pins: {missing} cell pins have no activity in the recordings")

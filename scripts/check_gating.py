"""Clock-gating coverage: the share of flip-flops whose clock passes at least one clock gate."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist, pin_directions

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
parser.add_argument("--minimum-pct", type=float, default=90.0)
arguments = parser.parse_args()
for path in [arguments.netlist] + arguments.liberty:
    if not Path(path).is_file():
        sys.exit(f"GATING CHECK FAILED: no file {path}")

netlist = Netlist(arguments.netlist)
directions = pin_directions(arguments.liberty)
missing = sorted({cell for cell, _ in netlist.instances.values()} - directions.keys())
if missing:
    sys.exit(f"GATING CHECK FAILED: cells without Liberty: {' '.join(missing[:10])}")
drivers, _ = netlist.connectivity(directions)


# Clock root of a flop, and whether a clock gate lies on the way
def trace(pins):
    net = netlist.find(pins.get("CLK", ""))
    gated = False
    for _ in range(256):
        if net.startswith("1'b") or net == "":
            return gated, "constant or open"
        driver = drivers.get(net)
        if driver is None:
            return gated, f"undriven net {net}"
        instance, pin = driver
        if instance == "":
            return gated, pin
        cell, cell_pins = netlist.instances[instance]
        if CLOCK_GATE.match(cell):
            gated = True
            net = netlist.find(cell_pins.get("CLK", ""))
        elif CLOCK_BUFFER.match(cell):
            net = netlist.find(cell_pins.get("A", ""))
        else:
            return gated, f"{cell} {instance}"
    return gated, "a loop"


def group(name):
    if "." not in name:
        return "(top level)" if not name.startswith("_") else "(unnamed)"
    return name.rsplit(".", 1)[0]


flops = 0
gated_flops = 0
ungated = Counter()
roots = Counter()
for name, (cell, pins) in netlist.instances.items():
    if not FLOP.match(cell):
        continue
    flops += 1
    gated, root = trace(pins)
    roots[(root, gated)] += 1
    if gated:
        gated_flops += 1
    else:
        ungated[group(name)] += 1

if flops == 0:
    sys.exit(f"GATING CHECK FAILED: no flip-flop in {arguments.netlist}")
gates = sum(1 for cell, _ in netlist.instances.values() if CLOCK_GATE.match(cell))
share = 100.0 * gated_flops / flops

print(f"netlist {arguments.netlist}")
print(f"flops {flops}, clock gates {gates}, flops behind a gate {gated_flops}")
print(f"{'clock root':<40} {'gated':>6} {'flops':>7}")
for (root, gated), count in sorted(roots.items(), key=lambda item: -item[1]):
    print(f"{root:<40} {'yes' if gated else 'no':>6} {count:>7}")
print(f"{'ungated flops by module':<40} {'':>6} {'flops':>7}")
for prefix, count in ungated.most_common():
    print(f"{prefix:<40} {'':>6} {count:>7}")

verdict = "PASSED" if share >= arguments.minimum_pct else "FAILED"
print(f"GATING CHECK {verdict}: {share:.1f}% of flops behind a clock gate (at least {arguments.minimum_pct:.0f}%)")
sys.exit(0 if verdict == "PASSED" else 1)

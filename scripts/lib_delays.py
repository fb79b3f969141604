#!/usr/bin/env python3
"""Delays of the setup stage's delay cells from the kit's Liberty tables.

Interpolates bilinearly in the tables of the slow and the fast corner, at a low reading (0.08 ns
input slew, 4 fF load) and a high reading (0.25 ns, 10 fF). Two tables of
flow/scripts/setup_size.tcl hold these figures, rounded to 1 ps:

- skew_cells, for a cell in front of a clock pin (rising edge, cell_rise): the gain at the slow
  corner at the low reading, and the costs at the slow and the fast corner at the high reading.
- hold_cells, for a cell in front of a data pin (--hold): the hold that it gives at the fast and
  the slow corner, the lesser of cell_rise and cell_fall at the low reading, and its setup cost
  at the slow corner, the greater of the two at the high reading.

    python3 scripts/lib_delays.py            # skew_cells; reads $PDK_ROOT/ihp-sg13g2
    python3 scripts/lib_delays.py --hold     # hold_cells
"""
import os
import re
import sys

CELLS = ["sg13g2_buf_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
LOW = (0.08, 0.004)
HIGH = (0.25, 0.010)


def liberty(corner):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("lib_delays: PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                        f"sg13g2_stdcell_{corner}.lib")
    with open(path) as stream:
        return stream.read()


def cell_table(text, cell, kind="cell_rise"):
    """index_1 (input slew, ns), index_2 (load, pF) and values of the cell's first table of kind
    (cell_rise or cell_fall)."""
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        sys.exit(f"lib_delays: no cell {cell}")
    end = text.find("\n  cell (", match.end())
    body = text[match.end():end if end > 0 else len(text)]
    table = re.search(kind + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
    if not table:
        sys.exit(f"lib_delays: no {kind} table in {cell}")
    seg = table.group(1)
    index_1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]+)"', seg).group(1).split(",")]
    index_2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]+)"', seg).group(1).split(",")]
    values = re.search(r'values\s*\((.*?)\)\s*;', seg, re.S).group(1)
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        sys.exit(f"lib_delays: {kind} table of {cell} does not match its indices")
    return index_1, index_2, rows


def linear(x, points, values):
    if x <= points[0]:
        i = 0
    elif x >= points[-1]:
        i = len(points) - 2
    else:
        i = max(k for k in range(len(points) - 1) if points[k] <= x)
    t = (x - points[i]) / (points[i + 1] - points[i])
    return values[i] + t * (values[i + 1] - values[i])


def delay(table, slew, load):
    index_1, index_2, rows = table
    return linear(slew, index_1, [linear(load, index_2, row) for row in rows])


def main():
    slow = liberty("slow_1p08V_125C")
    fast = liberty("fast_1p32V_m40C")
    if sys.argv[1:] == ["--hold"]:
        for cell in HOLD_CELLS:
            tables = {(corner, kind): cell_table(text, cell, kind)
                      for corner, text in (("slow", slow), ("fast", fast))
                      for kind in ("cell_rise", "cell_fall")}
            low = {corner: min(delay(tables[(corner, kind)], *LOW) for kind in ("cell_rise", "cell_fall"))
                   for corner in ("slow", "fast")}
            high = max(delay(tables[("slow", kind)], *HIGH) for kind in ("cell_rise", "cell_fall"))
            print(f"{cell:22s} fast {low['fast']:.3f} slow {low['slow']:.3f} cost {high:.3f}")
        return
    if sys.argv[1:]:
        sys.exit("lib_delays: the only option is --hold")
    for cell in CELLS:
        slow_table = cell_table(slow, cell)
        fast_table = cell_table(fast, cell)
        print(f"{cell:22s} fast {delay(fast_table, *HIGH):.3f} gain {delay(slow_table, *LOW):.3f} "
              f"slow {delay(slow_table, *HIGH):.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Rising-edge delays of the setup stage's delay cells from the kit's Liberty tables.

Prints, for each cell that flow/scripts/setup_size.tcl may put in front of a clock pin, the
cell_rise delay interpolated bilinearly in the table of the slow and the fast corner: the gain
at the slow corner for a low reading (0.08 ns input slew, 4 fF load) and the costs at the slow
and the fast corner for a high reading (0.25 ns, 10 fF). The table in setup_size.tcl
(skew_cells) holds these figures, rounded to 1 ps.

    python3 scripts/lib_delays.py            # reads $PDK_ROOT/ihp-sg13g2
"""
import os
import re
import sys

CELLS = ["sg13g2_buf_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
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


def cell_rise(text, cell):
    """index_1 (input slew, ns), index_2 (load, pF) and values of the cell's first cell_rise."""
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        sys.exit(f"lib_delays: no cell {cell}")
    end = text.find("\n  cell (", match.end())
    body = text[match.end():end if end > 0 else len(text)]
    table = re.search(r'cell_rise\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
    if not table:
        sys.exit(f"lib_delays: no cell_rise table in {cell}")
    seg = table.group(1)
    index_1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]+)"', seg).group(1).split(",")]
    index_2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]+)"', seg).group(1).split(",")]
    values = re.search(r'values\s*\((.*?)\)\s*;', seg, re.S).group(1)
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        sys.exit(f"lib_delays: cell_rise table of {cell} does not match its indices")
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
    for cell in CELLS:
        slow_table = cell_rise(slow, cell)
        fast_table = cell_rise(fast, cell)
        print(f"{cell:22s} fast {delay(fast_table, *HIGH):.3f} gain {delay(slow_table, *LOW):.3f} "
              f"slow {delay(slow_table, *HIGH):.3f}")


if __name__ == "__main__":
    main()

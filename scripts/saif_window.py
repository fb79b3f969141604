"""Moves a Verilator SAIF's time origin to the start of its recording."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
start_ns = float(sys.argv[2])
text = path.read_text()

if not re.search(r"\(TIMESCALE 1ps\)", text):
    sys.exit(f"saif_window: {path} is not in ps")
duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
start = round(start_ns * 1000)
if duration <= start:
    sys.exit(f"saif_window: {path} ends at {duration} ps, before the window's start at {start} ps")


def shift(match):
    low = int(match.group(1)) - start
    if low < 0:
        sys.exit(f"saif_window: a low time in {path} is shorter than the time before the recording")
    return f"(T0 {low})"


text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration - start})", text, count=1)
text = re.sub(r"\(T0 (\d+)\)", shift, text)
path.write_text(text)
print(f"{path.name}: {(duration - start) / 1e6:.1f} us from {start_ns / 1000:.1f} us")

"""Writes the bench vectors under tests/cases/; run from the repository root."""

import bisect
import copy
import math
import os
import re
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bde
import channel
import estimator

COMMAND = "python3 model/gen_cases.py"
HEADER = "// " + COMMAND + "\n"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

# Register offsets
CTRL = 0x008
DET_ON = 0x010
DET_OFF = 0x014
UW_LO = 0x018
UW_HI = 0x01C
EST_CFG = 0x020
FRAME_CFG = 0x024
BANK_CMD = 0x028
BANK_STAT = (0x02C, 0x030)
FRAME_DROP = 0x034
LATE_COUNT = 0x038
QUEUE_DROP = 0x03C
OVERRUN = 0x040
RECORDS = 0x800

WRITE = 1
READ = 2

HOST_SPACING = 50
STREAM_START = 320
LEAD_IN = 192
SLOT_SAMPLES = 640
BURST_SYMBOLS = 128
BURST_OFFSET = 48
TICK_MARGIN = 32

# Lowest symbol rate with a guaranteed record lead for eight simultaneous bursts
LOW_RATE_MSYM = 2.8

# Request latency into the queue and the estimator's latency budget
REQUEST_LATENCY = 15
LATENCY_BUDGET = 360
# Record exit budget after the cycle of the window's last sample (queue, seven occupancies of 100,
# latency)
EXIT_BUDGET = REQUEST_LATENCY + 7 * 100 + LATENCY_BUDGET
# 32 cycles into stage 1 and the latency budget, for a burst that finds the estimator empty
EMPTY_BUDGET = 32 + LATENCY_BUDGET
LATE_MARGIN = 300
# Lead field of an expected record whose late flag the bench takes from the measured lead alone
UNTIMED_LEAD = 0xFFF
# segment names in segments.hex, 96 bits of ASCII
SEGMENT_NAME_CHARS = 12
# stage 1's reads of a window, and the cycles by which a write or a replay read can move against
# the west port
WINDOW_READS = 64
PORT_SLACK = 8


def read_uw_reset():
    """UW reset value {UW_HI, UW_LO} from the register file, which the bursts carry."""
    path = os.path.join(ROOT, "rtl", "regs.v")
    text = open(path).read()
    found = re.search(r"UW_RESET\s*=\s*64'h([0-9a-fA-F_]+)", text)
    if not found:
        sys.exit("gen_cases: no UW_RESET = 64'h... in rtl/regs.v")
    return int(found.group(1).replace("_", ""), 16)


UW_WORD = read_uw_reset()


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.tracks = []
        self.placements = []
        self.host = []
        self.notes = []
        self.figure_slots = (0, 0)
        self.reads_records = False
        self.ctrl_value = 0
        self.disabled_at = {}
        self.overruns = [0] * bde.CARRIERS
        self.settings = []
        self.settings_shown = False
        self.gate_cover = (0, 0)
        self.block_type = bde.Block
        self.late_count_times = []
        # latest exit that the bench checks, and one that a segment's stall keeps beyond the exit
        # budget, by marked cycle
        self.latest_exits = {}
        self.stalled_exits = {}
        # marked cycles of records whose late flag the bench takes from the measured lead alone
        self.untimed = set()
        # first and last cycle and name of each joined segment, for the bench's failure lines
        self.segments = []

    # Host script

    def write(self, time, address, value):
        self.host.append(dict(time=int(time), op=WRITE, address=address, data=value, mask=0))

    def read(self, time, address, expected=None, mask=0xFFFFFFFF):
        self.host.append(dict(time=int(time), op=READ, address=address, data=expected, mask=mask))

    def setting(self, earliest, address, value):
        """Estimator register write, placed by finish() in the first gap between records."""
        self.settings.append((int(earliest), address, value))

    def ctrl_writes(self):
        return [(h["time"], h["data"]) for h in self.host if h["op"] == WRITE and h["address"] == CTRL]

    # Stream

    def ctrl(self, time, value):
        """CTRL write, with the guard interval cut out of the affected carriers' samples."""
        time = int(time)
        old = self.ctrl_value
        for c in range(bde.CARRIERS):
            if not ((old ^ value) >> c) & 1:
                continue
            settle = time
            if (value >> c) & 1 and c in self.disabled_at:
                last = self.last_sample_before(c, self.disabled_at[c])
                if last is not None:
                    settle = max(settle, last + bde.PASS_DELAY)
            if not (value >> c) & 1:
                self.disabled_at[c] = time
            if self.placements:
                self.remove(c, time, settle + bde.GUARD_CYCLES + 20)
        self.ctrl_value = value
        self.write(time, CTRL, value)

    def periodic(self, bursting, slots, rate=channel.NOMINAL_RATE_MSYM,
                 offset=lambda c, s: BURST_OFFSET, symbols=BURST_SYMBOLS, spread=4):
        """All eight carriers at one rate, slots aligned, bursts where bursting(c, s) holds."""
        period = channel.sample_period(rate)
        count = LEAD_IN + slots * SLOT_SAMPLES
        uw = channel.uw_symbols(UW_WORD)
        releases = []
        for c in range(bde.CARRIERS):
            track = channel.Track(self.rng, count, channel.noise_sigma_for(self.rng))
            for s in range(slots):
                first = LEAD_IN + s * SLOT_SAMPLES
                track.slots[first] = True
                if bursting(c, s):
                    start = first + offset(c, s) + int(self.rng.integers(0, spread))
                    channel.random_burst(self.rng, track, start, symbols - 32, uw)
            self.tracks.append(track)
            begin = STREAM_START + self.rng.uniform(0.0, period)
            releases.append(channel.nominal_releases(self.rng, count, period, begin))
        placed = channel.schedule(releases)
        self.placements = [[] for _ in range(bde.CARRIERS)]
        for cycle in sorted(placed):
            c, k = placed[cycle]
            self.placements[c].append((cycle, k))

    def sample_cycle(self, carrier, index):
        for cycle, k in self.placements[carrier]:
            if k >= index:
                return cycle
        raise ValueError("carrier %d has no sample %d" % (carrier, index))

    def slot_sample_cycle(self, carrier, slot, offset):
        return self.sample_cycle(carrier, LEAD_IN + slot * SLOT_SAMPLES + offset)

    def remove(self, carrier, first, last):
        """Samples of the carrier in cycles first..last are not sent.

        A slot flag on a removed sample moves to the next sample sent in that slot, and carrier
        0 keeps all of its flags because frames are counted on them.
        """
        kept = []
        moved = False
        slots = self.tracks[carrier].slots
        for cycle, k in self.placements[carrier]:
            if first <= cycle <= last:
                if slots[k]:
                    if carrier == 0:
                        raise bde.ModelError("guard at %d..%d removes a slot flag of carrier 0"
                                             % (first, last))
                    slots[k] = False
                    moved = True
                continue
            if moved:
                if not any(slots[j] for j in range(k - 1, max(k - SLOT_SAMPLES, -1), -1)):
                    slots[k] = True
                moved = False
            kept.append((cycle, k))
        self.placements[carrier] = kept

    def last_sample_before(self, carrier, cycle):
        before = [t for t, k in self.placements[carrier] if t < cycle]
        return before[-1] if before else None

    def assemble(self):
        length = 1 + max(p[-1][0] for p in self.placements if p)
        west = [(0, 0, 0, 0, 0)] * length
        for c, placement in enumerate(self.placements):
            i, q = self.tracks[c].quantised()
            for cycle, k in placement:
                if west[cycle][0]:
                    raise bde.ModelError("two samples in cycle %d" % cycle)
                west[cycle] = (1, int(self.tracks[c].slots[k]), c, int(i[k]), int(q[k]))
        return west

    # Model and files

    def finish(self, estimate):
        west = self.assemble()
        # thresholds are first compared after the warm-up of the earliest carrier
        first_compare = min(p[bde.WARMUP][0] for p in self.placements if len(p) > bde.WARMUP)
        thresholds = {DET_ON: bde.DET_ON_RESET, DET_OFF: bde.DET_OFF_RESET}
        for h in self.host:
            if h["op"] == WRITE and h["address"] in thresholds:
                if h["time"] + bde.GUARD_CYCLES > first_compare:
                    raise bde.ModelError("threshold written after the first compare")
                thresholds[h["address"]] = h["data"] & 0xFFFF
        block = self.block_type(estimate, UW_WORD, det_on=thresholds[DET_ON],
                                det_off=thresholds[DET_OFF])
        result = block.run(west, self.ctrl_writes())
        check_port_rules(west, result)
        if result["overrun_counts"] != self.overruns:
            raise bde.ModelError("overruns %s, the run plans %s"
                                 % (result["overrun_counts"], self.overruns))
        records = sorted(result["records"], key=lambda r: r["marked_cycle"])
        for r in records:
            r["late"] = r["marked_cycle"] in self.untimed or predicted_late(r, result["arrivals"], records)
        check_late_queue(records, result["arrivals"])
        if self.settings:
            self.place_settings(records)
            self.apply_settings(result, records, estimate)
        last_record = max([self.surely_left(r) for r in records] + [0])
        self.final_reads(len(west), last_record, result, records)
        self.late_count_reads(records)
        self.resolve_banks(west, records)

        self.host.sort(key=lambda h: h["time"])
        for before, after in zip(self.host, self.host[1:]):
            if after["time"] - before["time"] < HOST_SPACING:
                raise bde.ModelError("host entries at %d and %d are too close"
                                     % (before["time"], after["time"]))
        end = max(len(west) + bde.PASS_DELAY + 64, self.host[-1]["time"] + 400, last_record + 64)
        self.write_files(west, result, records, end)
        return dict(cycles=end, records=len(records), west=len(west), result=result)

    def place_settings(self, records):
        """Each setting goes where no record can be in the estimator for the access's duration."""
        busy = [(r["end_cycle"] - TICK_MARGIN, r["marked_cycle"] + bde.LATE_AGE + TICK_MARGIN)
                for r in records]
        for earliest, address, value in sorted(self.settings, key=lambda x: x[0]):
            time = earliest
            moved = True
            while moved:
                moved = False
                for first, last in busy:
                    if time <= last and time + bde.GUARD_CYCLES >= first:
                        time = last + 1
                        moved = True
                for h in self.host:
                    if abs(h["time"] - time) < HOST_SPACING:
                        time = h["time"] + HOST_SPACING
                        moved = True
            self.write(time, address, value)

    def apply_settings(self, result, records, estimate):
        """Record fields with the UW and uw_shift in force while each burst was estimated."""
        writes = sorted((h["time"], h["address"], h["data"]) for h in self.host
                        if h["op"] == WRITE and h["address"] in (UW_LO, UW_HI, EST_CFG))
        reset = {UW_LO: UW_WORD & 0xFFFFFFFF, UW_HI: UW_WORD >> 32, EST_CFG: bde.EST_CFG_RESET}
        for r in records:
            values = dict(reset)
            for time, address, value in writes:
                if time + bde.GUARD_CYCLES < r["end_cycle"] - TICK_MARGIN:
                    values[address] = value
                elif time <= r["marked_cycle"] + bde.LATE_AGE + TICK_MARGIN:
                    raise bde.ModelError("write of %03x at %d meets the record of cycle %d"
                                         % (address, time, r["end_cycle"]))
            r["settings"] = values
            r["record"], r["fields"] = self.estimated_record(result, r, values, estimate)
            r["uw_shift"] = values[EST_CFG] & 0xF

        # the first record after a write must show it, or the write goes unchecked
        if not self.settings_shown:
            return
        before = dict(reset)
        for time, address, value in writes:
            after = [r for r in records if time + bde.GUARD_CYCLES < r["end_cycle"] - TICK_MARGIN]
            if after:
                first = min(after, key=lambda r: r["end_cycle"])
                values = dict(first["settings"])
                values[address] = before[address]
                if self.estimated_record(result, first, values, estimate)[0] == first["record"]:
                    raise bde.ModelError("write of %03x at %d leaves the record of cycle %d "
                                         "unchanged" % (address, time, first["end_cycle"]))
            before[address] = value

    @staticmethod
    def estimated_record(result, r, values, estimate):
        uw_word = values[UW_HI] << 32 | values[UW_LO]
        c = r["carrier"]
        symbols = bde.window_symbols(result["samples"][c], r["marked"], r["phase"])
        estimated = estimate(symbols, r["power"], r["phase"], uw_word, values[EST_CFG] & 0xF)
        fields = dict(offset=estimated["offset"], timing_phase=estimated["tphase"],
                      phase=estimated["cphase"], uw_position=estimated["uwpos"],
                      score=estimated["score"])
        return bde.pack_record(c, estimated["power"], fields), fields

    def final_reads(self, length, last_record, result, records):
        time = max(length + 100, last_record + 100, self.host[-1]["time"] + HOST_SPACING)
        self.read(time, QUEUE_DROP, 0, 0xFFFF)
        time += HOST_SPACING
        timed = [r for r in records if r["marked_cycle"] not in self.untimed]
        self.read(time, LATE_COUNT, sum(r["late"] for r in timed), 0 if self.untimed else 0xFFFF)
        time += HOST_SPACING
        self.read(time, FRAME_DROP, None, 0xFFFF)
        time += HOST_SPACING
        for c in range(bde.CARRIERS):
            self.read(time, OVERRUN + 4 * c, result["overrun_counts"][c], 0xFFFF)
            time += HOST_SPACING
        for bank in (0, 1):
            self.read(time, BANK_STAT[bank], None, 0xC0FF01FF)
            time += HOST_SPACING

    def late_count_reads(self, records):
        """LATE_COUNT read between late records, wherever no late record can leave during the access."""
        late = sorted((r for r in records if r["late"] and r["marked_cycle"] not in self.untimed),
                      key=lambda r: r["end_cycle"])
        for count in range(1, len(late)):
            time = max(self.surely_left(r) for r in late[:count]) + TICK_MARGIN
            last = late[count]["end_cycle"] - bde.GUARD_CYCLES - TICK_MARGIN
            moved = True
            while moved:
                moved = False
                for h in self.host:
                    if abs(h["time"] - time) < HOST_SPACING:
                        time = h["time"] + HOST_SPACING
                        moved = True
            if time <= last:
                self.read(time, LATE_COUNT, count, 0xFFFF)

        # reads that a run asks for, where no late record of the model may leave
        for time in self.late_count_times:
            for r in late:
                if r["end_cycle"] - bde.GUARD_CYCLES - TICK_MARGIN < time < self.surely_left(r) + TICK_MARGIN:
                    raise bde.ModelError("LATE_COUNT read at %d meets the late record of cycle %d"
                                         % (time, r["end_cycle"]))
            self.read(time, LATE_COUNT, sum(self.surely_left(r) < time for r in late), 0xFFFF)

    def surely_left(self, record):
        return max(exit_bound(record), self.stalled_exits.get(record["marked_cycle"], 0))

    def resolve_banks(self, west, records):
        banks = bde.RecordBanks()
        events = []
        ticks = [t for t, w in enumerate(west) if w[0] and w[1] and w[2] == 0]
        for t in ticks:
            events.append((t, 0, "tick", t))
        for r in records:
            events.append((r["end_cycle"], 1, "record", r))
        bank_addresses = {FRAME_CFG, BANK_CMD, FRAME_DROP} | set(BANK_STAT)
        host_events = []
        for h in self.host:
            if h["address"] in bank_addresses or h["address"] >= RECORDS:
                events.append((h["time"], 2, "host", h))
                host_events.append(h)
        events.sort(key=lambda e: (e[0], e[1]))

        boundaries = []
        placed = {0: [], 1: []}
        for time, _, kind, item in events:
            if kind == "tick":
                if banks.tick():
                    boundaries.append(time)
            elif kind == "record":
                placed[banks.write_bank].append(item)
                banks.record(item["record"])
            elif item["op"] == WRITE:
                if item["address"] == FRAME_CFG:
                    banks.set_frame_slots(item["data"])
                elif item["address"] == BANK_CMD:
                    banks.command(item["data"])
            elif item["address"] in BANK_STAT:
                item["data"] = banks.status(BANK_STAT.index(item["address"]))
            elif item["address"] == FRAME_DROP:
                item["data"] = banks.dropped
            elif item["address"] >= RECORDS:
                item["data"], item["mask"] = banks.read_record(item["address"] - RECORDS)

        intervals = [("boundary", t - TICK_MARGIN, t + TICK_MARGIN) for t in boundaries]
        intervals += [("record", r["end_cycle"], exit_bound(r) + TICK_MARGIN) for r in records]
        intervals += [("host", h["time"], h["time"] + bde.GUARD_CYCLES) for h in host_events]
        intervals.sort(key=lambda x: x[1])
        for index, a in enumerate(intervals):
            for b in intervals[index + 1:]:
                if b[1] > a[2]:
                    break
                if a[0] == b[0] and a[0] in ("record", "host"):
                    continue
                raise bde.ModelError("%s at %d..%d meets %s at %d..%d: bank not predictable"
                                     % (a[0], a[1], a[2], b[0], b[1], b[2]))
        for h in host_events:
            if h["op"] == WRITE and h["address"] == FRAME_CFG:
                if any(h["time"] <= t <= h["time"] + bde.GUARD_CYCLES for t in ticks):
                    raise bde.ModelError("FRAME_CFG write at %d meets a slot tick" % h["time"])
        if self.reads_records:
            for bank in placed.values():
                for a, b in zip(bank, bank[1:]):
                    if (b["marked_cycle"] - a["marked_cycle"] < 40
                            or b["end_cycle"] - a["end_cycle"] < 40):
                        raise bde.ModelError("records at %d and %d may leave in either order"
                                             % (a["end_cycle"], b["end_cycle"]))

    def write_files(self, west, result, records, end):
        folder = os.path.join(OUTPUT, self.name)
        os.makedirs(folder, exist_ok=True)

        lines = []
        for cycle, (valid, slot, carrier, i, q) in enumerate(west):
            word = 0
            if valid:
                word = (1 << 31) | (slot << 30) | (carrier << 27)
                word |= int(result["accepted"][cycle]) << 26
                word |= int(result["overrun"][cycle]) << 25
                word |= (i & 0xFFF) << 12 | (q & 0xFFF)
            lines.append("%08x" % word)
        write_hex(folder, "west.hex", lines)

        lines = []
        for h in self.host:
            if h["data"] is None:
                raise bde.ModelError("read of %03x at %d has no expected value"
                                     % (h["address"], h["time"]))
            data = h["data"]
            word = (h["time"] << 96) | (h["op"] << 92) | (h["address"] << 80)
            word |= (data & 0xFFFFFFFF) << 32 | (h["mask"] & 0xFFFFFFFF)
            lines.append("%032x" % word)
        write_hex(folder, "host.hex", lines)

        lines = []
        for r in records:
            word = self.latest_exits.get(r["marked_cycle"], 0) << 128
            word |= (r["marked_cycle"] << 96) | (r["marked"] << 80) | (r["slot"] << 64)
            if r["marked_cycle"] in self.untimed:
                word |= r["record"] | UNTIMED_LEAD << 48
            else:
                word |= r["record"] | int(r["late"]) << 60
            lines.append("%040x" % word)
        write_hex(folder, "records.hex", lines)

        lines = []
        for first, last, name in self.segments:
            if len(name) > SEGMENT_NAME_CHARS:
                raise bde.ModelError("segment name %s is over %d characters" % (name, SEGMENT_NAME_CHARS))
            label = int.from_bytes(name.encode("ascii"), "big")
            lines.append("%040x" % (first << 128 | last << 96 | label))
        write_hex(folder, "segments.hex", lines)

        meta = [0] * 35
        meta[0] = 4
        meta[1] = len(west)
        meta[2] = len(self.host)
        meta[3] = len(records)
        meta[4] = end
        meta[5] = sum(r["late"] for r in records if r["marked_cycle"] not in self.untimed)
        meta[6], meta[7] = self.figure_slots
        for c in range(bde.CARRIERS):
            meta[8 + c] = len(result["samples"][c])
            meta[16 + c] = sum(1 for r in records if r["carrier"] == c)
            meta[24 + c] = result["overrun_counts"][c]
        meta[32], meta[33] = self.gate_cover
        meta[34] = len(self.segments)
        write_hex(folder, "meta.hex", ["%08x" % m for m in meta])

        with open(os.path.join(folder, "notes.txt"), "w") as handle:
            handle.write(COMMAND + "\n\n")
            for line in self.notes:
                handle.write(line + "\n")
            handle.write("\n%d cycles, %d west words, %d accepted samples, %d records, "
                         "%d host accesses.\n" % (end, len(west), sum(meta[8:16]),
                                                  len(records), len(self.host)))


def write_hex(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(HEADER)
        for line in lines:
            handle.write(line + "\n")


def check_port_rules(west, result):
    """Extension entries in flight stay within the 31 that the ring guarantees."""
    for c in range(bde.CARRIERS):
        extensions = []
        previous = None
        for t in result["arrivals"][c]:
            if previous is None or t - previous > bde.DELTA_MAX:
                extensions.append(t)
            previous = t
        first = 0
        for last, t in enumerate(extensions):
            while extensions[first] <= t - bde.PASS_DELAY - bde.FREE_LEAD_MAX:
                first += 1
            if last - first + 1 > 31:
                raise bde.ModelError("carrier %d has over 31 extension entries in flight" % c)


def predicted_late(record, arrivals=None, records=()):
    """Late when the window alone ends well past the deadline, or when the carrier's own writes
    hold port A until the deadline, on time when the exit budget fits, or the budget of an
    empty estimator where every other burst has surely left or ends its window later."""
    span = record["end_cycle"] - record["marked_cycle"]
    if span >= bde.LATE_AGE + LATE_MARGIN:
        return True
    if span + EXIT_BUDGET <= bde.LATE_AGE:
        return False
    if arrivals is not None and port_held(record, arrivals[record["carrier"]]):
        return True
    if records and span + EMPTY_BUDGET <= bde.LATE_AGE and all(
            r is record or r["end_cycle"] > record["end_cycle"] + TICK_MARGIN
            or max(r["marked_cycle"] + bde.LATE_AGE, r["end_cycle"] + EXIT_BUDGET) < record["end_cycle"]
            for r in records):
        return False
    if arrivals is not None and ports_shut(record, arrivals[record["carrier"]]):
        return True
    raise bde.ModelError("carrier %d record of cycle %d: lateness depends on the estimator's timing"
                         % (record["carrier"], record["marked_cycle"]))


def port_held(record, cycles):
    """The carrier sends a sample in every cycle from its window's last sample to the deadline.
    Stage 1 reads the window on port A only in cycles without a write of the carrier, so none of
    its 64 reads is done by the deadline."""
    deadline = record["marked_cycle"] + bde.LATE_AGE
    count = deadline - record["end_cycle"] + 1
    first = bisect.bisect_left(cycles, record["end_cycle"])
    if count <= 0 or first + count > len(cycles):
        return False
    return cycles[first] == record["end_cycle"] and cycles[first + count - 1] == deadline


def ports_shut(record, cycles):
    """Stage 1 reads the window on port A, or on port B in cycles where the carrier's writes hold
    port A, and stage 3 reads it on port B, and the replay of the carrier's samples of 3,840
    cycles before holds port B. A cycle counts as held only when the carrier sends in every
    cycle within PORT_SLACK of it, or of it less 3,840 cycles for the replay. The record is late
    when either stage has fewer than 64 cycles left from the window's last sample to the
    deadline."""
    deadline = record["marked_cycle"] + bde.LATE_AGE
    sent = set(cycles)
    stage1 = stage3 = 0
    for t in range(record["end_cycle"], deadline + 1):
        near = range(t - PORT_SLACK, t + PORT_SLACK + 1)
        replayed = all(u - bde.PASS_DELAY in sent for u in near)
        written = all(u in sent for u in near)
        stage1 += not (replayed and written)
        stage3 += not replayed
    return min(stage1, stage3) < WINDOW_READS


def exit_bound(record):
    """Last cycle at which the record can leave."""
    if record["late"]:
        return record["end_cycle"] + EXIT_BUDGET
    return record["marked_cycle"] + bde.LATE_AGE


def check_late_queue(records, arrivals):
    """A late record may leave after its deadline, so the carrier's next request may meet it in
    the queue, which the port rule must then cover as in the model's own check."""
    last = {}
    for r in sorted(records, key=lambda r: r["end_cycle"]):
        c = r["carrier"]
        if c in last and last[c]["late"] and r["end_cycle"] <= exit_bound(last[c]):
            broken = bde.port_rule_broken(arrivals[c], r["end_cycle"])
            if broken is not None:
                raise bde.ModelError("carrier %d requests at cycles %d and %d may meet in the queue, "
                                     "and its sample of cycle %d breaks the port rule"
                                     % (c, last[c]["end_cycle"], r["end_cycle"], broken))
        last[c] = r


def record_margin(records):
    """Smallest spare time between a window's last sample and the record deadline."""
    if not records:
        return None
    return min(r["marked_cycle"] + bde.LATE_AGE - r["end_cycle"] for r in records)


def workload():
    case = Case("workload", 101)
    case.ctrl(0, 0xFF)
    case.periodic(lambda c, s: True, slots=3)
    case.figure_slots = (0, 3)
    case.notes = [
        "All eight carriers enabled at 3.5 Msym/s, every carrier bursting in each of three slots",
        "(128 symbols from slot sample 48 to 51, slots of 640 samples). The burst_cycles figure",
        "takes the eight records of each slot, grouped by the slot field of records.hex.",
        "Frames stay at the reset value of eight slots and only three slot ticks occur, so every",
        "record lands in bank 0.",
    ]
    return case


def two_carriers():
    case = Case("two_carriers", 102)
    case.ctrl(0, 0x09)
    case.write(HOST_SPACING, DET_ON, 0x300)
    case.write(2 * HOST_SPACING, DET_OFF, 0x100)
    case.periodic(lambda c, s: not (c in (1, 6) and s == 1), slots=4)
    case.ctrl(case.slot_sample_cycle(0, 1, 200), 0x4B)
    case.ctrl(case.slot_sample_cycle(0, 1, 540), 0x42)
    case.notes = [
        "Carriers 0 and 3 enabled for slots 0 and 1, carriers 1 and 6 from slot 1 (where they",
        "are quiet) to the end, so 1 and 6 give the records of slots 2 and 3. The other carriers",
        "keep bursting but are disabled, so their samples are dropped at the west port.",
        "Carriers 0 and 3 are disabled after their slot 1 records have left, in the burst tail.",
        "DET_ON is 0x300 and DET_OFF 0x100, which moves detection a sample or two later than",
        "with the reset values, so the timing phase takes values that other runs rarely give.",
    ]
    return case


def custom_tracks(case, placements, bursts, symbols=96):
    """Tracks for hand-made arrival patterns; bursts are (carrier, first cycle) pairs."""
    uw = channel.uw_symbols(UW_WORD)
    case.placements = []
    case.tracks = []
    for c in range(bde.CARRIERS):
        cycles = placements[c]
        track = channel.Track(case.rng, len(cycles), channel.noise_sigma_for(case.rng))
        for first in range(LEAD_IN, len(cycles), SLOT_SAMPLES):
            track.slots[first] = True
        for carrier, cycle in bursts:
            if carrier == c:
                start = next(k for k, t in enumerate(cycles) if t >= cycle)
                channel.random_burst(case.rng, track, start, symbols - 32, uw)
        case.tracks.append(track)
        case.placements.append([(t, k) for k, t in enumerate(cycles)])


def within_rule(cycles, t):
    """One more sample at cycle t keeps the carrier within 480 in any 3,840 cycles."""
    return len(cycles) < bde.RING_WORDS or cycles[-bde.RING_WORDS] <= t - bde.PASS_DELAY


def irregular():
    case = Case("irregular", 103)
    case.ctrl(0, 0xFF)
    rng = case.rng
    placements = [[] for _ in range(bde.CARRIERS)]
    bursts = []

    # round robin, one carrier per cycle
    t = STREAM_START
    round_robin_end = t + 8 * 1000
    while t < round_robin_end:
        placements[(t - STREAM_START) % 8].append(t)
        t += 1
    for c in range(bde.CARRIERS):
        bursts.append((c, STREAM_START + 8 * (200 + 60 * c)))

    # random gaps, with a short and a long silence and a run of one carrier
    random_end = round_robin_end + 6500
    quiet4 = (round_robin_end + 1500, round_robin_end + 1700)
    quiet6 = (round_robin_end + 2500, round_robin_end + 8000)
    quiet5_from = round_robin_end + 4700
    run2 = round_robin_end + 4600
    bursts.append((3, round_robin_end + 500))
    while t < random_end:
        if run2 <= t < run2 + 64:
            assert within_rule(placements[2], t)
            placements[2].append(t)
        elif rng.random() < 0.75:
            allowed = [c for c in range(bde.CARRIERS)
                       if within_rule(placements[c], t)
                       and not (c == 4 and quiet4[0] <= t < quiet4[1])
                       and not (c == 6 and quiet6[0] <= t < quiet6[1])
                       and not (c == 5 and t >= quiet5_from)]
            placements[int(rng.choice(allowed))].append(t)
        t += 1

    # round robin without carrier 5, then carrier 5 alone beyond its ring
    block = random_end + 2300
    while t < block:
        c = (t - STREAM_START) % 8
        if (c != 5 and not (c == 6 and quiet6[0] <= t < quiet6[1])
                and within_rule(placements[c], t)):
            placements[c].append(t)
        t += 1
    while t < block + 600:
        placements[5].append(t)
        t += 1

    # round robin again, carrier 5 quiet
    bursts.append((7, t + 300))
    bursts.append((0, t + 1500))
    stop = t + 5000
    while t < stop:
        c = (t - STREAM_START) % 8
        if c != 5 and within_rule(placements[c], t):
            placements[c].append(t)
        t += 1

    custom_tracks(case, placements, bursts)
    case.overruns[5] = 116
    gate_segment(case, stop)
    backlog_start = 1 + max(t for p in case.placements for t, k in p)
    backlog_segment(case, backlog_start, BACKLOG_MEET, conjugate_uw(UW_WORD), BACKLOG_SEEDS[0])
    case.notes = [
        "All carriers enabled. Round robin (each carrier every 8 cycles, exactly 480 in 3,840)",
        "with one 96-symbol burst per carrier, then random gaps with carrier 4 quiet for 200",
        "cycles, carrier 2 alone for 64 consecutive cycles, carrier 6 quiet for 5,500 cycles",
        "(anchor entry) and a burst on carrier 3. Carrier 5 is quiet for over 4,096 cycles and",
        "then sends 600 samples in consecutive cycles: the first 484 are accepted (480 ring words",
        "and the replay's four entries read ahead) and 116 are dropped by overrun (OVERRUN5 =",
        "116), while the other carriers stay exact. Bursts on",
        "carriers 7 and 0 follow the overrun.",
        "After the last record has left, UW_LO and UW_HI are set to the second unique word and",
        "EST_CFG to %d while every carrier is on, and the bursts that follow carry that word."
        % GATE_EST_CFG,
        "All carriers then send every %d cycles or so. The windows of carriers %d and %d end in"
        % (GATE_PERIOD, GATE_PAIR[0], GATE_PAIR[1]),
        "consecutive cycles at an idle estimator, and two chains of %d-symbol bursts follow, each"
        % GATE_SYMBOLS,
        "window ending at a set offset from the expected exit of the record before it (offsets",
        "%s), so that its request meets the estimator's gate as it closes."
        % ", ".join("%+d" % d for d in GATE_OFFSETS),
        "The exits are predicted with the latencies measured on the RTL (%d to %d cycles from"
        % (min(LONE_LATENCY), max(LONE_LATENCY)),
        "the window's end for a lone burst, by carrier, and %d for the second of the pair)," % PAIR_LATENCY,
        "and the bench reports the offsets that the run reached.",
    ] + backlog_notes("Last, carrier 0")
    return case


def backlog_notes(opening):
    return [
        "%s sends %d noise samples in consecutive cycles in the middle of a 4,096-cycle"
        % (opening, BACKLOG_CLUSTER),
        "period, and about 3,600 cycles later carriers %s burst at 3.5 Msym/s in that marked"
        % ", ".join(str(c) for c in BACKLOG_ORDER),
        "order, each going quiet after its window. Stage 3 reads carrier %d's window while the"
        % BACKLOG_ORDER[1],
        "replay of the cluster takes port B, and stage 1 meanwhile reads three quiet rings, so",
        "two results wait for stage 3 when the fifth leaves the FFT. The placement was found",
        "with the estimator's result count probed on the RTL.",
    ]


# Estimator gate segment of the irregular run
GATE_SEED = 114
GATE_PERIOD = 9
GATE_SYMBOLS = 60
GATE_PAIR = (0, 1)
GATE_CHAINS = ((2, 3, 4, 5, 6, 7), (0, 1, 2, 3, 4, 5, 6, 7))
GATE_OFFSETS = (-16, -14, -12, -10, -8, -6, -4, -2, 0, 2, 4, 6, 8)
GATE_PAUSE = 400
GATE_EST_CFG = 9
GATE_TAIL = 400
# Window end to record exit measured on the RTL, per carrier for a burst that finds the
# estimator empty, and for the later of two requests in consecutive cycles. Carriers nearer
# the sink of their return chains are served sooner. These place the chains only, and the
# records do not depend on them.
LONE_LATENCY = (316, 313, 308, 304, 310, 309, 307, 303)
PAIR_LATENCY = 407
# Bench requirements: pairs of window ends in consecutive cycles at an idle estimator, and
# distinct offsets of a window end from the exit of a record that left the estimator empty
GATE_PAIRS_MIN = 1
GATE_OFFSETS_MIN = 8


def gate_segment(case, start):
    """Settings at an idle estimator, then bursts whose requests meet the closing gate."""
    rng = np.random.default_rng(GATE_SEED)
    second_uw = conjugate_uw(UW_WORD)
    uw = channel.uw_symbols(second_uw)

    # settings once every earlier record has surely left
    probe = bde.Block(estimator.estimate, UW_WORD).run(case.assemble(), case.ctrl_writes())
    quiet = max([start] + [r["marked_cycle"] + bde.LATE_AGE + TICK_MARGIN + 1
                           for r in probe["records"]])
    case.setting(quiet, UW_LO, second_uw & 0xFFFFFFFF)
    case.setting(quiet + HOST_SPACING, UW_HI, second_uw >> 32)
    case.setting(quiet + 2 * HOST_SPACING, EST_CFG, GATE_EST_CFG)
    bursts_from = quiet + 2 * HOST_SPACING + bde.GUARD_CYCLES + TICK_MARGIN

    # planned window ends, each chain link at an offset from the exit before it
    window = (bde.WINDOW - 1) * GATE_PERIOD
    first_end = bursts_from + window
    plan = [(GATE_PAIR[0], first_end), (GATE_PAIR[1], first_end + 1)]
    exit_before = first_end + PAIR_LATENCY
    offsets = iter(GATE_OFFSETS)
    for n, chain in enumerate(GATE_CHAINS):
        for k, c in enumerate(chain):
            if k == 0 and n > 0:
                end = exit_before + GATE_PAUSE
            else:
                end = exit_before + next(offsets)
            plan.append((c, end))
            exit_before = end + LONE_LATENCY[c]
    finish = exit_before + GATE_TAIL

    # provisional arrivals, one residue of the period per carrier
    first_cycle = [max(start, t + GATE_PERIOD) for t, k in (p[-1] for p in case.placements)]
    grids = []
    for c in range(bde.CARRIERS):
        begin = first_cycle[c] + (c - first_cycle[c]) % GATE_PERIOD
        grids.append(list(range(begin, finish, GATE_PERIOD)))
    first_index = [len(p) for p in case.placements]
    for c in range(bde.CARRIERS):
        track = case.tracks[c]
        extra = channel.Track(rng, len(grids[c]), track.noise_sigma)
        track.values = np.concatenate([track.values, extra.values])
        track.slots = np.concatenate([track.slots, extra.slots])
        case.placements[c] = case.placements[c] + [(t, first_index[c] + j)
                                                   for j, t in enumerate(grids[c])]
    for c, end in plan:
        index = first_index[c] + (end - grids[c][0]) // GATE_PERIOD
        start_index = index - (bde.WINDOW - bde.D_BACKOFF) - 1
        channel.random_burst(rng, case.tracks[c], start_index, GATE_SYMBOLS - 32, uw)

    # the window's last sample of each planned burst, from the model
    probe = bde.Block(estimator.estimate, UW_WORD).run(case.assemble(), case.ctrl_writes())
    pins = {}
    ends = {c: [r for r in probe["records"] if r["end_cycle"] >= bursts_from and r["carrier"] == c]
            for c in range(bde.CARRIERS)}
    for c, end in plan:
        if not ends[c]:
            raise bde.ModelError("gate burst of carrier %d gave no window" % c)
        r = ends[c].pop(0)
        index = next(k for t, k in case.placements[c] if t == r["end_cycle"])
        pins.setdefault(c, []).append((index, end))
    for c in range(bde.CARRIERS):
        if ends[c]:
            raise bde.ModelError("carrier %d has an unplanned window in the gate segment" % c)
    retime_segment(case, first_index, pins, finish)
    case.settings_shown = True
    case.gate_cover = (GATE_PAIRS_MIN, GATE_OFFSETS_MIN)


def retime_segment(case, first_index, pins, finish):
    """Moves each pinned sample to its cycle, the samples between them evenly spaced."""
    wanted = []
    for c in range(bde.CARRIERS):
        segment = [(t, k) for t, k in case.placements[c] if k >= first_index[c]]
        anchors = [segment[0][::-1]] + sorted(pins.get(c, [])) + [(segment[-1][1], finish)]
        for (k0, t0), (k1, t1) in zip(anchors, anchors[1:]):
            spacing = (t1 - t0) / (k1 - k0)
            if not 8.0 <= spacing <= 11.0:
                raise bde.ModelError("carrier %d samples %d to %d spaced %.2f cycles"
                                     % (c, k0, k1, spacing))
            for k in range(k0, k1):
                wanted.append((t0 + (k - k0) * spacing, c, k, k == k0 and (k0, t0) in pins.get(c, [])))
        wanted.append((float(anchors[-1][1]), c, anchors[-1][0], False))

    # pinned samples first, the others on the first free cycle in order
    taken = {}
    for c, cycles in pins.items():
        for k, t in cycles:
            if t in taken:
                raise bde.ModelError("two pinned samples in cycle %d" % t)
            taken[t] = (c, k)
    limit = {}
    for c in range(bde.CARRIERS):
        limit[c] = sorted(pins.get(c, []))
    placed = [[] for _ in range(bde.CARRIERS)]
    last = [None] * bde.CARRIERS
    for time, c, k, pinned in sorted(wanted):
        if pinned:
            cycle = next(t for j, t in pins[c] if j == k)
        else:
            cycle = int(math.ceil(time))
            if last[c] is not None:
                cycle = max(cycle, last[c] + 1)
            while cycle in taken:
                cycle += 1
            following = [t for j, t in limit[c] if j > k]
            if following and cycle >= following[0]:
                raise bde.ModelError("carrier %d sample %d pushed past its pinned sample" % (c, k))
            taken[cycle] = (c, k)
        placed[c].append((cycle, k))
        last[c] = cycle
    for c in range(bde.CARRIERS):
        kept = [(t, k) for t, k in case.placements[c] if k < first_index[c]]
        cycles = [t for t, k in kept]
        for t, k in placed[c]:
            if not within_rule(cycles, t):
                raise bde.ModelError("carrier %d breaks the port rule at cycle %d" % (c, t))
            cycles.append(t)
        case.placements[c] = kept + placed[c]


def settled_cycle(case):
    """First cycle after the last west word and after every record so far has surely left."""
    probe = case.block_type(estimator.estimate, UW_WORD).run(case.assemble(), case.ctrl_writes())
    for r in probe["records"]:
        r["late"] = r["marked_cycle"] in case.untimed or predicted_late(r, probe["arrivals"], probe["records"])
    return max([1 + max(t for p in case.placements for t, k in p)]
               + [case.surely_left(r) + TICK_MARGIN for r in probe["records"]])


# Estimator backlog segment: the opener, the clustered carrier, then three more, in marked order
BACKLOG_SEEDS = (115, 116)
BACKLOG_ORDER = (1, 0, 2, 3, 4)
BACKLOG_QUIET = 1500
PERIOD_MIDDLE = 2048
BACKLOG_CLUSTER = 190
BACKLOG_LEAD = 40
BACKLOG_STAGGER = 6
BACKLOG_AFTER = 229
BACKLOG_SYMBOLS = 96
# The opener's burst start and the cluster's first sample, in cycles from the middle of a
# period of now. The state needs stage 3 to finish the clustered window in a set cycle, so
# both were found with the estimator's result count probed on the RTL. MEET gives a take and
# a peak in one cycle with two results waiting in irregular. OVERFLOW gives a peak that finds
# both result slots full in corners, where the take would meet the peak at a shift of -3.
BACKLOG_MEET = (1756, 1)
BACKLOG_OVERFLOW = (1756, 30)
CORNERS_MEET_SHIFT = -3


def backlog_segment(case, start, placement, uw_word, seed):
    """Stage 3 starved on port B by a cluster's replay while stage 1 reads quiet rings."""
    rng = np.random.default_rng(seed)
    uw = channel.uw_symbols(uw_word)
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    clustered = BACKLOG_ORDER[1]

    # The cluster sits in the middle of a 4,096-cycle period of now, so that no refresh anchor
    # falls inside it and the segment's timing does not depend on where the anchor goes.
    middle = start + BACKLOG_QUIET
    middle += (PERIOD_MIDDLE - middle) % bde.ANCHOR_PERIOD
    opener_burst = middle + placement[0]
    cluster_start = middle + placement[1]

    # every carrier of the order at the nominal rate, each burst a few samples after the last
    releases = [[] for _ in range(bde.CARRIERS)]
    burst_index = {}
    for n, c in enumerate(BACKLOG_ORDER):
        lead = BACKLOG_LEAD + n * BACKLOG_STAGGER
        first = opener_burst - BACKLOG_LEAD * period + n
        releases[c] = [first + k * period for k in range(lead + BACKLOG_AFTER)]
        burst_index[c] = lead
    placed = channel.schedule(releases)

    cycles = [[] for _ in range(bde.CARRIERS)]
    cycles[clustered] = list(range(cluster_start, cluster_start + BACKLOG_CLUSTER))
    burst_index[clustered] += len(cycles[clustered])
    if cycles[clustered][-1] >= min(placed):
        raise bde.ModelError("backlog cluster runs into the bursts")
    for cycle in sorted(placed):
        cycles[placed[cycle][0]].append(cycle)

    for c in BACKLOG_ORDER:
        track = case.tracks[c]
        first_index = len(track.values)
        extra = channel.Track(rng, len(cycles[c]), track.noise_sigma)
        channel.random_burst(rng, extra, burst_index[c], BACKLOG_SYMBOLS - 32, uw)
        track.values = np.concatenate([track.values, extra.values])
        track.slots = np.concatenate([track.slots, extra.slots])
        kept = [t for t, k in case.placements[c]]
        for t in cycles[c]:
            if not within_rule(kept, t):
                raise bde.ModelError("carrier %d breaks the port rule at cycle %d" % (c, t))
            kept.append(t)
        case.placements[c] = case.placements[c] + [(t, first_index + j)
                                                   for j, t in enumerate(cycles[c])]

    # one window per carrier, in the planned marked order
    probe = case.block_type(estimator.estimate, uw_word).run(case.assemble(), case.ctrl_writes())
    windows = [r for r in probe["records"] if r["end_cycle"] >= start]
    order = tuple(r["carrier"] for r in sorted(windows, key=lambda r: r["marked_cycle"]))
    if order != BACKLOG_ORDER:
        raise bde.ModelError("backlog windows in marked order %s, planned %s" % (order, BACKLOG_ORDER))


# Refresh anchor inside a cluster
ANCHOR_SEED = 117
ANCHOR_CARRIER = 1
ANCHOR_SPARSE = 100
ANCHOR_AFTER = 20


def anchor_segment(case, start, carrier):
    """A cluster across the period boundary from which the carrier is due a refresh anchor."""
    rng = np.random.default_rng(ANCHOR_SEED)

    # An anchor after a silence of over 4,096 cycles clears the carrier's period count, and the
    # second boundary of now after it makes the next sample an anchor again. The first sample
    # sits in the middle of a period, and the cluster is centred on that second boundary, so a
    # small offset of now against the vector cycles does not matter.
    first = start + bde.ANCHOR_GAP + 100
    first += (PERIOD_MIDDLE - first) % bde.ANCHOR_PERIOD
    boundary = first - PERIOD_MIDDLE + 2 * bde.ANCHOR_PERIOD
    cluster_start = boundary - BACKLOG_CLUSTER // 2
    cluster_end = cluster_start + BACKLOG_CLUSTER
    cycles = list(range(first, cluster_start, ANCHOR_SPARSE))
    cycles += list(range(cluster_start, cluster_end))
    cycles += list(range(cluster_end + ANCHOR_SPARSE, cluster_end + (ANCHOR_AFTER + 1) * ANCHOR_SPARSE,
                         ANCHOR_SPARSE))

    track = case.tracks[carrier]
    first_index = len(track.values)
    extra = channel.Track(rng, len(cycles), track.noise_sigma)
    track.values = np.concatenate([track.values, extra.values])
    track.slots = np.concatenate([track.slots, extra.slots])
    kept = [t for t, k in case.placements[carrier]]
    for t in cycles:
        if not within_rule(kept, t):
            raise bde.ModelError("carrier %d breaks the port rule at cycle %d" % (carrier, t))
        kept.append(t)
    case.placements[carrier] = case.placements[carrier] + [(t, first_index + j)
                                                           for j, t in enumerate(cycles)]


def low_rate():
    case = Case("low_rate", 104)
    case.ctrl(0, 0xFF)
    case.periodic(lambda c, s: True, slots=2, rate=LOW_RATE_MSYM, spread=1)
    case.notes = [
        "All eight carriers at %.2f Msym/s, the lowest rate at which the record lead is" % LOW_RATE_MSYM,
        "guaranteed with eight simultaneous bursts, bursting in both of two slots. All bursts",
        "start at the same slot sample, so their windows end within a few samples of each other.",
        "Every record of the two slots must have a lead of at least 64 cycles.",
    ]
    for lone, second, others_end in OWN_RUN_LAYOUTS[:-1]:
        own = own_run_segment(case, lone, second, others_end)
        case.notes += own_run_notes(own)
    closing = closing_run_segment(case)
    case.notes += closing_run_notes(closing)
    parking = parking_segment(case)
    case.notes += parking_notes(parking)
    for rate, seed, holds in PARKED_LAYOUTS:
        parked = parked_hold_segment(case, rate, seed, holds)
        case.notes += parked_hold_notes(parked)
    own = own_run_segment(case, *OWN_RUN_LAYOUTS[-1])
    case.notes += own_run_notes(own)
    for rate, seed, later_runs in GIVE_BACK_LAYOUTS:
        give_back = give_back_segment(case, rate, seed, later_runs)
        case.notes += give_back_notes(give_back)
    retake = retake_segment(case)
    case.notes += retake_notes(retake)
    return case


# Own-run segments of the low_rate run. Carrier OWN_RUN_CARRIER sends a run in consecutive cycles
# whose window a lone sample closes, and a second run that meets the replay of the first. A layout
# gives the lone sample's cycle, the second run's first cycle and the other carriers' first window
# end, from the segment's cycle 0, which is the run's first sample. As probed on the RTL of
# 5497edc, the second run reaches the ring just after stage 1 has taken the window, after about
# 40 of its 64 reads, and after stage 3 has taken it. The last layout's lone sample comes early
# enough for stage 3 to meet the whole replay of the first run, so it follows every segment with
# a late record, since its own record's late flag is left to the lead.
OWN_RUN_SEED = 129
OWN_RUN_CARRIER = 7
OWN_RUN_SIGMA = 20.0
OWN_RUN_FIRST = 447
OWN_RUN_LENGTH = 479
OWN_RUN_BURST = (224, 447)
OWN_RUN_AMPLITUDE = 646.0
OWN_RUN_LAYOUTS = ((3805, 3843, 3831), (3805, 3862, 3831), (3645, 3850, 3680))
OWN_RUN_AHEAD = 3218
OTHER_RUN_BURST = 420
OTHER_RUN_SAMPLES = 400
OTHER_RUN_AMPLITUDE = (540.0, 852.0)
OTHER_RUN_TAIL = 100


def own_run_segment(run, lone, second, others_end):
    """One carrier's run holds the ring's ports while seven other carriers at 2.8 Msym/s end their
    windows behind its own. Every record of the seven must leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "own_run", OWN_RUN_SEED + second)
    rng = segment.rng
    y = OWN_RUN_CARRIER
    others = [c for c in range(bde.CARRIERS) if c != y]
    zero = start + STREAM_START + OWN_RUN_AHEAD

    # own carrier
    count = OWN_RUN_FIRST + 1
    track = segment.tracks[y]
    track.values = channel.Track(rng, count, OWN_RUN_SIGMA).values
    track.slots = np.zeros(count, dtype=bool)
    cut_burst(rng, track, OWN_RUN_BURST[0], OWN_RUN_BURST[1], OWN_RUN_AMPLITUDE)
    marks = segment_marks(track, 0, history[y])
    if len(marks) != 1 or marks[0] + bde.WINDOW - 1 != OWN_RUN_FIRST:
        raise bde.ModelError("own run: carrier %d marks %s" % (y, marks))
    marked = marks[0]
    phase = window_phase(track, marked, history[y])

    # The window is read only after the second run has overwritten it, so that run repeats the
    # 64 words that the estimator reads. Its other samples carry a burst, which keeps the detector
    # from closing and opening a second window.
    second_run = channel.Track(rng, OWN_RUN_LENGTH, OWN_RUN_SIGMA)
    cut_burst(rng, second_run, 0, OWN_RUN_LENGTH - 1, OWN_RUN_AMPLITUDE)
    for j in range(OWN_RUN_LENGTH):
        overwritten = count + j - bde.RING_WORDS
        if overwritten >= OWN_RUN_BURST[0] or (overwritten >= marked and (overwritten - marked - phase) % 4 == 0):
            second_run.values[j] = track.values[overwritten]
    track.values = np.concatenate([track.values, second_run.values])
    track.slots = np.zeros(len(track.values), dtype=bool)
    if segment_marks(track, 0, history[y]) != [marked]:
        raise bde.ModelError("own run: carrier %d opens a window in its second run" % y)
    own = ([zero + k for k in range(OWN_RUN_FIRST)] + [zero + lone]
           + [zero + second + k for k in range(OWN_RUN_LENGTH)])
    runs = [(zero, zero + OWN_RUN_FIRST - 1), (zero + second, zero + second + OWN_RUN_LENGTH - 1)]
    append_samples(segment, y, 0, own)
    taken = set(own)

    # the seven others, their window ends in consecutive cycles, silent while a run holds the port
    period = channel.sample_period(LOW_RATE_MSYM)
    ends = {}
    for n, c in enumerate(others):
        burst = OTHER_RUN_BURST + int(rng.integers(0, 3))
        count = burst + OTHER_RUN_SAMPLES + OTHER_RUN_TAIL
        track = segment.tracks[c]
        track.values = channel.Track(rng, count, OWN_RUN_SIGMA).values
        track.slots = np.zeros(count, dtype=bool)
        cut_burst(rng, track, burst, burst + OTHER_RUN_SAMPLES - 1, rng.uniform(*OTHER_RUN_AMPLITUDE))
        marks = segment_marks(track, 0, history[c])
        if len(marks) != 1:
            raise bde.ModelError("own run: carrier %d marks %s" % (c, marks))
        last = marks[0] + bde.WINDOW - 1
        target = zero + others_end + n
        cycles = []
        for k in range(count):
            t = int(round(target - OWN_RUN_FIRST + (k - last) * period))
            for first, final in runs:
                if t >= first:
                    t += final - first + 1
            while t in taken or (cycles and t <= cycles[-1]):
                t += 1
            cycles.append(t)
            taken.add(t)
        ends[c] = cycles[last] - zero
        if cycles[0] < start or not lone < ends[c] < second:
            raise bde.ModelError("own run: carrier %d from %d, window end %d" % (c, cycles[0], ends[c]))
        append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted([r for r in probe["records"] if r["end_cycle"] > start], key=lambda r: r["marked_cycle"])
    if len(found) != bde.CARRIERS:
        raise bde.ModelError("own run: %d windows" % len(found))
    # Where the replay does not prove the own record late, its late flag is left to the lead.
    untimed = False
    for r in found:
        if r["carrier"] == y:
            if not ports_shut(r, probe["arrivals"][y]):
                run.untimed.add(r["marked_cycle"])
                untimed = True
            r["late"] = True
        elif predicted_late(r, probe["arrivals"], probe["records"]):
            raise bde.ModelError("own run: the record of carrier %d is expected late" % r["carrier"])
        else:
            r["late"] = False
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, zero=zero, lone=lone, second=second, ends=ends, untimed=untimed)


# Closing-run segment of the low_rate run. The eight carriers send runs in turn, and each run
# starts just after a lone sample that ends a window of the same carrier, while port B replays
# the carrier's run of a period before. A carrier sends exactly the ring's 480 samples in each
# period, so a window that its next run overwrites still reads its own values. The samples that
# fill a period up lie in the gap before the run of the carrier four places on.
CLOSING_SEED = 130
CLOSING_PERIODS = 4
CLOSING_RUN = 420
CLOSING_LONE_AHEAD = 45
CLOSING_SIGMA = 20.0
CLOSING_AMPLITUDE = 700.0
# first and last period sample of each burst, the first in the first period only
CLOSING_BURSTS = ((32, 223), (256, 479))
CLOSING_FILL_STEP = 4
# The last run only holds the ring behind the last windows, so it stops short of their words
CLOSING_TAIL = 224


def closing_run_segment(run):
    """Each carrier in turn ends a window with a lone sample 45 cycles before its next run, which
    meets the replay of its run of a period before. The window's record is late by the carrier's
    own run, and the queue must keep every request."""
    history = detector_history(run)
    for c in range(bde.CARRIERS):
        detector = bde.Detector()
        for k, (i, q) in enumerate(history[c]):
            detector.step(k, i, q, bde.DET_ON_RESET, bde.DET_OFF_RESET)
        if not (run.ctrl_value >> c) & 1 or detector.state == bde.IN_WINDOW:
            raise bde.ModelError("closing runs: carrier %d is not ready" % c)
    start = segment_start(run)
    segment = new_segment(run, "closing", CLOSING_SEED)
    rng = segment.rng
    begin = start + STREAM_START
    slot = TURN_PERIOD // bde.CARRIERS
    fill = bde.RING_WORDS - CLOSING_RUN - 1
    gap = slot - CLOSING_RUN

    def run_start(c, k):
        return begin + c * slot + k * TURN_PERIOD

    planned = []
    for c in range(bde.CARRIERS):
        noise = channel.Track(rng, bde.RING_WORDS, CLOSING_SIGMA)
        later = channel.Track(rng, 0, CLOSING_SIGMA)
        later.values = noise.values.copy()
        cut_burst(rng, later, CLOSING_BURSTS[1][0], CLOSING_BURSTS[1][1], CLOSING_AMPLITUDE)
        opening = channel.Track(rng, 0, CLOSING_SIGMA)
        opening.values = later.values.copy()
        cut_burst(rng, opening, CLOSING_BURSTS[0][0], CLOSING_BURSTS[0][1], CLOSING_AMPLITUDE)
        track = segment.tracks[c]
        track.values = np.concatenate([opening.values] + [later.values] * (CLOSING_PERIODS - 1)
                                      + [noise.values[:CLOSING_TAIL]])
        track.slots = np.zeros(len(track.values), dtype=bool)

        marks = segment_marks(track, 0, history[c])
        closing = [k * bde.RING_WORDS + bde.RING_WORDS - bde.WINDOW for k in range(CLOSING_PERIODS)]
        if marks != [0] + closing:
            raise bde.ModelError("closing runs: carrier %d marks %s" % (c, marks))

        # run, fill-up samples in another carrier's gap, and the lone sample
        host = (c + CLOSING_FILL_STEP) % bde.CARRIERS
        cycles = []
        for k in range(CLOSING_PERIODS):
            cycles += [run_start(c, k) + j for j in range(CLOSING_RUN)]
            after = run_start(host, k + (host < c)) - gap
            cycles += [t for t in range(after, after + fill + 2) if t != after + gap - CLOSING_LONE_AHEAD][:fill]
            cycles.append(run_start(c, k + 1) - CLOSING_LONE_AHEAD)
        cycles += [run_start(c, CLOSING_PERIODS) + j for j in range(CLOSING_TAIL)]
        append_samples(segment, c, 0, cycles)
        planned += [(cycles[m], c, m == 0) for m in marks]
    join_segment(run, segment)
    planned.sort()

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted((r for r in probe["records"] if r["end_cycle"] > start), key=lambda r: r["marked_cycle"])
    if [(r["marked_cycle"], r["carrier"]) for r in found] != [p[:2] for p in planned]:
        raise bde.ModelError("closing runs: windows marked at %s" % [r["marked_cycle"] for r in found])
    for r, (marked, c, opening) in zip(found, planned):
        r["late"] = predicted_late(r, probe["arrivals"], probe["records"])
        if r["late"] == opening:
            raise bde.ModelError("closing runs: carrier %d record of cycle %d expected late %d"
                                 % (c, marked, r["late"]))
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, begin=begin, records=len(found), late=sum(not p[2] for p in planned))


# Parking segment of the low_rate run. Carrier PARK_OPENER ends a window first, so that its
# record is in flight when the others end theirs. Once stage 1 has taken the windows of
# PARK_TURNING, those two send in turn, one sample each per two cycles, while port B replays
# their turns of a period before. Both rings run when stage 2 offers their results, so stage 3
# parks the first in place 0 and the second in place 1. PARK_HOLDER's window comes next, and
# stage 3 starts it from a quiet ring. Its run then meets the replay of its run of a period
# before, and with both places taken stage 3 waits for the run to end. Then place 1 restarts
# while the first turning carrier still runs. The turns' length and the
# run's start rest on the stage timing probed on the RTL of 665c6a6, where stage 3 takes the
# holder's result 5 cycles before its run starts.
PARK_SEED = 131
PARK_OPENER = 1
PARK_TURNING = (3, 6)
PARK_HOLDER = 4
PARK_SIGMA = 20.0
PARK_AMPLITUDE = (600.0, 800.0)
PARK_RATE_MSYM = 3.5
PARK_BURST = 224
PARK_PRE = 64
PARK_TAIL = 20
# samples under the ring's 480 in any period, more than the model's 16 cycles of doubt about the replay
PARK_SPARE = 24
# window ends from the opener's (opener, turning, holder), the turns' first cycle and count, and
# the holder's run length
PARK_ENDS = (0, 3, 6, 9)
PARK_TURNS_AT = 190
PARK_TURNS = 139
PARK_RUN = 150
# The first turning carrier sends again, one sample every other cycle from this many cycles after
# the run, so that its ring still runs when stage 3 has finished the holder and place 1 restarts
# first.
PARK_KEEP_AFTER = 15
PARK_KEEP = 40
PARK_OPENER_END = 3800


def parking_segment(run):
    """Two carriers take turns in every cycle, each meeting the replay of its own turns of a period
    before, while stage 2 offers stage 3 their results, and a third carrier's run holds stage 3
    while both are parked. Every record must leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "parking", PARK_SEED)
    rng = segment.rng
    period = channel.sample_period(PARK_RATE_MSYM)
    opener_end = start + STREAM_START + PARK_OPENER_END
    turns = opener_end + PARK_TURNS_AT
    holder_run = turns + 2 * PARK_TURNS
    order = (PARK_OPENER,) + PARK_TURNING + (PARK_HOLDER,)
    later = {c: [turns + 2 * j + n for j in range(PARK_TURNS)] for n, c in enumerate(PARK_TURNING)}
    later[PARK_HOLDER] = [holder_run + j for j in range(PARK_RUN)]
    keep = holder_run + PARK_RUN + PARK_KEEP_AFTER
    later[PARK_TURNING[0]] += [keep + 2 * j for j in range(PARK_KEEP)]
    taken = set()
    for cycles in later.values():
        taken.update(cycles)
        taken.update(t - bde.PASS_DELAY for t in cycles)
    # the window ends are kept free for their own carriers
    reserved = set(opener_end + end for end in PARK_ENDS)

    ends = {}
    for n, c in enumerate(order):
        pattern = later.get(c, [])
        lead = len(pattern)
        gap = bde.RING_WORDS - lead - bde.WINDOW - PARK_SPARE if pattern else PARK_PRE
        after = lead if pattern else PARK_TAIL
        count = lead + gap + bde.WINDOW + after
        track = segment.tracks[c]
        track.values = channel.Track(rng, count, PARK_SIGMA).values
        track.slots = np.zeros(count, dtype=bool)
        first = lead + gap + bde.WINDOW - PARK_BURST
        cut_burst(rng, track, first, first + PARK_BURST - 1, rng.uniform(*PARK_AMPLITUDE))
        marks = segment_marks(track, 0, history[c])
        if len(marks) != 1 or marks[0] + bde.WINDOW - 1 != first + PARK_BURST - 1:
            raise bde.ModelError("parking: carrier %d marks %s" % (c, marks))
        last = marks[0] + bde.WINDOW - 1
        target = opener_end + PARK_ENDS[n]

        # the pattern a period before, the gap, the window at an even pace and the pattern
        cycles = [t - bde.PASS_DELAY for t in pattern]
        begin = int(round(target - (last - lead - gap) * period))
        spread = (begin - cycles[-1]) / (gap + 1) if cycles else period
        for k in range(lead, last + 1):
            if k < lead + gap and pattern:
                t = int(round(cycles[lead - 1] + (k - lead + 1) * spread))
            else:
                t = int(round(target - (last - k) * period))
            while t != target and (t in taken or t in reserved) or (cycles and t <= cycles[-1]):
                t += 1
            cycles.append(t)
            taken.add(t)
        if cycles[last] != target:
            raise bde.ModelError("parking: carrier %d window ends at %d, planned %d" % (c, cycles[last], target))
        if pattern:
            cycles += pattern
        else:
            for k in range(PARK_TAIL):
                t = int(round(target + (k + 1) * period))
                while t in taken or t in reserved:
                    t += 1
                cycles.append(t)
                taken.add(t)
        if cycles[0] < start:
            raise bde.ModelError("parking: carrier %d starts at %d" % (c, cycles[0]))
        ends[c] = target
        append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted([r for r in probe["records"] if r["end_cycle"] > start], key=lambda r: r["marked_cycle"])
    if [r["carrier"] for r in found] != list(order):
        raise bde.ModelError("parking: windows of carriers %s" % [r["carrier"] for r in found])
    for r in found:
        if predicted_late(r, probe["arrivals"], probe["records"]):
            raise bde.ModelError("parking: the record of carrier %d is expected late" % r["carrier"])
        r["late"] = False
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, ends=ends, turns=turns, holder_run=holder_run, keep=keep)


def parking_notes(parking):
    return [
        "",
        "From cycle {:,} carrier %d ends a window at cycle {:,}, and carriers %d, %d and %d end theirs"
        .format(parking["start"], parking["ends"][PARK_OPENER]) % ((PARK_OPENER,) + PARK_TURNING + (PARK_HOLDER,)),
        "%d, %d and %d cycles later, at %.1f Msym/s. From cycle {:,} carriers %d and %d send %d samples"
        .format(parking["turns"]) % (PARK_ENDS[1:] + (PARK_RATE_MSYM,) + PARK_TURNING + (PARK_TURNS,)),
        "each in turn, one per cycle between them, and from cycle {:,} carrier %d sends %d samples in"
        .format(parking["holder_run"]) % (PARK_HOLDER, PARK_RUN),
        "consecutive cycles. From cycle {:,} carrier %d sends %d more samples, one every other cycle."
        .format(parking["keep"]) % (PARK_TURNING[0], PARK_KEEP),
        "Each of them sent the same pattern {:,} cycles before, so that its ring runs. Every record"
        .format(bde.PASS_DELAY),
        "must leave on time, and QUEUE_DROP is read as 0.",
    ]


# Parked-hold segments of the low_rate run. Eight windows end within 21 cycles, and then two
# carriers keep their rings running in short spells while stage 3 has their results parked, so
# both places stay taken. Each of the other carriers in turn sends a run of 200 samples that meets
# the replay of its run of a period before, just after stage 3 has started its burst from a quiet
# ring, and stage 3 waits for the run to end. The spells of the parked carriers cover the cycle
# after each hold, so that neither parked burst restarts. A pattern item is (first cycle after
# the first window end, samples, step), and every carrier sent the same pattern a period before.
# The spells rest on the stage timing of the RTL of 665c6a6 to within about 6 cycles.
PARKED_SIGMA = 20.0
PARKED_AMPLITUDE = (600.0, 800.0)
PARKED_BURST = 224
PARKED_PRE = 150
PARKED_PRE_STEP = 8
PARKED_STAGGER = 3
PARKED_WINDOWS_END = 7000
PARKED_TAIL = 8
PARKED_TAIL_AT = 3000
PARKED_SPELLS = ((150, 112, 2), (602, 15, 2), (870, 15, 2), (1131, 15, 2), (1392, 15, 2))
PARKED_HOLDS = ((377, 200, 1), (632, 200, 1), (900, 200, 1), (1161, 200, 1), (1422, 200, 1))
# rate, seed and holds. The parked carriers have a spell of 15 for the end of every hold but
# the last, where their bursts restart.
PARKED_LAYOUTS = ((3.5, 132, 5), (LOW_RATE_MSYM, 133, 3))


def parked_layout(holds):
    spells = PARKED_SPELLS[:holds]
    patterns = {0: spells, 1: [(first + 1, count, step) for first, count, step in spells]}
    for n in range(holds):
        patterns[2 + n] = PARKED_HOLDS[n:n + 1]
    return patterns


def most_in_period(cycles):
    most = 0
    first = 0
    for last, t in enumerate(cycles):
        while cycles[first] <= t - bde.PASS_DELAY:
            first += 1
        most = max(most, last - first + 1)
    return most


def parked_hold_segment(run, rate, seed, holds):
    """Stage 3 is held by one carrier's run after another while both parking places are taken, and
    the eight simultaneous records must still leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "parked_holds", seed)
    rng = segment.rng
    period = channel.sample_period(rate)
    windows_end = start + PARKED_WINDOWS_END

    # patterns after the window ends and their copies a period before
    later = {}
    taken = set()
    for c, items in parked_layout(holds).items():
        cycles = sorted(windows_end + first + step * j for first, count, step in items for j in range(count))
        for t in cycles:
            if t in taken or t - bde.PASS_DELAY in taken:
                raise bde.ModelError("parked holds: carrier %d pattern cycle %d taken twice" % (c, t))
            taken.update((t, t - bde.PASS_DELAY))
        later[c] = cycles

    ends = {}
    most = {}
    for c in range(bde.CARRIERS):
        pattern = later.get(c, [])
        lead = PARKED_PRE + len(pattern)
        count = lead + bde.WINDOW + len(pattern) + PARKED_TAIL
        track = segment.tracks[c]
        track.values = channel.Track(rng, count, PARKED_SIGMA).values
        track.slots = np.zeros(count, dtype=bool)
        first = lead + bde.WINDOW - PARKED_BURST
        cut_burst(rng, track, first, first + PARKED_BURST - 1, rng.uniform(*PARKED_AMPLITUDE))
        marks = segment_marks(track, 0, history[c])
        if marks != [lead]:
            raise bde.ModelError("parked holds: carrier %d marks %s, planned %d" % (c, marks, lead))

        # settling samples, the pattern's copy, the window at an even pace, the pattern and a tail
        cycles = [start + STREAM_START + PARKED_PRE_STEP * j + c for j in range(PARKED_PRE)]
        cycles += [t - bde.PASS_DELAY for t in pattern]
        target = windows_end + PARKED_STAGGER * c
        for k in range(bde.WINDOW):
            t = int(round(target - (bde.WINDOW - 1 - k) * period))
            while t != target and t in taken:
                t += 1
            if t in taken:
                raise bde.ModelError("parked holds: window end of carrier %d taken" % c)
            cycles.append(t)
            taken.add(t)
        cycles += pattern
        cycles += [windows_end + PARKED_TAIL_AT + PARKED_PRE_STEP * j + c for j in range(PARKED_TAIL)]
        if cycles != sorted(cycles):
            raise bde.ModelError("parked holds: carrier %d cycles out of order" % c)
        append_samples(segment, c, 0, cycles)
        ends[c] = target
        most[c] = most_in_period(cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted([r for r in probe["records"] if r["end_cycle"] > start], key=lambda r: r["marked_cycle"])
    if sorted((r["carrier"], r["end_cycle"]) for r in found) != sorted(ends.items()):
        raise bde.ModelError("parked holds: windows %s" % [(r["carrier"], r["end_cycle"]) for r in found])
    for r in found:
        if predicted_late(r, probe["arrivals"], probe["records"]):
            raise bde.ModelError("parked holds: the record of carrier %d is expected late" % r["carrier"])
        r["late"] = False
        run.latest_exits[r["marked_cycle"]] = r["marked_cycle"] + bde.LATE_AGE
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, rate=rate, holds=holds, windows_end=windows_end, most=most)


def parked_hold_notes(parked):
    return [
        "",
        "From cycle {:,} the eight carriers end windows at %.1f Msym/s, in cycles {:,} to {:,}."
        .format(parked["start"], parked["windows_end"], parked["windows_end"] + PARKED_STAGGER * 7)
        % parked["rate"],
        "Carriers 0 and 1 then send 112 samples in every other cycle and %d spells of 15, and"
        % (parked["holds"] - 1),
        "carriers 2 to %d in turn send 200 samples in consecutive cycles. Each carrier sent the same"
        % (1 + parked["holds"]),
        "pattern {:,} cycles before. Stage 3 parks the bursts of carriers 0 and 1 and is held by"
        .format(bde.PASS_DELAY),
        "each run in turn. Every record must leave by its deadline with late 0, and QUEUE_DROP is",
        "read as 0. No carrier sends more than %d samples in any {:,} cycles."
        .format(bde.PASS_DELAY) % max(parked["most"].values()),
    ]


# Give-back segment of the low_rate run. Eight windows at about 2.8 Msym/s end within 21 cycles.
# Seven carriers each send a run in consecutive cycles before their windows and a second one a
# period later, after the windows, whose writes meet the replay of the first. While such a pair
# holds both ring ports, a stage that reads the carrier's window gets no word and gives the burst
# back. A layout gives the rate, the seed and the second runs' first cycles, and the first runs
# come a period earlier. Cycles count from the first window end, carrier 0's. The runs were placed
# against the stage timing of the RTL of 9992ff8, so that the give-backs come one after another.
GIVE_BACK_SIGMA = 20.0
GIVE_BACK_AMPLITUDE = (500.0, 900.0)
GIVE_BACK_SYMBOLS = 100
GIVE_BACK_LEAD_FIRST = -5698
GIVE_BACK_LEAD_STEP = 8
GIVE_BACK_LEAD_LAST = (-3874,) * 7 + (-3642,)
GIVE_BACK_PRE = 40
GIVE_BACK_STAGGER = 3
GIVE_BACK_RUNS = (30, 30, 60, 60, 60, 60, 60)
GIVE_BACK_LAYOUTS = (
    (2.807, 134, (190, 265, 363, 452, 541, 630, 719)),
    (2.82, 135, (190, 265, 361, 450, 539, 628, 717)),
    (2.83, 136, (190, 265, 359, 447, 535, 623, 711)),
)


def give_back_segment(run, rate, seed, later_runs):
    """Seven carriers' runs meet their replay one after another while the estimator reads the
    eight windows. Every record must leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "give_backs", seed)
    rng = segment.rng
    period = channel.sample_period(rate)
    zero = start + STREAM_START - GIVE_BACK_LEAD_FIRST
    ends = [zero + GIVE_BACK_STAGGER * c for c in range(bde.CARRIERS)]
    taken = set(ends)

    def consecutive(first, count):
        cycles = []
        t = first
        while len(cycles) < count:
            if t not in taken:
                cycles.append(t)
                taken.add(t)
            t += 1
        return cycles

    # lead-in noise, then the first runs
    lead = {}
    for c in range(bde.CARRIERS):
        last = zero + GIVE_BACK_LEAD_LAST[c]
        lead[c] = list(range(zero + GIVE_BACK_LEAD_FIRST + c, last + 1, GIVE_BACK_LEAD_STEP))
        taken.update(lead[c])
    early = {}
    later = {}
    for c, count in enumerate(GIVE_BACK_RUNS):
        early[c] = consecutive(zero + later_runs[c] - bde.PASS_DELAY, count)

    # windows at an even pace, a sample that meets another carrier's going a cycle later
    windows = {}
    for c in range(bde.CARRIERS):
        cycles = []
        count = GIVE_BACK_PRE + bde.WINDOW
        for k in range(count):
            t = int(round(ends[c] - (count - 1 - k) * period))
            if k == count - 1:
                t = ends[c]
            else:
                while t in taken or (cycles and t <= cycles[-1]):
                    t += 1
                taken.add(t)
            cycles.append(t)
        if cycles[-1] != ends[c] or cycles != sorted(cycles):
            raise bde.ModelError("give-backs: carrier %d window out of place" % c)
        windows[c] = cycles
    for c, count in enumerate(GIVE_BACK_RUNS):
        later[c] = consecutive(zero + later_runs[c], count)

    marked = {}
    most = {}
    for c in range(bde.CARRIERS):
        before = lead[c] + early.get(c, [])
        cycles = before + windows[c] + later.get(c, [])
        if cycles != sorted(cycles) or cycles[0] < start:
            raise bde.ModelError("give-backs: carrier %d cycles out of order" % c)
        first = len(before) + GIVE_BACK_PRE
        count = first + bde.WINDOW

        # a burst cut at the window's end, started where the detector marks the window's first sample
        track = segment.tracks[c]
        noise = channel.Track(rng, count, GIVE_BACK_SIGMA).values
        amplitude = rng.uniform(*GIVE_BACK_AMPLITUDE)
        for burst in range(first + bde.D_BACKOFF - 6, first + bde.D_BACKOFF + 2):
            track.values = noise.copy()
            cut_burst(rng, track, burst, burst + channel.SAMPLES_PER_SYMBOL * GIVE_BACK_SYMBOLS - 1, amplitude)
            track.slots = np.zeros(count, dtype=bool)
            if segment_marks(track, 0, history[c]) == [first]:
                break
        else:
            raise bde.ModelError("give-backs: no burst start marks carrier %d's sample %d" % (c, first))
        tail = channel.Track(rng, len(later.get(c, [])), GIVE_BACK_SIGMA).values
        track.values = np.concatenate([track.values, tail])
        track.slots = np.zeros(len(track.values), dtype=bool)
        if segment_marks(track, 0, history[c]) != [first]:
            raise bde.ModelError("give-backs: carrier %d opens a second window" % c)
        append_samples(segment, c, 0, cycles)
        marked[c] = cycles[first]
        most[c] = most_in_period(cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted([r for r in probe["records"] if r["end_cycle"] > start], key=lambda r: r["marked_cycle"])
    if sorted((r["carrier"], r["marked_cycle"], r["end_cycle"]) for r in found) != [
            (c, marked[c], ends[c]) for c in range(bde.CARRIERS)]:
        raise bde.ModelError("give-backs: windows %s" % [(r["carrier"], r["end_cycle"]) for r in found])
    for r in found:
        if predicted_late(r, probe["arrivals"], probe["records"]):
            raise bde.ModelError("give-backs: the record of carrier %d is expected late" % r["carrier"])
        r["late"] = False
        run.latest_exits[r["marked_cycle"]] = r["marked_cycle"] + bde.LATE_AGE
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, zero=zero, rate=rate, later=later_runs, marked=marked, most=most)


def give_back_notes(give_back):
    zero = give_back["zero"]
    later = give_back["later"]
    return [
        "",
        "From cycle {:,} the eight carriers send noise, one sample every 8 cycles, and then windows at"
        .format(give_back["start"]),
        "%.3f Msym/s that end in cycles {:,} to {:,}, marked in cycles {:,} to {:,}. Carriers 0 to 6"
        .format(zero, zero + GIVE_BACK_STAGGER * 7, min(give_back["marked"].values()),
                max(give_back["marked"].values())) % give_back["rate"],
        "send runs of %d or %d samples in consecutive cycles from {:,} to {:,} cycles after the first"
        .format(later[0], later[-1]) % (min(GIVE_BACK_RUNS), max(GIVE_BACK_RUNS)),
        "window end, each {:,} cycles after a run of the same length before the windows, so that its"
        .format(bde.PASS_DELAY),
        "writes meet the replay of that run. Every record must leave by its deadline with late 0, and",
        "QUEUE_DROP is read as 0. No carrier sends more than %d samples in any {:,} cycles."
        .format(bde.PASS_DELAY) % max(give_back["most"].values()),
    ]



# Retake segment of the low_rate run. One carrier ends a window at an idle estimator and then sends
# three runs in consecutive cycles, each 3,840 cycles after a run of the same length before the
# window, so that its writes meet the replay. A run gives cycles from the window's end and a length.
# As probed on the RTL of d226da5, the first two runs reach the ring while stage 1 reads the window,
# before word 32 both times, and the third while stage 3 reads it from word 32 on.
RETAKE_SEED = 137
RETAKE_CARRIER = 3
RETAKE_RATE_MSYM = 3.5
RETAKE_SIGMA = 20.0
RETAKE_AMPLITUDE = 700.0
RETAKE_SYMBOLS = 100
RETAKE_LEAD_FIRST = -5000
RETAKE_LEAD_LAST = -3900
RETAKE_LEAD_STEP = 8
RETAKE_PRE = 40
RETAKE_RUNS = ((38, 40), (110, 40), (368, 90))


def retake_segment(run):
    """One carrier's runs meet their replay twice in stage 1's reads of its window and once in the
    second half of stage 3's. The record must leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "retakes", RETAKE_SEED)
    rng = segment.rng
    c = RETAKE_CARRIER
    zero = start + STREAM_START - RETAKE_LEAD_FIRST
    period = channel.sample_period(RETAKE_RATE_MSYM)

    # lead-in noise, first runs, window at an even pace, second runs
    lead = list(range(zero + RETAKE_LEAD_FIRST, zero + RETAKE_LEAD_LAST + 1, RETAKE_LEAD_STEP))
    early = [zero + first - bde.PASS_DELAY + k for first, count in RETAKE_RUNS for k in range(count)]
    count = RETAKE_PRE + bde.WINDOW
    window = [zero - int(round((count - 1 - k) * period)) for k in range(count)]
    later = [zero + first + k for first, count in RETAKE_RUNS for k in range(count)]
    cycles = lead + early + window + later
    if cycles != sorted(set(cycles)) or cycles[0] < start:
        raise bde.ModelError("retakes: carrier %d cycles out of order" % c)

    # a burst cut at the window's end, started where the detector marks the window's first sample
    before = len(lead) + len(early)
    first = before + RETAKE_PRE
    track = segment.tracks[c]
    noise = channel.Track(rng, before + count, RETAKE_SIGMA).values
    for burst in range(first + bde.D_BACKOFF - 6, first + bde.D_BACKOFF + 2):
        track.values = noise.copy()
        cut_burst(rng, track, burst, burst + channel.SAMPLES_PER_SYMBOL * RETAKE_SYMBOLS - 1, RETAKE_AMPLITUDE)
        track.slots = np.zeros(len(track.values), dtype=bool)
        if segment_marks(track, 0, history[c]) == [first]:
            break
    else:
        raise bde.ModelError("retakes: no burst start marks carrier %d's sample %d" % (c, first))
    tail = channel.Track(rng, len(later), RETAKE_SIGMA).values
    track.values = np.concatenate([track.values, tail])
    track.slots = np.zeros(len(track.values), dtype=bool)
    if segment_marks(track, 0, history[c]) != [first]:
        raise bde.ModelError("retakes: carrier %d opens a second window" % c)
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = [r for r in probe["records"] if r["end_cycle"] > start]
    if [(r["carrier"], r["marked_cycle"], r["end_cycle"]) for r in found] != [(c, cycles[first], zero)]:
        raise bde.ModelError("retakes: windows %s" % [(r["carrier"], r["end_cycle"]) for r in found])
    record = found[0]
    if predicted_late(record, probe["arrivals"], probe["records"]):
        raise bde.ModelError("retakes: the record of carrier %d is expected late" % c)
    record["late"] = False
    run.latest_exits[record["marked_cycle"]] = record["marked_cycle"] + bde.LATE_AGE
    run.read(exit_bound(record) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(start=start, zero=zero, marked=cycles[first], most=most_in_period(cycles))


def retake_notes(retake):
    zero = retake["zero"]
    runs = ", ".join("%d from {:,}".format(zero + first) % count for first, count in RETAKE_RUNS)
    return [
        "",
        "From cycle {:,} carrier %d sends noise, one sample every %d cycles, and then a window at"
        .format(retake["start"]) % (RETAKE_CARRIER, RETAKE_LEAD_STEP),
        "%.1f Msym/s marked in cycle {:,} that ends in cycle {:,} at an idle estimator. It then sends"
        .format(retake["marked"], zero) % RETAKE_RATE_MSYM,
        "runs in consecutive cycles (%s), each {:,} cycles after a run of"
        .format(bde.PASS_DELAY) % runs,
        "the same length before the window, so that its writes meet the replay while stage 1 and then",
        "stage 3 read the window. The record must leave by its deadline with late 0, and QUEUE_DROP",
        "is read as 0. The carrier sends at most %d samples in any {:,} cycles."
        .format(bde.PASS_DELAY) % retake["most"],
    ]

def closing_run_notes(closing):
    return [
        "",
        "From cycle {:,} the eight carriers send runs of %d samples in consecutive cycles in turn,"
        .format(closing["start"]) % CLOSING_RUN,
        "from cycle {:,}, one run per carrier every {:,} cycles. Each run starts %d cycles after a lone"
        .format(closing["begin"], TURN_PERIOD) % CLOSING_LONE_AHEAD,
        "sample of its carrier that ends a window, and meets the replay of the carrier's run before.",
        "%d records, of which the %d of windows closed by a lone sample are late, and QUEUE_DROP is"
        % (closing["records"], closing["late"]),
        "read as 0.",
    ]


def own_run_notes(own):
    if own["untimed"]:
        verdict = "Its late flag is taken from its measured lead."
    else:
        verdict = "Its record is late."
    return [
        "",
        "From cycle {:,} carrier %d sends %d samples in consecutive cycles from cycle {:,}, a lone"
        .format(own["start"], own["zero"]) % (OWN_RUN_CARRIER, OWN_RUN_FIRST),
        "sample {:,} cycles after its first, which ends its window, and %d samples in consecutive"
        .format(own["lone"]) % OWN_RUN_LENGTH,
        "cycles from {:,} cycles after its first, which meet the replay of the first run and repeat"
        .format(own["second"]),
        "the words of the window that the estimator reads. %s The other seven carriers send at" % verdict,
        "%.2f Msym/s and end their windows {:,} to {:,} cycles after its first sample. Every one of"
        .format(min(own["ends"].values()), max(own["ends"].values())) % LOW_RATE_MSYM,
        "their records must leave on time, and QUEUE_DROP is read as 0.",
    ]


def enable():
    case = Case("enable", 105)
    case.ctrl(0, 0x0F)
    case.periodic(lambda c, s: not ((c == 5 and s == 1) or (c in (1, 3, 7) and s == 2)), slots=4)
    case.ctrl(case.slot_sample_cycle(1, 0, 150), 0x0D)
    case.ctrl(case.slot_sample_cycle(5, 0, 250), 0x2D)
    disable2 = case.slot_sample_cycle(2, 0, 540)
    case.ctrl(disable2, 0x29)
    case.ctrl(disable2 + 500, 0x2D)
    all_off = case.slot_sample_cycle(0, 1, 540)
    case.ctrl(all_off, 0x00)
    case.ctrl(all_off + 600, 0x8A)

    anchor_segment(case, settled_cycle(case), ANCHOR_CARRIER)
    case.notes = [
        "Carriers 0 to 3 enabled at the start, all carriers bursting in four slots.",
        "Carrier 1 is disabled inside its first window (no record). Carrier 5 is enabled in the",
        "middle of a burst: its slow envelope settles on the burst during warm-up, and the burst's",
        "envelope peaks then give one detection inside that burst, whose record is expected.",
        "Carrier 5 is quiet in slot 1 so that its slow envelope returns to the noise floor.",
        "Carrier 2 is disabled after its first record, with samples still in",
        "the delay line, and enabled again 500 cycles later, which takes effect only when it has",
        "drained. All carriers are disabled in slot 1 and carriers 1, 3 and 7 enabled 600 cycles",
        "later (carrier 3 only after draining). Carriers 1, 3 and 7 are quiet in slot 2, so that",
        "their warm-up sees only noise. Every CTRL write has a guard of 300 cycles",
        "(after the drain, for a carrier still draining) with no samples of the carriers it changes.",
        "Once every record has left, carrier %d is silent for over 4,096 cycles, so that its next"
        % ANCHOR_CARRIER,
        "sample is an anchor, and then sends a sample every %d cycles. At the second period"
        % ANCHOR_SPARSE,
        "boundary of now after that anchor the carrier is due a refresh anchor, and there it",
        "sends %d samples in consecutive cycles, centred on the boundary. Every sample must" % BACKLOG_CLUSTER,
        "still leave east on time.",
    ]
    return case


def frames():
    case = Case("frames", 106)
    case.reads_records = True
    case.ctrl(0, 0x11)
    case.write(60, FRAME_CFG, 1)
    case.periodic(lambda c, s: True, slots=5, offset=lambda c, s: {0: 40, 4: 100}.get(c, 48))
    ticks = [case.slot_sample_cycle(0, s, 0) for s in range(5)]

    def zone(slot, step):
        return ticks[slot] + 350 + HOST_SPACING * step

    case.read(zone(0, 0), BANK_STAT[0])
    case.read(zone(0, 1), BANK_STAT[1])
    case.write(zone(0, 2), BANK_CMD, 0x1)

    case.read(zone(1, 0), BANK_STAT[1])
    case.read(zone(1, 1), RECORDS + 0)
    case.read(zone(1, 2), RECORDS + 4)
    case.read(zone(1, 3), RECORDS + 8)
    case.write(zone(1, 4), BANK_CMD, 0x2)

    case.read(zone(2, 0), RECORDS + 12)
    case.read(zone(2, 1), BANK_STAT[0])
    for step, offset in enumerate((0, 4, 8, 12)):
        case.read(zone(2, 2 + step), RECORDS + offset)

    case.read(zone(3, 0), BANK_STAT[1])
    case.read(zone(3, 1), FRAME_DROP)
    case.write(zone(3, 2), BANK_CMD, 0x1)

    case.read(zone(4, 0), FRAME_DROP)
    case.read(zone(4, 1), BANK_STAT[1])
    for step, offset in enumerate((0, 4, 8, 12, 16, 20)):
        case.read(zone(4, 2 + step), RECORDS + offset)

    end = 1 + max(p[-1][0] for p in case.placements)
    case.ctrl(end + 100, 0x00)
    case.write(end + 200, BANK_CMD, 0x2)
    case.write(end + 300, BANK_CMD, 0x4)
    case.read(end + 400, BANK_STAT[0])
    for step, offset in enumerate((0, 4, 8, 12)):
        case.read(end + 450 + HOST_SPACING * step, RECORDS + offset)
    case.notes = [
        "One-slot frames (FRAME_CFG = 1), carriers 0 and 4 enabled, bursting in five slots at",
        "slot samples 40 and 100, so the two records of a slot leave in a known order. The host",
        "releases bank 0 in slot 0, reads bank 1 in slot 1 and releases it, reads the high word",
        "of record 1 after the swap (the latched value), reads bank 0 in slot 2, does not release",
        "in time for the slot 3 boundary (two records dropped, FRAME_DROP = 2) even though it",
        "releases bank 0 during slot 3, and reads bank 1 in slot 4, including one record beyond",
        "its count (reads 0). After the stream the carriers are disabled, bank 1 is released",
        "and a forced swap makes the last frame readable.",
        "Record exits (from the window's last sample to the record deadline) are kept at least",
        "300 cycles from every frame boundary and every bank access, so the bank of each record",
        "is known. A bank filled to 256 records would need 32 slots of eight records (about",
        "170,000 cycles), beyond the run budget, so that limit is not exercised.",
    ]
    return case


# Bursts run: detector thresholds, burst amplitudes, rounds and the carrier that stays silent
BURSTS_DET_ON = 0x50
BURSTS_DET_OFF = 0x28
AMPLITUDE_MAX = 1450.0
ROUND_SAMPLES = 295
SETTING_ROUND_SAMPLES = 345
PAIR_SAMPLES = 580
PAIR_ROUNDS = (3, 16)
ROUNDS = 40
UW_CHANGE_ROUND = 14
SILENT_CARRIER = 7
SILENCE_CYCLES = 65536 + 40
UW_SHIFTS = (4, 8, 2, 9, 0, 6, 3, 10, 5, 1, 7, 12, 4, 2, 9, 5, 3, 8, 0, 6)


def conjugate_uw(word):
    """The unique word with every Q sign inverted, which keeps its correlation properties."""
    return word ^ 0xAAAAAAAAAAAAAAAA


def bursts():
    case = Case("bursts", 107)
    rng = case.rng
    case.ctrl(0, 0xFF)
    case.write(HOST_SPACING, DET_ON, BURSTS_DET_ON)
    case.write(2 * HOST_SPACING, DET_OFF, BURSTS_DET_OFF)
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    second_uw = conjugate_uw(UW_WORD)
    words = {UW_WORD: channel.uw_symbols(UW_WORD), second_uw: channel.uw_symbols(second_uw)}
    no_uw = np.zeros(0, dtype=complex)

    # round bases in samples, the same on every carrier; odd rounds leave room for a setting
    bases = []
    base = LEAD_IN
    while len(bases) < ROUNDS:
        r = len(bases)
        bases.append(base)
        if r in PAIR_ROUNDS:
            base += PAIR_SAMPLES
        elif r % 2:
            base += SETTING_ROUND_SAMPLES
        else:
            base += ROUND_SAMPLES
    count = base + 64

    # the silent carrier stops after its second round and comes back after the silence
    silence_from = bases[2] - 16
    silence_to = silence_from + int(SILENCE_CYCLES / period) + 2

    sigmas = rng.permutation(np.geomspace(10.0, 56.0, bde.CARRIERS))
    releases = []
    for c in range(bde.CARRIERS):
        sigma = float(sigmas[c])
        track = channel.Track(rng, count, sigma)
        noise_power = 2.0 * sigma * sigma / 256.0
        lowest = math.sqrt(256.0 / 2.0 * (BURSTS_DET_ON + noise_power))
        low_db = max(6.0, 20.0 * math.log10(lowest / sigma))
        high_db = min(30.0, 20.0 * math.log10(AMPLITUDE_MAX / sigma))
        for r, first in enumerate(bases):
            if c == SILENT_CARRIER and silence_from - ROUND_SAMPLES < first < silence_to + 64:
                continue
            current = second_uw if r >= UW_CHANGE_ROUND else UW_WORD
            other = UW_WORD if r >= UW_CHANGE_ROUND else second_uw
            starts = [first + int(rng.integers(0, 12))]
            if r in PAIR_ROUNDS:
                starts.append(starts[0] + 232 + int(rng.integers(0, 4)))
            for n, start in enumerate(starts):
                # low levels are drawn more often, because they stress the estimator most
                snr_db = low_db + (high_db - low_db) * rng.uniform() ** 2
                amplitude = sigma * 10.0 ** (snr_db / 20.0)
                uw = words[current if rng.random() < 0.65 else other]
                kind = rng.random()
                if r in PAIR_ROUNDS and n == 0:
                    # ends before its window does, so that the second burst is found at once
                    channel.varied_burst(rng, track, start, 44, uw, amplitude,
                                         lead_symbols=int(rng.integers(0, 4)))
                elif kind < 0.3:
                    # a short burst without a unique word leaves a window of mostly noise
                    channel.varied_burst(rng, track, start, int(rng.integers(4, 11)), no_uw,
                                         amplitude)
                elif kind < 0.6:
                    # Eight weak symbols ahead of the detection (below DET_ON) and a phase step
                    # eight symbols after it put about half the early window on each side of
                    # the step, which leaves its fourth-power sum at about a third of a clean
                    # burst's.
                    lead = int(rng.integers(0, 24))
                    channel.varied_burst(rng, track, start, int(rng.integers(lead + 34, 59)),
                                         uw, amplitude, lead_symbols=lead, weak_symbols=8,
                                         step_symbol=16, weak_amplitude=60.0)
                elif kind < 0.75:
                    channel.varied_burst(rng, track, start, int(rng.integers(40, 59)), uw,
                                         amplitude, weak_symbols=int(rng.integers(1, 10)))
                else:
                    lead = int(rng.integers(0, 24))
                    channel.varied_burst(rng, track, start, int(rng.integers(lead + 34, 59)),
                                         uw, amplitude, lead_symbols=lead)
        case.tracks.append(track)
        begin = STREAM_START + rng.uniform(0.0, period)
        releases.append(channel.nominal_releases(rng, count, period, begin))
    placed = channel.schedule(releases)
    case.placements = [[] for _ in range(bde.CARRIERS)]
    for cycle in sorted(placed):
        c, k = placed[cycle]
        case.placements[c].append((cycle, k))
    last_before = case.sample_cycle(SILENT_CARRIER, silence_from)
    case.remove(SILENT_CARRIER, last_before + 1, last_before + SILENCE_CYCLES)

    # Estimator settings go into the gap that follows the records of each odd round, and
    # the second unique word into the gap before the records of its first round.
    for r, shift in zip(range(1, len(bases) - 1, 2), UW_SHIFTS):
        case.setting(case.sample_cycle(0, bases[r + 1]), EST_CFG, shift)
    change = case.sample_cycle(0, bases[UW_CHANGE_ROUND])
    case.setting(change, UW_LO, second_uw & 0xFFFFFFFF)
    case.setting(change, UW_HI, second_uw >> 32)
    case.notes = [
        "All eight carriers enabled at 3.5 Msym/s with DET_ON 0x50 and DET_OFF 0x28, each with",
        "its own noise floor, bursting in %d rounds of %d to %d samples. Bursts lie at 7 to 30 dB,"
        % (ROUNDS, ROUND_SAMPLES, SETTING_ROUND_SAMPLES),
        "more of them near the low end, with amplitudes from the detection limit to near full",
        "scale (some samples clip), offsets over the whole +-Rs/8 (a fifth of them within 5% of",
        "an edge) and every timing phase. Up to 23 data symbols ahead of the unique word, or up",
        "to 9 weak symbols at its start, give every UW position from 0 to 31, and about one burst",
        "in three carries the other unique word. Short bursts of 4 to 10 symbols without a unique",
        "word leave windows of mostly noise. Bursts with eight weak symbols and a phase step of an",
        "eighth of a turn eight symbols after the detection shrink the early fourth-power sum.",
        "In rounds %d and %d every carrier sends a second burst right after its first window, so" % PAIR_ROUNDS,
        "its mark waits in the ring while the first request is still in the queue.",
        "EST_CFG is written every second round (uw_shift from 0 to 12), and UW_LO and UW_HI once,",
        "with the second unique word from round %d on. Each write is placed where no record can be"
        % UW_CHANGE_ROUND,
        "in the estimator. Carrier %d is silent for %d cycles, so the 16-bit gap to its next"
        % (SILENT_CARRIER, SILENCE_CYCLES),
        "sample wraps to under 128 cycles. No slot flags are sent, so every record goes to bank 0,",
        "which fills at 256 records. The others are dropped from the bank and counted in",
        "FRAME_DROP, and still leave on the east record port.",
    ]
    case.notes += first_exit_notes(first_exit_segment(case))
    return case


# Window ends in clustered traffic, appended to bursts. Each part starts once every earlier
# record has left, so that its window ends at an empty estimator.
FIRST_EXIT_SEED = 119
FIRST_EXIT_QUIET = 2500
FIRST_EXIT_SPACING = 9
FIRST_EXIT_SYMBOLS = 72
FIRST_EXIT_LEAD = 60
FIRST_EXIT_TAIL = 30
# held extension word: the pause before the marked sample, run samples after the window
HELD_CARRIER = 1
HELD_PAUSE = 600
HELD_AFTER = 80
# both ports held: the first run, its sparse samples, run samples after the second window
REPLAYED_CARRIER = 4
REPLAYED_FIRST = 200
REPLAYED_SPARSE = 100
REPLAYED_AFTER = 60
# writes after the window: the run starts this many samples before the window's end
WRITES_CARRIER = 6
WRITES_BEFORE = 16
WRITES_AFTER = 140
# another carrier's run around a window that keeps its pace
CALM_CARRIER = 2
BUSY_CARRIER = 5
BUSY_BEFORE = 200
BUSY_AFTER = 240
# A run replayed on port B while stage 3 reads the carrier's next window. Stage 3's command for
# a lone window at this pace came 198 cycles after the window's end in a probe of the RTL, so
# the replay starts just before it. The bench's bound does not rest on this value.
STAGE3_CARRIER = 3
STAGE3_RUN = 120
STAGE3_REPLAY_AFTER = 195


def first_exit_detectors(case):
    """Each carrier's detector after its accepted samples so far, at the run's thresholds."""
    detectors = []
    for samples in detector_history(case):
        detector = bde.Detector()
        for k, (i, q) in enumerate(samples):
            detector.step(k, i, q, BURSTS_DET_ON, BURSTS_DET_OFF)
        detectors.append(detector)
    return detectors


def first_exit_extend(track, rng, count):
    first = len(track.values)
    extra = channel.Track(rng, count, track.noise_sigma)
    track.values = np.concatenate([track.values, extra.values])
    track.slots = np.concatenate([track.slots, extra.slots])
    return first


def first_exit_steps(detector, track, first):
    """Runs the detector over the track from sample first and returns the marked samples."""
    i, q = track.quantised()
    marks = []
    for k in range(first, len(track.values)):
        for event in detector.step(detector.count, int(i[k]), int(q[k]), BURSTS_DET_ON, BURSTS_DET_OFF):
            if event[0] == "start":
                marks.append(event[1] - detector.count + 1 + k)
    return marks


def first_exit_noise(segment, rng, detectors, carrier, count):
    track = segment.tracks[carrier]
    first = first_exit_extend(track, rng, count)
    if first_exit_steps(detectors[carrier], track, first):
        raise bde.ModelError("first exit: carrier %d detects a burst in noise" % carrier)
    return first


def first_exit_burst(segment, rng, detectors, carrier, lead, after):
    """Adds lead noise samples, a burst and the given samples after its window to one carrier,
    and returns the first new sample and the marked one, as indices of the track."""
    track = segment.tracks[carrier]
    first = first_exit_extend(track, rng, lead + bde.WINDOW + after + 64)
    channel.random_burst(rng, track, first + lead, FIRST_EXIT_SYMBOLS - 32, channel.uw_symbols(UW_WORD))
    marks = first_exit_steps(copy.deepcopy(detectors[carrier]), track, first)
    if len(marks) != 1 or abs(marks[0] + bde.D_BACKOFF - first - lead) >= 64:
        raise bde.ModelError("first exit: carrier %d marks %s, one near sample %d planned"
                             % (carrier, marks, first + lead))
    marked = marks[0]
    length = marked + bde.WINDOW + after
    track.values = track.values[:length]
    track.slots = track.slots[:length]
    first_exit_steps(detectors[carrier], track, first)
    return first, marked


def first_exit_place(segment, carrier, first, cycles):
    kept = [t for t, k in segment.placements[carrier]]
    taken = set(t for p in segment.placements for t, k in p)
    for t in cycles:
        if t in taken:
            raise bde.ModelError("first exit: carrier %d meets another carrier at cycle %d" % (carrier, t))
        if not within_rule(kept, t):
            raise bde.ModelError("first exit: carrier %d breaks the port rule at cycle %d" % (carrier, t))
        kept.append(t)
    segment.placements[carrier] = segment.placements[carrier] + [(t, first + j) for j, t in enumerate(cycles)]


def first_exit_segment(run):
    """Windows that end at an empty estimator while their carrier sends in consecutive cycles,
    or while another carrier does. Built on a case of its own and joined to the run's tracks."""
    last = max(p[-1][0] for p in run.placements if p)
    probe = run.block_type(estimator.estimate, UW_WORD, det_on=BURSTS_DET_ON,
                           det_off=BURSTS_DET_OFF).run(run.assemble(), run.ctrl_writes())
    for r in probe["records"]:
        r["late"] = predicted_late(r, probe["arrivals"], probe["records"])
    start = max([last + FIRST_EXIT_QUIET] + [exit_bound(r) + TICK_MARGIN for r in probe["records"]])
    detectors = first_exit_detectors(run)
    segment = Case("first_exit", FIRST_EXIT_SEED)
    rng = segment.rng
    segment.tracks = [channel.Track(rng, 0, track.noise_sigma) for track in run.tracks]
    segment.placements = [[] for _ in range(bde.CARRIERS)]
    spacing = FIRST_EXIT_SPACING
    tail = FIRST_EXIT_TAIL
    parts = []

    # The marked sample follows a pause, so its extension word waits for a port A cycle without
    # a write until the run ends, and the walker waits at that sample with it.
    c = HELD_CARRIER
    first, marked = first_exit_burst(segment, rng, detectors, c, FIRST_EXIT_LEAD, HELD_AFTER + tail)
    lead = marked - first
    offsets = [spacing * j for j in range(lead)]
    offsets += [offsets[-1] + HELD_PAUSE + j for j in range(bde.WINDOW + HELD_AFTER)]
    offsets += [offsets[-1] + spacing * (j + 1) for j in range(tail)]
    first_exit_place(segment, c, first, [start + d for d in offsets])
    parts.append(dict(kind="held", carrier=c, run=start + offsets[lead],
                      end=start + offsets[lead + bde.WINDOW - 1]))

    # Port A holds the second run's writes while port B replays the first one, 3,843 cycles
    # earlier, so the walker gets neither port and trails by most of the window.
    c = REPLAYED_CARRIER
    begin = parts[-1]["end"] + FIRST_EXIT_QUIET
    second = bde.PASS_DELAY + LAP_DELAY
    noise = list(range(REPLAYED_FIRST))
    noise += list(range(noise[-1] + REPLAYED_SPARSE, second - 20, REPLAYED_SPARSE))
    first = first_exit_noise(segment, rng, detectors, c, len(noise))
    first_exit_place(segment, c, first, [begin + d for d in noise])
    first, marked = first_exit_burst(segment, rng, detectors, c, FIRST_EXIT_LEAD, REPLAYED_AFTER + tail)
    lead = marked - first
    offsets = [second + j for j in range(lead + bde.WINDOW + REPLAYED_AFTER)]
    offsets += [offsets[-1] + spacing * (j + 1) for j in range(tail)]
    first_exit_place(segment, c, first, [begin + d for d in offsets])
    parts.append(dict(kind="replayed", carrier=c, run=begin, second=begin + second,
                      end=begin + offsets[lead + bde.WINDOW - 1]))

    # The window keeps an even pace until shortly before its end, and the run's writes then hold
    # port A through stage 1's reads.
    c = WRITES_CARRIER
    begin = parts[-1]["end"] + FIRST_EXIT_QUIET
    first, marked = first_exit_burst(segment, rng, detectors, c, FIRST_EXIT_LEAD, WRITES_AFTER + tail)
    lead = marked - first
    dense = lead + bde.WINDOW - WRITES_BEFORE
    offsets = [spacing * min(j, dense) + max(0, j - dense) for j in range(dense + WRITES_BEFORE + WRITES_AFTER)]
    offsets += [offsets[-1] + spacing * (j + 1) for j in range(tail)]
    first_exit_place(segment, c, first, [begin + d for d in offsets])
    parts.append(dict(kind="writes", carrier=c, run=begin + offsets[dense],
                      end=begin + offsets[lead + bde.WINDOW - 1]))

    # The window's carrier keeps its pace, and a carrier of the other row takes every cycle around
    # the window's end that the first one leaves.
    c = CALM_CARRIER
    begin = parts[-1]["end"] + FIRST_EXIT_QUIET
    first, marked = first_exit_burst(segment, rng, detectors, c, FIRST_EXIT_LEAD, tail)
    lead = marked - first
    offsets = [spacing * j for j in range(lead + bde.WINDOW + tail)]
    first_exit_place(segment, c, first, [begin + d for d in offsets])
    end = begin + offsets[lead + bde.WINDOW - 1]
    own = set(begin + d for d in offsets)
    cycles = [t for t in range(end - BUSY_BEFORE, end + BUSY_AFTER) if t not in own]
    first = first_exit_noise(segment, rng, detectors, BUSY_CARRIER, len(cycles))
    first_exit_place(segment, BUSY_CARRIER, first, cycles)
    parts.append(dict(kind="other", carrier=c, busy=BUSY_CARRIER, run=cycles[0], end=end))

    # A run whose replay takes port B about when stage 3 reads the carrier's next window, which
    # ends at an even pace.
    c = STAGE3_CARRIER
    begin = parts[-1]["end"] + FIRST_EXIT_QUIET
    first = first_exit_noise(segment, rng, detectors, c, STAGE3_RUN)
    burst_first, marked = first_exit_burst(segment, rng, detectors, c, FIRST_EXIT_LEAD, tail)
    lead = marked - burst_first
    offsets = [spacing * j for j in range(lead + bde.WINDOW + tail)]
    end = offsets[lead + bde.WINDOW - 1]
    shift = bde.PASS_DELAY - STAGE3_REPLAY_AFTER - end
    first_exit_place(segment, c, first, [begin + d for d in range(STAGE3_RUN)])
    first_exit_place(segment, c, burst_first, [begin + shift + d for d in offsets])
    parts.append(dict(kind="stage3", carrier=c, run=begin, end=begin + shift + end))

    # join the segment to the run
    for c in range(bde.CARRIERS):
        track = run.tracks[c]
        first = len(track.values)
        track.values = np.concatenate([track.values, segment.tracks[c].values])
        track.slots = np.concatenate([track.slots, segment.tracks[c].slots])
        run.placements[c] = run.placements[c] + [(t, first + k) for t, k in segment.placements[c]]

    probe = run.block_type(estimator.estimate, UW_WORD, det_on=BURSTS_DET_ON,
                           det_off=BURSTS_DET_OFF).run(run.assemble(), run.ctrl_writes())
    ends = sorted((r["carrier"], r["end_cycle"]) for r in probe["records"] if r["end_cycle"] > start)
    planned = sorted((part["carrier"], part["end"]) for part in parts)
    if ends != planned:
        raise bde.ModelError("first exit: window ends %s, planned %s" % (ends, planned))
    return dict(start=start, parts=parts)


def first_exit_notes(segment):
    parts = dict((part["kind"], part) for part in segment["parts"])
    held = parts["held"]
    replayed = parts["replayed"]
    writes = parts["writes"]
    other = parts["other"]
    stage3 = parts["stage3"]
    return [
        "From cycle {:,}, after every earlier record has left, five windows end at an empty".format(segment["start"]),
        "estimator, each at least %d cycles after the one before. Carrier %d pauses for %d cycles"
        % (FIRST_EXIT_QUIET, held["carrier"], HELD_PAUSE),
        "before its marked sample and sends it and the next %d in consecutive cycles from cycle {:,},"
        .format(held["run"]) % (bde.WINDOW - 1 + HELD_AFTER),
        "so the walker waits at the marked sample for its extension word until the run ends. Carrier",
        "%d sends %d samples in consecutive cycles from cycle {:,} and from cycle {:,} a burst in"
        .format(replayed["run"], replayed["second"]) % (replayed["carrier"], REPLAYED_FIRST),
        "consecutive cycles to %d samples past its window, written while port B replays the first"
        % REPLAYED_AFTER,
        "run. Carrier %d keeps one sample every %d cycles until %d samples before its window's end"
        % (writes["carrier"], FIRST_EXIT_SPACING, WRITES_BEFORE),
        "and then sends %d in consecutive cycles from cycle {:,}, whose writes hold port A while"
        .format(writes["run"]) % (WRITES_BEFORE + WRITES_AFTER),
        "stage 1 reads. Carrier %d keeps one sample every %d cycles, and carrier %d, in the other row,"
        % (other["carrier"], FIRST_EXIT_SPACING, other["busy"]),
        "takes every cycle that it leaves from %d before to %d after its window's end (cycle {:,})."
        .format(other["end"]) % (BUSY_BEFORE, BUSY_AFTER),
        "Carrier %d sends %d samples" % (stage3["carrier"], STAGE3_RUN),
        "in consecutive cycles from cycle {:,}, whose replay starts %d cycles after the end of its"
        .format(stage3["run"]) % STAGE3_REPLAY_AFTER,
        "next window, sent at one sample every %d cycles, and takes port B while stage 3 reads it."
        % FIRST_EXIT_SPACING,
        "Every burst has %d symbols, and the bench judges each first record against the bound that"
        % FIRST_EXIT_SYMBOLS,
        "it computes from the west traffic.",
    ]


# Corners run: rates, phases in cycles, the carrier disabled with its burst queued and the silences
LONE_RATE_MSYM = 1.5
LATE_RATE_MSYM = 1.75
CORNER_SYMBOLS = 80
LONE_CARRIER = 7
LONE_BURST = 3600
LONE_UNTIL = 10000
LATE_BURST = 10600
LATE_UNTIL = 16200
QUEUED_BURST = 16900
QUEUED_CARRIER = 2
QUEUED_DELAY = 100
DISABLE_AFTER_END = 200
ENABLE_AFTER_DISABLE = 600
RECOVERY_BURST = 24800
CORNERS_END = 28000
# carrier, window sample after which it pauses, silence in cycles
SILENCES = ((4, 180, 160), (6, 220, 500), (5, 200, 4200))
QUEUED_MIN = 100


class QueuedDisableBlock(bde.Block):
    """The disable waits for the carrier's queued burst, so only a close window end is refused."""

    def check_disables(self, records):
        for write_cycle, c in self.disables:
            for request in records:
                if request["carrier"] == c and 0 <= write_cycle - request["end_cycle"] < QUEUED_MIN:
                    raise bde.ModelError("carrier %d is disabled at cycle %d, %d cycles after a "
                                         "window end" % (c, write_cycle,
                                                         write_cycle - request["end_cycle"]))


def segmented_releases(rng, segments, start, jitter=3.0):
    """Release times at the period of each (until cycle, period) segment in turn."""
    times = []
    t = start
    for until, period in segments:
        while t < until:
            times.append(t + rng.uniform(0.0, jitter))
            t += period
    return times


def detection_marks(values):
    """Marked first samples of a carrier enabled before its first sample, thresholds at reset."""
    i, q = values
    detector = bde.Detector()
    marks = []
    for k in range(len(i)):
        for event in detector.step(k, int(i[k]), int(q[k]), bde.DET_ON_RESET, bde.DET_OFF_RESET):
            if event[0] == "start":
                marks.append(event[1])
    return marks


def corners():
    case = Case("corners", 108)
    case.block_type = QueuedDisableBlock
    rng = case.rng
    case.ctrl(0, 0xFF)
    lone = channel.sample_period(LONE_RATE_MSYM)
    late = channel.sample_period(LATE_RATE_MSYM)
    nominal = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    releases = []
    for c in range(bde.CARRIERS):
        segments = [(LATE_UNTIL, late), (CORNERS_END, nominal)]
        if c == LONE_CARRIER:
            segments.insert(0, (LONE_UNTIL, lone))
        releases.append(segmented_releases(rng, segments, STREAM_START + rng.uniform(0.0, lone)))

    # the lone burst, eight late ones and eight with one carrier disabled
    uw = channel.uw_symbols(UW_WORD)
    starts = [[] for _ in range(bde.CARRIERS)]
    starts[LONE_CARRIER].append(LONE_BURST)
    for c in range(bde.CARRIERS):
        starts[c].append(LATE_BURST)
        starts[c].append(QUEUED_BURST + (QUEUED_DELAY if c == QUEUED_CARRIER else 0))
    for c in range(bde.CARRIERS):
        track = channel.Track(rng, len(releases[c]), channel.noise_sigma_for(rng))
        for first in range(LEAD_IN, len(releases[c]), SLOT_SAMPLES):
            track.slots[first] = True
        for cycle in starts[c]:
            start = next(k for k, t in enumerate(releases[c]) if t >= cycle)
            channel.random_burst(rng, track, start, CORNER_SYMBOLS - 32, uw)
        case.tracks.append(track)

    # Silences go into the windows of the queued group, after the unique word. Sample values
    # do not depend on arrival times, so the marks are found before the silences are placed.
    paused = []
    for c, window_sample, cycles in SILENCES:
        marks = detection_marks(case.tracks[c].quantised())
        first = next(k for k, t in enumerate(releases[c]) if t >= QUEUED_BURST)
        marked = next(m for m in marks if abs(m + bde.D_BACKOFF - first) < 64)
        pause = marked + window_sample + 1
        delayed = [t + cycles for t in releases[c][pause:]]
        releases[c] = releases[c][:pause] + [t for t in delayed if t < CORNERS_END]
        paused.append((c, pause))

    # a last round on every carrier, after the disabled one's drain and warm-up
    for c in range(bde.CARRIERS):
        start = next(k for k, t in enumerate(releases[c]) if t >= RECOVERY_BURST)
        channel.random_burst(rng, case.tracks[c], start, CORNER_SYMBOLS - 32, uw)

    placed = channel.schedule(releases)
    case.placements = [[] for _ in range(bde.CARRIERS)]
    for cycle in sorted(placed):
        c, k = placed[cycle]
        case.placements[c].append((cycle, k))
    for c, pause in paused:
        cycles = dict((k, t) for t, k in case.placements[c])
        if cycles[pause] - cycles[pause - 1] <= bde.DELTA_MAX:
            raise bde.ModelError("silence of carrier %d is only %d cycles"
                                 % (c, cycles[pause] - cycles[pause - 1]))

    # the disable falls while the queued carrier's request, the youngest of eight, still waits
    probe = bde.Block(estimator.estimate, UW_WORD).run(case.assemble(), case.ctrl_writes())
    ends = [r["end_cycle"] for r in probe["records"]
            if r["carrier"] == QUEUED_CARRIER and r["end_cycle"] > QUEUED_BURST]
    disable = ends[0] + DISABLE_AFTER_END
    case.ctrl(disable, 0xFF & ~(1 << QUEUED_CARRIER))
    case.ctrl(disable + ENABLE_AFTER_DISABLE, 0xFF)

    lap = lap_segment(case)
    # LATE_COUNT between the laps, so that a late record of the first is told from one of the second
    case.late_count_times.append(lap["marked"] + bde.LATE_AGE + TICK_MARGIN)

    # The backlog keeps the cycles that its probe was taken at, so it comes before the hazard
    # segments, which place themselves from the last sample and the period of now.
    backlog_segment(case, settled_cycle(case), BACKLOG_OVERFLOW, UW_WORD, BACKLOG_SEEDS[1])

    loss = lap_segment(case, LOSS_GAP, LOSS_CARRIER, LOSS_SEED)
    crowded = refresh_segment(case, CROWDED_CARRIER, CROWDED_RUN, CROWDED_GAP, CROWDED_SEED)
    pending = refresh_segment(case, PENDING_CARRIER, PENDING_RUN, PENDING_GAP, PENDING_SEED)
    walk = walker_segment(case)
    marks = marks_segment(case)
    overwrite = overwrite_segment(case)
    live = live_segment(case)
    cluster = cluster_segment(case)
    take = take_segment(case)
    wrap = wrap_segment(case)
    turn = turn_segment(case)
    span = span_segment(case)
    pairs = pairs_segment(case)
    hold = hold_segment(case)
    clusters = clusters_segment(case)
    case.notes = [
        "All eight carriers enabled, 80-symbol bursts. Carrier %d runs alone at %.2f Msym/s and"
        % (LONE_CARRIER, LONE_RATE_MSYM),
        "bursts once, so its window outlasts the deadline by over 1,000 cycles. All carriers then",
        "run at %.2f Msym/s and burst together: every window ends over %d cycles past its"
        % (LATE_RATE_MSYM, LATE_MARGIN),
        "deadline, and the eight records queue behind each other and leave at ages beyond 4,096,",
        "where a 12-bit time stamp would wrap. Every late record is flagged in records.hex, and",
        "meta word 5 and LATE_COUNT give their number. LATE_COUNT is also read after the lone",
        "record and after the eight, at times when no late record can leave during the read.",
        "At %.1f Msym/s all carriers burst together again, carrier %d some samples later, so its"
        % (channel.NOMINAL_RATE_MSYM, QUEUED_CARRIER),
        "request is the youngest of eight. Carrier %d is disabled %d cycles after its window's end,"
        % (QUEUED_CARRIER, DISABLE_AFTER_END),
        "with the request still queued, and its record must still leave with the model's fields",
        "and lead. The enable written %d cycles later takes effect after the drain, and carrier %d"
        % (ENABLE_AFTER_DISABLE, QUEUED_CARRIER),
        "bursts with the others in a last round. In the same group carriers 4, 6 and 5 pause for",
        "160, 500 and 4,200 cycles inside their windows after the unique word (extension entries",
        "and an anchor among the window's samples). The 4,200-cycle pause makes carrier 5's",
        "record late. Lateness is predicted only where the window's end lies at least %d cycles"
        % LATE_MARGIN,
        "past the deadline or the exit budget of {:,} cycles fits before it.".format(EXIT_BUDGET),
        "Then carrier %d alone laps its ring's walker. Two runs of %d samples, {:,} cycles apart,"
        .format(lap["second"] - lap["first"]) % (lap["carrier"], LAP_CLUSTER),
        "come one per cycle, but for a gap of %d cycles before the refresh anchor in the first run."
        % LAP_ANCHOR_GAP,
        "Port A is then busy with writes while port B replays the first run. A silence of {:,} cycles"
        .format(LAP_GAP),
        "from cycle {:,} ends inside the same refresh period, so only the silence scan's flag, set"
        .format(lap["stale"] - LAP_GAP),
        "in the cycle before the next sample is encoded, makes that sample (cycle {:,}) an anchor."
        .format(lap["stale"]),
        "The burst after it is marked at cycle {:,}, before the next refresh anchor, and its record"
        .format(lap["marked"]),
        "must not be late. The layout rests on the RTL's time base (now %d at cycle 0, the silence"
        % NOW_AT_CYCLE0,
        "scan at carrier %d when now is 0), as measured on the RTL." % SCAN_AT_NOW0,
    ] + backlog_notes("Once every record has left, carrier 0") + [
        "Here the cluster comes %d cycles later than the take in the cycle of the fifth peak"
        % (BACKLOG_OVERFLOW[1] - CORNERS_MEET_SHIFT),
        "needs, so that peak finds both result slots full. Stage 1 starts the flush frame",
        "behind the fifth burst in the cycle of that burst's tag push, which the count of held",
        "bursts does not include yet. Records must still leave oldest marked sample first.",
        "Three directed segments follow, each on a carrier of its own after at least {:,} quiet"
        .format(LAP_QUIET),
        "cycles. They keep the west rules, and the model expects what the interface chapter states,",
        "so a design that departs from it fails here. Carrier %d laps its walker in the same way,"
        % loss["carrier"],
        "but its silence of {:,} cycles (from cycle {:,}) makes no anchor, so the walker is still lost"
        .format(LOSS_GAP, loss["stale"] - LOSS_GAP),
        "at the mark (cycle {:,}). Its record has a lead of over 1,000 cycles and must not be late."
        .format(loss["marked"]),
        "Carrier %d sends %d samples in consecutive cycles, from cycle {:,}, whose last one is the"
        .format(crowded["start"]) % (crowded["carrier"], CROWDED_RUN),
        "first due a refresh anchor, and carrier %d a sample with an extension entry in cycle {:,}"
        .format(pending["start"]) % pending["carrier"],
        "and in the next cycle the first sample due a refresh anchor. Every one of these samples must",
        "leave east 3,840 cycles after it arrived. The due samples are placed with the time base above",
        "and the measured encoding of a sample stamped %d cycles before a period boundary as the first"
        % STAMP_AHEAD_OF_TICK,
        "one after it.",
    ] + walker_notes(walk) + marks_notes(marks) + overwrite_notes(overwrite) + queue_notes(
        live, cluster, take) + wrap_notes(wrap) + turn_notes(turn) + span_notes(span) + pairs_notes(
        pairs) + hold_notes(hold) + clusters_notes(clusters)
    return case


# Walker lap segment of the corners run
LAP_SEED = 115
LAP_CLUSTER = 466
LAP_DELAY = 3
LAP_ANCHOR_SAMPLE = 400
LAP_ANCHOR_GAP = 6
LAP_LEAD = 100
LAP_ANCHOR_SILENCE = 3900
LAP_QUIET = 4300
LAP_GAP = 4095
LAP_BURST_LEAD = 40
LAP_TAIL = 200
LAP_MARK_MARGIN = 32
# RTL time base, measured: now in vector cycle 0, which is the time stamp of a sample on the west
# pins in that cycle, and the carrier that ring_wr's silence scan visits while now is 0. The scan
# runs on clk_front, which stays open from the CTRL write at cycle 0 on while some carrier is
# enabled.
NOW_AT_CYCLE0 = 15
SCAN_AT_NOW0 = 6
# Also measured: ring_wr encodes a sample three cycles after the cycle it is on the pins and counts
# a period boundary at the end of the cycle in which now reaches it, so the first sample encoded
# after the boundary is the one stamped two cycles before it.
STAMP_AHEAD_OF_TICK = 2


def lap_segment(case, gap=LAP_GAP, carrier=None, seed=LAP_SEED):
    """One carrier laps its walker, then ends a silence of 4,095 cycles in the cycle after the
    silence scan has flagged it, so that only that flag makes the next sample an anchor. With a
    shorter gap and a carrier of our choice, no anchor follows the silence at all."""
    rng = np.random.default_rng(seed)
    last = max(p[-1][0] for p in case.placements if p)

    def now(cycle):
        return cycle + NOW_AT_CYCLE0

    # lone anchor, lead sample, first cluster with its refresh anchor after a period boundary
    earliest = last + LAP_QUIET + LAP_ANCHOR_SILENCE + LAP_ANCHOR_SAMPLE
    boundary = earliest + (-now(earliest)) % bde.ANCHOR_PERIOD
    first = boundary - LAP_ANCHOR_SAMPLE
    lone = first - LAP_ANCHOR_SILENCE
    before = list(range(first, boundary - LAP_ANCHOR_GAP + 1))
    cluster = before + list(range(boundary, boundary + LAP_CLUSTER - len(before)))
    cycles = [lone, first - LAP_LEAD] + cluster

    # second cluster, written while port B replays the first
    second = first + bde.PASS_DELAY + LAP_DELAY
    cycles += list(range(second, second + LAP_CLUSTER))
    stale = cycles[-1] + gap
    c = carrier
    if c is None:
        c = (now(cycles[-1]) + bde.ANCHOR_PERIOD + SCAN_AT_NOW0) % 8
    if not cycles[-1] < boundary + bde.ANCHOR_PERIOD < stale:
        raise bde.ModelError("lap segment: the refresh period does not end in the silence")

    # silence, then noise at the nominal rate with a burst
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    after = LAP_BURST_LEAD + 4 * CORNER_SYMBOLS + LAP_TAIL
    cycles += [stale + int(round(k * period)) for k in range(after)]
    kept = [t for t, k in case.placements[c]]
    for t in cycles:
        if not within_rule(kept, t):
            raise bde.ModelError("lap segment: carrier %d breaks the port rule at cycle %d" % (c, t))
        kept.append(t)
    track = case.tracks[c]
    index = len(track.values)
    extra = channel.Track(rng, len(cycles), track.noise_sigma)
    track.values = np.concatenate([track.values, extra.values])
    track.slots = np.concatenate([track.slots, extra.slots])
    case.placements[c] = case.placements[c] + [(t, index + k) for k, t in enumerate(cycles)]
    burst = index + cycles.index(stale) + LAP_BURST_LEAD
    channel.random_burst(rng, track, burst, CORNER_SYMBOLS - 32, channel.uw_symbols(UW_WORD))

    # the mark lies after that anchor and before the next period boundary but one
    probe = case.block_type(estimator.estimate, UW_WORD).run(case.assemble(), case.ctrl_writes())
    found = [r for r in probe["records"] if r["carrier"] == c and r["end_cycle"] > lone]
    if len(found) != 1:
        raise bde.ModelError("lap segment: carrier %d has %d windows, not one" % (c, len(found)))
    marked = found[0]["marked_cycle"]
    limit = boundary + 2 * bde.ANCHOR_PERIOD - LAP_MARK_MARGIN
    if not stale < marked < limit:
        raise bde.ModelError("lap segment: mark at %d, outside %d to %d" % (marked, stale, limit))
    return dict(carrier=c, lone=lone, first=first, second=second, stale=stale, marked=marked,
                boundary=boundary)


# Refresh-anchor segments of the corners run, each on a carrier of its own after a quiet spell
# long enough for a sample launched a whole lap of the replay's 12-bit timer late to leave east
LOSS_CARRIER = 5
LOSS_GAP = 4090
LOSS_SEED = 116
REFRESH_QUIET = 8500
REFRESH_KEEP = 3000
REFRESH_SETTLE = 100
CROWDED_CARRIER = 6
CROWDED_RUN = 8
CROWDED_GAP = 100
CROWDED_SEED = 117
PENDING_CARRIER = 3
PENDING_RUN = 2
PENDING_GAP = 500
PENDING_SEED = 118


def refresh_segment(case, carrier, run, gap, seed):
    """A lone anchor, then samples at most REFRESH_KEEP cycles apart, and a run of samples in
    consecutive cycles whose last one is the first sample after the second period boundary, the
    first due a refresh anchor. The run's first sample comes gap cycles after the sample before
    it."""
    rng = np.random.default_rng(seed)
    last = max(p[-1][0] for p in case.placements if p)

    def now(cycle):
        return cycle + NOW_AT_CYCLE0

    lone = last + REFRESH_QUIET
    settled = lone + REFRESH_SETTLE
    refresh = settled + (-now(settled) - STAMP_AHEAD_OF_TICK) % bde.ANCHOR_PERIOD + bde.ANCHOR_PERIOD
    start = refresh - (run - 1)
    before = start - gap
    cycles = [lone]
    t = lone + REFRESH_KEEP
    while t < before - bde.DELTA_MAX:
        cycles.append(t)
        t += REFRESH_KEEP
    cycles += [before] + list(range(start, refresh + 1))
    if any(b - a >= bde.ANCHOR_PERIOD for a, b in zip(cycles, cycles[1:])):
        raise bde.ModelError("refresh segment: carrier %d has a long silence" % carrier)

    kept = [t for t, k in case.placements[carrier]]
    if kept and lone - kept[-1] < bde.ANCHOR_PERIOD:
        raise bde.ModelError("refresh segment: carrier %d does not start with an anchor" % carrier)
    for t in cycles:
        if not within_rule(kept, t):
            raise bde.ModelError("refresh segment: carrier %d breaks the port rule at cycle %d"
                                 % (carrier, t))
        kept.append(t)
    track = case.tracks[carrier]
    index = len(track.values)
    extra = channel.Track(rng, len(cycles), track.noise_sigma)
    track.values = np.concatenate([track.values, extra.values])
    track.slots = np.concatenate([track.slots, extra.slots])
    case.placements[carrier] = case.placements[carrier] + [(t, index + k) for k, t in enumerate(cycles)]
    return dict(carrier=carrier, lone=lone, before=before, start=start, refresh=refresh)


# Walker segment of the corners run
WALKER_SEED = 109
WALKER_SAMPLES = 620
WALKER_BURST = 240
WALKER_SYMBOLS = 80
# carrier, samples after the marked one that the silence precedes, silence in cycles
WALKER_SILENCES = ((0, 1, 125), (1, 6, 250), (2, 12, 420), (3, 20, 180), (4, 28, 320),
                   (5, 31, 140), (6, 32, 200), (7, 5, 125), (7, 25, 260))
WALKER_SPACING = 9
# the run with a delta extension on its marked sample
WALKER_EXT_CARRIER = 1
WALKER_EXT_SILENCE = 600
# the run after a long silence, which starts with an anchor
WALKER_ANCHOR_CARRIER = 7
# the second run of a pair 3,843 cycles apart, written while port B replays the first
WALKER_REPLAY_CARRIER = 4
WALKER_REPLAY_FIRST = 200
WALKER_REPLAY_SPARSE = 100
WALKER_RUN_LEAD = 60
WALKER_RUN_AFTER = 40
WALKER_RUN_TAIL = 40
# carrier, cycles from the period boundary to its refresh anchor, samples after the marked one
# that follow a gap of WALKER_REFRESH_SILENCE cycles
WALKER_REFRESH = ((3, 4, (3,)), (6, 5, (3, 20)))
WALKER_REFRESH_AFTER = 10
WALKER_REFRESH_LEAD = 470
WALKER_REFRESH_SILENCE = 144
WALKER_TAIL = 160
TICK_DISTANCE_MIN = 3


def anchor_samples(cycles):
    """Anchors among one carrier's samples, from a first sample that is an anchor, for a carrier
    that keeps every sample, with the time base measured on the RTL. Raises where a cycle's shift
    would change the answer."""
    anchors = []
    last_ticks = 0
    for k, t in enumerate(cycles):
        stamp = t + NOW_AT_CYCLE0 + STAMP_AHEAD_OF_TICK
        ticks = stamp // bde.ANCHOR_PERIOD
        gap = t - cycles[k - 1] if k else None
        if k and bde.ANCHOR_GAP - 100 < gap < bde.ANCHOR_GAP + 100:
            raise bde.ModelError("silence of %d cycles before cycle %d is near 4,096" % (gap, t))
        due = k and ticks - last_ticks >= 2 and gap >= 5
        phase = stamp % bde.ANCHOR_PERIOD
        after = ticks - last_ticks == 2 and phase < TICK_DISTANCE_MIN
        before = ticks - last_ticks == 1 and phase > bde.ANCHOR_PERIOD - TICK_DISTANCE_MIN
        if k and gap >= 5 and (after or before):
            raise bde.ModelError("sample at cycle %d is within a cycle or two of a period boundary" % t)
        if k == 0 or gap >= bde.ANCHOR_GAP or due:
            anchors.append(k)
            last_ticks = ticks
    return anchors


def detector_history(case):
    """Accepted samples of each carrier since its filter last opened, as its detector saw them."""
    west = case.assemble()
    block = case.block_type(estimator.estimate, UW_WORD)
    changes = block.open_timeline(west, case.ctrl_writes())
    probe = block.run(west, case.ctrl_writes())
    history = []
    for c in range(bde.CARRIERS):
        opened = max(t for t, carrier, state in changes if carrier == c and state)
        history.append([s for s, t in zip(probe["samples"][c], probe["arrivals"][c]) if t >= opened])
    return history


def marked_near(track, start, history):
    """Marked sample of the burst near the track's sample start, for a detector that has seen
    the history first."""
    i, q = track.quantised()
    before = len(history)
    i = np.concatenate([np.array([s[0] for s in history], dtype=int), i])
    q = np.concatenate([np.array([s[1] for s in history], dtype=int), q])
    marks = [m - before for m in detection_marks((i, q))]
    return next(m for m in marks if abs(m + bde.D_BACKOFF - start) < 64)


def extend_track(case, rng, carrier, count, burst=None):
    """Adds count noise samples to a carrier, with a burst from the given new sample, and returns
    the index of the first new sample."""
    track = case.tracks[carrier]
    first = len(track.values)
    extra = channel.Track(rng, count, track.noise_sigma)
    track.values = np.concatenate([track.values, extra.values])
    track.slots = np.concatenate([track.slots, extra.slots])
    if burst is not None:
        channel.random_burst(rng, track, first + burst, WALKER_SYMBOLS - 32,
                             channel.uw_symbols(UW_WORD))
    return first


def append_samples(case, carrier, first, cycles):
    kept = [t for t, k in case.placements[carrier]]
    for t in cycles:
        if not within_rule(kept, t):
            raise bde.ModelError("walker: carrier %d breaks the port rule at cycle %d" % (carrier, t))
        kept.append(t)
    case.placements[carrier] = case.placements[carrier] + [(t, first + j)
                                                           for j, t in enumerate(cycles)]


def earliest_start(case, carrier, offsets, not_before):
    """First cycle from which the carrier can send at these offsets, within the port rule and
    clear of every other carrier's samples."""
    taken = set(t for p in case.placements for t, k in p)
    kept = [t for t, k in case.placements[carrier]]
    start = not_before
    while start < not_before + 4 * bde.PASS_DELAY:
        cycles = [start + d for d in offsets]
        trial = list(kept)
        for t in cycles:
            if t in taken or not within_rule(trial, t):
                break
            trial.append(t)
        else:
            return start
        start += 1
    raise bde.ModelError("walker: no room for carrier %d from cycle %d" % (carrier, not_before))


def run_offsets(marked, count):
    """Cycles of a run, in consecutive cycles until well after the detection and then every
    WALKER_SPACING cycles. The window's end comes at an even pace, as the latency budget assumes."""
    dense = marked + bde.D_BACKOFF + WALKER_RUN_AFTER
    return [min(j, dense) + WALKER_SPACING * max(0, j - dense) for j in range(count)]


def walker_segment(run):
    """Walker traffic after the run's own, from a period boundary of now after a quiet spell, so
    that it keeps the phase against the time base that it was laid out with. It is built on a
    case of its own and joined to the run's tracks at the end."""
    history = detector_history(run)
    last = max(p[-1][0] for p in run.placements if p)
    start = max(settled_cycle(run), last + REFRESH_QUIET)
    start += (-start) % bde.ANCHOR_PERIOD
    segment = Case("walker", WALKER_SEED)
    rng = segment.rng
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    uw = channel.uw_symbols(UW_WORD)

    # every carrier bursts once, with silences between its marked sample and its detection
    releases = []
    for c in range(bde.CARRIERS):
        track = channel.Track(rng, WALKER_SAMPLES, channel.noise_sigma_for(rng))
        channel.random_burst(rng, track, WALKER_BURST + int(rng.integers(0, 4)),
                             WALKER_SYMBOLS - 32, uw)
        segment.tracks.append(track)
        begin = start + STREAM_START + rng.uniform(0.0, period)
        releases.append(channel.nominal_releases(rng, WALKER_SAMPLES, period, begin))
    silences = []
    for c, after, cycles in WALKER_SILENCES:
        marked = marked_near(segment.tracks[c], WALKER_BURST, history[c])
        k = marked + after
        releases[c] = releases[c][:k] + [t + cycles for t in releases[c][k:]]
        silences.append((c, marked, k))
    placed = channel.schedule(releases)
    segment.placements = [[] for _ in range(bde.CARRIERS)]
    for cycle in sorted(placed):
        c, k = placed[cycle]
        segment.placements[c].append((cycle, k))
    for c, marked, k in silences:
        cycles = [t for t, j in segment.placements[c]]
        if not bde.DELTA_MAX < cycles[k] - cycles[k - 1] < bde.ANCHOR_GAP - 100:
            raise bde.ModelError("walker: carrier %d silence of %d cycles" % (c, cycles[k] - cycles[k - 1]))
        if any(marked <= a <= marked + bde.D_BACKOFF for a in anchor_samples(cycles)):
            raise bde.ModelError("walker: carrier %d has an anchor after its marked sample" % c)
    last = max(p[-1][0] for p in segment.placements)

    # A run in consecutive cycles that starts after a silence keeps its first sample's extension
    # word waiting for port A, and the walker waits with it. Here that sample is the marked one.
    c = WALKER_EXT_CARRIER
    count = WALKER_RUN_LEAD + bde.WINDOW + WALKER_RUN_TAIL
    first = extend_track(segment, rng, c, count, WALKER_RUN_LEAD)
    marked = marked_near(segment.tracks[c], first + WALKER_RUN_LEAD, history[c]) - first
    if marked < 1:
        raise bde.ModelError("walker: carrier %d detects its burst too early" % c)
    offsets = [WALKER_SPACING * j for j in range(marked)]
    offsets += [offsets[-1] + WALKER_EXT_SILENCE + d for d in run_offsets(0, count - marked)]
    begin = earliest_start(segment, c, offsets, last + 20)
    append_samples(segment, c, first, [begin + d for d in offsets])
    cycles = [t for t, k in segment.placements[c]]
    if first + marked in anchor_samples(cycles):
        raise bde.ModelError("walker: the marked sample of carrier %d is an anchor" % c)
    ext_run = dict(carrier=c, start=begin + offsets[marked], end=cycles[-1])

    # Port A holds the second run's writes while port B replays the first, and no extension word
    # waits, so only the replay keeps the walker back
    c = WALKER_REPLAY_CARRIER
    second = bde.PASS_DELAY + LAP_DELAY
    offsets = list(range(WALKER_REPLAY_FIRST))
    offsets += list(range(offsets[-1] + WALKER_REPLAY_SPARSE, second - 20, WALKER_REPLAY_SPARSE))
    offsets += [second - 20]
    first = extend_track(segment, rng, c, len(offsets) + count, len(offsets) + WALKER_RUN_LEAD)
    marked = (marked_near(segment.tracks[c], first + len(offsets) + WALKER_RUN_LEAD, history[c])
              - first - len(offsets))
    offsets += [second + d for d in run_offsets(marked, count)]
    begin = earliest_start(segment, c, offsets, ext_run["end"] + 100)
    append_samples(segment, c, first, [begin + d for d in offsets])
    replay_run = dict(carrier=c, first=begin, second=begin + second)

    # a run after a silence of over 4,096 cycles, which begins with an anchor
    c = WALKER_ANCHOR_CARRIER
    first = extend_track(segment, rng, c, count, WALKER_RUN_LEAD)
    marked = marked_near(segment.tracks[c], first + WALKER_RUN_LEAD, history[c]) - first
    offsets = run_offsets(marked, count)
    begin = earliest_start(segment, c, offsets,
                           max(segment.placements[WALKER_REPLAY_CARRIER][-1][0] + 100,
                               segment.placements[c][-1][0] + LAP_QUIET))
    append_samples(segment, c, first, [begin + d for d in offsets])
    anchor_run = dict(carrier=c, start=begin)

    # Refresh anchors between a marked sample and its detection, with delta extensions around
    # them. Each carrier starts with an anchor after a long silence and is due a refresh from the
    # second period boundary after it.
    begin = segment.placements[WALKER_ANCHOR_CARRIER][-1][0] + 100
    plans = []
    for c, offset, silenced in WALKER_REFRESH:
        count = WALKER_REFRESH_LEAD + bde.WINDOW + WALKER_TAIL
        first = extend_track(segment, rng, c, count, WALKER_REFRESH_LEAD)
        marked = marked_near(segment.tracks[c], first + WALKER_REFRESH_LEAD, history[c]) - first
        anchor = marked + WALKER_REFRESH_AFTER
        gaps = [WALKER_REFRESH_SILENCE if j - marked in silenced else WALKER_SPACING
                for j in range(count)]
        lead = sum(gaps[1:anchor + 1])
        earliest = max(begin, segment.placements[c][-1][0] + LAP_QUIET) + lead - offset
        plans.append((c, offset, first, marked, anchor, gaps, earliest))
    earliest = max(p[-1] for p in plans)
    boundary = earliest + (-(earliest + NOW_AT_CYCLE0 + STAMP_AHEAD_OF_TICK)) % bde.ANCHOR_PERIOD
    refresh = []
    for c, offset, first, marked, anchor, gaps, _ in plans:
        cycles = [boundary + offset]
        for j in range(anchor, 0, -1):
            cycles.insert(0, cycles[0] - gaps[j])
        for j in range(anchor + 1, len(gaps)):
            cycles.append(cycles[-1] + gaps[j])
        append_samples(segment, c, first, cycles)
        own = [t for t, k in segment.placements[c]]
        found = [a - first for a in anchor_samples(own) if a >= first]
        if found[:2] != [0, anchor]:
            raise bde.ModelError("walker: carrier %d anchors at %s, planned 0 and %d"
                                 % (c, found, anchor))
        refresh.append(dict(carrier=c, marked=marked, anchor=anchor, cycle=boundary + offset))

    # join the segment to the run
    for c in range(bde.CARRIERS):
        track = run.tracks[c]
        first = len(track.values)
        track.values = np.concatenate([track.values, segment.tracks[c].values])
        track.slots = np.concatenate([track.slots, segment.tracks[c].slots])
        run.placements[c] = run.placements[c] + [(t, first + k) for t, k in segment.placements[c]]

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    counts = [sum(1 for r in probe["records"] if r["carrier"] == c and r["end_cycle"] > start)
              for c in range(bde.CARRIERS)]
    expected = [1 + sum(c == part["carrier"] for part in [ext_run, replay_run, anchor_run] + refresh)
                for c in range(bde.CARRIERS)]
    if counts != expected:
        raise bde.ModelError("walker: windows per carrier %s, planned %s" % (counts, expected))
    gaps = [cycles[k] - cycles[k - 1] for c, marked, k in silences
            for cycles in [[t for t, j in segment.placements[c]]]]
    return dict(start=start, gaps=gaps, ext_run=ext_run, replay_run=replay_run,
                anchor_run=anchor_run, refresh=refresh, records=sum(counts))


# Marks segment of the corners run: a mark taken in its decode cycle, two marks held at once and
# an unknown time
MARKS_SEED = 110
MARKS_LEAD = 40
MARKS_TAIL = 40
# The run ends on the sample before the detecting one, which follows MARKS_NOW_GAP cycles later,
# so that the walker decodes the marked sample in the cycle that the mark arrives (measured on
# the RTL, as the time base above)
MARKS_NOW_CARRIER = 2
MARKS_NOW_SILENCE = 600
MARKS_NOW_RUN = 32
MARKS_NOW_GAP = 4
# two bursts on one carrier, the second starting MARKS_HELD_GAP samples after the first window
MARKS_HELD_CARRIER = 5
MARKS_HELD_SYMBOLS = 12
MARKS_HELD_SILENCE = 600
MARKS_HELD_GAP = 8
MARKS_HELD_AFTER = 8
MARKS_HELD_SPACING = 20
# two anchors after the marked sample, detected when now is MARKS_WRAP_AFTER
MARKS_UNKNOWN_CARRIER = 3
MARKS_UNKNOWN_SILENCE = 4300
MARKS_WRAP_AFTER = 400


def place_exact(segment, carrier, offsets, latest):
    """Latest start from latest down at which the carrier's offsets meet no other sample."""
    taken = set(t for p in segment.placements for t, k in p)
    for start in range(latest, latest - WALKER_SPACING, -1):
        if not any(start + d in taken for d in offsets):
            return start
    raise bde.ModelError("marks: no room for carrier %d before cycle %d" % (carrier, latest))


def marks_segment(run):
    """Marks that the walker takes in their decode cycle, holds two at a time, or times as
    unknown, after the run's own traffic from a period boundary of now after a quiet spell. Built
    on a case of its own and joined to the run's tracks at the end."""
    history = detector_history(run)
    last = max(p[-1][0] for p in run.placements if p)
    start = max(settled_cycle(run), last + REFRESH_QUIET)
    start += (-start) % bde.ANCHOR_PERIOD
    segment = Case("marks", MARKS_SEED)
    rng = segment.rng
    for c in range(bde.CARRIERS):
        segment.tracks.append(channel.Track(rng, 0, run.tracks[c].noise_sigma))
    segment.placements = [[] for _ in range(bde.CARRIERS)]
    spacing = WALKER_SPACING
    uw = channel.uw_symbols(UW_WORD)

    # The marked sample follows a silence and starts a run in consecutive cycles, so the walker
    # waits at it until the run ends and its extension word is written.
    c = MARKS_NOW_CARRIER
    count = MARKS_LEAD + bde.WINDOW + MARKS_TAIL
    first = extend_track(segment, rng, c, count, MARKS_LEAD)
    marked = marked_near(segment.tracks[c], first + MARKS_LEAD, history[c]) - first
    offsets = [spacing * j for j in range(marked)]
    offsets += [offsets[-1] + MARKS_NOW_SILENCE + j for j in range(MARKS_NOW_RUN)]
    offsets += [offsets[-1] + MARKS_NOW_GAP + spacing * j for j in range(count - len(offsets))]
    begin = earliest_start(segment, c, offsets, start + STREAM_START)
    append_samples(segment, c, first, [begin + d for d in offsets])
    taken_now = dict(carrier=c, marked=begin + offsets[marked])

    # The first marked sample starts such a run, which goes on past the second detection, so
    # both marks arrive while the walker waits. The second window must end after the first
    # record's deadline (the queue rule) and so lasts past its own.
    c = MARKS_HELD_CARRIER
    count = MARKS_LEAD + 2 * bde.WINDOW + 2 * MARKS_HELD_GAP
    first = extend_track(segment, rng, c, count)
    track = segment.tracks[c]
    channel.random_burst(rng, track, first + MARKS_LEAD, MARKS_HELD_SYMBOLS, uw)
    marked = marked_near(track, first + MARKS_LEAD, history[c]) - first
    channel.random_burst(rng, track, first + marked + bde.WINDOW + MARKS_HELD_GAP,
                         WALKER_SYMBOLS - 32, uw)
    i, q = track.quantised()
    values = (np.concatenate([np.array([v[0] for v in history[c]], dtype=int), i[first:]]),
              np.concatenate([np.array([v[1] for v in history[c]], dtype=int), q[first:]]))
    marks = [m - len(history[c]) for m in detection_marks(values) if m >= len(history[c])]
    if len(marks) < 2 or marks[0] != marked or marks[1] > marked + bde.WINDOW:
        raise bde.ModelError("marks: carrier %d marks %s, the first at %d" % (c, marks, marked))
    second = marks[1]
    offsets = [spacing * j for j in range(marked)]
    length = second + bde.D_BACKOFF + MARKS_HELD_AFTER - marked + 1
    offsets += [offsets[-1] + MARKS_HELD_SILENCE + j for j in range(length)]
    offsets += [offsets[-1] + MARKS_HELD_SPACING * (j + 1)
                for j in range(second + bde.WINDOW - len(offsets))]
    begin = earliest_start(segment, c, offsets, segment.placements[MARKS_NOW_CARRIER][-1][0] + 100)
    window_end = begin + offsets[marked + bde.WINDOW - 1]

    append_samples(segment, c, first, [begin + d for d in offsets])
    cycles = [t for t, k in segment.placements[c]]
    if first + marked in anchor_samples(cycles):
        raise bde.ModelError("marks: the first marked sample of carrier %d is an anchor" % c)
    held = dict(carrier=c, marked=begin + offsets[marked], second=begin + offsets[second],
                ahead=second - marked, window_end=window_end)

    # Two anchors after silences follow the marked sample, so the backward read starts at the
    # first one and finds its anchor bit. The detection comes just after now wraps, where the
    # time that such a read computes (0) is young, so the record is late only through the
    # unknown time and the stale window start.
    c = MARKS_UNKNOWN_CARRIER
    count = MARKS_LEAD + bde.WINDOW + MARKS_TAIL
    first = extend_track(segment, rng, c, count, MARKS_LEAD)
    marked = marked_near(segment.tracks[c], first + MARKS_LEAD, history[c]) - first
    offsets = [spacing * j for j in range(marked + 1)]
    offsets += [offsets[-1] + MARKS_UNKNOWN_SILENCE, offsets[-1] + 2 * MARKS_UNKNOWN_SILENCE]
    offsets += [offsets[-1] + spacing * (j + 1) for j in range(count - len(offsets))]
    detect = offsets[marked + bde.D_BACKOFF]
    earliest = max(p[-1][0] for p in segment.placements if p) + 100 + detect
    target = earliest + (MARKS_WRAP_AFTER - earliest - NOW_AT_CYCLE0) % 65536
    begin = place_exact(segment, c, offsets, target - detect)
    append_samples(segment, c, first, [begin + d for d in offsets])
    cycles = [t for t, k in segment.placements[c]]
    found = [a - first for a in anchor_samples(cycles) if a >= first]
    if found[:3] != [0, marked + 1, marked + 2]:
        raise bde.ModelError("marks: carrier %d anchors at %s, planned 0, %d and %d"
                             % (c, found[:3], marked + 1, marked + 2))
    unknown = dict(carrier=c, marked=begin + offsets[marked], detect=begin + detect)

    # join the segment to the run
    for c in range(bde.CARRIERS):
        track = run.tracks[c]
        first = len(track.values)
        track.values = np.concatenate([track.values, segment.tracks[c].values])
        track.slots = np.concatenate([track.slots, segment.tracks[c].slots])
        run.placements[c] = run.placements[c] + [(t, first + k) for t, k in segment.placements[c]]

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    counts = [sum(1 for r in probe["records"] if r["carrier"] == c and r["end_cycle"] > start)
              for c in range(bde.CARRIERS)]
    expected = [0] * bde.CARRIERS
    for c in (MARKS_NOW_CARRIER, MARKS_UNKNOWN_CARRIER):
        expected[c] = 1
    expected[MARKS_HELD_CARRIER] = 2
    if counts != expected:
        raise bde.ModelError("marks: windows per carrier %s, planned %s" % (counts, expected))
    return dict(start=start, taken_now=taken_now, held=held, unknown=unknown, records=sum(counts))


# Overwrite segment of the corners run
OVERWRITE_SEED = 111
OVERWRITE_CARRIER = 1
OVERWRITE_LEAD = 520
OVERWRITE_SYMBOLS = 12
OVERWRITE_BEFORE = 447
OVERWRITE_GAP = 4
# The model's overrun prediction counts 3,856 cycles less the four words read ahead, so the
# second run starts 12 cycles later than the port rule alone allows
OVERWRITE_DELAY = 12
OVERWRITE_RUN = 456


def overwrite_segment(run):
    """A backward read that loses the word after the marked sample, after the run's own traffic
    from a period boundary of now after a quiet spell. Built on a case of its own and joined to
    the run's tracks at the end."""
    history = detector_history(run)
    last = max(p[-1][0] for p in run.placements if p)
    start = max(settled_cycle(run), last + REFRESH_QUIET)
    start += (-start) % bde.ANCHOR_PERIOD
    segment = Case("overwrite", OVERWRITE_SEED)
    rng = segment.rng
    for c in range(bde.CARRIERS):
        segment.tracks.append(channel.Track(rng, 0, run.tracks[c].noise_sigma))
    segment.placements = [[] for _ in range(bde.CARRIERS)]

    # noise and a short burst, trimmed in front so that the marked sample is the 448th
    c = OVERWRITE_CARRIER
    detect = OVERWRITE_BEFORE + bde.D_BACKOFF
    count = detect + 1 + OVERWRITE_RUN
    first = extend_track(segment, rng, c, OVERWRITE_LEAD + count)
    track = segment.tracks[c]
    channel.random_burst(rng, track, first + OVERWRITE_LEAD, OVERWRITE_SYMBOLS,
                         channel.uw_symbols(UW_WORD))
    cut = marked_near(track, first + OVERWRITE_LEAD, history[c]) - first - OVERWRITE_BEFORE
    track.values = track.values[first + cut:first + cut + count]
    track.slots = track.slots[first + cut:first + cut + count]
    i, q = track.quantised()
    values = (np.concatenate([np.array([v[0] for v in history[c]], dtype=int), i]),
              np.concatenate([np.array([v[1] for v in history[c]], dtype=int), q]))
    marks = [m - len(history[c]) for m in detection_marks(values) if m >= len(history[c])]
    if marks != [OVERWRITE_BEFORE]:
        raise bde.ModelError("overwrite: carrier %d marks %s, planned %d" % (c, marks, OVERWRITE_BEFORE))

    # The marked sample and the 31 after it end a run in consecutive cycles. The detecting
    # sample comes just before a second run that starts a pass-through later, so the second
    # run's writes hold port A while port B replays the first, and the backward read gets no
    # cycle until the word after the marked sample is overwritten.
    offsets = list(range(detect))
    second = bde.PASS_DELAY + OVERWRITE_DELAY
    offsets.append(second - OVERWRITE_GAP)
    offsets += [second + j for j in range(OVERWRITE_RUN)]
    begin = earliest_start(segment, c, offsets, start + STREAM_START)
    append_samples(segment, c, 0, [begin + d for d in offsets])
    cycles = [t for t, k in segment.placements[c]]
    if anchor_samples(cycles) != [0]:
        raise bde.ModelError("overwrite: carrier %d anchors at %s, planned 0" % (c, anchor_samples(cycles)))
    overwrite = dict(carrier=c, start=start, marked=begin + offsets[OVERWRITE_BEFORE],
                     detect=begin + offsets[detect], second=begin + second,
                     lost=begin + offsets[OVERWRITE_BEFORE + 1 + bde.RING_WORDS])

    # join the segment to the run
    for c in range(bde.CARRIERS):
        track = run.tracks[c]
        first = len(track.values)
        track.values = np.concatenate([track.values, segment.tracks[c].values])
        track.slots = np.concatenate([track.slots, segment.tracks[c].slots])
        run.placements[c] = run.placements[c] + [(t, first + k) for t, k in segment.placements[c]]

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = [r for r in probe["records"] if r["end_cycle"] > start]
    if len(found) != 1 or found[0]["carrier"] != OVERWRITE_CARRIER:
        raise bde.ModelError("overwrite: windows %s, planned one of carrier %d"
                             % ([r["carrier"] for r in found], OVERWRITE_CARRIER))
    if not port_held(found[0], probe["arrivals"][OVERWRITE_CARRIER]):
        raise bde.ModelError("overwrite: the window ends at %d, after the second run or its deadline"
                             % found[0]["end_cycle"])
    overwrite["end"] = found[0]["end_cycle"]
    return overwrite


def overwrite_notes(overwrite):
    return [
        "The overwrite segment starts at cycle {:,}. Carrier %d sends %d samples in consecutive"
        .format(overwrite["start"]) % (overwrite["carrier"], OVERWRITE_BEFORE + bde.D_BACKOFF),
        "cycles, the marked sample (cycle {:,}) the %dth of them, and the detecting sample at cycle"
        .format(overwrite["marked"]) % (OVERWRITE_BEFORE + 1),
        "{:,}. From cycle {:,} it sends %d samples in consecutive cycles while port B replays the"
        .format(overwrite["detect"], overwrite["second"]) % OVERWRITE_RUN,
        "first run, so the walker's backward read gets no port before the sample of cycle {:,}"
        .format(overwrite["lost"]),
        "overwrites the word after the marked sample. Each window of 3,840 cycles holds 480 samples",
        "of the carrier at most. The window ends at cycle {:,} with port A held by the carrier's writes"
        .format(overwrite["end"]),
        "until after the deadline, so the record must be late with a lead of 0.",
    ]


def marks_notes(marks):
    taken_now = marks["taken_now"]
    held = marks["held"]
    unknown = marks["unknown"]
    return [
        "The marks segment starts at cycle {:,}, after the walker segment's records have left."
        .format(marks["start"]),
        "Carrier %d sends noise every %d cycles, pauses for %d cycles, and from cycle {:,} sends the"
        .format(taken_now["marked"]) % (taken_now["carrier"], WALKER_SPACING, MARKS_NOW_SILENCE),
        "marked sample and the %d after it in consecutive cycles and the detecting sample %d cycles"
        % (MARKS_NOW_RUN - 1, MARKS_NOW_GAP),
        "later. The walker waits at the marked sample for its extension word and decodes it in the",
        "cycle that the mark arrives, so it takes the mark there.",
        "Carrier %d pauses in the same way and from cycle {:,} sends two bursts in consecutive cycles,"
        .format(held["marked"]) % held["carrier"],
        "the second detected %d samples after the first marked sample. The walker still waits at that"
        % (held["ahead"] + bde.D_BACKOFF),
        "sample when the second mark arrives, so it holds both marks. The second window goes on",
        "every %d cycles and ends after the first record's deadline, so its record is late."
        % MARKS_HELD_SPACING,
        "After the run the walker catches up on port A ahead of stage 1, so the first window's end",
        "meets an empty estimator under the bound for clustered arrival.",
        "Carrier %d's marked sample (cycle {:,}) is followed by two anchors, each after a silence of"
        .format(unknown["marked"]) % unknown["carrier"],
        "{:,} cycles, and the detection comes at cycle {:,}, just after now wraps. The backward read"
        .format(MARKS_UNKNOWN_SILENCE, unknown["detect"]),
        "reads the first anchor's extension word and reports the time as unknown, and the record",
        "must be late with a lead of 0. The other records must leave on time with the lead that the",
        "east stream gives.",
    ]


def walker_notes(walk):
    ext_run = walk["ext_run"]
    replay_run = walk["replay_run"]
    anchor_run = walk["anchor_run"]
    refresh = walk["refresh"]
    return [
        "The walker segment starts at cycle {:,}, a period boundary of now after at least {:,} quiet"
        .format(walk["start"], REFRESH_QUIET),
        "cycles, so every carrier's first sample is an anchor. Each carrier first sends noise at",
        "%.1f Msym/s, at a noise floor of its own and without slot flags, and one burst. Between"
        % channel.NOMINAL_RATE_MSYM,
        "the marked sample and the detection its stream pauses once (carrier 7 twice), for gaps of",
        "%d to %d cycles, so the sample after the pause has a delta extension. The lag walker has"
        % (min(walk["gaps"]), max(walk["gaps"])),
        "passed the marked sample when the mark arrives, and its backward read must fetch that",
        "extension word and subtract its delta. On carrier 6 the pause comes before the detecting",
        "sample itself, which the walker has not read when the mark arrives.",
        "Carrier %d then sends samples every %d cycles, pauses for %d cycles and from cycle {:,}"
        .format(ext_run["start"]) % (ext_run["carrier"], WALKER_SPACING, WALKER_EXT_SILENCE),
        "sends the marked sample and the %d after it in consecutive cycles, and the rest of the"
        % (bde.D_BACKOFF + WALKER_RUN_AFTER),
        "window every %d cycles. The marked sample's extension word waits for a port A cycle" % WALKER_SPACING,
        "without a write, and the walker waits with it, so the mark is ahead of the walk.",
        "Carrier %d sends %d samples in consecutive cycles from cycle {:,}, then a sample every %d"
        .format(replay_run["first"]) % (replay_run["carrier"], WALKER_REPLAY_FIRST, WALKER_REPLAY_SPARSE),
        "cycles. From cycle {:,} it sends noise, a burst's marked sample and the %d after it in"
        .format(replay_run["second"]) % (bde.D_BACKOFF + WALKER_RUN_AFTER),
        "consecutive cycles while port B replays the first run, so the walker gets neither port",
        "and the mark is ahead of it. Carrier %d is quiet for over 4,096 cycles and sends a burst in"
        % anchor_run["carrier"],
        "the same way from cycle {:,}, whose first sample is an anchor.".format(anchor_run["start"]),
        "Last, carriers %d and %d burst across the period boundary at which each is due a refresh"
        % (refresh[0]["carrier"], refresh[1]["carrier"]),
        "anchor (cycles {:,} and {:,}), %d samples after the marked one. Gaps of %d cycles put"
        .format(refresh[0]["cycle"], refresh[1]["cycle"]) % (WALKER_REFRESH_AFTER, WALKER_REFRESH_SILENCE),
        "delta extensions 3 samples after the marked one, and on carrier %d also 20 samples after"
        % refresh[1]["carrier"],
        "it. The backward read starts before the anchor and must fetch the extension word before",
        "the anchor's. These anchors rest on the same time base and encoding at a period boundary",
        "as the refresh segments above, and no sample with a gap of 5 cycles or more lies within",
        "3 cycles of the boundary. The segment's %d records must leave on time, with the lead that"
        % walk["records"],
        "the east stream gives.",
    ]


# Queue segments of the corners run: a window start after a silence, two windows in one
# cluster, and a mark completed before the previous window's request takes its time
LIVE_SEED = 120
LIVE_CARRIER = 4
LIVE_BURST = 340
LIVE_SYMBOLS = 75
LIVE_AMPLITUDE = (500.0, 900.0)
LIVE_SIGMA = 20.0
LIVE_SILENCE = 2000
LIVE_TAIL = 60

CLUSTER_SEED = 121
CLUSTER_CARRIER = 6
CLUSTER_LEAD = 200
CLUSTER_SPACING = (8, 9)
CLUSTER_SILENCE = 4000
CLUSTER_AMPLITUDE = 600.0
CLUSTER_SIGMA = 20.0
CLUSTER_BURST = 200
CLUSTER_AFTER = 2
CLUSTER_SPARSE = 3841

TAKE_SEED = 122
TAKE_CARRIER = 0
# cycle of each run's first sample after the segment's first sample, and its length
TAKE_RUNS = ((0, 23), (474, 58), (792, 11), (1086, 7), (1116, 79), (1338, 74), (1688, 70),
             (1938, 35))
TAKE_SIGMA = 15.0
# first and last sample of each burst, and its amplitude
TAKE_BURSTS = ((128, 327, 900.0), (353, 672, 2000.0), (700, 900, 900.0))
TAKE_TAIL = 60
TAKE_PAUSE = 200
TAKE_DISABLE_AFTER = 100
TAKE_STATUS_AFTER = 600
STATUS = 0x00C
STATUS_BUSY = 1 << 16

# Wrapped-age segment of the corners run: a window whose first word is overwritten while the
# age of its marked sample, taken modulo 65,536, looks young
WRAP_SEED = 123
WRAP_CARRIER = 1
WRAP_BURST = 200
WRAP_SYMBOLS = 40
WRAP_AMPLITUDE = (500.0, 900.0)
WRAP_SIGMA = 20.0
# age of the marked sample when the window's last sample arrives
WRAP_AGE = 65536 + 1000
# samples written after the window's first word when stage 1 first reads it
WRAP_WRITTEN = 731
# The last sample comes this many cycles after the run's last, between the first reads of
# stage 1 and stage 3, as probed on the RTL
WRAP_EXTRA_AFTER = 100

# Turn segment of the corners run: the eight carriers send runs of 480 samples in consecutive
# cycles in turn, and each run's second window ends early in the carrier's next run
TURN_SEED = 124
TURN_PERIODS = 4
# The model's overrun prediction counts 3,856 cycles less the four words read ahead, so a
# carrier's runs are 12 cycles further apart than the port rule alone allows
TURN_PERIOD = bde.PASS_DELAY + 12
TURN_SIGMA = 20.0
TURN_AMPLITUDE = 700.0
# first and last run sample of each burst
TURN_BURSTS = ((32, 231), (264, 479))
# The last round sends the noise of a run's first samples, so that the windows begun in the round
# before end with the values of a whole run, and holds port A past their deadlines
TURN_TAIL = 200

# Long-silence segment of the corners run: one carrier at the nominal rate whose windows span
# silences of about 65,536 cycles, so that the age of the marked sample taken modulo 65,536 looks
# young. A silence is a count of cycles without a sample of the carrier.
SPAN_SEED = 125
SPAN_CARRIER = 3
SPAN_SIGMA = 25.0
SPAN_AMPLITUDE = 700.0
SPAN_SYMBOLS = 75
SPAN_BURSTS = (300, 1100, 1900, 2700, 3500)
SPAN_TAIL = 300
# sample after which the first silence falls, before any window
SPAN_LEAD_SILENCE = (50, 65535)
# Burst, the sample after which its silence falls counted from its marked sample, and the
# silence. The second lies between the marked and the detecting sample.
SPAN_SILENCES = ((1, 69, 65536), (3, 27, 65535), (4, 40, 61440))

# Pairs segment of the corners run: one carrier sends pairs of samples in consecutive cycles
# every 8 cycles, with one burst in each repetition, each repetition one cycle later in the cycle
# of eight
PAIRS_SEED = 126
PAIRS_CARRIER = 5
PAIRS_SIGMA = 20.0
PAIRS_AMPLITUDE = 700.0
PAIRS_BURST = (380, 679)
PAIRS_PHASE_SAMPLES = 480
# first cycle of the second phase of pairs, and the cycles from one repetition to the next less
# one, both multiples of 8
PAIRS_SECOND = 3848
PAIRS_REPEAT = 9968
PAIRS_REPEATS = 8

# Hold segment of the corners run: a cluster in seven of every eight cycles after lone samples and
# a silence, on the busy carrier, while the calm carrier's window ends at a pace of one sample
# every 9 cycles, in each phase of the free cycle
HOLD_SEED = 127
HOLD_CARRIERS = (6, 7)
HOLD_SIGMA = 20.0
HOLD_AMPLITUDE = 600.0
HOLD_LEAD = 160
HOLD_SPACING = 9
HOLD_BURST = (160, 359)
# first cluster cycle and the cycles from one repetition to the next, from the repetition's start
HOLD_CLUSTER = 5504
HOLD_REPEAT = 10240
HOLD_REPEATS = 8
# the calm carrier's window ends this many cycles after the busy carrier's
HOLD_CALM_AFTER = 49

# Clusters segment of the corners run: lone samples on every carrier, then clusters of 440 samples
# in turn, each in the cycles other than its carrier's free phase. The clusters start where stage 1
# of the RTL of 744e944 was about to take a burst of their carrier, as found with a stream
# simulation of that RTL, whose cycles run CLUSTERS_ALIGN behind ours against the estimator's sweep.
CLUSTERS_SEED = 128
CLUSTERS_SIGMA = 20.0
CLUSTERS_AMPLITUDE = 600.0
CLUSTERS_FIRST = 160
CLUSTERS_BURSTS = ((0, 199), (240, 439))
CLUSTERS_LONE_START = 100
CLUSTERS_LONE = 40
CLUSTERS_LONE_SPAN = 3941
CLUSTERS_FREE = (2, 2, 2, 2, 6, 6, 6, 6)
CLUSTERS_ALIGN = 2
CLUSTERS_RUNS = (
    (0, 35755, 440), (1, 36245, 440), (2, 36734, 440), (3, 37223, 440), (4, 37712, 440),
    (5, 38201, 440), (6, 38690, 440), (7, 39179, 440), (0, 39668, 440), (1, 40157, 440),
    (2, 40646, 440), (3, 41135, 440), (4, 41624, 440), (5, 42113, 440), (6, 42602, 440),
    (7, 43091, 440), (0, 43580, 440), (1, 44144, 440), (2, 44709, 440), (3, 45272, 440),
    (4, 45834, 440), (5, 46399, 440), (6, 46963, 440), (7, 47526, 440), (0, 48089, 440),
    (1, 48580, 440), (2, 49069, 440), (3, 49558, 440), (4, 50047, 440), (5, 50536, 440),
    (6, 51025, 440), (7, 51514, 440), (0, 52003, 440), (1, 52492, 440), (2, 52981, 440),
    (3, 53470, 440), (4, 53959, 440), (5, 54448, 440), (6, 54937, 440), (7, 55426, 440),
    (0, 55915, 440), (1, 56479, 440), (2, 57043, 440), (3, 57606, 440), (4, 58168, 440),
    (5, 58733, 440), (6, 59298, 440))
# latest exit of a record, after its window's end, that the run waits for
CLUSTERS_EXIT = 2 * bde.PASS_DELAY


def segment_start(run):
    """A period boundary of now after the run's traffic, its records and a quiet spell."""
    last = max(p[-1][0] for p in run.placements if p)
    start = max(settled_cycle(run), last + REFRESH_QUIET)
    return start + (-start) % bde.ANCHOR_PERIOD


def cut_burst(rng, track, first, last, amplitude):
    """Pulse-shaped QPSK with the unique word, its first symbol peaking on sample first, cut to
    samples first..last so that the detector sees a step on a known sample."""
    symbols = (last - first) // channel.SAMPLES_PER_SYMBOL + 1
    scratch = channel.Track(rng, 0, 1.0)
    scratch.values = np.zeros(len(track.values), dtype=complex)
    offset = rng.uniform(-0.98, 0.98) / 8.0
    phase = rng.uniform(0.0, 2.0 * math.pi)
    uw = channel.uw_symbols(UW_WORD)
    scratch.add_burst(first, max(symbols - len(uw), 0), uw, amplitude, offset, phase, 0)
    scratch.values[:first] = 0
    scratch.values[last + 1:] = 0
    track.values = track.values + scratch.values


def segment_marks(track, first, history):
    """Marked samples of the track's samples from first on, after the detector's history."""
    i, q = track.quantised()
    values = (np.concatenate([np.array([v[0] for v in history], dtype=int), i[first:]]),
              np.concatenate([np.array([v[1] for v in history], dtype=int), q[first:]]))
    return [m - len(history) for m in detection_marks(values) if m >= len(history)]


def join_segment(run, segment):
    cycles = [t for placement in segment.placements for t, k in placement]
    run.segments.append((min(cycles), max(cycles), segment.name))
    for c in range(bde.CARRIERS):
        track = run.tracks[c]
        first = len(track.values)
        track.values = np.concatenate([track.values, segment.tracks[c].values])
        track.slots = np.concatenate([track.slots, segment.tracks[c].slots])
        run.placements[c] = run.placements[c] + [(t, first + k) for t, k in segment.placements[c]]


def segment_records(run, start, carrier, planned):
    """Windows of the segment, which must be the carrier's planned marks and no other."""
    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    for r in probe["records"]:
        r["late"] = predicted_late(r, probe["arrivals"], probe["records"])
    found = [r for r in probe["records"] if r["end_cycle"] > start]
    marks = [r["marked_cycle"] for r in found if r["carrier"] == carrier]
    if len(found) != len(planned) or marks != planned:
        raise bde.ModelError("carrier %d windows marked at %s, planned %s"
                             % (carrier, marks, planned))
    return sorted(found, key=lambda r: r["marked_cycle"])


def new_segment(run, name, seed):
    segment = Case(name, seed)
    for c in range(bde.CARRIERS):
        segment.tracks.append(channel.Track(segment.rng, 0, run.tracks[c].noise_sigma))
    segment.placements = [[] for _ in range(bde.CARRIERS)]
    return segment


def live_segment(run):
    """One carrier at an even pace with one burst, whose marked sample follows a silence of
    2,000 cycles. The replay reads that sample's word about 2,000 cycles before its east time,
    before stage 1 reads the window, and the record must still leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "live", LIVE_SEED)
    rng = segment.rng
    c = LIVE_CARRIER
    count = LIVE_BURST + 4 * LIVE_SYMBOLS + LIVE_TAIL
    track = segment.tracks[c]
    track.values = channel.Track(rng, count, LIVE_SIGMA).values
    track.slots = np.zeros(count, dtype=bool)
    amplitude = rng.uniform(*LIVE_AMPLITUDE)
    track.add_burst(LIVE_BURST, LIVE_SYMBOLS - 32, channel.uw_symbols(UW_WORD), amplitude,
                    rng.uniform(-0.98, 0.98) / 8.0, rng.uniform(0.0, 2.0 * math.pi),
                    int(rng.integers(0, 4)))
    marks = segment_marks(track, 0, history[c])
    if len(marks) != 1 or abs(marks[0] + bde.D_BACKOFF - LIVE_BURST) > 8:
        raise bde.ModelError("live: carrier %d marks %s" % (c, marks))
    marked = marks[0]

    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    begin = start + STREAM_START
    cycles = [begin + int(round(k * period)) + (LIVE_SILENCE if k >= marked else 0)
              for k in range(count)]
    append_samples(segment, c, 0, cycles)
    anchors = anchor_samples(cycles)
    if anchors != [0]:
        raise bde.ModelError("live: carrier %d anchors at %s, planned 0" % (c, anchors))
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[marked]])
    if found[0]["late"]:
        raise bde.ModelError("live: the record of carrier %d is expected late" % c)
    return dict(carrier=c, start=start, marked=cycles[marked], index=marked,
                silence=cycles[marked] - cycles[marked - 1], end=found[0]["end_cycle"],
                amplitude=amplitude)


def cluster_segment(run):
    """Two windows of one carrier end 224 cycles apart inside 480 samples in consecutive
    cycles, which the port rule allows after a silence. Stage 1 gets no port A cycle for the
    first window until the cluster ends, so the second request finds the first still queued."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "cluster", CLUSTER_SEED)
    rng = segment.rng
    c = CLUSTER_CARRIER
    first_window = CLUSTER_LEAD
    second_window = first_window + bde.WINDOW - bde.D_BACKOFF
    count = second_window + bde.WINDOW + CLUSTER_AFTER
    track = segment.tracks[c]
    track.values = channel.Track(rng, count, CLUSTER_SIGMA).values
    track.slots = np.zeros(count, dtype=bool)
    for marked in (first_window, second_window):
        burst = marked + bde.D_BACKOFF
        cut_burst(rng, track, burst, burst + CLUSTER_BURST - 1, CLUSTER_AMPLITUDE)
    marks = segment_marks(track, 0, history[c])
    if marks != [first_window, second_window]:
        raise bde.ModelError("cluster: carrier %d marks %s, planned %d and %d"
                             % (c, marks, first_window, second_window))

    begin = start + STREAM_START
    cycles = [begin]
    for k in range(1, CLUSTER_LEAD):
        cycles.append(cycles[-1] + CLUSTER_SPACING[k % 2])
    cycles.append(cycles[-1] + CLUSTER_SILENCE + 1)
    cluster = cycles[-1]
    cycles += [cluster + j for j in range(1, second_window + bde.WINDOW - CLUSTER_LEAD)]
    for j in range(CLUSTER_AFTER):
        cycles.append(cycles[-1] + CLUSTER_SPARSE)
    if cycles[second_window + bde.WINDOW - 1] - cluster != bde.RING_WORDS - 1:
        raise bde.ModelError("cluster: the cluster is not %d samples long" % bde.RING_WORDS)
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[first_window], cycles[second_window]])
    if any(r["late"] for r in found):
        raise bde.ModelError("cluster: a record of carrier %d is expected late" % c)
    ends = [r["end_cycle"] for r in found]
    run.read(ends[1] + TAKE_DISABLE_AFTER, QUEUE_DROP, 0, 0xFFFF)

    # Stage 1 gets port A once the cluster ends, and the first record must then leave within the
    # request latency and the latency budget, however far the walker trails
    last = cycles[second_window + bde.WINDOW - 1]
    run.latest_exits[cycles[first_window]] = last + REQUEST_LATENCY + LATENCY_BUDGET
    return dict(carrier=c, start=start, cluster=cluster, ends=ends, last=last,
                spacing=cycles[-1] - cycles[-2])


def take_segment(run):
    """One carrier's runs in consecutive cycles after silences, with the timing of the failing case, so
    that the second burst is marked two samples after the first window's last sample while the
    walker waits on the sample after its marked one. The walker completes that mark before the
    first window's request has taken its time, and both records must leave."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "take", TAKE_SEED)
    rng = segment.rng
    c = TAKE_CARRIER
    count = TAKE_BURSTS[-1][0] - bde.D_BACKOFF + bde.WINDOW + TAKE_TAIL
    track = segment.tracks[c]
    track.values = channel.Track(rng, count, TAKE_SIGMA).values
    track.slots = np.zeros(count, dtype=bool)
    for first, last, amplitude in TAKE_BURSTS:
        cut_burst(rng, track, first, last, amplitude)
    marks = segment_marks(track, 0, history[c])
    planned = [first - bde.D_BACKOFF for first, last, amplitude in TAKE_BURSTS]
    if marks != planned:
        raise bde.ModelError("take: carrier %d marks %s, planned %s" % (c, marks, planned))

    begin = start + STREAM_START
    cycles = [begin + offset + j for offset, length in TAKE_RUNS for j in range(length)]
    kept = [t for t, k in run.placements[c]]
    t = cycles[-1] + TAKE_PAUSE
    while len(cycles) < count:
        trial = kept + cycles
        while not within_rule(trial, t):
            t += 1
        cycles.append(t)
        t += WALKER_SPACING
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[m] for m in planned])
    if any(r["late"] for r in found):
        raise bde.ModelError("take: a record of carrier %d is expected late" % c)
    ends = [r["end_cycle"] for r in found]
    run.read(ends[1] + TAKE_DISABLE_AFTER, QUEUE_DROP, 0, 0xFFFF)
    run.read(ends[2] + TAKE_DISABLE_AFTER, QUEUE_DROP, 0, 0xFFFF)

    # a disable after the last record and east sample must end in OFF with the estimator idle
    settled = max(cycles[-1] + bde.PASS_DELAY, max(exit_bound(r) for r in found)) + TAKE_DISABLE_AFTER
    run.ctrl(settled, 0xFF & ~(1 << c))
    run.read(settled + TAKE_STATUS_AFTER, STATUS, 0, STATUS_BUSY | 0x101 << c)
    return dict(carrier=c, start=start, marked=[cycles[m] for m in planned], ends=ends,
                runs=[begin + offset for offset, length in TAKE_RUNS], disable=settled)


def window_phase(track, marked, history):
    """Timing phase of the window from the marked sample, for a detector that has seen the history."""
    detector = bde.Detector()
    for k, (i, q) in enumerate(history):
        detector.step(k - len(history), i, q, bde.DET_ON_RESET, bde.DET_OFF_RESET)
    i, q = track.quantised()
    for k in range(marked + bde.WINDOW):
        for event in detector.step(k, int(i[k]), int(q[k]), bde.DET_ON_RESET, bde.DET_OFF_RESET):
            if event[0] == "window" and event[1] == marked:
                return event[3]
    raise bde.ModelError("wrap: no window from sample %d" % marked)


def wrap_segment(run):
    """One window spans a silence, so that the age of its marked sample exceeds 65,536 cycles and
    looks young modulo 65,536. A run in consecutive cycles after the window's last sample
    overwrites the window's first word before stage 1 reads it, and one more sample comes before
    stage 3 reads it, where the count of 732 samples written is beyond what the live check can
    tell. Every sample from the 480th after the marked one on repeats the word that it
    overwrites, so every read still finds the window's values."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "wrap", WRAP_SEED)
    rng = segment.rng
    c = WRAP_CARRIER
    count = WRAP_BURST + 4 * WRAP_SYMBOLS + bde.WINDOW
    track = segment.tracks[c]
    track.values = channel.Track(rng, count, WRAP_SIGMA).values
    amplitude = rng.uniform(*WRAP_AMPLITUDE)
    track.add_burst(WRAP_BURST, WRAP_SYMBOLS - 32, channel.uw_symbols(UW_WORD), amplitude,
                    rng.uniform(-0.98, 0.98) / 8.0, rng.uniform(0.0, 2.0 * math.pi),
                    int(rng.integers(0, 4)))
    marks = segment_marks(track, 0, history[c])
    if not marks or abs(marks[0] + bde.D_BACKOFF - WRAP_BURST) > 8:
        raise bde.ModelError("wrap: carrier %d marks %s" % (c, marks))
    marked = marks[0]
    phase = window_phase(track, marked, history[c])

    # samples from the 480th after the marked one repeat the ring words that they overwrite
    last = marked + phase + WRAP_WRITTEN
    values = list(track.values[:marked + bde.WINDOW])
    values += list(channel.Track(rng, bde.RING_WORDS - bde.WINDOW, WRAP_SIGMA).values)
    while len(values) <= last + 1:
        values.append(values[len(values) - bde.RING_WORDS])
    track.values = np.array(values)
    track.slots = np.zeros(len(values), dtype=bool)

    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    begin = start + STREAM_START
    cycles = [begin + int(round(k * period)) for k in range(marked + bde.WINDOW - 1)]
    end = cycles[marked] + WRAP_AGE
    cycles += [end + j for j in range(last - marked - bde.WINDOW + 2)]
    cycles.append(cycles[-1] + WRAP_EXTRA_AFTER)
    anchor_samples(cycles)
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[marked]])
    if not found[0]["late"]:
        raise bde.ModelError("wrap: the record of carrier %d is expected on time" % c)

    # Stage 1 waits for the run to end, which the exit budget leaves out, so the run's last
    # read comes after the record has surely left
    run.stalled_exits[cycles[marked]] = cycles[-2] + EXIT_BUDGET
    run.read(cycles[-2] + EXIT_BUDGET + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(carrier=c, start=start, marked=cycles[marked], end=end, phase=phase,
                run=last - marked - bde.WINDOW + 2, run_end=cycles[-2], extra=cycles[-1],
                amplitude=amplitude)


def turn_segment(run):
    """Every carrier in turn sends a run of 480 samples in consecutive cycles, one run per
    carrier in each period of 3,852 cycles. The second window of a run ends early in the
    carrier's next run, whose writes hold port A while the window waits. Each carrier repeats
    the same run, so a window whose first words the next run overwrites still reads its own
    values."""
    # A carrier left disabled, or inside a window that no sample of it ends (the wrapped-age
    # segment's repeated words open one), starts afresh. The disable abandons the window, and the
    # carrier warms up on noise at the nominal rate before its first run.
    history = detector_history(run)
    restart = []
    for c in range(bde.CARRIERS):
        detector = bde.Detector()
        for k, (i, q) in enumerate(history[c]):
            detector.step(k, i, q, bde.DET_ON_RESET, bde.DET_OFF_RESET)
        if not (run.ctrl_value >> c) & 1 or detector.state == bde.IN_WINDOW:
            restart.append(c)
    if restart:
        disable = max([settled_cycle(run)] + [h["time"] + HOST_SPACING for h in run.host])
        run.ctrl(disable, run.ctrl_value & ~sum(1 << c for c in restart))
        run.ctrl(disable + ENABLE_AFTER_DISABLE, 0xFF)

    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "turn", TURN_SEED)
    rng = segment.rng
    begin = start + STREAM_START
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    warmup = [[] for _ in range(bde.CARRIERS)]
    for n, c in enumerate(restart):
        warmup[c] = [begin + int(round(k * period)) + 4 * n for k in range(bde.WARMUP)]

    # a carrier's first run ends a period after its last warm-up sample
    first = max([begin] + [cycles[-1] + TURN_PERIOD - bde.RING_WORDS + 1 for cycles in warmup if cycles])
    planned = []
    offsets = []
    for c in range(bde.CARRIERS):
        noise = channel.Track(rng, bde.RING_WORDS, TURN_SIGMA).values
        burst = channel.Track(rng, 0, TURN_SIGMA)
        burst.values = noise.copy()
        for low, high in TURN_BURSTS:
            cut_burst(rng, burst, low, high, TURN_AMPLITUDE)
        lead = len(warmup[c])
        track = segment.tracks[c]
        track.values = np.concatenate([channel.Track(rng, lead, TURN_SIGMA).values]
                                      + [burst.values] * TURN_PERIODS + [noise[:TURN_TAIL]])
        track.slots = np.zeros(len(track.values), dtype=bool)

        # the first window of a run ends inside it, the second early in the next run
        marks = [m - lead for m in segment_marks(track, 0, history[c])]
        runs = [k * bde.RING_WORDS for k in range(TURN_PERIODS)]
        if (len(marks) != 2 * TURN_PERIODS
                or any(not 0 <= m - r <= TURN_BURSTS[0][0] // 4 for m, r in zip(marks[0::2], runs))
                or any(not 0 <= m - r + bde.WINDOW - 1 - bde.RING_WORDS < TURN_BURSTS[0][0]
                       for m, r in zip(marks[1::2], runs))):
            raise bde.ModelError("turn: carrier %d marks %s" % (c, marks))

        offset = first + c * TURN_PERIOD // bde.CARRIERS
        cycles = [offset + k * TURN_PERIOD + j for k in range(TURN_PERIODS) for j in range(bde.RING_WORDS)]
        cycles += [offset + TURN_PERIODS * TURN_PERIOD + j for j in range(TURN_TAIL)]
        append_samples(segment, c, 0, warmup[c] + cycles)
        offsets += [m % bde.RING_WORDS for m in marks]
        planned += [(cycles[m], c, m % bde.RING_WORDS + bde.WINDOW <= bde.RING_WORDS) for m in marks]
    join_segment(run, segment)
    planned.sort()

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    for r in probe["records"]:
        r["late"] = predicted_late(r, probe["arrivals"], probe["records"])
    found = sorted((r for r in probe["records"] if r["end_cycle"] > start),
                   key=lambda r: r["marked_cycle"])
    if [(r["marked_cycle"], r["carrier"]) for r in found] != [p[:2] for p in planned]:
        raise bde.ModelError("turn: windows marked at %s" % [r["marked_cycle"] for r in found])

    # the second window's deadline falls inside the next run, which holds port A
    for r, (marked, c, inside) in zip(found, planned):
        if r["late"] == inside:
            raise bde.ModelError("turn: carrier %d record of cycle %d expected late %d"
                                 % (c, marked, r["late"]))
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    inside = sorted(set(m for m in offsets if m + bde.WINDOW <= bde.RING_WORDS))
    across = sorted(set(m + bde.WINDOW - 1 - bde.RING_WORDS for m in offsets
                        if m + bde.WINDOW > bde.RING_WORDS))
    if len(inside) != 1 or len(across) != 1:
        raise bde.ModelError("turn: windows marked at run samples %s" % sorted(set(offsets)))
    return dict(start=begin, first=first, restart=restart, records=len(found),
                late=sum(r["late"] for r in found), inside=inside, across=across)


def span_segment(run):
    """One carrier at the nominal rate whose later windows span silences of about 65,536 cycles,
    after the detecting sample or between the marked and the detecting one. Their records must be
    late with a lead of 0 however young the age looks modulo 65,536, and the bursts without such a
    silence in their windows must leave on time."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "span", SPAN_SEED)
    rng = segment.rng
    c = SPAN_CARRIER
    count = SPAN_BURSTS[-1] + 4 * SPAN_SYMBOLS + SPAN_TAIL
    track = segment.tracks[c]
    track.values = channel.Track(rng, count, SPAN_SIGMA).values
    track.slots = np.zeros(count, dtype=bool)
    for first in SPAN_BURSTS:
        track.add_burst(first, SPAN_SYMBOLS - 32, channel.uw_symbols(UW_WORD), SPAN_AMPLITUDE,
                        rng.uniform(-0.98, 0.98) / 8.0, rng.uniform(0.0, 2.0 * math.pi),
                        int(rng.integers(0, 4)))
    marks = segment_marks(track, 0, history[c])
    if (len(marks) != len(SPAN_BURSTS)
            or any(abs(m + bde.D_BACKOFF - b) > 8 for m, b in zip(marks, SPAN_BURSTS))):
        raise bde.ModelError("span: carrier %d marks %s" % (c, marks))

    # silences in cycles without a sample, after the given sample
    silences = {SPAN_LEAD_SILENCE[0]: SPAN_LEAD_SILENCE[1]}
    for burst, after, cycles in SPAN_SILENCES:
        silences[marks[burst] + after] = cycles
    period = channel.sample_period(channel.NOMINAL_RATE_MSYM)
    begin = start + STREAM_START
    cycles = [begin]
    for k in range(1, count):
        step = int(round(k * period)) - int(round((k - 1) * period))
        cycles.append(cycles[-1] + silences.get(k - 1, step - 1) + 1)
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[m] for m in marks])
    spanned = [burst for burst, after, length in SPAN_SILENCES]
    for n, r in enumerate(found):
        if r["late"] != (n in spanned):
            raise bde.ModelError("span: carrier %d record of cycle %d expected late %d"
                                 % (c, r["marked_cycle"], r["late"]))
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(carrier=c, start=begin, marks=marks, marked=[r["marked_cycle"] for r in found],
                ends=[r["end_cycle"] for r in found], late=[r["late"] for r in found],
                silences=sorted(silences.items()))


def pairs_segment(run):
    """One carrier sends pairs of samples in consecutive cycles every 8 cycles, with one lone burst
    in each repetition, its marked sample in the first phase of pairs and its window's end in the
    second. Port A stays free in six cycles of eight, so each record must leave within the request
    latency and the latency budget of its window's end, on time, in all eight phases of the pairs
    against the cycle of eight."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "pairs", PAIRS_SEED)
    rng = segment.rng
    c = PAIRS_CARRIER
    samples = 2 * PAIRS_PHASE_SAMPLES
    parts = []
    for r in range(PAIRS_REPEATS):
        part = channel.Track(rng, samples, PAIRS_SIGMA)
        cut_burst(rng, part, PAIRS_BURST[0], PAIRS_BURST[1], PAIRS_AMPLITUDE)
        parts.append(part.values)
    track = segment.tracks[c]
    track.values = np.concatenate(parts)
    track.slots = np.zeros(len(track.values), dtype=bool)
    marks = segment_marks(track, 0, history[c])
    offsets = [m - r * samples for r, m in enumerate(marks)]
    if (len(marks) != PAIRS_REPEATS
            or any(not bde.WINDOW <= m < PAIRS_PHASE_SAMPLES for m in offsets)
            or any(not PAIRS_PHASE_SAMPLES + 64 <= m + bde.WINDOW - 1 < samples - 128
                   for m in offsets)):
        raise bde.ModelError("pairs: carrier %d marks %s" % (c, marks))

    begin = start + STREAM_START
    pair = [8 * (j // 2) + j % 2 for j in range(PAIRS_PHASE_SAMPLES)]
    cycles = []
    for r in range(PAIRS_REPEATS):
        base = begin + r * (PAIRS_REPEAT + 1)
        cycles += [base + d for d in pair] + [base + PAIRS_SECOND + d for d in pair]
    append_samples(segment, c, 0, cycles)
    join_segment(run, segment)

    found = segment_records(run, start, c, [cycles[m] for m in marks])
    if any(r["late"] for r in found):
        raise bde.ModelError("pairs: a record of carrier %d is expected late" % c)
    for r in found:
        run.latest_exits[r["marked_cycle"]] = r["end_cycle"] + REQUEST_LATENCY + LATENCY_BUDGET
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    return dict(carrier=c, start=begin, offsets=offsets, marked=[r["marked_cycle"] for r in found],
                ends=[r["end_cycle"] for r in found],
                phases=[(begin + r * (PAIRS_REPEAT + 1)) % 8 for r in range(PAIRS_REPEATS)])


def hold_segment(run):
    """One carrier sends a cluster in seven of every eight cycles while a burst of another carrier
    at an even pace ends its window. The cluster's ring leaves port A free only one cycle in eight,
    so stage 1 must pass over its burst, and the other carrier's record must leave within the
    request latency and the latency budget of its window's end, in all eight phases of the free
    cycle."""
    history = detector_history(run)
    start = segment_start(run)
    segment = new_segment(run, "hold", HOLD_SEED)
    rng = segment.rng
    busy, calm = HOLD_CARRIERS
    count = HOLD_LEAD + bde.RING_WORDS
    busy_values = []
    calm_values = []
    for r in range(HOLD_REPEATS):
        part = channel.Track(rng, count, HOLD_SIGMA)
        cut_burst(rng, part, HOLD_BURST[0], HOLD_BURST[1], HOLD_AMPLITUDE)
        # stage 1 may read the window after the cluster's last samples have overwritten its first
        # words, so those samples repeat them
        marked = HOLD_BURST[0] - bde.D_BACKOFF
        part.values[marked + bde.RING_WORDS:] = part.values[marked:count - bde.RING_WORDS]
        busy_values.append(part.values)
        part = channel.Track(rng, HOLD_LEAD + bde.WINDOW - bde.D_BACKOFF, HOLD_SIGMA)
        cut_burst(rng, part, HOLD_BURST[0], HOLD_BURST[1], HOLD_AMPLITUDE)
        calm_values.append(part.values)
    for c, values in ((busy, busy_values), (calm, calm_values)):
        track = segment.tracks[c]
        track.values = np.concatenate(values)
        track.slots = np.zeros(len(track.values), dtype=bool)
        marks = segment_marks(track, 0, history[c])
        planned = [r * len(values[0]) + HOLD_BURST[0] - bde.D_BACKOFF for r in range(HOLD_REPEATS)]
        if marks != planned:
            raise bde.ModelError("hold: carrier %d marks %s, planned %s" % (c, marks, planned))

    begin = start + STREAM_START
    busy_cycles = []
    calm_cycles = []
    for r in range(HOLD_REPEATS):
        base = begin + r * HOLD_REPEAT
        lead = [base + HOLD_SPACING * k for k in range(HOLD_LEAD)]
        cluster = []
        t = base + HOLD_CLUSTER
        while len(cluster) < bde.RING_WORDS:
            if (t - begin) % 8 != r:
                cluster.append(t)
            t += 1
        busy_cycles += lead + cluster

        # the calm carrier's window ends after the busy one's, each sample in the next free cycle
        end = cluster[HOLD_BURST[0] - bde.D_BACKOFF + bde.WINDOW - 1 - HOLD_LEAD] + HOLD_CALM_AFTER
        taken = set(cluster)
        last = calm_cycles[-1] if calm_cycles else 0
        for k in range(HOLD_LEAD + bde.WINDOW - bde.D_BACKOFF):
            t = max(end - HOLD_SPACING * (HOLD_LEAD + bde.WINDOW - bde.D_BACKOFF - 1 - k), last + 1)
            while t in taken:
                t += 1
            calm_cycles.append(t)
            last = t
    append_samples(segment, busy, 0, busy_cycles)
    append_samples(segment, calm, 0, calm_cycles)
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = sorted((r for r in probe["records"] if r["end_cycle"] > start), key=lambda r: r["end_cycle"])
    for r in found:
        r["late"] = predicted_late(r, probe["arrivals"], probe["records"])
        if r["late"] != (r["carrier"] == busy) or len(found) != 2 * HOLD_REPEATS:
            raise bde.ModelError("hold: carrier %d record of cycle %d expected late %d"
                                 % (r["carrier"], r["marked_cycle"], r["late"]))
        if r["carrier"] == calm:
            run.latest_exits[r["marked_cycle"]] = r["end_cycle"] + REQUEST_LATENCY + LATENCY_BUDGET
    run.read(max(exit_bound(r) for r in found) + TICK_MARGIN, QUEUE_DROP, 0, 0xFFFF)
    ends = [r["end_cycle"] for r in found]
    return dict(start=begin, busy=busy, calm=calm, ends=ends,
                clusters=[begin + r * HOLD_REPEAT + HOLD_CLUSTER for r in range(HOLD_REPEATS)])


def clusters_schedule():
    """Carrier of each cycle of the clusters segment, from its first cycle. Lone samples go to the
    carriers in turn, never to the carrier of the cycle before, up to CLUSTERS_LONE of a carrier in
    any CLUSTERS_LONE_SPAN cycles. Each cluster takes the cycles from its start other than those of
    its carrier's free phase, while its carrier keeps the port rule."""
    owner = {}
    for c, first, length in CLUSTERS_RUNS:
        t = first
        n = 0
        while n < length:
            if t % 8 != CLUSTERS_FREE[c]:
                owner[t] = c
                n += 1
            t += 1
    recent = [[] for _ in range(bde.CARRIERS)]
    placed = {}
    turn = 0
    previous = None
    for t in range(CLUSTERS_LONE_START, max(owner) + 1):
        c = owner.get(t)
        if c is not None:
            if within_rule(recent[c], t):
                recent[c].append(t)
                placed[t] = c
            previous = c
            continue
        previous_cycle = previous
        previous = None
        for j in range(bde.CARRIERS):
            candidate = (turn + j) % bde.CARRIERS
            window = [s for s in recent[candidate][-CLUSTERS_LONE:] if s > t - CLUSTERS_LONE_SPAN]
            if candidate != previous_cycle and len(window) < CLUSTERS_LONE:
                recent[candidate].append(t)
                placed[t] = candidate
                turn = (candidate + 1) % bde.CARRIERS
                previous = candidate
                break
    return placed


def clusters_segment(run):
    """All eight carriers send clusters of 440 samples in seven of every eight cycles in turn, the
    free cycle of each carrier at a fixed phase, from lone samples before, while keeping the port
    rule. Every burst must get a record, and QUEUE_DROP must stay 0. The estimator's timing decides
    which records are late, so the model leaves their late flags to the lead measured on the east
    port. Each carrier's values repeat every ring's worth of samples, so a window read after it has
    been overwritten still finds its own values."""
    start = segment_start(run) + CLUSTERS_ALIGN
    segment = new_segment(run, "clusters", CLUSTERS_SEED)
    rng = segment.rng
    placed = clusters_schedule()
    cycles = [[] for _ in range(bde.CARRIERS)]
    for t in sorted(placed):
        cycles[placed[t]].append(start + t)
    for c in range(bde.CARRIERS):
        base = channel.Track(rng, bde.RING_WORDS, CLUSTERS_SIGMA)
        for first, last in CLUSTERS_BURSTS:
            cut_burst(rng, base, first, last, CLUSTERS_AMPLITUDE)
        head = channel.Track(rng, CLUSTERS_FIRST - bde.D_BACKOFF, CLUSTERS_SIGMA).values
        values = [base.values[(k - CLUSTERS_FIRST) % bde.RING_WORDS]
                  for k in range(CLUSTERS_FIRST - bde.D_BACKOFF, len(cycles[c]))]
        track = segment.tracks[c]
        track.values = np.concatenate([head, np.array(values)])
        track.slots = np.zeros(len(track.values), dtype=bool)
        append_samples(segment, c, 0, cycles[c])
    join_segment(run, segment)

    probe = run.block_type(estimator.estimate, UW_WORD).run(run.assemble(), run.ctrl_writes())
    found = [r for r in probe["records"] if r["end_cycle"] > start]
    for r in found:
        run.untimed.add(r["marked_cycle"])
        run.stalled_exits[r["marked_cycle"]] = r["end_cycle"] + CLUSTERS_EXIT
    return dict(start=start, records=len(found), last=max(placed) + start,
                clusters=len(CLUSTERS_RUNS))


def span_notes(span):
    return [
        "The long-silence segment starts at cycle {:,}. Carrier %d sends noise at %.1f Msym/s with bursts"
        .format(span["start"]) % (SPAN_CARRIER, channel.NOMINAL_RATE_MSYM),
        "marked at its samples %s. It is silent for" % ", ".join("{:,}".format(m) for m in span["marks"]),
    ] + ["{:,} cycles after sample {:,},".format(cycles, k) for k, cycles in span["silences"]] + [
        "so the second, fourth and fifth windows span a silence, the fourth one between its marked and its",
        "detecting sample. Their records must be late with a lead of 0, although the age of the marked",
        "sample, taken modulo 65,536, looks young for the second and the fourth. The first and third",
        "records must leave on time with their exact leads.",
    ]


def pairs_notes(pairs):
    return [
        "The pairs segment starts at cycle {:,}. Carrier %d sends %d samples in pairs of consecutive"
        .format(pairs["start"]) % (PAIRS_CARRIER, PAIRS_PHASE_SAMPLES),
        "cycles every 8 cycles, is silent until {:,} cycles after the first pair, sends %d more in pairs"
        .format(PAIRS_SECOND) % PAIRS_PHASE_SAMPLES,
        "and is silent again. This repeats %d times, each time one cycle later in the cycle of eight,"
        % PAIRS_REPEATS,
        "with a burst of amplitude %d on samples %d to %d of each repetition, marked at its sample %d."
        % (PAIRS_AMPLITUDE, PAIRS_BURST[0], PAIRS_BURST[1], pairs["offsets"][0]),
        "Each record must leave on time and within %d cycles of its window's last sample."
        % (REQUEST_LATENCY + LATENCY_BUDGET),
    ]


def hold_notes(hold):
    return [
        "The hold segment starts at cycle {:,}. In each of %d repetitions carrier %d sends %d noise"
        .format(hold["start"]) % (HOLD_REPEATS, hold["busy"], HOLD_LEAD),
        "samples every %d cycles, a silence, and %d samples in seven of every eight cycles, whose"
        % (HOLD_SPACING, bde.RING_WORDS),
        "free cycle moves one cycle later in each repetition. The burst's window ends inside that",
        "cluster and its record is late. Carrier %d sends every %d cycles, in the cluster's free cycles,"
        % (hold["calm"], HOLD_SPACING),
        "and its window ends %d cycles after carrier %d's. Its record must leave on time and within"
        % (HOLD_CALM_AFTER, hold["busy"]),
        "%d cycles of its window's last sample." % (REQUEST_LATENCY + LATENCY_BUDGET),
    ]


def clusters_notes(clusters):
    return [
        "The clusters segment starts at cycle {:,}. Every carrier sends lone samples, at most %d in"
        .format(clusters["start"]) % CLUSTERS_LONE,
        "{:,} cycles, and then %d clusters of 440 samples in seven of every eight cycles come in turn."
        .format(CLUSTERS_LONE_SPAN) % clusters["clusters"],
        "Every carrier keeps the port rule. All %d records must leave and QUEUE_DROP must stay 0."
        % clusters["records"],
        "Their late flags are left to the lead measured on the east port.",
    ]


def queue_notes(live, cluster, take):
    return [
        "Three queue segments follow, each on one carrier after a quiet spell. From cycle {:,}"
        .format(live["start"]),
        "carrier %d sends noise at %.1f Msym/s and one clean burst of %d symbols (amplitude %d),"
        % (live["carrier"], channel.NOMINAL_RATE_MSYM, LIVE_SYMBOLS, live["amplitude"]),
        "and its marked sample (cycle {:,}) follows a silence of {:,} cycles. The replay reads that"
        .format(live["marked"], live["silence"]),
        "sample's word long before stage 1 reads the window, and the record must leave on time",
        "with its exact lead, since the window start has not been overwritten.",
        "From cycle {:,} carrier %d sends %d noise samples 8 or 9 cycles apart, is silent for"
        .format(cluster["start"] + STREAM_START) % (cluster["carrier"], CLUSTER_LEAD),
        "{:,} cycles and from cycle {:,} sends %d samples in consecutive cycles, then one every"
        .format(CLUSTER_SILENCE, cluster["cluster"]) % bde.RING_WORDS,
        "{:,} cycles. Two bursts of amplitude %d over noise of %d per component fill the cluster,"
        .format(CLUSTER_SPARSE) % (CLUSTER_AMPLITUDE, CLUSTER_SIGMA),
        "and their windows end at cycles {:,} and {:,}, 224 cycles apart. Stage 1 gets no port A"
        .format(*cluster["ends"]),
        "cycle for the first window until the cluster ends, so the second request finds the first",
        "still queued. Both records must leave on time, and QUEUE_DROP is read as 0 after the second.",
        "The first record must also leave by cycle {:,}, the request latency and the latency budget"
        .format(cluster["last"] + REQUEST_LATENCY + LATENCY_BUDGET),
        "(%d cycles) after the cluster's last sample, since stage 1 gets port A once the cluster ends."
        % (REQUEST_LATENCY + LATENCY_BUDGET),
        "Carrier %d sends its first %d samples in runs of consecutive cycles from cycles"
        % (take["carrier"], sum(n for t, n in TAKE_RUNS)),
        ", ".join("{:,}".format(t) for t in take["runs"]) + ",",
        "with noise of %d per component and bursts on samples %s." % (
            TAKE_SIGMA, ", ".join("%d to %d" % (a, b) for a, b, g in TAKE_BURSTS)),
        "The first burst is marked at cycle {:,}, the second at cycle {:,}, which is the last sample"
        .format(*take["marked"][:2]),
        "before a gap of 181 cycles, and detected two samples after the first",
        "window's last one. The walker waits at the sample after the second marked one for its",
        "extension word, so it completes the second mark before the first window's request has",
        "taken its time. After %d cycles the carrier sends every %d cycles, or later where the port"
        % (TAKE_PAUSE, WALKER_SPACING),
        "rule holds it back, and bursts once more",
        "(marked at cycle {:,}). All three records must leave on time with their exact leads,"
        .format(take["marked"][2]),
        "QUEUE_DROP is read as 0 after the second and third windows, and the carrier is disabled",
        "at cycle {:,}, after its last record and east sample. STATUS read %d cycles later must"
        .format(take["disable"]) % TAKE_STATUS_AFTER,
        "show it neither ON nor DRAINING, with the estimator idle.",
    ]


def turn_notes(turn):
    return [
        "The turn segment starts at cycle {:,}. Carriers %s start afresh: a disable abandons what"
        .format(turn["start"]) % " and ".join(str(c) for c in turn["restart"]),
        "window their detector is in, and they warm up on %d noise samples at %.1f Msym/s."
        % (bde.WARMUP, channel.NOMINAL_RATE_MSYM),
        "From cycle {:,} each carrier in turn, from carrier 0, sends a run of %d samples in"
        .format(turn["first"]) % bde.RING_WORDS,
        "consecutive cycles, one run per carrier every {:,} cycles for %d periods, and then the"
        .format(TURN_PERIOD) % TURN_PERIODS,
        "noise of the run's first %d samples. Each carrier repeats one run, noise of %d per component"
        % (TURN_TAIL, TURN_SIGMA),
        "with bursts of amplitude %d on run samples %s, so a window read after"
        % (TURN_AMPLITUDE, " and ".join("%d to %d" % b for b in TURN_BURSTS)),
        "the next run has overwritten it still finds its values. The first window of a run is marked",
        "at run sample %d and ends inside the run. The second is marked at sample %d and ends at"
        % (turn["inside"][0], turn["across"][0] + bde.RING_WORDS - bde.WINDOW + 1),
        "sample %d of the carrier's next run, whose writes hold port A past its deadline, so its"
        % turn["across"][0],
        "record is late. All %d records, %d of them late, must leave, and QUEUE_DROP is read as 0"
        % (turn["records"], turn["late"]),
        "after the last.",
    ]


def wrap_notes(wrap):
    return [
        "The wrapped-age segment starts at cycle {:,}. Carrier %d sends noise at %.1f Msym/s and a"
        .format(wrap["start"]) % (wrap["carrier"], channel.NOMINAL_RATE_MSYM),
        "burst of %d symbols (amplitude %d) marked at cycle {:,}, and the window's last sample comes"
        .format(wrap["marked"]) % (WRAP_SYMBOLS, wrap["amplitude"]),
        "{:,} cycles after the marked one, at cycle {:,}, so the age taken modulo 65,536 looks young."
        .format(WRAP_AGE, wrap["end"]),
        "That sample starts a run of %d samples in consecutive cycles, and from the %dth on each repeats"
        % (wrap["run"], bde.RING_WORDS - bde.WINDOW + 2),
        "the ring word that it overwrites. Stage 1 reads the window after the run, with %d samples"
        % WRAP_WRITTEN,
        "written after its first word, and one more sample comes at cycle {:,}, before stage 3 reads"
        .format(wrap["extra"]),
        "it. The record must be late with a lead of 0, which only stage 1's live check can tell.",
    ]


CASES = [workload, two_carriers, irregular, low_rate, enable, frames, bursts, corners]


def main():
    for build in CASES:
        case = build()
        summary = case.finish(estimator.estimate)
        records = summary["result"]["records"]
        margin = record_margin([r for r in records if not r["late"]])
        late = sum(r["late"] for r in records)
        print("%-13s %6d cycles  %6d west words  %3d records  %2d late  deadline margin %s"
              % (case.name, summary["cycles"], summary["west"], summary["records"], late, margin))


if __name__ == "__main__":
    main()

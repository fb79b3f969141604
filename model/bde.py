"""Bit-exact model of the sukkur_bde front end, delay line and record fields."""

import bisect
import collections

PASS_DELAY = 3840
RING_WORDS = 480
DELTA_MAX = 127
ANCHOR_GAP = 4096
ANCHOR_PERIOD = 4096
D_BACKOFF = 32
WINDOW = 256
WARMUP = 128
LATE_AGE = 3776
CARRIERS = 8

DET_ON_RESET = 0x0100
DET_OFF_RESET = 0x0080
EST_CFG_RESET = 6
FRAME_CFG_RESET = 8

ACCUMULATOR_MAX = (1 << 22) - 1

# Margins for predictions that depend on cycle timing inside the block
GUARD_CYCLES = 300
FREE_LEAD_MAX = 1000
FREE_LAG_MAX = 16
WRITE_LATENCY_MAX = 64

# Entries the replay holds read ahead of the ring
READ_AHEAD = 4

IDLE = 0
IN_WINDOW = 1
TAIL = 2


def sample_power(i, q):
    return (i * i + q * q) >> 8


def timing_metric(i, q, i4, q4):
    real = i * i4 + q * q4
    imag = q * i4 - i * q4
    return (abs(real) + abs(imag)) >> 10


class Detector:
    """Energy detector and timing estimator of one carrier, one accepted sample per step."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.fast = 0
        self.slow = 0
        self.count = 0
        self.state = IDLE
        self.window_index = 0
        self.marked = 0
        self.history = collections.deque([(0, 0)] * 4, maxlen=4)
        self.accumulators = [0, 0, 0, 0]

    def abandon(self):
        if self.state == IN_WINDOW:
            self.state = IDLE
            self.accumulators = [0, 0, 0, 0]

    def step(self, index, i, q, det_on, det_off):
        """Process accepted sample number `index`; returns a list of events."""
        events = []
        power = sample_power(i, q)
        arrived_idle = self.state == IDLE

        self.fast = self.fast + (((power << 4) - self.fast) >> 2)
        if arrived_idle:
            shift = 2 if self.count < WARMUP else 7
            self.slow = self.slow + (((power << 4) - self.slow) >> shift)

        if arrived_idle:
            if self.count >= WARMUP and self.fast > self.slow + (det_on << 4):
                self.state = IN_WINDOW
                self.marked = index - D_BACKOFF
                self.window_index = D_BACKOFF
                events.append(("start", self.marked, index))
        elif self.state == IN_WINDOW:
            self.window_index += 1
        elif self.state == TAIL:
            if self.fast < self.slow + (det_off << 4):
                self.state = IDLE
                events.append(("end", index))

        # delay-and-multiply against the sample one symbol earlier
        if self.state == IN_WINDOW:
            i4, q4 = self.history[0]
            metric = timing_metric(i, q, i4, q4)
            lane = self.window_index % 4
            self.accumulators[lane] = min(self.accumulators[lane] + metric, ACCUMULATOR_MAX)
            if self.window_index == WINDOW - 1:
                best = max(self.accumulators)
                phase = self.accumulators.index(best)
                events.append(("window", self.marked, index, phase, self.fast >> 8,
                               list(self.accumulators)))
                self.accumulators = [0, 0, 0, 0]
                self.state = TAIL
                # the window's last sample already counts for the end test
                if self.fast < self.slow + (det_off << 4):
                    self.state = IDLE
                    events.append(("end", index))

        self.history.append((i, q))
        self.count += 1
        return events


def pack_record(carrier, power, fields):
    word = carrier << 61
    word |= (power & 0xFFF) << 36
    word |= (fields["offset"] & 0x3FF) << 26
    word |= (fields["timing_phase"] & 0x3) << 24
    word |= (fields["phase"] & 0xFF) << 16
    word |= (fields["uw_position"] & 0x1F) << 11
    word |= fields["score"] & 0x7FF
    return word


def window_symbols(samples, marked, phase):
    return [samples[marked + phase + 4 * j] for j in range(64)]


class ModelError(Exception):
    pass


def port_rule_broken(cycles, until):
    """First sample up to cycle until that makes 481 of the carrier within 3,840 cycles."""
    for k in range(RING_WORDS, len(cycles)):
        if cycles[k] > until:
            break
        if cycles[k] - cycles[k - RING_WORDS] < PASS_DELAY:
            return cycles[k]
    return None


class Block:
    """Runs a west stream, (valid, slot, carrier, i, q) for each cycle on the west pins, and the
    CTRL writes. A sample of cycle t is due east in cycle t + PASS_DELAY."""

    def __init__(self, estimate, uw_word, det_on=DET_ON_RESET, det_off=DET_OFF_RESET,
                 uw_shift=EST_CFG_RESET):
        self.estimate = estimate
        self.uw_word = uw_word
        self.det_on = det_on
        self.det_off = det_off
        self.uw_shift = uw_shift

    def run(self, west, ctrl_writes):
        changes = self.open_timeline(west, ctrl_writes)
        detectors = [Detector() for _ in range(CARRIERS)]
        samples = [[] for _ in range(CARRIERS)]
        arrivals = [[] for _ in range(CARRIERS)]
        slot_counts = [-1] * CARRIERS
        opened = [False] * CARRIERS
        accepted = [False] * len(west)
        overrun = [False] * len(west)
        overrun_counts = [0] * CARRIERS
        requests = []
        starts = []
        start_slots = [0] * CARRIERS
        change_index = 0

        for cycle, (valid, slot, carrier, i, q) in enumerate(west):
            while change_index < len(changes) and changes[change_index][0] <= cycle:
                _, c, state = changes[change_index]
                if state:
                    detectors[c].clear()
                else:
                    detectors[c].abandon()
                opened[c] = state
                change_index += 1
            if not valid:
                continue
            if slot:
                slot_counts[carrier] += 1
            if not opened[carrier]:
                continue

            if self.overrun_drop(arrivals[carrier], cycle):
                overrun[cycle] = True
                overrun_counts[carrier] += 1
                continue

            accepted[cycle] = True
            index = len(samples[carrier])
            samples[carrier].append((i, q))
            arrivals[carrier].append(cycle)
            for event in detectors[carrier].step(index, i, q, self.det_on, self.det_off):
                if event[0] == "start":
                    starts.append((carrier, event[1], event[2], cycle))
                    start_slots[carrier] = max(slot_counts[carrier], 0)
                elif event[0] == "window":
                    _, marked, last, phase, power, accumulators = event
                    requests.append(dict(carrier=carrier, marked=marked, last=last,
                                         phase=phase, power=power,
                                         accumulators=accumulators,
                                         marked_cycle=arrivals[carrier][marked],
                                         end_cycle=cycle,
                                         slot=start_slots[carrier]))

        records = []
        for request in requests:
            c = request["carrier"]
            symbols = window_symbols(samples[c], request["marked"], request["phase"])
            result = self.estimate(symbols, request["power"], request["phase"],
                                   self.uw_word, self.uw_shift)
            fields = dict(offset=result["offset"], timing_phase=result["tphase"],
                          phase=result["cphase"], uw_position=result["uwpos"],
                          score=result["score"])
            request["record"] = pack_record(c, result["power"], fields)
            request["fields"] = fields
            records.append(request)

        self.check_queue(records, arrivals)
        self.check_disables(records)
        return dict(accepted=accepted, overrun=overrun, overrun_counts=overrun_counts,
                    records=records, starts=starts, samples=samples, arrivals=arrivals)

    def open_timeline(self, west, ctrl_writes):
        """Cycle at which each carrier's filter opens or closes, with the guard checks."""
        by_carrier = [[] for _ in range(CARRIERS)]
        for cycle, (valid, slot, carrier, i, q) in enumerate(west):
            if valid:
                by_carrier[carrier].append(cycle)

        def samples_between(c, first, last):
            return [t for t in by_carrier[c] if first <= t <= last]

        changes = []
        self.disables = []
        enabled = 0
        closed_at = [None] * CARRIERS
        for write_cycle, value in sorted(ctrl_writes):
            for c in range(CARRIERS):
                old = (enabled >> c) & 1
                new = (value >> c) & 1
                if old == new:
                    continue
                if new:
                    settle = write_cycle
                    if closed_at[c] is not None:
                        before = [t for t in by_carrier[c] if t < closed_at[c]]
                        if before:
                            settle = max(settle, before[-1] + PASS_DELAY)
                    effect = settle + GUARD_CYCLES
                else:
                    effect = write_cycle + GUARD_CYCLES
                    closed_at[c] = write_cycle
                    self.disables.append((write_cycle, c))
                inside = samples_between(c, write_cycle, effect)
                if inside:
                    raise ModelError("carrier %d has samples in the guard of the CTRL write "
                                     "at cycle %d (first at %d)" % (c, write_cycle, inside[0]))
                changes.append((effect if new else write_cycle, c, bool(new)))
            enabled = value
        changes.sort()
        return changes

    @staticmethod
    def overrun_drop(arrivals, cycle):
        """A sample is dropped when 480 written words are still unread by the replay.

        The replay reads up to four entries ahead as soon as they are written, so these do not
        count. Samples within 16 cycles of their east time may still be counted, and the
        decision must come out the same for any read timing in between.
        """
        def since(first):
            return len(arrivals) - bisect.bisect_right(arrivals, first)

        unsure = since(cycle - PASS_DELAY - FREE_LAG_MAX)
        settled = unsure - since(cycle - WRITE_LATENCY_MAX - 1)
        if unsure - min(READ_AHEAD, settled) < RING_WORDS:
            return False
        if since(cycle - PASS_DELAY + FREE_LEAD_MAX) - READ_AHEAD >= RING_WORDS:
            return True
        raise ModelError("overrun decision at cycle %d depends on the ring's read timing" % cycle)

    @staticmethod
    def check_queue(records, arrivals):
        """Requests of one carrier may wait together, since the queue keeps every request of a
        stream that keeps the port rule. Where two may meet, the rule must hold up to the later."""
        last = {}
        for request in sorted(records, key=lambda r: r["end_cycle"]):
            c = request["carrier"]
            if c in last and request["end_cycle"] <= last[c]["marked_cycle"] + LATE_AGE:
                broken = port_rule_broken(arrivals[c], request["end_cycle"])
                if broken is not None:
                    raise ModelError("carrier %d requests at cycles %d and %d may meet in the queue, "
                                     "and its sample of cycle %d breaks the port rule"
                                     % (c, last[c]["end_cycle"], request["end_cycle"], broken))
            last[c] = request

    def check_disables(self, records):
        """A request queued when its carrier is disabled may be cancelled, so none must be."""
        for write_cycle, c in self.disables:
            for request in records:
                if request["carrier"] != c or request["end_cycle"] >= write_cycle:
                    continue
                if request["marked_cycle"] + LATE_AGE >= write_cycle:
                    raise ModelError("carrier %d is disabled at cycle %d while its record of "
                                     "cycle %d may be queued" % (c, write_cycle, request["end_cycle"]))


class RecordBanks:
    """Frame counting and the two record banks, driven in time order."""

    def __init__(self):
        self.frame_slots = FRAME_CFG_RESET
        self.write_bank = 0
        self.released = [False, True]
        self.frame = [0, 0]
        self.contents = [[], []]
        self.slot_count = 0
        self.frame_counter = 0
        self.dropping = False
        self.dropped = 0
        self.latch = 0

    def tick(self):
        """A slot tick; returns True when it is a frame boundary."""
        self.slot_count += 1
        if self.slot_count < self.frame_slots:
            return False
        self.slot_count = 0
        self.frame_counter += 1
        if self.released[1 - self.write_bank]:
            self.swap()
        else:
            self.dropping = True
        return True

    def swap(self):
        bank = 1 - self.write_bank
        self.write_bank = bank
        self.released[bank] = False
        self.contents[bank] = []
        self.frame[bank] = self.frame_counter & 0xFF
        self.dropping = False

    def set_frame_slots(self, value):
        self.frame_slots = max(value & 0x3F, 1)

    def command(self, value):
        for bank in (0, 1):
            if (value >> bank) & 1 and bank != self.write_bank:
                self.released[bank] = True
        if value & 4 and self.released[1 - self.write_bank]:
            self.swap()

    def record(self, word):
        bank = self.contents[self.write_bank]
        if self.dropping or len(bank) >= 256:
            self.dropped = min(self.dropped + 1, 0xFFFF)
        else:
            bank.append(word)

    def status(self, bank):
        value = len(self.contents[bank])
        value |= self.frame[bank] << 16
        value |= int(self.released[bank]) << 30
        value |= int(bank == self.write_bank) << 31
        return value

    def read_record(self, offset):
        """Host read in the record window; returns (expected, mask)."""
        bank = self.contents[1 - self.write_bank]
        index = offset >> 3
        if offset & 4:
            return self.latch >> 32, 0xE000FFFF
        self.latch = bank[index] if index < len(bank) else 0
        return self.latch & 0xFFFFFFFF, 0xFFFFFFFF

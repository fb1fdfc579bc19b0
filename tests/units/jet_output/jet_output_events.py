#!/usr/bin/env python3
import argparse
import glob
import os
import sys
from dataclasses import dataclass, replace
from types import SimpleNamespace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jfmodel                                                   # noqa: E402
from jfmodel.generator import merge_settings, generate_event    # noqa: E402

ROWS, COLUMNS, SLOTS = 20, 32, 12
FRAME = 72
ORBIT = 3564
ALL_ROWS = (1 << ROWS) - 1
IDLE_WORD = 0xCCCCCCCCCC
UNCOVERED_MAX = 255 * ROWS * COLUMNS

# Cycles from T0 in which each held input takes the new event's value. The gather may hand
# the jets over in cycle 92 or 93 and n in cycle 91 or earlier, so both ends are run.
PUBLISH = {"context": 0, "row_good": 81, "overflow": 83, "count": 91, "jets": 92}
HANDOVER = {92: {"count": 91, "jets": 92}, 93: {"count": 88, "jets": 93}}
SUM_LOAD = 92            # uncovered_sum_next is valid in this cycle only
DENSITY_CYCLE = 95
HEADER_CYCLE = 108
PIN_DELAY = 2            # tick t is in the output register in 108 + t and at the pins in 110 + t
TICKS = 10
BUSY_CYCLE = 9           # header bit 4 is BUSY as asserted in cycle 9 of the event
ALIGN_TICK = 8           # event_scheduler loads event_tick with 8 when frames align


@dataclass
class Record:
    label: str
    jets: list                     # (eta, phi, E, saturated) in seed order
    n: int
    U: int
    row_good: int = ALL_ROWS
    overflow: bool = False
    busy: bool = False
    bcn: int = None
    sequence: int = None
    busy_elsewhere: int = None     # BUSY level in the other cycles of the frame, random if None
    model_ticks: list = None       # process_event's own ticks, for a cross-check


def expected_ticks(record):
    rho = jfmodel.density(record.n, record.U)
    jets = []
    for eta, phi, energy, saturated in record.jets:
        cls = jfmodel.area_class(eta)
        jets.append(jfmodel.Jet(eta=eta, phi=phi, E=energy, saturated=saturated, area_class=cls,
                                area=jfmodel.area(eta), clipped=cls < 5,
                                E_sub=jfmodel.subtract(energy, saturated, jfmodel.area(eta), rho),
                                rank=0))
    for jet, rank in zip(jets, jfmodel.ranks([jet.E_sub for jet in jets])):
        jet.rank = rank
    header = SimpleNamespace(jets=jets, bcn=record.bcn, rho=rho,
                             link_error=record.row_good != ALL_ROWS, busy=record.busy,
                             seed_overflow=record.overflow, n_zero=record.n == 0,
                             sequence=record.sequence)
    return jfmodel.record_ticks(header)


def pileup(rho, eta):
    return (rho * jfmodel.area(eta) + 32) >> 6


def positions(rng, count, etas=None):
    if etas is None:
        cells = rng.permutation(ROWS * COLUMNS)[:count]
        return [(int(cell) // COLUMNS, int(cell) % COLUMNS) for cell in cells]
    chosen = []
    for eta in etas:
        phi = int(rng.integers(COLUMNS))
        while (eta, phi) in chosen:
            phi = (phi + 1) % COLUMNS
        chosen.append((eta, phi))
    return chosen


def good_mask(failed):
    mask = ALL_ROWS
    for row in failed:
        mask &= ~(1 << row)
    return mask


# DIRECTED EVENTS
# n = 64 gives R = 2^17 and rho = U exactly, which sets any density from 0 to 16320.

def directed(rng):
    events = []
    add = events.append

    add(Record("no jets, every row good", [], n=640, U=2317))
    add(Record("no jets, U at its maximum 163200", [], n=640, U=UNCOVERED_MAX))
    full = [(eta, phi) for eta in (3, 10, 16) for phi in (0, 8, 16, 24)]
    add(Record("twelve jets cover everything, n = 0", [(e, p, 900 + 37 * i, False)
                                                      for i, (e, p) in enumerate(full)], n=0, U=0))
    add(Record("n = 1, U = 255", [(9, 4, 3000, False), (2, 20, 700, False)], n=1, U=255))
    add(Record("n = 1, U = 0", [(11, 30, 1500, False)], n=1, U=0))
    add(Record("n = 1, U = 254", [(11, 30, 1500, False), (5, 3, 1500, False)], n=1, U=254))

    for n in (2, 3, 7, 63, 64, 65, 127, 128, 255, 256, 511, 512, 513, 639, 640):
        count = 0 if n == 640 else int(rng.integers(1, SLOTS + 1))
        jets = [(e, p, int(rng.integers(0, 254 * jfmodel.area(e))), False)
                for e, p in positions(rng, count)]
        add(Record(f"n = {n}, U = 255 n", jets, n=n, U=255 * n))
        add(Record(f"n = {n}, U = 255 n - 1", jets[::-1], n=n, U=255 * n - 1))

    # Unclamped density 16382, 16383 and 16384 at n = 640, then far beyond. These U lie
    # above 255 n, so the gather never produces them.
    targets = {}
    shift = 9                                               # floor(log2(640))
    for total in range(163700, 163900):
        raw = (total * jfmodel.reciprocal(640) + (1 << (10 + shift))) >> (11 + shift)
        targets.setdefault(raw, total)
    for raw in (16382, 16383, 16384):
        add(Record(f"unclamped density {raw} (U above 255 n)", [(7, 7, 20000, False)],
                   n=640, U=targets[raw]))
    for n in (1, 3, 64, 600):
        add(Record(f"density clamped, n = {n}, U = 262143 (above 255 n)",
                   [(e, p, 20574, False) for e, p in positions(rng, 3)], n=n, U=(1 << 18) - 1))
    add(Record("n = 0 with U = 4000 (not from the gather)", [(8, 8, 4000, False)], n=0, U=4000))

    etas = [0, 19, 1, 18, 2, 17, 3, 16, 4, 15, 5, 14]
    add(Record("every area class, equal E, rho 2560",
               [(e, p, 4000, False) for e, p in positions(rng, SLOTS, etas)], n=64, U=2560))
    add(Record("every area class, rho 0",
               [(e, p, 1000 + 10 * i, False) for i, (e, p) in enumerate(positions(rng, SLOTS, etas))],
               n=64, U=0))
    add(Record("class 5 rows 6 to 13",
               [(e, p, 3000 - 50 * i, False)
                for i, (e, p) in enumerate(positions(rng, 8, list(range(6, 14))))], n=64, U=777))

    rho = 1000
    jets = []
    for index, (e, p) in enumerate(positions(rng, SLOTS, [0, 1, 2, 3, 4, 5] * 2)):
        jets.append((e, p, pileup(rho, e) + (1 if index >= 6 else 0), False))
    add(Record("E equal to the pileup and one above, every class", jets, n=64, U=rho))
    jets = [(e, p, max(0, pileup(rho, e) - 1 + index % 3), False)
            for index, (e, p) in enumerate(positions(rng, SLOTS, [19, 18, 17, 16, 15, 14] * 2))]
    add(Record("E one below, at and one above the pileup", jets, n=64, U=rho))
    add(Record("all jets clamped to zero, rho 16320",
               [(e, p, int(rng.integers(0, 3000)), False) for e, p in positions(rng, SLOTS)],
               n=64, U=16320))
    add(Record("unsaturated maximum 20574 against rho 16320",
               [(10, 5, 20574, False), (0, 9, 11730, False), (12, 20, 20574, False)], n=64, U=16320))

    add(Record("saturated jets among others, rho 12000",
               [(9, 1, 20655, True), (3, 12, 20574, False), (0, 30, 255, True), (15, 16, 30, False),
                (19, 4, 11730, True), (6, 22, 9000, False)], n=64, U=12000))
    add(Record("all twelve saturated",
               [(e, p, 255 + 1000 * i, True) for i, (e, p) in enumerate(positions(rng, SLOTS))],
               n=300, U=9000))
    add(Record("saturated with n = 0", [(4, 4, 5000, True), (14, 28, 300, False)], n=0, U=0))

    add(Record("all twelve equal, rho 0",
               [(e, p, 1000, False) for e, p in positions(rng, SLOTS)], n=64, U=0))
    add(Record("equal keys in four groups",
               [(e, p, value, False) for (e, p), value in
                zip(positions(rng, SLOTS), [500, 700, 500, 700, 900, 500, 700, 900, 100, 100, 900, 500])],
               n=64, U=0))
    add(Record("equal keys after subtraction in different classes",
               [(0, 3, 2000 + pileup(4000, 0), False), (5, 9, 2000 + pileup(4000, 5), False),
                (19, 30, 2000 + pileup(4000, 19), False), (2, 14, 2000 + pileup(4000, 2), False),
                (9, 27, 1999 + pileup(4000, 9), False)], n=64, U=4000))
    add(Record("keys descending in seed order",
               [(e, p, 6000 - 400 * i, False) for i, (e, p) in enumerate(positions(rng, SLOTS))],
               n=64, U=100))
    add(Record("keys ascending in seed order",
               [(e, p, 500 + 400 * i, False) for i, (e, p) in enumerate(positions(rng, SLOTS))],
               n=64, U=100))

    for count in (1, 2, 5, 11):
        add(Record(f"{count} jets",
                   [(e, p, int(rng.integers(300, 9000)), False) for e, p in positions(rng, count)],
                   n=int(rng.integers(100, 500)), U=int(rng.integers(0, 20000))))

    add(Record("row 0 failed", [(10, 10, 3000, False)], n=400, U=900, row_good=good_mask([0])))
    add(Record("row 19 failed", [(10, 10, 3000, False)], n=400, U=900, row_good=good_mask([19])))
    add(Record("every row failed", [], n=0, U=0, row_good=0))
    add(Record("alternate rows failed", [(1, 2, 800, False)], n=250, U=600,
               row_good=good_mask(range(0, ROWS, 2))))
    add(Record("seed overflow", [(e, p, 2000, False) for e, p in positions(rng, SLOTS)],
               n=200, U=3000, overflow=True))
    add(Record("every header flag set",
               [(e, p, 2000 + i, True) for i, (e, p) in enumerate(positions(rng, SLOTS))],
               n=0, U=0, row_good=good_mask([7]), overflow=True, busy=True, bcn=3563, sequence=3))
    add(Record(f"BUSY in cycle {BUSY_CYCLE} only", [(3, 3, 1234, False)], n=500, U=2000,
               busy=True, busy_elsewhere=0))
    add(Record(f"BUSY in every cycle but cycle {BUSY_CYCLE}", [(3, 4, 1234, False)], n=500,
               U=2001, busy_elsewhere=1))
    add(Record(f"BUSY in cycle {BUSY_CYCLE} only, again", [(3, 5, 1234, False)], n=500, U=2002,
               busy=True, busy_elsewhere=0))
    for bcn, sequence in ((0, 0), (3563, 1), (0xAAA, 2), (0x555, 3), (0xAAA, 0), (0x555, 1)):
        add(Record(f"BCN {bcn} sequence {sequence}", [(9, bcn % COLUMNS, 700 + sequence, False)],
                   n=300, U=bcn, bcn=bcn, sequence=sequence))

    # Back to back, every field changes from one event to the next.
    first = Record("back to back, flags clear", [(e, p, 5000 - 300 * i, False)
                                                 for i, (e, p) in enumerate(positions(rng, SLOTS))],
                   n=123, U=4567, bcn=0x555, sequence=1)
    second = Record("back to back, flags set", [(e, p, 300 + 250 * i, i % 4 == 0)
                                                for i, (e, p) in enumerate(positions(rng, 7))],
                    n=0, U=0, row_good=good_mask([4, 13]), overflow=True, busy=True, bcn=0xAAA,
                    sequence=2)
    third = Record("back to back, one jet", [(19, 31, 9999, False)], n=511, U=77777, bcn=17,
                   sequence=0)
    for _ in range(2):
        events += [first, second, third]
    return [replace(record) for record in events]


# RANDOM GATHER-LEVEL EVENTS

def random_events(rng, count):
    events = []
    for index in range(count):
        jets_count = int(rng.choice([0, 1, 2, 3, 5, 8, 11, 12, 12, 12, 12]))
        if rng.uniform() < 0.06:
            n = 0
        elif rng.uniform() < 0.2:
            n = int(rng.choice([1, 2, 3, 63, 64, 65, 127, 128, 255, 256, 511, 512, 639, 640]))
        else:
            n = int(rng.integers(1, 641))
        if n == 640:
            jets_count = 0
        style = rng.uniform()
        if n == 0:
            total = 0
        elif style < 0.15:
            total = 255 * n
        elif style < 0.4:
            total = int(rng.integers(0, 8 * n + 1))
        else:
            total = int(rng.integers(0, 255 * n + 1))
        rho = jfmodel.density(n, total)
        ties = rng.uniform() < 0.3
        tie_values = [int(v) for v in rng.integers(0, 4000, size=3)]
        jets = []
        for eta, phi in positions(rng, jets_count):
            area = jfmodel.area(eta)
            if rng.uniform() < 0.1:
                jets.append((eta, phi, int(rng.integers(255, 255 * area + 1)), True))
                continue
            mode = rng.uniform()
            if ties:
                energy = int(rng.choice(tie_values)) + pileup(rho, eta)
            elif mode < 0.3:
                energy = pileup(rho, eta) + int(rng.integers(-2, 3))
            else:
                energy = int(rng.integers(0, 254 * area + 1))
            jets.append((eta, phi, min(max(energy, 0), 254 * area), False))
        failed = [row for row in range(ROWS) if rng.uniform() < 0.04] if rng.uniform() < 0.3 else []
        events.append(Record(f"random {index}", jets, n=n, U=total, row_good=good_mask(failed),
                             overflow=jets_count == SLOTS and rng.uniform() < 0.3,
                             busy=bool(rng.uniform() < 0.3),
                             bcn=int(rng.integers(ORBIT)), sequence=int(rng.integers(4))))
    return events


# WHOLE EVENTS THROUGH THE MODEL

def from_result(label, result):
    jets = [(jet.eta, jet.phi, jet.E, jet.saturated) for jet in result.jets]
    good = sum(1 << row for row in range(ROWS) if result.row_good[row])
    return Record(label, jets, n=result.n, U=result.U, row_good=good,
                  overflow=result.seed_overflow, busy=result.busy, bcn=result.bcn,
                  sequence=result.sequence, model_ticks=list(result.ticks))


def model_events(rng, count):
    events = []
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.case"))):
        for index, event in enumerate(jfmodel.read_case(path).events):
            events.append(from_result(f"{os.path.basename(path)} event {index}",
                                      jfmodel.process_event(event)))
    settings = merge_settings({
        "jets_per_event": [0, 16],
        "jet_et": {"spectrum": "flat", "min": 20, "max": 3000},
        "faults": {"down": 0.05, "header": 0.05, "crc": 0.1, "cut": 0.05}})
    for index in range(count):
        mean = (0.5, 2.0, 6.0, 20.0, 60.0)[index % 5]
        event, _ = generate_event(settings, rng, pileup_mean=mean)
        event.bcn = int(rng.integers(ORBIT))
        event.sequence = index % 4
        event.busy = bool(rng.uniform() < 0.25)
        events.append(from_result(f"generated {index}, pileup mean {mean}",
                                  jfmodel.process_event(event)))
    return events


def garbage(rng, label):
    jets = [(int(rng.integers(ROWS)), int(rng.integers(COLUMNS)), int(rng.integers(1 << 15)),
             bool(rng.integers(2))) for _ in range(int(rng.integers(0, SLOTS + 1)))]
    n = int(rng.integers(0, 641))
    return Record(label, jets, n=n, U=int(rng.integers(0, 255 * n + 1)),
                  row_good=int(rng.integers(1 << ROWS)), overflow=bool(rng.integers(2)),
                  busy=bool(rng.integers(2)), bcn=int(rng.integers(ORBIT)),
                  sequence=int(rng.integers(4)))


# CONTROL TIMELINE

class Timeline:
    def __init__(self):
        self.rst, self.tick, self.valid, self.clock_on = [], [], [], []
        self.starts = []

    def __len__(self):
        return len(self.tick)

    def _add(self, rst, tick, valid):
        self.rst.append(rst)
        self.tick.append(tick)
        self.valid.append(valid)
        self.clock_on.append(3)
        if tick == 0 and valid and not rst:
            self.starts.append(len(self.tick) - 1)

    def reset(self, cycles):
        for _ in range(cycles):
            self._add(1, 0, 0)

    def count(self, cycles):
        valid = self.valid[-1] if self.valid and not self.rst[-1] else 0
        for _ in range(cycles):
            self._add(0, (self.tick[-1] + 1) % FRAME, valid)

    def count_to(self, tick):
        while self.tick[-1] != tick:
            self.count(1)

    def align(self):
        self._add(0, ALIGN_TICK, 1)

    def valid_starts(self):
        return list(self.starts)

    def run_frames(self, frames):
        while len(self.starts) < frames:
            self.count(1)

    def run_until(self, frames):
        self.run_frames(frames)
        last = self.valid_starts()[frames - 1]
        self.count(last + HEADER_CYCLE + TICKS + PIN_DELAY + 4 - len(self))

    def stop_clock(self, group, start, cycles):
        for cycle in range(start, min(start + cycles, len(self))):
            self.clock_on[cycle] &= ~(1 << group)


def standard_timeline(frames):
    timeline = Timeline()
    timeline.reset(6)
    timeline.count_to(40)
    timeline.align()
    timeline.run_until(frames)
    return timeline


# Align, reset in the middle of a record, realign, then reset for one cycle early in a frame.
def reset_timeline(plan):
    timeline = Timeline()
    timeline.reset(6)
    timeline.count_to(20)
    timeline.align()
    timeline.run_frames(plan[0])
    start = timeline.valid_starts()[-1]
    timeline.count(start + HEADER_CYCLE + 4 - len(timeline))
    timeline.reset(7)
    timeline.count(70)
    timeline.count_to(60)
    timeline.align()
    timeline.run_frames(plan[1])
    start = timeline.valid_starts()[-1]
    timeline.count(start + 50 - len(timeline))
    timeline.reset(1)
    timeline.count(12)
    timeline.align()
    timeline.run_until(plan[2])
    return timeline


# SCHEDULE

# A jump of event_tick at alignment starts the first aligned frame, which gives no record.
def frame_starts(timeline):
    starts = []
    for c in range(len(timeline)):
        if timeline.rst[c]:
            continue
        tick = timeline.tick[c]
        previous = timeline.tick[c - 1] if c else None
        if tick == 0:
            starts.append((c, c, bool(timeline.valid[c])))
        elif previous is not None and tick != (previous + 1) % FRAME:
            starts.append((c - tick, c, False))
    return starts


def build(timeline, events, rng, jets_cycle=92):
    cycles = len(timeline)
    starts = frame_starts(timeline)
    pending = list(events)
    frames = []
    for number, (start, seen, valid) in enumerate(starts):
        if valid and pending:
            record = pending.pop(0)
        else:
            record = garbage(rng, f"{'fill' if valid else 'unaligned'} frame {number}")
        record = replace(record)
        if record.bcn is None:
            record.bcn = (24 * number) % ORBIT
        if record.sequence is None:
            record.sequence = number % 4
        frames.append((start, seen, valid, record))
    if pending:
        raise SystemExit(f"timeline holds {len(events) - len(pending)} of {len(events)} events")

    # Inputs, each held from its publishing cycle until the next event's.
    initial = garbage(rng, "power-up")
    held = {}
    for key, offset in dict(PUBLISH, **HANDOVER[jets_cycle]).items():
        # the scheduler gives the first aligned frame its BCN at the jump
        if key == "context":
            changes = {max(start, seen): record for start, seen, _, record in frames
                       if max(start, seen) < cycles}
        else:
            changes = {start + offset: record for start, seen, _, record in frames
                       if seen <= start + offset < cycles}
        current = initial
        held[key] = []
        for c in range(cycles):
            current = changes.get(c, current)
            held[key].append(current)

    # Strobes, none while the gather is in reset. The sum is junk outside its load cycle.
    jets_ready = [0] * cycles
    sum_load = [0] * cycles
    sum_next = [int(value) for value in rng.integers(0, 1 << 18, size=cycles)]
    for start, seen, _, record in frames:
        c = start + jets_cycle
        if seen <= c < cycles and not timeline.rst[c]:
            jets_ready[c] = 1
        c = start + SUM_LOAD
        if seen <= c < cycles and not timeline.rst[c]:
            sum_load[c] = 1
            sum_next[c] = record.U

    # BUSY counts in one cycle of the frame and wanders in the others.
    busy = []
    level = 0
    for c in range(cycles):
        if rng.uniform() < 0.2:
            level ^= 1
        busy.append(level)
    for start, _, valid, record in frames:
        if valid and record.busy_elsewhere is not None:
            for c in range(max(start, 0), min(start + FRAME, cycles)):
                busy[c] = record.busy_elsewhere
    for start, _, _, record in frames:
        if 0 <= start + BUSY_CYCLE < cycles:
            busy[start + BUSY_CYCLE] = int(record.busy)

    # Expected lane words, alive until a reset reaches the record.
    lane = [IDLE_WORD] * cycles
    lane_tag = [(0xFFFF, 0xF)] * cycles
    lane_check = [0] + [1] * (cycles - 1)
    reset_cycles = np.cumsum(timeline.rst)
    legend = []
    for number, (start, seen, valid, record) in enumerate(frames):
        if not valid:
            continue
        ticks = expected_ticks(record)
        if record.model_ticks is not None and ticks != record.model_ticks:
            raise SystemExit(f"{record.label}: gather-level ticks differ from process_event")
        sent = 0
        for t in range(TICKS):
            c = start + HEADER_CYCLE + t
            if c >= cycles:
                continue
            before = reset_cycles[c - 1] - (reset_cycles[start - 1] if start else 0)
            if before == 0:
                lane[c] = ticks[t]
                lane_tag[c] = (number, t)
                sent += 1
        legend.append((number, start, sent, record, ticks))

    # Density in its cycle, and the event entry from the header's cycle until the next header
    # or a reset, whichever comes first.
    density_check = [0] * cycles
    density = [0] * cycles
    entry_check = [0] * cycles
    entry = [(0, 0, 0)] * cycles
    headers = []
    for number, (start, seen, valid, record) in enumerate(frames):
        c = start + DENSITY_CYCLE
        if valid and c < cycles and not any(timeline.rst[start + 81:c + 1]):
            density_check[c] = 1
            density[c] = jfmodel.density(record.n, record.U)
        c = start + HEADER_CYCLE
        if valid and c < cycles and lane_tag[c] == (number, 0):
            headers.append((c, record))
    for index, (c, record) in enumerate(headers):
        end = headers[index + 1][0] if index + 1 < len(headers) else cycles
        while c < end and not timeline.rst[c]:
            entry_check[c] = 1
            entry[c] = (record.row_good, record.n, int(record.overflow))
            c += 1

    rows = []
    for c in range(cycles):
        on = timeline.clock_on[c]
        pin_check = 0
        for group in (0, 1):
            if (c >= 3 and lane_check[c - PIN_DELAY] and on >> group & 1
                    and timeline.clock_on[c - 1] >> group & 1):
                pin_check |= 1 << group
        frozen = ~on & 3
        context = held["context"][c]
        jets = held["jets"][c]
        rows.append(dict(
            rst=timeline.rst[c], clock_on=on, tick=timeline.tick[c], valid=timeline.valid[c],
            bcn=0 if timeline.rst[c] else context.bcn,
            sequence=0 if timeline.rst[c] else context.sequence,
            busy=busy[c], row_good=held["row_good"][c].row_good,
            overflow=int(held["overflow"][c].overflow),
            jets_ready=jets_ready[c], jets=jets, n=held["count"][c].n, sum_load=sum_load[c],
            sum_next=sum_next[c],
            lane_check=lane_check[c], lane_tag=lane_tag[c], lane=lane[c],
            pin_check=pin_check, frozen=frozen,
            pin_tag=lane_tag[c - PIN_DELAY] if c >= PIN_DELAY else (0xFFFF, 0xF),
            pin=lane[c - PIN_DELAY] if c >= PIN_DELAY else IDLE_WORD,
            entry_check=entry_check[c], entry=entry[c], density_check=density_check[c],
            density=density[c]))
    return rows, legend


def jet_buses(jets, rng):
    valid = sums = saturated = etas = phis = 0
    for slot in range(SLOTS):
        if slot < len(jets):
            eta, phi, energy, flag = jets[slot]
            valid |= 1 << slot
        else:
            # empty slots carry junk, the valid bits alone mark the jets
            eta, phi = int(rng.integers(32)), int(rng.integers(32))
            energy, flag = int(rng.integers(1 << 15)), bool(rng.integers(2))
        sums |= energy << (15 * slot)
        saturated |= int(flag) << slot
        etas |= eta << (5 * slot)
        phis |= phi << (5 * slot)
    return valid, sums, saturated, etas, phis


def write(path, rows, legend, rng):
    with open(path, "w") as out:
        out.write(f"{len(rows):x}\n")
        junk = {}
        for row in rows:
            key = id(row["jets"])
            if key not in junk:
                junk[key] = jet_buses(row["jets"].jets, rng)
            valid, sums, saturated, etas, phis = junk[key]
            fields = [row["rst"], row["clock_on"], row["tick"], row["valid"], row["bcn"],
                      row["sequence"], row["busy"], row["row_good"], row["overflow"],
                      row["jets_ready"], valid, sums, saturated, etas, phis, row["n"],
                      row["sum_load"], row["sum_next"],
                      row["lane_check"], row["lane_tag"][0], row["lane_tag"][1], row["lane"],
                      row["pin_check"], row["frozen"], row["pin_tag"][0], row["pin_tag"][1],
                      row["pin"], row["entry_check"], *row["entry"], row["density_check"],
                      row["density"]]
            out.write(" ".join(f"{value:x}" for value in fields) + "\n")
    with open(os.path.splitext(path)[0] + ".legend", "w") as out:
        for number, start, sent, record, ticks in legend:
            out.write(f"event {number} T0 {start} ticks sent {sent}: {record.label}\n")
            out.write(f"    n {record.n} U {record.U} rho {jfmodel.density(record.n, record.U)} "
                      f"row_good {record.row_good:05x} overflow {int(record.overflow)} "
                      f"busy {int(record.busy)} bcn {record.bcn} sequence {record.sequence}\n")
            for eta, phi, energy, flag in record.jets:
                out.write(f"    jet eta {eta} phi {phi} E {energy} saturated {int(flag)}\n")
            out.write("    ticks " + " ".join(f"{tick:010x}" for tick in ticks) + "\n")


# BAD INPUTS
# Each must make the testbench fail, with the error kind that run.sh looks for.

def spoil_lane(rows):
    for row in rows:
        if row["lane_check"] and row["lane_tag"][1] == 0:
            row["lane"] ^= 1 << 6                           # density LSB of one header
            return
    raise SystemExit("no header tick to spoil")


def spoil_pins(rows):
    for row in rows:
        if row["pin_check"] == 3 and row["pin_tag"][1] == 5:
            row["pin"] ^= 1 << 33                           # one payload bit on lane 8, pins only
            return
    raise SystemExit("no payload tick to spoil")


def spoil_entry(rows):
    for row in rows:
        if row["entry_check"]:
            good, count, overflow = row["entry"]
            row["entry"] = (good, count ^ 1, overflow)        # one cycle of one event entry
            return
    raise SystemExit("no event entry to spoil")


def spoil_density(rows):
    for row in rows:
        if row["density_check"]:
            row["density"] ^= 1 << 13
            return
    raise SystemExit("no density to spoil")


def main():
    parser = argparse.ArgumentParser(description="Per-cycle stimulus and expected output for tb_jet_output.")
    parser.add_argument("suite", choices=["directed", "model", "random", "reset", "stop0", "stop1",
                                          "bad_lane", "bad_pins", "bad_stop", "bad_entry",
                                          "bad_density"])
    parser.add_argument("--jets-cycle", type=int, choices=sorted(HANDOVER), default=92)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=300)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    if args.suite in ("directed", "bad_lane", "bad_pins", "bad_entry", "bad_density"):
        events = directed(rng)
        timeline = standard_timeline(len(events))
    elif args.suite == "model":
        events = model_events(rng, args.events)
        timeline = standard_timeline(len(events))
    elif args.suite == "random":
        events = random_events(rng, args.events)
        timeline = standard_timeline(len(events))
    elif args.suite == "reset":
        events = random_events(rng, 10)
        timeline = reset_timeline((4, 7, 10))
    else:
        events = random_events(rng, 8)
        timeline = standard_timeline(len(events))
        group = 1 if args.suite in ("stop1", "bad_stop") else 0
        start = timeline.valid_starts()[2] + 100
        timeline.stop_clock(group, start, 150)

    rows, legend = build(timeline, events, rng, args.jets_cycle)
    if args.suite == "bad_lane":
        spoil_lane(rows)
    elif args.suite == "bad_entry":
        spoil_entry(rows)
    elif args.suite == "bad_density":
        spoil_density(rows)
    elif args.suite == "bad_pins":
        spoil_pins(rows)
    elif args.suite == "bad_stop":
        # checks written for a stop of group 0 while group 1 is the one stopped
        for row in rows:
            if row["frozen"]:
                row["pin_check"], row["frozen"] = row["pin_check"] ^ 3, 1
    write(args.output, rows, legend, rng)
    print(f"{args.suite}: {len(rows)} cycles, {len(legend)} records, "
          f"{sum(sent for _, _, sent, _, _ in legend)} record ticks")


if __name__ == "__main__":
    main()

import argparse
import re
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import jfmodel                                        # noqa: E402
from jfmodel import readout                           # noqa: E402
from jfmodel.link import crc16_value                  # noqa: E402
from jfmodel.readout import Message, Settings         # noqa: E402

BCR_CROSSING = 30              # the alignment frame starts in the crossing after it
ALIGN = BCR_CROSSING + 1
CROSSING_NS = 25
PROC_NS = 25 / 3
GEO_ADDR = 0x15
BUSY_TOLERANCE = 60            # proc cycles around an expected BUSY change
WORD_MARGIN = 64               # error of W in the model, which places writes before the commit
INITIAL_RESET_NS = 50          # the bench releases every reset after this
BENCH_OFFSET_NS = 12.5         # bench time of the start of model cycle 0 is -12.5 ns
# Commits and datagram starts are taken from the run, so only the latencies from the line
# to proc and from a free slot to the copy are left open.
OBSERVED_GRID = {"accept": (8, 11, 14), "ecr": (8, 11, 14), "ttype": (11,), "build_gap": (0,),
                 "copy_start": (0, 2, 4), "commit": (0,), "publish_sync": (3,), "read_sync": (3,)}
SETTING_PORTS = {
    "accept_latency": 9, "ttype_timeout": 16, "ttype_default": 8, "busy_events": 5,
    "busy_words_on": 12, "busy_words_off": 12, "jet_cap": 4, "readout_mode": 2,
    "source_id": 32, "run_number": 32,
}
STICKY_OWNED = (5, 6, 7, 8, 11)
CROSSING_CYCLES = 3
PROBE = "ecr_commit_probe"
CANDIDATE_PAIRS = (40, 47, 53, 58, 64, 71, 77, 82, 88, 95)
CANDIDATE_SPACING = 6          # events between two own accepts


def start_of(count, align=ALIGN):
    return align + 24 * count


# RECORDS

def ten_ticks(result):
    """Record in the ten-tick layout: 28-bit jet slots in a 360-bit payload, CRC at the end."""
    ticks = result.ticks
    if len(ticks) == 10:
        return list(ticks)
    slots = [0] * 12
    for jet in result.jets:
        slots[jet.rank] = ((1 << 27) | (int(jet.saturated) << 26) | (int(jet.clipped) << 25)
                           | (jet.eta << 20) | (jet.phi << 15) | jet.E_sub)
    payload = 0
    for word in slots:
        payload = (payload << 28) | word
    payload <<= 24
    payload |= crc16_value((ticks[0] << 344) | (payload >> 16), 40 + 344)
    return [ticks[0]] + [(payload >> (360 - 40 * tick)) & (2 ** 40 - 1) for tick in range(1, 10)]


# SCENARIO

@dataclass
class Epoch:
    align: int                                  # crossing of the alignment frame start
    events: dict = field(default_factory=dict)  # count to ReadoutEvent


@dataclass
class Scenario:
    name: str
    settings: Settings
    epochs: list
    messages: list = field(default_factory=list)
    changes: list = field(default_factory=list)     # (epoch, count, Settings)
    reads_held: list = field(default_factory=list)  # (from ns, to ns)
    resets: list = field(default_factory=list)      # (domain, from ns, to ns)
    end_ns: int = 0
    notes: list = field(default_factory=list)
    own_timing: bool = False   # judged against the model's own builder, not the run's commits
    target: dict = None        # the commit that an ECR is aimed at, from a probe run
    grid: dict = None          # narrower latency grid where the model run is long

    def add_event(self, count, towers, faults=(), busy=False, epoch=0):
        align = self.epochs[epoch].align
        start = start_of(count, align)
        bcn = (start - align) % 3564
        result = jfmodel.process_event({"towers": towers, "faults": list(faults), "bcn": bcn,
                                        "sequence": count & 3, "busy": busy})
        event = readout.readout_event(result, count, start, ten_ticks(result))
        self.epochs[epoch].events[count] = event
        return event

    def accept(self, count, latency=None, epoch=0, offset=0):
        latency = self.settings.accept_latency if latency is None else latency
        crossing = start_of(count, self.epochs[epoch].align) + latency + offset
        self.messages.append(Message(crossing, "accept"))
        return crossing

    def broadcast(self, crossing, kind, data=0):
        self.messages.append(Message(crossing, kind, data))
        return crossing

    def check_line(self):
        # A broadcast message takes twelve crossings on the line.
        ends = sorted(message.crossing for message in self.messages if message.kind != "accept")
        for first, second in zip(ends, ends[1:]):
            if second - first < 12:
                raise ValueError(f"{self.name}: broadcast messages end in crossings {first} "
                                 f"and {second}, closer than 12")


def towers_of(kind, generator):
    towers = np.zeros((20, 32), dtype=np.int64)
    if kind == "full":
        towers = generator.integers(1, 256, (20, 32))
    elif kind == "sparse":
        for _ in range(int(generator.integers(1, 40))):
            row, phi = generator.integers(0, 20), generator.integers(0, 32)
            towers[row, phi] = generator.integers(1, 256)
    elif kind.startswith("pairs"):
        count = int(kind[5:])
        cells = generator.choice(320, count, replace=False)
        for cell in cells:
            row, pair = divmod(int(cell), 16)
            towers[row, 2 * pair + int(generator.integers(0, 2))] = generator.integers(1, 256)
    return towers


def base_scenario(name, settings, ecr_before_bcr=False):
    scenario = Scenario(name=name, settings=settings, epochs=[Epoch(align=ALIGN)])
    if ecr_before_bcr:
        scenario.broadcast(BCR_CROSSING - 15, "ecr")
    scenario.broadcast(BCR_CROSSING, "bcr")
    scenario.broadcast(ALIGN + 40, "ecr")
    return scenario


# SCENARIOS

def fifo_pointer():
    settings = Settings(readout_mode=1, ttype_timeout=60, ttype_default=0x3C, source_id=0x80A55A01,
                        run_number=0x0B000123, jet_cap=10)
    scenario = base_scenario("fifo_pointer", settings)
    generator = np.random.default_rng(11)
    kinds = ["empty", "full", "pairs1", "full", "sparse", "pairs160", "full", "empty", "full",
             "full", "pairs319", "sparse", "full", "empty", "full", "pairs60", "full", "full",
             "sparse", "full", "empty", "pairs300", "full", "full"]
    # Own accepts every fourth event, so that the builder keeps up with full events and
    # commits the fragments back to back.
    timeout_events = {1, 10}
    ecr_event = 3 + 4 * 9
    for index, kind in enumerate(kinds):
        count = 3 + 4 * index
        faults = [(5, "crc", 3, 0x10)] if index % 7 == 5 else []
        scenario.add_event(count, towers_of(kind, generator), faults, busy=bool(index % 5 == 2))
        crossing = scenario.accept(count)
        # a type after the timeout is late but keeps the matching in step
        delay = 70 if index in timeout_events else 12
        scenario.broadcast(crossing + delay, "ttype", 0x40 + index)
    # ECR half way through the model's build of a full fragment, inside the design's build
    trial = readout.run_readout(model_run(scenario))
    target = next(accept for accept in trial.accepts if accept.event
                  and accept.event.count == ecr_event)
    middle = (target.commit - len(target.words) // 2) // 3
    busy_line = {message.crossing for message in scenario.messages if message.kind != "accept"}
    while any(abs(middle - crossing) < 12 for crossing in busy_line):
        middle += 1
    scenario.broadcast(middle, "ecr")
    scenario.notes.append(f"ECR in crossing {middle}, in the build of event {ecr_event}")
    scenario.end_ns = int(start_of(3 + 4 * len(kinds) + 2) * CROSSING_NS + 150000)
    return scenario


def worst_case(name, mode):
    settings = Settings(readout_mode=mode, accept_latency=256)
    scenario = base_scenario(name, settings)
    generator = np.random.default_rng(7)
    for count in range(2, 26):
        # raw mode copies failed rows too, so a few of its events carry a CRC error
        faults = [(count % 20, "crc", 7, 0x21)] if mode == 3 and count % 5 == 0 else []
        scenario.add_event(count, towers_of("full", generator), faults, busy=bool(count % 3 == 0))
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 12, "ttype", count)
    scenario.end_ns = int(start_of(30) * CROSSING_NS + 24 * 12000 + 20000)
    return scenario


def trigger_type():
    settings = Settings(readout_mode=1, ttype_timeout=100, ttype_default=0x5D)
    scenario = base_scenario("trigger_type", settings)
    generator = np.random.default_rng(5)
    for count in range(2, 40):
        scenario.add_event(count, towers_of("sparse", generator))

    # last crossing of the timeout, then one crossing later
    first = scenario.accept(2)
    scenario.broadcast(first + 100, "ttype", 0x01)
    second = scenario.accept(3)
    scenario.broadcast(second + 101, "ttype", 0x02)

    # a foreign accept consumes its type
    scenario.messages.append(Message(start_of(8) + 107, "accept"))
    scenario.broadcast(start_of(8) + 125, "ttype", 0x03)
    third = scenario.accept(9)
    scenario.broadcast(third + 30, "ttype", 0x04)

    # late after the default was used, then a type with no accept waiting
    fourth = scenario.accept(12)
    scenario.broadcast(fourth + 150, "ttype", 0x05)
    scenario.broadcast(fourth + 170, "ttype", 0x06)
    scenario.broadcast(fourth + 190, "ecr")

    # across an ECR: one type owed is taken late, then the new period matches
    fifth = scenario.accept(22)
    scenario.broadcast(fifth + 15, "ttype", 0x07)
    sixth = scenario.accept(24)
    ecr = scenario.broadcast(sixth + 30, "ecr")
    seventh = scenario.accept(26)
    scenario.broadcast(ecr + 20, "ttype", 0x08)
    scenario.broadcast(seventh + 30, "ttype", 0x09)

    # an owed type that never comes is written off
    eighth = scenario.accept(30)
    ecr = scenario.broadcast(eighth + 20, "ecr")
    scenario.accept(32)
    scenario.broadcast(ecr + 110, "ttype", 0x0A)
    scenario.end_ns = int(start_of(45) * CROSSING_NS + 20000)
    return scenario


def event_counter_reset():
    settings = Settings(readout_mode=1, ttype_timeout=700)
    scenario = base_scenario("event_counter_reset", settings)
    generator = np.random.default_rng(9)
    for count in range(2, 60):
        scenario.add_event(count, towers_of("full" if count in (5, 24) else "sparse", generator))

    # ECR during a partial fragment, after a committed one, half way through the model's
    # build of the full event 5
    crossing = scenario.accept(2)
    scenario.broadcast(crossing + 12, "ttype", 0x10)
    crossing = scenario.accept(5)
    scenario.broadcast(crossing + 12, "ttype", 0x11)
    trial = readout.run_readout(model_run(scenario))
    build = next(accept for accept in trial.accepts if accept.event and accept.event.count == 5)
    partial = (build.commit - len(build.words) // 2) // 3
    scenario.broadcast(partial, "ecr")
    scenario.notes.append(f"ECR in crossing {partial}, in the build of event 5")

    # ECR in the crossing of an accept
    crossing = scenario.accept(12)
    scenario.broadcast(crossing, "ecr")
    scenario.broadcast(crossing + 12, "ttype", 0x18)
    crossing = scenario.accept(12, offset=1)
    scenario.accept(13)
    scenario.broadcast(crossing + 30, "ttype", 0x12)
    scenario.broadcast(crossing + 45, "ttype", 0x17)

    # a committed fragment held back by Ethernet, then events waiting in the buffer for types
    crossing = scenario.accept(18)
    scenario.broadcast(crossing + 12, "ttype", 0x13)
    hold_from = crossing * CROSSING_NS
    for count in range(19, 24):
        scenario.accept(count)
    crossing = scenario.accept(24)
    ecr = scenario.broadcast(crossing + 50, "ecr")
    scenario.reads_held.append((hold_from, (ecr + 100) * CROSSING_NS))

    # the six types owed come first and are late, then L1ID 0 and 1 get theirs
    for index in range(6):
        scenario.broadcast(ecr + 20 + 12 * index, "ttype", 0x60 + index)
    first = scenario.accept(28)
    scenario.accept(29)
    scenario.broadcast(first + 46, "ttype", 0x15)
    scenario.broadcast(first + 58, "ttype", 0x16)
    scenario.end_ns = int(start_of(44) * CROSSING_NS + 30000)
    return scenario


def busy():
    settings = Settings(readout_mode=1, ttype_timeout=3000, busy_events=3, busy_words_on=600,
                        busy_words_off=300)
    scenario = base_scenario("busy", settings, ecr_before_bcr=True)
    generator = np.random.default_rng(13)
    for count in range(2, 120):
        scenario.add_event(count, towers_of("full" if count >= 60 else "sparse", generator))

    # event flag: two, then three events waiting for their types
    accepts = [scenario.accept(count) for count in (3, 4, 5, 6)]
    release = start_of(20)
    for index, crossing in enumerate(accepts):
        scenario.broadcast(release + 12 * index, "ttype", 0x20 + index)

    # thresholds changed while BUSY is asserted
    accepts = [scenario.accept(count) for count in (24, 25, 26)]
    scenario.changes.append((0, 30, replace(settings, busy_events=5)))
    scenario.changes.append((0, 36, replace(settings, busy_events=2)))
    scenario.changes.append((0, 42, settings))
    for index, crossing in enumerate(accepts):
        scenario.broadcast(start_of(46) + 12 * index, "ttype", 0x30 + index)

    # word flag: fragments pile up while Ethernet is held, then drain through both levels
    wide = replace(settings, busy_events=16)
    scenario.changes.append((0, 55, wide))
    hold_from = start_of(60) * CROSSING_NS
    for count in range(60, 66):
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 12, "ttype", 0x40 + count)
    scenario.reads_held.append((hold_from, start_of(95) * CROSSING_NS))
    # OFF lowered while the word flag is set
    scenario.changes.append((0, 100, replace(wide, busy_words_off=200)))
    scenario.end_ns = 150000
    return scenario


def queue_depth():
    # Types held back past the last of 40 own accepts, so every entry waits in the queue.
    settings = Settings(readout_mode=1, ttype_timeout=3000, busy_events=31)
    scenario = base_scenario("queue_depth", settings)
    generator = np.random.default_rng(29)
    for count in range(2, 48):
        scenario.add_event(count, towers_of("sparse", generator))
    crossings = [scenario.accept(count) for count in range(3, 43)]
    first = crossings[-1] + 40
    for index in range(len(crossings)):
        scenario.broadcast(first + 12 * index, "ttype", 0x40 + index)
    scenario.end_ns = int((first + 12 * len(crossings)) * CROSSING_NS + 60000)
    return scenario


def slot_timing():
    # The rate run in small: full fragments at the longest latency, Ethernet at line rate.
    # Which events overflow depends on when the builder frees each slot.
    settings = Settings(readout_mode=1, accept_latency=256, busy_events=6, busy_words_on=1200,
                        busy_words_off=400)
    scenario = base_scenario("slot_timing", settings)
    scenario.own_timing = True
    generator = np.random.default_rng(31)
    for count in range(2, 44):
        scenario.add_event(count, towers_of("full", generator))
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 5, "ttype", count)
    scenario.end_ns = int(start_of(44) * CROSSING_NS + 42 * 12000 + 20000)
    return scenario


def busy_words_zs():
    # Mixed zero-suppressed fragments pile up while Ethernet is held, so the word flag
    # rises with the words that the builder writes.
    settings = Settings(readout_mode=1, busy_events=16, busy_words_on=1024, busy_words_off=512)
    scenario = base_scenario("busy_words_zs", settings)
    scenario.own_timing = True
    generator = np.random.default_rng(37)
    kinds = ["sparse", "full", "pairs4", "pairs120", "sparse", "full", "empty", "pairs200",
             "full", "sparse", "pairs60", "full", "empty", "sparse", "full", "pairs30"]
    for index, kind in enumerate(kinds):
        count = 3 + index
        scenario.add_event(count, towers_of(kind, generator))
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 12, "ttype", 0x50 + index)
    scenario.reads_held.append((start_of(3) * CROSSING_NS, start_of(3) * CROSSING_NS + 40000))
    scenario.end_ns = int(start_of(3) * CROSSING_NS + 40000 + 16 * 12000 + 20000)
    return scenario


LOST_TYPES = 66                # type messages lost before the first one that arrives


def own_crossing(scenario, count):
    return start_of(count) + scenario.settings.accept_latency


def foreign_accept(scenario, crossing):
    if (crossing - ALIGN - scenario.settings.accept_latency) % 24 == 0:
        raise ValueError(f"{scenario.name}: an accept in crossing {crossing} selects a frame start")
    scenario.messages.append(Message(crossing, "accept"))
    return crossing


def send_types(scenario, crossings, generator, lost=0):
    """One type message per accept, in accept order, the first ones lost on the line."""
    line = [message.crossing for message in scenario.messages if message.kind != "accept"]
    previous = max(line)
    for index, crossing in enumerate(crossings):
        due = crossing + int(generator.integers(1, 6))
        if index < lost:
            continue
        previous = max(due, previous + 12)
        scenario.broadcast(previous, "ttype", 1 + index % 255)
    return previous


def type_outcomes(scenario):
    """Model counts of the type messages: delivered in time, late, spare and consumed."""
    result = readout.run_readout(model_run(scenario))
    sent = sum(1 for message in scenario.messages if message.kind == "ttype")
    delivered = [accept for accept in result.accepts
                 if accept.taken and not accept.timed_out and accept.trigger_type is not None]
    late = result.counters["ttype_late_count"]
    spare = result.counters["ttype_spare_count"]
    return result, {"delivered": len(delivered), "late": late, "spare": spare,
                    "consumed": sent - len(delivered) - late - spare}


def lost_types():
    # Every type after the loss is numbered for the accept 66 places before its own, which
    # timed out long before, so every fragment carries the default.
    settings = Settings(readout_mode=1, ttype_timeout=33)
    scenario = base_scenario("lost_types", settings)
    generator = np.random.default_rng(43)
    counts = range(2, 452)
    for count in counts:
        scenario.add_event(count, towers_of(f"pairs{int(generator.integers(2, 11))}", generator))
    crossings = [scenario.accept(count) for count in counts[:-4] if generator.random() < 0.4]
    last = send_types(scenario, crossings, generator, lost=LOST_TYPES)
    after = len(crossings) - LOST_TYPES
    if after < 80:
        raise ValueError(f"lost_types: only {after} own accepts after the loss")
    scenario.notes.append(f"{len(crossings)} own accepts, types of the first {LOST_TYPES} lost")
    scenario.end_ns = int((last + 200) * CROSSING_NS + 20000)
    return scenario


def no_types():
    settings = Settings(readout_mode=1, ttype_timeout=300, ttype_default=0xA7)
    scenario = base_scenario("no_types", settings)
    generator = np.random.default_rng(45)
    counts = range(2, 262)
    for count in counts:
        scenario.add_event(count, towers_of(f"pairs{int(generator.integers(2, 11))}", generator))
    crossings = [scenario.accept(count) for count in counts[:-4] if generator.random() < 0.4]
    if len(crossings) < 90:
        raise ValueError(f"no_types: only {len(crossings)} own accepts")
    scenario.notes.append(f"{len(crossings)} own accepts, no type message")
    scenario.end_ns = int((crossings[-1] + 300 + 200) * CROSSING_NS + 20000)
    return scenario


def lost_types_foreign():
    settings = Settings(readout_mode=1, ttype_timeout=33, ttype_default=0x3E)
    scenario = base_scenario("lost_types_foreign", settings)
    generator = np.random.default_rng(47)
    for count in range(2, 300):
        scenario.add_event(count, towers_of(f"pairs{int(generator.integers(2, 11))}", generator))

    # loss: own accepts on 66 events and a foreign one after every fifth, no type sent
    accepts = []
    for count in range(2, 2 + LOST_TYPES):
        accepts.append(scenario.accept(count))
        if count % 5 == 1:
            accepts.append(foreign_accept(scenario, own_crossing(scenario, count) + 9))
    lost = len(accepts)

    # own accepts on half of the events, foreign ones on most, each type a little later
    for count in range(2 + LOST_TYPES, 140):
        if generator.random() < 0.5:
            accepts.append(scenario.accept(count))
        if generator.random() < 0.7:
            offset = int(generator.integers(3, 20))
            accepts.append(foreign_accept(scenario, own_crossing(scenario, count) + offset))
    send_types(scenario, accepts, generator, lost=lost)

    # A burst of accepts on consecutive crossings, longer than the shift. The type numbered
    # for its first accept, an own one, is the message of a later accept of the burst, and
    # the timeout is raised for the burst so that it comes in time.
    first = own_crossing(scenario, 143)
    burst = list(range(first, first + lost + 3))
    wide = replace(settings, ttype_timeout=12 * (lost + 1) + 40)
    scenario.changes.append((0, 142, wide))
    for crossing in burst:
        if (crossing - own_crossing(scenario, 0)) % 24:
            foreign_accept(scenario, crossing)
        else:
            scenario.messages.append(Message(crossing, "accept"))
    back = next(count for count in range(143, 300) if start_of(count) > burst[-1])
    scenario.changes.append((0, back, settings))
    last = send_types(scenario, burst, generator)

    # types with no accept of their own, until the numbering is back in step and two more
    for index in range(lost + 2):
        last = scenario.broadcast(last + 12, "ttype", 0xC0 + index % 64)

    # After an ECR the numbering starts in step. L1ID 0 is foreign with its type in its own
    # crossing, over the flag of the own L1ID 0 of the last period. L1ID 2 gets its type one
    # crossing after its timeout while L1ID 3 waits, and L1ID 4 is foreign over an own flag.
    ecr = scenario.broadcast(last + 200, "ecr")
    count = next(count for count in range(back, 300) if own_crossing(scenario, count) > ecr + 20)
    zero = foreign_accept(scenario, own_crossing(scenario, count) + 7)
    scenario.broadcast(zero, "ttype", 0x70)
    one = scenario.accept(count + 1)
    scenario.broadcast(one, "ttype", 0x71)
    two = scenario.accept(count + 2)
    scenario.broadcast(two + settings.ttype_timeout + 1, "ttype", 0x72)
    three = scenario.accept(count + 3)
    scenario.broadcast(two + settings.ttype_timeout + 13, "ttype", 0x73)
    foreign_accept(scenario, three + 6)
    scenario.broadcast(two + settings.ttype_timeout + 25, "ttype", 0x74)
    five = scenario.accept(count + 6)
    last = scenario.broadcast(five + 12, "ttype", 0x75)
    scenario.end_ns = int((last + 200) * CROSSING_NS + 20000)

    # the run must show every kind of message
    result, outcomes = type_outcomes(scenario)
    earlier = [accept for accept in result.accepts if accept.period == 1]
    if not all(earlier[l1id].taken for l1id in range(5)):
        raise ValueError("lost_types_foreign: L1IDs 0 to 4 of the first period are not own")
    shifted = sum(1 for accept in earlier if accept.taken and not accept.timed_out)
    later = {accept.l1id: accept for accept in result.accepts if accept.period == 2}
    if later[0].event or later[4].event:
        raise ValueError("lost_types_foreign: L1IDs 0 and 4 after the ECR are not foreign")
    expected = {1: 0x71, 2: None, 3: 0x73, 5: 0x75}
    for l1id, data in expected.items():
        accept = later[l1id]
        if accept.timed_out != (data is None) or (data and accept.trigger_type != data):
            raise ValueError(f"lost_types_foreign: L1ID {l1id} after the ECR is not as planned")
    if not shifted or min(outcomes.values()) < 1 or outcomes["spare"] != 2:
        raise ValueError(f"lost_types_foreign: message outcomes {outcomes}, {shifted} in time "
                         "before the ECR")
    scenario.notes.append(f"{lost} types lost, {shifted} shifted types in time, "
                          f"outcomes {outcomes}")
    return scenario


def own_window():
    # More accepts than the window without a type, then the first types of the period. The
    # first three find no flag, the next ones find the flags of their accepts.
    settings = Settings(readout_mode=1)
    scenario = base_scenario("own_window", settings)
    scenario.grid = {"accept": (11,), "ecr": (11,), "copy_start": (0,)}
    beyond = 3
    roles = "OFFFOFOFFOFFO"    # own or foreign, L1IDs 0 to 12
    count, crossing = 2, own_crossing(scenario, 2) - 1
    for role in roles:
        if role == "O":
            while own_crossing(scenario, count) <= crossing:
                count += 1
            scenario.add_event(count, towers_of("pairs6", np.random.default_rng(count)))
            crossing = scenario.accept(count)
        else:
            crossing += 2
            if (crossing - own_crossing(scenario, 0)) % 24 == 0:
                crossing += 1
            foreign_accept(scenario, crossing)
    total = readout.OWN_WINDOW + beyond
    for _ in range(total - len(roles)):
        crossing += 1
        if (crossing - own_crossing(scenario, 0)) % 24 == 0:
            crossing += 1
        foreign_accept(scenario, crossing)
    last = crossing + 20
    for index in range(len(roles)):
        last = scenario.broadcast(last + 12, "ttype", 0x90 + index)
    scenario.end_ns = int((last + 600) * CROSSING_NS + 20000)

    # the flag window seen one accept wider or narrower must change the late count
    counts = {}
    for window in (readout.OWN_WINDOW - 1, readout.OWN_WINDOW, readout.OWN_WINDOW + 1):
        saved, readout.OWN_WINDOW = readout.OWN_WINDOW, window
        try:
            counts[window] = readout.timing_pass(model_run(scenario))[1]["ttype_late_count"]
        finally:
            readout.OWN_WINDOW = saved
    narrow, nominal, wide = (counts[window] for window in sorted(counts))
    if not narrow > nominal > wide:
        raise ValueError(f"own_window: late counts {narrow}, {nominal}, {wide} for a window one "
                         "narrower, exact and one wider")
    scenario.notes.append(f"{total} accepts, late types {nominal}, {narrow} and {wide} with the "
                          "window one narrower and one wider")
    return scenario


def ecr_commit_probe():
    # Fragments of different lengths, so that their commits fall at every phase of the
    # crossing. Reads are held until the last one is committed, so the FIFO still holds the
    # committed fragments when the next one is written.
    settings = Settings(readout_mode=1, busy_words_on=2048, busy_words_off=2048)
    scenario = base_scenario(PROBE, settings)
    generator = np.random.default_rng(41)
    candidates = {4 + CANDIDATE_SPACING * index: pairs for index, pairs in enumerate(CANDIDATE_PAIRS)}
    last = max(candidates) + CANDIDATE_SPACING
    for count in range(2, last + 1):
        kind = f"pairs{candidates[count]}" if count in candidates else "sparse"
        scenario.add_event(count, towers_of(kind, generator))
    for count in candidates:
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 12, "ttype", 0x70 + count)
    hold_to = (start_of(last) + settings.accept_latency + 60) * CROSSING_NS
    scenario.reads_held.append((start_of(min(candidates)) * CROSSING_NS, hold_to))
    scenario.end_ns = int(hold_to + 5000 * len(candidates) + 20000)
    return scenario


def ecr_commit(name, offset, probe):
    """The probe's stimulus with an ECR that acts offset cycles after a commit of the probe."""
    scenario = ecr_commit_probe()
    scenario.name = name
    validating = min(message.crossing for message in scenario.messages if message.kind == "ecr")
    if not probe.finished:
        raise SystemExit(f"{name}: the probe run did not finish")
    if len(probe.ecrs) != 1:
        raise SystemExit(f"{name}: the probe run shows {len(probe.ecrs)} ECRs, expected the one "
                         f"in crossing {validating}")
    latency = probe.ecrs[0] - CROSSING_CYCLES * validating
    commits = [cycle for cycle, _ in probe.commits]
    accepts = sorted(message.crossing for message in scenario.messages if message.kind == "accept")
    if len(commits) != len(accepts) or len(probe.fragments) != len(accepts):
        raise SystemExit(f"{name}: the probe run committed {len(commits)} and sent "
                         f"{len(probe.fragments)} fragments for {len(accepts)} accepts")
    busy_line = [message.crossing for message in scenario.messages if message.kind != "accept"]
    # a fragment with a committed one before it and another one after it
    for index in range(1, len(commits) - 1):
        cycle = commits[index] + offset
        if (cycle - latency) % CROSSING_CYCLES:
            continue
        crossing = (cycle - latency) // CROSSING_CYCLES
        if any(abs(crossing - other) < 12 for other in busy_line):
            continue
        if not accepts[index] < crossing < accepts[index + 1]:
            continue
        scenario.broadcast(crossing, "ecr")
        scenario.notes.append(f"ECR in crossing {crossing}, to act in proc cycle {cycle}, {offset:+d} "
                              f"from the commit of fragment {index} in the probe")
        scenario.target = {"index": index, "offset": offset, "commit": commits[index],
                           "cycle": cycle, "latency": latency, "commits": commits,
                           "words": probe.fragments[index][2]}
        return scenario
    raise SystemExit(f"{name}: no commit of the probe lies where an ECR can act {offset:+d} "
                     "cycles from it")


def reset_scenario(domain):
    settings = Settings(readout_mode=1)
    scenario = base_scenario(f"reset_{domain}", settings)
    generator = np.random.default_rng({"proc": 17, "eth": 19, "bunch": 23}[domain])
    for count in range(2, 40):
        scenario.add_event(count, towers_of("full" if count % 4 == 0 else "sparse", generator))
    for count in range(3, 22):
        crossing = scenario.accept(count)
        scenario.broadcast(crossing + 12, "ttype", count)
    reset_from = (start_of(21) + 50) * CROSSING_NS
    reset_to = reset_from + 3000
    scenario.resets.append((domain, reset_from, reset_to))
    first = reset_to // CROSSING_NS + 1

    # accept and type in the first crossing after the release
    scenario.messages = [message for message in scenario.messages
                         if not reset_from <= message.crossing * CROSSING_NS < reset_to + 1000]
    scenario.messages.append(Message(first, "accept"))
    bcr = first + 200
    if domain == "proc":
        # frames align again at this BCR, a new epoch of events
        scenario.epochs.append(Epoch(align=bcr + 1))
        later = 1
        for count in range(2, 30):
            scenario.add_event(count, towers_of("sparse", generator), epoch=later)
    else:
        later = 0
        # bunch count after the release is not the orbit's, so no own accept until the BCR
    # Outside a proc reset the BCR loads the count that the orbit already has.
    scenario.broadcast(bcr - 30, "ecr")
    scenario.broadcast(bcr, "bcr", 0 if domain == "proc" else (bcr + 1 - ALIGN) % 3564)
    ecr = scenario.broadcast(bcr + 60, "ecr")
    align = scenario.epochs[later].align
    counts = [count for count in scenario.epochs[later].events
              if start_of(count, align) + 100 > ecr + 20 and start_of(count, align) > bcr + 1][:8]
    for count in counts:
        crossing = scenario.accept(count, epoch=later)
        scenario.broadcast(crossing + 12, "ttype", 0x80 + count)
    scenario.end_ns = int((ecr + 24 * 12) * CROSSING_NS + 100000)
    return scenario


SCENARIOS = {
    "fifo_pointer": fifo_pointer,
    "worst_zs": lambda: worst_case("worst_zs", 1),
    "worst_raw": lambda: worst_case("worst_raw", 3),
    "trigger_type": trigger_type,
    "event_counter_reset": event_counter_reset,
    "busy": busy,
    "reset_proc": lambda: reset_scenario("proc"),
    "reset_eth": lambda: reset_scenario("eth"),
    "reset_bunch": lambda: reset_scenario("bunch"),
    "queue_depth": queue_depth,
    "slot_timing": slot_timing,
    "busy_words_zs": busy_words_zs,
    "lost_types": lost_types,
    "no_types": no_types,
    "lost_types_foreign": lost_types_foreign,
    "own_window": own_window,
    "ecr_commit_probe": ecr_commit_probe,
}

# Scenarios built from the run of a probe scenario: name to probe and offset of the ECR from
# the commit.
PROBED = {
    "ecr_before_commit": (PROBE, -1),
    "ecr_at_commit": (PROBE, 0),
    "ecr_after_commit": (PROBE, 1),
}


# MODEL RUNS

def model_run(scenario, epoch=0, messages=None, valid=False):
    align = scenario.epochs[epoch].align
    changes = [(start_of(count, scenario.epochs[index].align), settings)
               for index, count, settings in scenario.changes if index == epoch]
    return readout.Run(events=list(scenario.epochs[epoch].events.values()),
                       messages=list(scenario.messages if messages is None else messages),
                       settings=scenario.settings, changes=changes, geo_addr=GEO_ADDR,
                       bunch_origin=(align, 0), l1id_valid=valid,
                       reads_held=list(scenario.reads_held))


# STIMULUS

def bench_limits():
    text = (Path(__file__).parent / "tb_readout.v").read_text()
    return {name: int(value) for name, value in re.findall(r"(MAX_\w+)\s*=\s*(\d+)", text)}


def write_stimulus(scenario, path):
    scenario.check_line()
    # The bench drops lines beyond its memories without a word, so a scenario that needs
    # more is refused here.
    limits = bench_limits()
    events = sum(1 + max(epoch.events, default=0) for epoch in scenario.epochs)
    if len(scenario.messages) > limits["MAX_MESSAGES"] or events > limits["MAX_EVENTS"]:
        raise SystemExit(f"{scenario.name}: {len(scenario.messages)} timing line messages and "
                         f"{events} event numbers, the bench holds {limits['MAX_MESSAGES']} and "
                         f"{limits['MAX_EVENTS']}")
    lines = [f"# {note}" for note in scenario.notes]
    for name, value in sorted(vars(scenario.settings).items()):
        lines.append(f"P {name} {value:x}")
    lines.append(f"G {GEO_ADDR:x}")
    base = 0
    for index, epoch in enumerate(scenario.epochs):
        lines.append(f"O {index:x} {base:x}")
        for count, event in sorted(epoch.events.items()):
            number = base + count
            lines.append(f"V {number:x} {event.row_good:x} {event.uncovered:x} "
                         f"{int(event.seed_overflow):x}")
            for row, frame in enumerate(event.frames):
                lines.append(f"F {number:x} {row:x} {frame:072x}")
            for tick, word in enumerate(event.ticks):
                lines.append(f"T {number:x} {tick:x} {word:010x}")
        base += 1 + max(epoch.events, default=0)
    for epoch, count, settings in sorted(scenario.changes, key=lambda change: change[:2]):
        for name, value in sorted(vars(settings).items()):
            lines.append(f"S {epoch:x} {count:x} {name} {value:x}")
    tags = {"accept": "A", "bcr": "B", "ecr": "K", "ttype": "Y"}
    order = sorted(scenario.messages, key=lambda message: (message.crossing, message.kind != "accept"))
    for message in order:
        lines.append(f"{tags[message.kind]} {message.crossing:x} {message.data:x}")
    for first, last in scenario.reads_held:
        lines.append(f"H {int(first):x} {int(last):x}")
    for domain, first, last in scenario.resets:
        lines.append(f"R {domain} {int(first):x} {int(last):x}")
    lines.append(f"X {int(scenario.end_ns):x}")
    Path(path).write_text("\n".join(lines) + "\n")


# BENCH OUTPUT

@dataclass
class Dump:
    fragments: list = field(default_factory=list)   # (start ns, end ns, words)
    partial: list = field(default_factory=list)     # (start ns, words read)
    abandoned: list = field(default_factory=list)   # (ns, length) read before a reset
    ecrs: list = field(default_factory=list)        # proc cycles in which an ECR acted
    busy: list = field(default_factory=list)        # (proc cycle, value)
    commits: list = field(default_factory=list)     # (proc cycle, fragment_count)
    fifo_reset: list = field(default_factory=list)  # (proc cycle, fragment_fifo_reset)
    commit_count: int = 0
    counters: dict = field(default_factory=dict)
    sticky: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)
    finished: bool = False


def read_dump(path):
    dump = Dump()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        tag = fields[0]
        try:
            if tag == "D":
                start, end, length = (int(value, 16) for value in fields[1:4])
                words = [int(value, 16) for value in fields[4:]]
                if len(words) != length:
                    dump.errors.append(f"line {number}: {len(words)} words for length {length}")
                dump.fragments.append((start, end, words))
            elif tag == "P":
                dump.partial.append((int(fields[1], 16), int(fields[2], 16)))
            elif tag == "K":
                dump.ecrs.append(int(fields[1], 16))
            elif tag == "L":
                dump.abandoned.append((int(fields[1], 16), int(fields[2], 16)))
            elif tag == "M":
                # a commit steps the count by one, a reset or clear takes it back to 0
                cycle, count = int(fields[1], 16), int(fields[2], 16)
                if count == dump.commit_count + 1:
                    dump.commits.append((cycle, count))
                dump.commit_count = count
            elif tag == "F":
                dump.fifo_reset.append((int(fields[1], 16), int(fields[2], 16)))
            elif tag == "U":
                dump.busy.append((int(fields[1], 16), int(fields[2], 16)))
            elif tag == "C":
                dump.counters[fields[1]] = int(fields[2], 16)
            elif tag == "Z":
                dump.sticky[int(fields[1], 16)] = int(fields[2], 16)
            elif tag == "E":
                dump.errors.append(" ".join(fields[1:]))
            elif tag == "END":
                dump.finished = True
            else:
                dump.errors.append(f"line {number}: unknown tag {tag}")
        except ValueError:
            dump.errors.append(f"line {number}: cannot parse '{line}'")
    return dump


# CHECKS

def describe(words, expected):
    if len(words) != len(expected):
        return f"{len(words)} words, expected {len(expected)}"
    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            return f"word {index} is {got:08x}, expected {want:08x}"
    return "equal"


def match_fragments(received, candidates, report):
    """Index of the first candidate result whose fragments are the received ones."""
    for index, result in enumerate(candidates):
        if [list(words) for words in result.fragments] == received:
            return index
    best = max(candidates, key=lambda result: common_prefix(result.fragments, received))
    prefix = common_prefix(best.fragments, received)
    report.append(f"fragments differ from every allowed timing: {len(received)} received, "
                  f"{len(best.fragments)} expected, first {prefix} equal")
    if prefix < min(len(received), len(best.fragments)):
        report.append(f"fragment {prefix}: {describe(received[prefix], best.fragments[prefix])}")
        header = received[prefix][:9]
        report.append("received header " + " ".join(f"{word:08x}" for word in header))
    report.append(f"nearest timing {best.latency}")
    return None


def common_prefix(first, second):
    count = 0
    for one, two in zip(first, second):
        if list(one) != list(two):
            break
        count += 1
    return count


def check_counters(dump, expected, names, report):
    for name in names:
        if name not in dump.counters:
            report.append(f"counter {name} missing from the bench output")
        elif dump.counters[name] != expected[name]:
            report.append(f"counter {name} is {dump.counters[name]}, expected {expected[name]}")


def check_sticky(dump, expected, report, owned=STICKY_OWNED):
    seen = {bit for bit, count in dump.sticky.items() if count}
    for bit in owned:
        if (bit in seen) != (bit in expected):
            report.append(f"sticky bit {bit} {'set' if bit in seen else 'not set'}, "
                          f"expected {'set' if bit in expected else 'not set'}")
    # bit 4 follows BUSY itself
    values = [value for _, value in sorted(dump.busy)]
    rises = sum(1 for first, second in zip(values, values[1:]) if not first and second)
    if rises and not dump.sticky.get(4):
        report.append(f"BUSY rose {rises} times but sticky bit 4 never pulsed")


def level_at(steps, cycle):
    level = 0
    for step_cycle, value in steps:
        if step_cycle > cycle:
            break
        level = value
    return level


def expected_busy(scenario, result, released, last_cycle, fifo_reset=()):
    """BUSY per proc cycle, 2 where the word flag depends on the W estimate's error."""
    values = bytearray(last_cycle + 1)
    # the fragment FIFO in reset forces BUSY, as its status output shows
    forced = bytearray(last_cycle + 1)
    changes = sorted(fifo_reset) + [(last_cycle + 1, 0)]
    for (cycle, level), (following, _) in zip(changes, changes[1:]):
        if level:
            forced[max(cycle, 0):min(following, last_cycle + 1)] = bytes([1]) * (
                min(following, last_cycle + 1) - max(cycle, 0))
    event_steps = dict(result.event_level)
    word_steps = dict(result.word_level)
    run = model_run(scenario)
    events = words = 0
    high = low = False
    for cycle in range(last_cycle + 1):
        events = event_steps.get(cycle, events)
        words = word_steps.get(cycle, words)
        settings = readout.settings_at(run, cycle // 3)
        high = word_flag(high, words + WORD_MARGIN, settings)
        low = word_flag(low, words - WORD_MARGIN, settings)
        if cycle < released or forced[cycle] or events >= settings.busy_events or low:
            values[cycle] = 1
        elif not high:
            values[cycle] = 0
        else:
            values[cycle] = 2
    return values


def word_flag(flag, words, settings):
    if words >= settings.busy_words_on:
        return True
    if words < settings.busy_words_on and words < settings.busy_words_off:
        return False
    return flag


def check_busy(dump, values, report, tolerance=BUSY_TOLERANCE):
    if not dump.busy:
        report.append("no BUSY value in the bench output")
        return
    actual = bytearray(len(values))
    transitions = sorted(dump.busy)
    index, level = 0, transitions[0][1]
    for cycle in range(len(values)):
        while index < len(transitions) and transitions[index][0] <= cycle:
            level = transitions[index][1]
            index += 1
        actual[cycle] = level
    # A cycle is judged only when the expected value holds for the whole tolerance around it.
    changes = [cycle for cycle in range(1, len(values)) if values[cycle] != values[cycle - 1]]
    misses = []
    position = 0
    for cycle in range(len(values)):
        while position < len(changes) and changes[position] < cycle - tolerance:
            position += 1
        if position < len(changes) and changes[position] <= cycle + tolerance:
            continue
        if values[cycle] < 2 and actual[cycle] != values[cycle]:
            misses.append(cycle)
    if misses:
        spans = []
        start = previous = misses[0]
        for cycle in misses[1:] + [None]:
            if cycle is None or cycle != previous + 1:
                spans.append((start, previous))
                if cycle is not None:
                    start = cycle
            if cycle is not None:
                previous = cycle
        for first, last in spans[:5]:
            report.append(f"BUSY is {actual[first]} in proc cycles {first} to {last}, "
                          f"expected {values[first]}")
    return sum(1 for value in values if value < 2) - len(misses)


def check_scenario(scenario, dump, report):
    if not dump.finished:
        report.append("bench output has no END line, the simulation did not finish")
    report.extend(f"bench: {error}" for error in dump.errors[:20])
    if len(dump.errors) > 20:
        report.append(f"bench: {len(dump.errors) - 20} more errors")
    received = [words for _, _, words in dump.fragments]
    kind = scenario.name

    if kind.startswith("reset_"):
        return check_reset(scenario, dump, received, report)

    run = model_run(scenario)
    if scenario.own_timing:
        run.reads_held = pinned_reads(dump)
        candidates = readout.run_all(run)
    elif scenario.target:
        # the ECR latency is the probe's, so the model puts the ECR in the cycle where it acted
        grid = dict(OBSERVED_GRID, ecr=(scenario.target["latency"],))
        candidates = readout.run_all(run, grid, observed_of(dump))
        check_target(scenario.target, dump, report)
    else:
        grid = dict(OBSERVED_GRID, **(scenario.grid or {}))
        candidates = readout.run_all(run, grid, observed_of(dump))
    index = match_fragments(received, candidates, report)
    if dump.partial:
        report.append(f"{len(dump.partial)} datagrams cut short")
    if index is None:
        return
    result = candidates[index]
    report.append(f"info: {len(received)} fragments equal the model, timing {result.latency}")
    names = [name for name in readout.COUNTERS if name in dump.counters]
    missing = [name for name in readout.COUNTERS if name not in dump.counters]
    if missing:
        report.append("counters not bound: " + " ".join(missing))
    check_counters(dump, result.counters, names, report)
    check_sticky(dump, result.sticky, report)
    if dump.counters.get("l1id") != result.l1id:
        report.append(f"register L1ID is {dump.counters.get('l1id', 0):08x}, "
                      f"expected {result.l1id:08x}")
    released = released_cycle(scenario, result)
    last = int(scenario.end_ns / PROC_NS) - 10
    values = expected_busy(scenario, result, released, last, dump.fifo_reset)
    judged = check_busy(dump, values, report)
    report.append(f"info: BUSY judged in {judged} of {last + 1} proc cycles")
    check_busy_cycles(dump, scenario, report)
    sizes = [len(words) for words in received]
    pairs = zip(dump.commits, dump.commits[1:], sizes[1:])
    gaps = [second[0] - first[0] for first, second, size in pairs
            if size >= 349 and second[0] - first[0] < 700]
    if gaps:
        report.append(f"info: {len(gaps)} full fragments committed back to back, "
                      f"{min(gaps)} to {max(gaps)} cycles apart")


def check_target(target, dump, report):
    """An ECR that acts in the cycle of a commit or before it discards the fragment."""
    index, offset, cycle = target["index"], target["offset"], target["cycle"]
    if cycle not in dump.ecrs:
        report.append(f"the ECRs acted in proc cycles {dump.ecrs}, not in cycle {cycle} as planned")
        return
    commits = [commit for commit, _ in dump.commits]
    earlier = [commit for commit in target["commits"] if commit < cycle]
    if [commit for commit in commits if commit < cycle] != earlier:
        report.append("the commits before the ECR differ from the probe's")
    committed = target["commit"] in commits
    sent = target["words"] in [words for _, _, words in dump.fragments]
    discards = dump.counters.get("ecr_discard_count")
    wins = offset <= 0
    if committed == wins or sent == wins or discards != int(wins):
        report.append(f"ECR {offset:+d} cycles from the commit of fragment {index}: "
                      f"{'committed' if committed else 'not committed'}, "
                      f"{'sent' if sent else 'not sent'}, ECR_DISCARD_COUNT {discards}, "
                      f"expected {'a discard' if wins else 'a commit'}")
    report.append(f"info: ECR {offset:+d} cycles from the commit of fragment {index} in proc "
                  f"cycle {target['commit']}, {'discarded' if not sent else 'sent'}")


def check_busy_cycles(dump, scenario, report):
    # BUSY_CYCLES counts the proc cycles with BUSY asserted since the last proc reset.
    last = int((scenario.end_ns + BENCH_OFFSET_NS) / PROC_NS)
    releases = [int((to + BENCH_OFFSET_NS) / PROC_NS) for domain, _, to in scenario.resets
                if domain == "proc"]
    since = max(releases + [int((INITIAL_RESET_NS + BENCH_OFFSET_NS) / PROC_NS) + 1])
    transitions = sorted(dump.busy) + [(last, 0)]
    total = 0
    for (cycle, value), (following, _) in zip(transitions, transitions[1:]):
        if value:
            total += max(0, min(following, last) - max(cycle, since))
    counted = dump.counters.get("busy_cycles")
    if counted is None or abs(counted - total) > 4:
        report.append(f"BUSY_CYCLES is {counted}, BUSY was asserted for {total} cycles")


def observed_of(dump, after=None):
    commits = [cycle for cycle, _ in dump.commits if after is None or cycle >= after]
    starts = [start + BENCH_OFFSET_NS for start, _, _ in dump.fragments
              if after is None or start >= after * PROC_NS]
    return readout.Observed(commits=commits, datagrams=starts)


def pinned_reads(dump):
    """Model ns windows that hold each datagram back until the bench's sender started it.

    The builder, the copies and the overflows are then the model's own, and only the
    sender's timing is taken from the run.
    """
    spans, previous = [], 0.0
    for start, _, _ in dump.fragments:
        begin = start + BENCH_OFFSET_NS - 10.0
        spans.append((previous, begin))
        previous = begin + 1.0
    return spans


def released_cycle(scenario, result):
    # BUSY forced from the start until an ECR follows the first BCR
    bcr = min(message.crossing for message in scenario.messages if message.kind == "bcr")
    ecr = min(message.crossing for message in scenario.messages
              if message.kind == "ecr" and message.crossing > bcr)
    return 3 * ecr + result.latency.ecr


def check_reset(scenario, dump, received, report):
    domain, reset_from, reset_to = scenario.resets[0]
    before = [message for message in scenario.messages
              if message.crossing * CROSSING_NS < reset_from]
    after = [message for message in scenario.messages if message.crossing * CROSSING_NS >= reset_to]
    release = int((reset_to + BENCH_OFFSET_NS) / PROC_NS)
    early = readout.run_readout(model_run(scenario, messages=before), observed=observed_of(dump))
    arrived_before = [words for start, _, words in dump.fragments if start < reset_to]
    arrived_after = [words for start, _, words in dump.fragments if start >= reset_to]
    expected_before = [list(words) for words in early.fragments]
    if arrived_before != expected_before[:len(arrived_before)]:
        report.append(f"fragments before the release are not the first {len(arrived_before)} "
                      "of the model's")
    report.append(f"info: {len(arrived_before)} of {len(expected_before)} fragments of the "
                  "traffic before the reset arrived")

    if domain == "proc":
        run = model_run(scenario, epoch=1, messages=[message for message in after])
        late = readout.run_all(run, OBSERVED_GRID, observed_of(dump, after=release))
        index = match_fragments(arrived_after, late, report)
        if index is not None:
            report.append(f"info: {len(arrived_after)} fragments after the release equal the model")
            names = [name for name in readout.COUNTERS if name in dump.counters]
            check_counters(dump, late[index].counters, names, report)
            check_busy_from(scenario, dump, late[index], reset_from, after, report)
        if dump.partial:
            report.append("a datagram was cut by the proc reset, it must be sent to its end")
    elif domain == "eth":
        # The fragments lost with the FIFO form one gap, the rest arrive in order.
        whole = [list(words) for words in
                 readout.run_readout(model_run(scenario), observed=observed_of(dump)).fragments]
        position = 0
        for words in arrived_after:
            while position < len(whole) and whole[position] != words:
                position += 1
            if position == len(whole):
                report.append("a fragment after the eth reset is not in the model's order: "
                              + " ".join(f"{word:08x}" for word in words[:9]))
                break
            position += 1
        lost = len(whole) - len(arrived_before) - len(arrived_after)
        report.append(f"info: {lost} fragments lost in the eth reset")
        if lost and not dump.sticky.get(9):
            report.append("fragments were lost but sticky bit 9 was never set")
        if not arrived_after or arrived_after[-1] != whole[-1]:
            report.append("the last fragment of the run did not arrive")
    else:
        messages = [message for message in scenario.messages
                    if not reset_from <= message.crossing * CROSSING_NS < reset_to]
        messages.append(Message(reset_from // CROSSING_NS, "invalidate"))
        run = model_run(scenario, messages=messages)
        run.bunch_origin = [(ALIGN, 0), (reset_to // CROSSING_NS + 1, 5000)]
        result = readout.run_readout(run, observed=observed_of(dump))
        whole = [list(words) for words in result.fragments]
        if received != whole:
            report.append(f"fragments around the bunch reset: {len(received)} received, "
                          f"{len(whole)} expected, first {common_prefix(received, whole)} equal")
        check_busy_from(scenario, dump, result, reset_from, after, report)

    # BUSY is held from the reset until an ECR follows a BCR, and in the reset itself
    bcr = min(message.crossing for message in after if message.kind == "bcr")
    ecr = min(message.crossing for message in after
              if message.kind == "ecr" and message.crossing > bcr)
    first = int(reset_from / PROC_NS) + 4
    last = int(reset_to / PROC_NS) if domain == "eth" else 3 * ecr
    low = [cycle for cycle, value in dump.busy if value == 0 and first <= cycle <= last]
    level = level_at(dump.busy, first)
    if low or not level:
        report.append(f"BUSY low inside the forced span, proc cycles {first} to {last}")
    tail = level_at(dump.busy, int(scenario.end_ns / PROC_NS) - 10)
    if tail:
        report.append("BUSY still asserted at the end of the run")


def check_busy_from(scenario, dump, result, reset_from, after, report):
    # From the reset on, BUSY is forced until an ECR follows a BCR and then follows E and W.
    bcr = min(message.crossing for message in after if message.kind == "bcr")
    ecr = min(message.crossing for message in after
              if message.kind == "ecr" and message.crossing > bcr)
    last = int(scenario.end_ns / PROC_NS) - 10
    values = expected_busy(scenario, result, 3 * ecr + result.latency.ecr, last, dump.fifo_reset)
    start = int((reset_from + BENCH_OFFSET_NS) / PROC_NS)
    values[:start] = bytes([2]) * start
    judged = check_busy(dump, values, report)
    report.append(f"info: BUSY judged in {judged} proc cycles from the reset on")


def design_files(folder, top="readout"):
    """Verilog files of a module and everything it instantiates, from one folder."""
    defined = {}
    for path in sorted(Path(folder).glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            defined[name] = path
    files, pending = [], [top]
    while pending:
        name = pending.pop()
        path = defined.get(name)
        if path is None or path in files:
            continue
        files.append(path)
        text = re.sub(r"//.*", "", path.read_text())
        pending += [word for word in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)
                    if word in defined]
    if top not in defined:
        raise SystemExit(f"module {top} not found in {folder}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("stimulus", "check", "list", "files", "probe"))
    parser.add_argument("scenario", nargs="?")
    parser.add_argument("--stimulus")
    parser.add_argument("--dump")
    parser.add_argument("--probe", help="bench output of the probe scenario")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    options = parser.parse_args()
    if options.action == "list":
        print(" ".join(list(SCENARIOS) + list(PROBED)))
        return 0
    if options.action == "probe":
        for name, (probe, _) in PROBED.items():
            print(name, probe)
        return 0
    if options.action == "files":
        print(" ".join(str(path) for path in design_files(options.rtl)))
        return 0
    if options.scenario in PROBED:
        if not options.probe or not Path(options.probe).is_file():
            print(f"FAIL {options.scenario}: no probe output {options.probe}")
            return 1
        scenario = ecr_commit(options.scenario, PROBED[options.scenario][1], read_dump(options.probe))
    elif options.scenario in SCENARIOS:
        scenario = SCENARIOS[options.scenario]()
    else:
        print(f"unknown scenario {options.scenario}")
        return 2
    if options.action == "stimulus":
        write_stimulus(scenario, options.stimulus)
        print(f"{scenario.name}: {len(scenario.messages)} messages, "
              f"{sum(len(epoch.events) for epoch in scenario.epochs)} events, "
              f"end {scenario.end_ns} ns")
        return 0
    if not options.dump or not Path(options.dump).is_file():
        print(f"FAIL {scenario.name}: no bench output {options.dump}")
        return 1
    report = []
    if options.stimulus:
        # the scenario is built again here, so it must still be the one that was simulated
        rebuilt = Path(options.dump).with_suffix(".rebuilt")
        write_stimulus(scenario, rebuilt)
        if rebuilt.read_text() != Path(options.stimulus).read_text():
            report.append(f"the stimulus of {scenario.name} has changed since the run")
    check_scenario(scenario, read_dump(options.dump), report)
    failures = [line for line in report if not line.startswith("info:")]
    for line in report:
        print(("  " if line.startswith("info:") else "  ERROR ") + line)
    print(f"{'FAIL' if failures else 'PASS'} {scenario.name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

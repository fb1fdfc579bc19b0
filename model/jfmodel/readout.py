from dataclasses import dataclass, field, replace
import itertools

from . import record as record_model
from .link import FRAME_BITS, FRAME_WORDS, ROWS, COLUMNS, DOWN, CUT, truncate_frame

ORBIT = 3564
CROSSING_CYCLES = 3
EVENT_CROSSINGS = 24
EVENT_CYCLES = 72
RING_SLOTS = 16
BUFFER_SLOTS = 16
FIFO_WORDS = 2048
RECORD_COMPLETE = 118          # first cycle of an event with its record whole in the ring
COPY_LIMIT = 1152              # last cycle of an event in which its copy may start
COPY_CYCLES = 72
OWN_WINDOW = 16384             # accepts of a period whose own flag is kept for late types

# FRAGMENT CONSTANTS
ROD_MARKER = 0xEE1234EE
ROD_HEADER_WORDS = 9
FORMAT_VERSION = 0x0300 << 16
STATUS_ELEMENTS = 2
STATUS_POSITION = 1
PAYLOAD_VERSION = 1
USER_HEADER = (0xF << 28) | 1
ZERO_SUPPRESSED, RAW, OVERFLOW = 0, 1, 2

WORD_TOWERS = 0x4
WORD_JET = 0x8
WORD_DENSITY = 0xA
WORD_SUBBLOCK = 0xC
WORD_SUBSTATUS = 0xD

# STATUS WORD 1 BITS
STATUS_LINK_ERROR = 0
STATUS_TTYPE_TIMEOUT = 1
STATUS_OVERFLOW = 2
STATUS_JET_CAP = 3
STATUS_SEED_OVERFLOW = 4
STATUS_BUSY = 5
STATUS_N_ZERO = 6

# STICKY BITS
STICKY_BUSY = 4
STICKY_TTYPE_TIMEOUT = 5
STICKY_TTYPE_LATE = 6
STICKY_OVERFLOW = 7
STICKY_ECR_DISCARD = 8
STICKY_JET_CAP = 11

COUNTERS = ("accept_count", "own_accept_count", "own_accept_ignored", "fragment_count",
            "overflow_count", "ecr_discard_count", "ttype_timeout_count", "ttype_late_count",
            "ttype_spare_count", "ttype_lost_count")


# RECORD FORMAT

@dataclass(frozen=True)
class RecordFormat:
    ticks: int
    jet_bits: int

    @property
    def payload_bits(self):
        return 40 * (self.ticks - 1)


ELEVEN_TICKS = RecordFormat(11, 31)
TEN_TICKS = RecordFormat(10, 28)


def record_format(ticks=None):
    """Layout of a record, from its tick count or else from the record model."""
    count = len(ticks) if ticks is not None else 1 + record_model.PAYLOAD_BITS // 40
    for layout in (TEN_TICKS, ELEVEN_TICKS):
        if layout.ticks == count:
            return layout
    raise ValueError(f"a record of {count} ticks has no known layout")


@dataclass(frozen=True)
class RecordJet:
    saturated: bool
    clipped: bool
    eta: int
    phi: int
    E_sub: int


@dataclass(frozen=True)
class RecordHeader:
    bcn: int
    rho: int
    link_error: bool
    busy: bool
    seed_overflow: bool
    n_zero: bool
    sequence: int


def decode_record(ticks):
    layout = record_format(ticks)
    header = ticks[0]
    if header >> 32 != record_model.RECORD_MARKER:
        raise ValueError(f"record header {header:#012x} lacks the marker")
    payload = 0
    for tick in ticks[1:]:
        payload = (payload << 40) | (tick & ((1 << 40) - 1))

    jets = []
    for slot in range(record_model.SLOTS):
        shift = layout.payload_bits - layout.jet_bits * (slot + 1)
        word = (payload >> shift) & ((1 << layout.jet_bits) - 1)
        if not (word >> (layout.jet_bits - 1)) & 1:
            continue
        jets.append(RecordJet(saturated=bool((word >> (layout.jet_bits - 2)) & 1),
                              clipped=bool((word >> (layout.jet_bits - 3)) & 1),
                              eta=(word >> 20) & 0x1F, phi=(word >> 15) & 0x1F,
                              E_sub=word & 0x7FFF))
    fields = RecordHeader(bcn=(header >> 20) & 0xFFF, rho=(header >> 6) & 0x3FFF,
                          link_error=bool((header >> 5) & 1), busy=bool((header >> 4) & 1),
                          seed_overflow=bool((header >> 3) & 1), n_zero=bool((header >> 2) & 1),
                          sequence=header & 3)
    return fields, jets


# EVENTS IN THE RING

@dataclass
class ReadoutEvent:
    count: int                 # events since the alignment, the alignment frame is 0
    start: int                 # crossing of the frame start
    bcn: int
    frames: list               # 20 frames as received, 288 bits each
    row_good: int              # 20-bit mask
    uncovered: int             # n
    seed_overflow: bool
    ticks: list


def received_frames(result):
    """Frames as the ring takes them: a down row reads zero, a cut row zero from its cut word."""
    frames = []
    for row in range(ROWS):
        state = result.row_states[row]
        frame = result.sent_frames[row]
        if state == DOWN:
            frame = 0
        elif state == CUT:
            frame = truncate_frame(frame, result.cut_words[row])
        frames.append(frame)
    return frames


def readout_event(result, count, start, ticks=None):
    row_good = sum(1 << row for row in range(ROWS) if result.row_good[row])
    return ReadoutEvent(count=count, start=start, bcn=result.bcn, frames=received_frames(result),
                        row_good=row_good, uncovered=int(result.n),
                        seed_overflow=bool(result.seed_overflow),
                        ticks=list(result.ticks if ticks is None else ticks))


# SETTINGS AND MESSAGES

@dataclass(frozen=True)
class Settings:
    accept_latency: int = 100
    ttype_timeout: int = 512
    ttype_default: int = 0x00
    busy_events: int = 8
    busy_words_on: int = 1024
    busy_words_off: int = 512
    jet_cap: int = 12
    readout_mode: int = 0
    source_id: int = 0
    run_number: int = 0


@dataclass(frozen=True)
class Message:
    crossing: int              # accept crossing, or the crossing of the parity bit
    kind: str                  # accept, bcr, ecr, ttype, invalidate
    data: int = 0


@dataclass
class Run:
    events: list               # ReadoutEvent, own events of the board in frame order
    messages: list             # Message
    settings: Settings = field(default_factory=Settings)
    changes: list = field(default_factory=list)   # (crossing of event_tick 0, Settings)
    geo_addr: int = 0
    bunch_origin: tuple = (0, 0)                  # (crossing, bunch count in it), or a list
    bcr_value: int = 0
    l1id_valid: bool = False   # L1ID valid at the start, else the first ECR after a BCR
    reads_held: list = field(default_factory=list)   # (from, to) eth ns with no datagram start


# IMPLEMENTATION LATENCIES
# The specification fixes the rules of the accept pipeline but leaves its cycle counts to the
# implementation. The model takes them as parameters, and a run of the design is compared over
# a grid of them, with the commit times that the design showed where they are known.

@dataclass(frozen=True)
class Latency:
    accept: int = 11           # proc cycles from the start of the accept crossing
    ecr: int = 11              # from the start of the crossing of the ECR parity bit
    ttype: int = 11            # from the start of the crossing of the type parity bit
    build_gap: int = 2         # cycles between two fragments and after the copy
    copy_start: int = 1        # from a free slot to the copy start
    commit: int = 1            # from the last word written to the commit
    publish_sync: int = 3      # eth cycles for the published pointer
    read_sync: int = 3         # proc cycles for the read pointer


LATENCY_GRID = {
    "accept": (8, 11, 14),
    "ecr": (8, 11, 14),
    "ttype": (11,),
    "build_gap": tuple(range(0, 13, 2)),
    "copy_start": (0, 2),
    "commit": (0, 2),
    "publish_sync": (3,),
    "read_sync": (3,),
}


def latency_grid(grid=None):
    grid = dict(LATENCY_GRID, **(grid or {}))
    names = list(grid)
    for values in itertools.product(*(grid[name] for name in names)):
        yield Latency(**dict(zip(names, values)))


# ACCEPTS

@dataclass
class Accept:
    crossing: int
    number: int                # accepts on the line before this one
    bcn: int                   # selected bunch crossing
    l1id: int
    ecrid: int
    orbit: int
    period: int                # ECRs before the accept
    event: object = None       # ReadoutEvent for an own accept
    taken: bool = False
    settings: Settings = None
    trigger_type: int = None
    timed_out: bool = False
    resolved: int = None       # crossing in which the type or the timeout is known
    overflow: bool = False
    discarded: bool = False
    copy_start: int = None
    commit: int = None
    words: list = None


@dataclass
class ReadoutResult:
    accepts: list
    fragments: list            # word lists in commit order, without the length word
    counters: dict
    sticky: set
    l1id: int                  # register L1ID at the end of the run
    latency: Latency = None
    event_level: list = None   # E, (cycle, level) from that cycle on
    word_level: list = None    # W


def bunch_counter(run):
    """Bunch count of every crossing, following the BCRs of the run."""
    origins = run.bunch_origin if isinstance(run.bunch_origin, list) else [run.bunch_origin]
    # A BCR message carries the BCR_VALUE in force when it arrives.
    loads = sorted([(message.crossing + 1, message.data or run.bcr_value)
                    for message in run.messages if message.kind == "bcr"] + list(origins))

    def bunch(crossing):
        base, value = loads[0]
        for load, loaded in loads:
            if load <= crossing:
                base, value = load, loaded
        return (value + crossing - base) % ORBIT
    return bunch


def settings_at(run, crossing):
    settings = run.settings
    for start, changed in sorted(run.changes, key=lambda change: change[0]):
        if start <= crossing:
            settings = changed
    return settings


def timing_pass(run):
    """Event numbers, own accepts, trigger types and the counters fixed by crossings alone."""
    bunch = bunch_counter(run)
    counters = dict.fromkeys(COUNTERS, 0)
    sticky = set()
    accepts = []

    order = {"accept": 0, "bcr": 1, "ecr": 1, "ttype": 1, "invalidate": 2}
    messages = sorted(run.messages, key=lambda message: (message.crossing, order[message.kind]))
    l1id, ecrid, orbit, period = 0, 0, 0, 0
    valid = run.l1id_valid
    bcr_since_reset = False
    period_accepts = []        # accepts of the running period, by L1ID
    period_types = 0           # type messages matched in the running period
    owed = []                  # [messages still owed, crossing of write-off]
    taken_events = set()

    def expire(crossing):
        # Owed types not seen by the deadline are written off.
        while owed and owed[0][1] < crossing:
            counters["ttype_lost_count"] += owed[0][0]
            owed.pop(0)
        # Own accepts whose type did not come in time take the default.
        for accept in period_accepts:
            if (accept.taken and accept.resolved is None
                    and accept.crossing + accept.settings.ttype_timeout < crossing):
                accept.timed_out = True
                accept.trigger_type = accept.settings.ttype_default
                accept.resolved = accept.crossing + accept.settings.ttype_timeout + 1

    for message in messages:
        expire(message.crossing)
        settings = settings_at(run, message.crossing)

        if message.kind == "accept":
            counters["accept_count"] += 1
            target = (bunch(message.crossing) - settings.accept_latency) % ORBIT
            accept = Accept(crossing=message.crossing, number=len(accepts), bcn=target,
                            l1id=l1id, ecrid=ecrid, orbit=orbit, period=period,
                            settings=settings)
            accepts.append(accept)
            period_accepts.append(accept)
            l1id = (l1id + 1) & 0xFFFFFF
            event = own_event(run, message.crossing, target)
            if event is None:
                continue
            accept.event = event
            if not settings.readout_mode & 1 or not valid or event.count in taken_events:
                counters["own_accept_ignored"] += 1
                continue
            accept.taken = True
            counters["own_accept_count"] += 1
            taken_events.add(event.count)

        elif message.kind == "bcr":
            orbit = (orbit + 1) & 0xFFFF
            bcr_since_reset = True

        elif message.kind == "invalidate":
            # a bunch or proc reset, after which accepts may have been lost
            valid = False
            bcr_since_reset = False

        elif message.kind == "ecr":
            missing = len(period_accepts) - period_types
            if missing > 0:
                owed.append([missing, message.crossing + settings.ttype_timeout])
            for accept in period_accepts:
                if accept.taken and accept.resolved is None:
                    accept.resolved = message.crossing
            l1id, orbit, period = 0, 0, period + 1
            ecrid = (ecrid + 1) & 0xFF
            period_accepts, period_types = [], 0
            if bcr_since_reset:
                valid = True

        elif message.kind == "ttype":
            if owed:
                owed[0][0] -= 1
                if owed[0][0] == 0:
                    owed.pop(0)
                counters["ttype_late_count"] += 1
                sticky.add(STICKY_TTYPE_LATE)
                continue
            number = period_types
            period_types += 1
            if number >= len(period_accepts):
                counters["ttype_spare_count"] += 1
                sticky.add(STICKY_TTYPE_LATE)
                continue
            accept = period_accepts[number]
            if accept.taken and not accept.timed_out:
                accept.trigger_type = message.data
                accept.resolved = message.crossing
                continue
            # The accept is known to be foreign only while at most OWN_WINDOW accepts of the
            # period are at or after it.
            if not accept.taken and len(period_accepts) - number <= OWN_WINDOW:
                continue
            counters["ttype_late_count"] += 1
            sticky.add(STICKY_TTYPE_LATE)

    expire(float("inf"))
    return accepts, counters, sticky, (ecrid << 24) | l1id


def own_event(run, crossing, bcn):
    # A BCN names at most one event of the ring, which spans 16 frames.
    for event in run.events:
        span = event.start + RING_SLOTS * EVENT_CROSSINGS
        if event.bcn == bcn and event.start <= crossing < span:
            return event
    return None


# FRAGMENT WORDS

def tower_pairs(event):
    words = []
    towers = []
    for row in range(ROWS):
        frame = event.frames[row] if (event.row_good >> row) & 1 else 0
        towers.append([(frame >> (264 - 8 * phi)) & 0xFF for phi in range(COLUMNS)])
    for pair in range(COLUMNS // 2):
        for row in range(ROWS):
            first, second = towers[row][2 * pair], towers[row][2 * pair + 1]
            if first or second:
                words.append((WORD_TOWERS << 28) | (row << 20) | (pair << 16) | (first << 8)
                             | second)
    return words


def raw_words(event):
    words = []
    for row in range(ROWS):
        for index in range(FRAME_BITS // 32):
            words.append((event.frames[row] >> (FRAME_BITS - 32 - 32 * index)) & 0xFFFFFFFF)
    return words


def fragment_words(accept, geo_addr):
    """Every word of the fragment of one taken own accept, without the FIFO length word."""
    settings = accept.settings
    event = accept.event
    raw = bool(settings.readout_mode & 2)
    if accept.overflow:
        kind = OVERFLOW
    else:
        kind = RAW if raw else ZERO_SUPPRESSED
    module = settings.source_id & 0xFFFF if settings.source_id >> 31 else geo_addr & 0x3F

    header = [
        ROD_MARKER,
        ROD_HEADER_WORDS,
        FORMAT_VERSION,
        (((settings.source_id >> 16) & 0xFF) << 16) | module,
        settings.run_number & 0xFFFFFFFF,
        (accept.ecrid << 24) | accept.l1id,
        accept.bcn,
        (accept.trigger_type or 0) & 0xFF,
        (accept.orbit << 16) | ((event.count & 0xFFF) << 4) | kind,
    ]

    if accept.overflow:
        record_jets = []
        payload = []
        status = 1 << STATUS_OVERFLOW
        failed_rows = 0
    else:
        fields, record_jets = decode_record(event.ticks)
        written = record_jets[:settings.jet_cap]
        payload = raw_words(event) if raw else tower_pairs(event)
        for jet in written:
            payload.append((WORD_JET << 28) | (int(jet.saturated) << 26) | (int(jet.clipped) << 25)
                           | (jet.eta << 20) | (jet.phi << 15) | jet.E_sub)
        payload.append((WORD_DENSITY << 28) | ((event.uncovered & 0x3FF) << 14) | fields.rho)
        failed_rows = ~event.row_good & 0xFFFFF
        status = ((int(fields.link_error) << STATUS_LINK_ERROR)
                  | (int(len(record_jets) > settings.jet_cap) << STATUS_JET_CAP)
                  | (int(fields.seed_overflow) << STATUS_SEED_OVERFLOW)
                  | (int(fields.busy) << STATUS_BUSY)
                  | (int(fields.n_zero) << STATUS_N_ZERO))
    if accept.timed_out:
        status |= 1 << STATUS_TTYPE_TIMEOUT

    jet_count = len(record_jets)
    data = [USER_HEADER,
            (WORD_SUBBLOCK << 28) | (PAYLOAD_VERSION << 25) | (int(raw) << 24)
            | ((geo_addr & 0x3F) << 16) | (jet_count << 12) | accept.bcn]
    data += payload
    substatus = ((int(accept.overflow) << 21) | (int(accept.timed_out) << 20) | failed_rows)
    if substatus:
        data.append((WORD_SUBSTATUS << 28) | substatus)

    jets_written = 0 if accept.overflow else min(jet_count, settings.jet_cap)
    status_two = (jets_written << 4) | jet_count
    trailer = [STATUS_ELEMENTS, len(data), STATUS_POSITION]
    return header + data + [status, status_two] + trailer


# CYCLE PASS
# Proc cycles count from the start of crossing 0, three to a crossing. Eth times are in
# units of 1/3 ns, in which a proc cycle is 25 and an eth cycle 24.

PROC_UNITS = 25
ETH_UNITS = 24
DATAGRAM_HEAD = 54             # eth cycles of preamble, headers and datagram number
DATAGRAM_TAIL = 16             # FCS and gap
WORD_ETH_CYCLES = 4


@dataclass
class Observed:
    """Times that the design showed at its ports: commits in proc cycles, datagram starts in ns."""
    commits: list
    datagrams: list = field(default_factory=list)


def build_times(accept, begin, written, read_times, latency):
    """Commit cycle and word write cycles of a fragment built at one word per cycle."""
    cycle = begin
    write_cycles = []
    for index in range(len(accept.words) + 1):
        position = written + index
        if position >= FIFO_WORDS:
            oldest = position - FIFO_WORDS
            if oldest >= len(read_times):
                raise RuntimeError("the FIFO never drains, the run holds reads for too long")
            cycle = max(cycle, read_times[oldest] + latency.read_sync)
        write_cycles.append(cycle)
        cycle += 1
    return cycle - 1 + latency.commit, write_cycles


def cycle_pass(run, accepts, latency, observed=None):
    taken = [accept for accept in accepts if accept.taken]

    def period_ecr(accept):
        ecrs = [CROSSING_CYCLES * message.crossing + latency.ecr for message in run.messages
                if message.kind == "ecr" and message.crossing >= accept.crossing]
        return min(ecrs) if ecrs else None

    copy_free = 0
    builder_free = 0
    written = 0                # FIFO words written and kept
    read_times = []            # eth read of FIFO word i, in proc cycles
    published_done = 0
    datagram_end_eth = 0
    next_commit = 0
    fragments = []
    counters = {"fragment_count": 0, "overflow_count": 0, "ecr_discard_count": 0,
                "ttype_timeout_count": 0}
    sticky = set()
    events_held = []           # (taken cycle, released cycle) for BUSY
    word_changes = []          # (cycle, step) of W as proc sees it
    buffer_release = []        # cycles at which occupied slots are released

    for accept in taken:
        event = accept.event
        arrive = CROSSING_CYCLES * accept.crossing + latency.accept
        base = CROSSING_CYCLES * event.start
        discard = period_ecr(accept)

        # COPY
        start = max(arrive, base + RECORD_COMPLETE, copy_free)
        releases = sorted(buffer_release)
        if len(releases) >= BUFFER_SLOTS:
            start = max(start, releases[len(releases) - BUFFER_SLOTS] + latency.copy_start)
        limit = base + COPY_LIMIT
        if discard is not None and discard <= min(start, limit):
            accept.discarded = True
            counters["ecr_discard_count"] += 1
            events_held.append((arrive, discard))
            copy_free = max(copy_free, discard)
            continue
        if start > limit:
            accept.overflow = True
            counters["overflow_count"] += 1
            sticky.add(STICKY_OVERFLOW)
            copy_free = limit + 1
            data_ready = limit + 1
        else:
            accept.copy_start = start
            copy_free = start + COPY_CYCLES
            data_ready = copy_free

        # BUILD
        accept.words = fragment_words(accept, run.geo_addr)
        if observed is not None:
            # the design's next commit is this fragment's, unless the ECR comes first
            if next_commit >= len(observed.commits):
                commit = None
            else:
                commit = observed.commits[next_commit]
            write_cycles = []
        else:
            resolved = CROSSING_CYCLES * accept.resolved + latency.ttype
            begin = max(builder_free, data_ready + latency.build_gap, resolved)
            commit, write_cycles = build_times(accept, begin, written, read_times, latency)
        if discard is not None and (commit is None or discard <= commit):
            accept.discarded = True
            counters["ecr_discard_count"] += 1
            events_held.append((arrive, discard))
            dropped = [write for write in write_cycles if write < discard]
            word_changes += [(write, 1) for write in dropped] + [(discard, -len(dropped))]
            if not accept.overflow:
                buffer_release.append(discard)
            builder_free = discard + latency.build_gap
            continue
        if commit is None:
            # still waiting when the run ended
            events_held.append((arrive, 1 << 40))
            if not accept.overflow:
                buffer_release.append(1 << 40)
            continue
        if observed is not None:
            next_commit += 1
            write_cycles = list(range(commit - len(accept.words) - 1, commit))

        accept.commit = commit
        builder_free = commit + latency.build_gap
        if not accept.overflow:
            buffer_release.append(commit)
        events_held.append((arrive, commit))
        word_changes += [(write, 1) for write in write_cycles]
        fragments.append(accept.words)
        counters["fragment_count"] += 1
        if accept.timed_out:
            counters["ttype_timeout_count"] += 1
            sticky.add(STICKY_TTYPE_TIMEOUT)
        if not accept.overflow:
            _, jets = decode_record(accept.event.ticks)
            if len(jets) > accept.settings.jet_cap:
                sticky.add(STICKY_JET_CAP)

        # PUBLISH AND SEND
        length = len(accept.words)
        end = written + length + 1
        published_done = max(published_done, commit) + (end - written)
        datagram = len(fragments) - 1
        if observed is not None and datagram < len(observed.datagrams):
            start_eth = observed.datagrams[datagram] * 3
        else:
            visible = published_done * PROC_UNITS + latency.publish_sync * ETH_UNITS
            start_eth = held_start(run, max(datagram_end_eth, visible))
            start_eth = -(-start_eth // ETH_UNITS) * ETH_UNITS
        read_times.append(-(-start_eth // PROC_UNITS))
        first = start_eth + DATAGRAM_HEAD * ETH_UNITS
        for word in range(length):
            read_times.append(-(-(first + WORD_ETH_CYCLES * word * ETH_UNITS) // PROC_UNITS))
        datagram_end_eth = first + (WORD_ETH_CYCLES * length + DATAGRAM_TAIL) * ETH_UNITS
        word_changes += [(read + latency.read_sync, -1) for read in read_times[written:end]]
        written = end

    if counters["ecr_discard_count"]:
        sticky.add(STICKY_ECR_DISCARD)
    return fragments, counters, sticky, events_held, word_changes


def held_start(run, start):
    # Datagrams wait while the bench holds its reads, given in ns.
    for first, last in sorted(run.reads_held):
        if first * 3 <= start < last * 3:
            start = last * 3
    return start


def run_readout(run, latency=None, observed=None):
    accepts, counters, sticky, l1id = timing_pass(run)
    latency = latency or Latency()
    fragments, cycle_counters, cycle_sticky, held, words = cycle_pass(run, accepts, latency,
                                                                       observed)
    counters.update(cycle_counters)
    events = [(taken, 1) for taken, _ in held] + [(released, -1) for _, released in held]
    return ReadoutResult(accepts=accepts, fragments=fragments, counters=counters,
                         sticky=sticky | cycle_sticky, l1id=l1id, latency=latency,
                         event_level=levels(events), word_level=levels(words))


def levels(changes):
    """(cycle, level) after every cycle in which the level changes"""
    totals = {}
    for cycle, step in changes:
        totals[cycle] = totals.get(cycle, 0) + step
    level, steps = 0, []
    for cycle in sorted(totals):
        level += totals[cycle]
        steps.append((cycle, level))
    return steps


def run_all(run, grid=None, observed=None):
    """The results for every latency of the grid, with equal outcomes merged."""
    outcomes = {}
    for latency in latency_grid(grid):
        result = run_readout(run, latency, observed)
        key = (tuple(tuple(words) for words in result.fragments),
               tuple(sorted(result.counters.items())), tuple(sorted(result.sticky)))
        outcomes.setdefault(key, result)
    return list(outcomes.values())

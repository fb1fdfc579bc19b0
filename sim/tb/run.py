#!/usr/bin/env python3
import argparse
import glob
import hashlib
import itertools
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field, replace

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TB = os.path.join(ROOT, "sim", "tb")
CASES = os.path.join(ROOT, "tests", "cases")
SCENARIOS = os.path.join(TB, "scenarios")
BUILD = os.path.join(ROOT, "build", "tb")
RTL = os.path.join(ROOT, "rtl")
TB_SOURCES = ["tb_pkg.sv", "timing_tx.sv", "link_tx.sv", "record_monitor.sv", "rgmii_host.sv",
              "mdio_phy.sv", "spi_flash.sv", "tb_top.sv"]
STANDIN_SOURCES = ["jf_standin.sv"]

ORBIT = 3564
FRAME_CROSSINGS = 24
FRAME_BITS = 288
BUNCH_PERIOD = 25000.0
BIT_TIME = BUNCH_PERIOD / 12
SKEW_WINDOW = 12500.0
CENTRE_LIMIT = 300.0
RELOCK_FRAMES = 12
ROWS = 20
DOWN = 1
COMMANDS = {"bcr": 0, "ecr": 1, "trigger_type": 2, "reserved": 3}
GEO_ADDR = 0x3F

# READOUT REGISTERS
# name: (address, field of the model's readout settings)
REGISTERS = {
    "READOUT_MAC_HIGH": (0x014, None), "READOUT_MAC_LOW": (0x018, None),
    "READOUT_IP": (0x01C, None), "READOUT_PORT": (0x020, None),
    "ACCEPT_LATENCY": (0x110, "accept_latency"), "TTYPE_TIMEOUT": (0x114, "ttype_timeout"),
    "TTYPE_DEFAULT": (0x118, "ttype_default"), "BUSY_EVENTS": (0x11C, "busy_events"),
    "BUSY_WORDS_ON": (0x120, "busy_words_on"), "BUSY_WORDS_OFF": (0x124, "busy_words_off"),
    "JET_CAP": (0x128, "jet_cap"), "READOUT_MODE": (0x12C, "readout_mode"),
    "SOURCE_ID": (0x130, "source_id"), "RUN_NUMBER": (0x134, "run_number"),
}
# the host's own readout destination
READOUT_DESTINATION = {"READOUT_MAC_HIGH": 0x0200, "READOUT_MAC_LOW": 0x00000020,
                       "READOUT_IP": 0xC0A80114, "READOUT_PORT": 50100}
COUNTERS = {
    0x210: "l1id", 0x224: "accept_count", 0x228: "own_accept_count",
    0x22C: "own_accept_ignored", 0x230: "fragment_count", 0x234: "datagram_count",
    0x238: "overflow_count", 0x23C: "ecr_discard_count", 0x240: "ttype_timeout_count",
    0x244: "ttype_late_count", 0x248: "ttype_spare_count",
}
# read and compared as well in a scenario with a check_timing_counters line
TIMING_COUNTERS = {
    0x24C: "ttype_lost_count", 0x260: "bcr_count", 0x264: "ecr_count", 0x268: "ttype_count",
    0x26C: "reserved_count", 0x270: "parity_error_count",
}
ACCESS_CROSSINGS = 200         # allowance for one register access at the end of a run

# RESET REGISTERS
RESET_REGISTER, STATUS_REGISTER, STICKY_REGISTER = 0x034, 0x200, 0x204
BOARD_ID, L1ID_REGISTER, BCR_COUNT, ECR_COUNT = 0x000, 0x210, 0x260, 0x264
PARITY_ERROR_COUNT = 0x270
READ, WRITE = 1, 2
DOMAINS = {"bunch": 0, "proc": 1, "eth": 2}
IN_RESET = {"bunch": 0x4, "proc": 0x2}      # STATUS bits
REQUEST_CROSSINGS = 120        # a request has run by then, 3 us after it leaves the host
ETHERNET_FRAME_CROSSINGS = 493  # a 1518-byte frame with preamble and gap, 12.304 us

# SETTINGS A SCENARIO CAN WRITE BEFORE THE ALIGNMENT
# name: address. SEED_THRESHOLD goes to the model's config as well, FRAME_PHASE and BCR_VALUE
# move the aligning BCR and set the bunch counts.
SETTINGS = {"SEED_THRESHOLD": 0x100, "FRAME_PHASE": 0x104, "BCR_VALUE": 0x108}
COMMAND_REGISTER, BCR_VALUE_REGISTER, FLASH_BUFFER = 0x030, 0x108, 0x400
MODIFY = 3
MAX_DATAGRAM_COMMANDS = 64
COMMAND_CROSSINGS = 20
REBOOT_CROSSINGS = 40000 + 200  # 1 ms to the reboot pulse, then the pulse and a margin
DROP_KINDS = ["identifier", "length", "empty", "long", "repeat", "behind", "fcs", "checksum",
              "port", "mac", "phy"]


MODEL = os.path.join(ROOT, "model")
readout_model = truncate_frame = None


def load_model(folder):
    global MODEL, readout_model, truncate_frame
    MODEL = os.path.abspath(folder)
    sys.path.insert(0, MODEL)
    from jfmodel import readout
    from jfmodel.link import truncate_frame as truncate
    readout_model, truncate_frame = readout, truncate


class SetupError(Exception):
    pass


# SCENARIOS

@dataclass
class Scenario:
    name: str
    cases: list = field(default_factory=list)
    short: bool = False
    seed: int = 1
    pre_frames: int = 8
    warm_frames: int = 8
    bunch_drift: tuple = (0.0, 1000.0)
    ttc_delay: float = 3000.0
    tolerance: float = 10.0
    timeout: int = 900
    groups: dict = field(default_factory=dict)        # group: (phase, clock offset)
    group_drifts: dict = field(default_factory=dict)  # group: (amplitude, period, angle)
    links: dict = field(default_factory=dict)         # link: (bits, offset)
    gaps: list = field(default_factory=list)          # (case event, frames)
    restarts: list = field(default_factory=list)      # (group, event, word)
    messages: list = field(default_factory=list)      # (command, event, crossing, data, parity)
    accepts: list = field(default_factory=list)       # (event, crossing)
    registers: dict = field(default_factory=dict)     # name: value, set before the alignment
    writes: list = field(default_factory=list)        # (event, crossing, name, value)
    pings: list = field(default_factory=list)         # (event, crossing, count, bytes, gap)
    own_accepts: list = field(default_factory=list)   # event
    check_busy: bool = False
    busy_low: bool = False
    timing_counters: bool = False
    resets: list = field(default_factory=list)        # (domain, event, crossing, hold, gap)
    oscillator: tuple = None                          # (event, crossing, ns, access ps)
    first_bcn: int = None
    false_markers: dict = field(default_factory=dict)  # row: [frame bit, ...]
    link_moves: list = field(default_factory=list)    # (link, case event, bits)
    realign: tuple = None                             # (kind, slot, crossing, length)
    sweep: tuple = None                               # (steps, short step)
    requests: dict = field(default_factory=dict)      # (event, crossing): [command, ...]
    rises: list = field(default_factory=list)         # (address, e1, c1, e2, c2, low, high)
    reaches: list = field(default_factory=list)       # (event, crossing, period ns, bound ns)
    disabled_links: list = field(default_factory=list)  # row
    voids: list = field(default_factory=list)         # (first event, last event)
    settings: dict = field(default_factory=dict)      # name: value, set before the alignment
    bcr_values: list = field(default_factory=list)    # (value, event, crossing)
    drops: list = field(default_factory=list)         # (event, crossing, kind)
    readdresses: list = field(default_factory=list)   # (event, crossing, MAC, IP)
    mdio: list = field(default_factory=list)          # (write, PHY, register, data)
    spi: list = field(default_factory=list)           # (opcode, address, bytes, poll)
    reboots: list = field(default_factory=list)       # (event, crossing)
    phy_reset: tuple = None                           # (cycles, wait cycles, link-up ns)
    phy_pulses: list = field(default_factory=list)    # (event, crossing)
    flips: list = field(default_factory=list)         # (event, crossing, count, step ns)

    @property
    def readout(self):
        return bool(self.registers)


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def read_scenario(name):
    path = os.path.join(SCENARIOS, name + ".scn")
    step = None
    swept = re.fullmatch(r"(.+)_(\d\d)", name)
    if not os.path.exists(path) and swept and os.path.exists(os.path.join(SCENARIOS, swept[1] + ".scn")):
        path, step = os.path.join(SCENARIOS, swept[1] + ".scn"), int(swept[2])
    if not os.path.exists(path):
        if os.path.exists(os.path.join(CASES, name + ".case")):
            return Scenario(name=name, cases=[name], seed=sum(map(ord, name)))
        raise SetupError(f"no scenario or case named {name}")
    scenario = Scenario(name=name)
    with open(path) as handle:
        for line_number, raw in enumerate(handle, start=1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            key, args = words[0], words[1:]
            try:
                parse_scenario_line(scenario, key, args)
            except (ValueError, IndexError):
                raise SetupError(f"{path}:{line_number}: cannot read {raw.strip()!r}") from None
    if not scenario.cases:
        raise SetupError(f"{path}: no case line")
    return sweep_step(scenario, path, step)


def sweep_step(scenario, path, step):
    """One run of a swept scenario: the realignment moves by one crossing per step."""
    if scenario.sweep is None:
        if step is not None:
            raise SetupError(f"{path}: no sweep line, so there is no {scenario.name}")
        return scenario
    steps, short_step = scenario.sweep
    if step is None:
        raise SetupError(f"{path}: a swept scenario runs as {scenario.name}_00 to _{steps - 1:02d}")
    if step >= steps:
        raise SetupError(f"{path}: the sweep has {steps} steps, so there is no {scenario.name}")
    if not scenario.realign:
        raise SetupError(f"{path}: a sweep needs a realign line")
    kind, slot, crossing, length = scenario.realign
    return replace(scenario, realign=(kind, slot, crossing, length + step), short=step == short_step)


def parse_scenario_line(scenario, key, args):
    if key == "case":
        scenario.cases += args
    elif key == "short":
        scenario.short = True
    elif key == "seed":
        scenario.seed = number(args[0])
    elif key == "warmup":
        scenario.pre_frames, scenario.warm_frames = number(args[0]), number(args[1])
    elif key == "bunch_drift":
        scenario.bunch_drift = (float(args[0]), float(args[1]))
    elif key == "ttc_delay":
        scenario.ttc_delay = float(args[0])
    elif key == "tolerance":
        scenario.tolerance = float(args[0])
    elif key == "timeout":
        scenario.timeout = number(args[0])
    elif key == "group":
        offset = float(args[2]) if len(args) > 2 else 0.0
        scenario.groups[number(args[0])] = (float(args[1]), offset)
    elif key == "group_drift":
        scenario.group_drifts[number(args[0])] = (float(args[1]), float(args[2]),
                                                  float(args[3]) if len(args) > 3 else 0.0)
    elif key == "link":
        offset = float(args[2]) if len(args) > 2 else 0.0
        scenario.links[number(args[0])] = (number(args[1]), offset)
    elif key == "gap":
        scenario.gaps.append((number(args[0]), number(args[1])))
    elif key == "restart":
        scenario.restarts.append((number(args[0]), number(args[1]), number(args[2])))
    elif key in ("bcr", "ecr", "reserved"):
        scenario.messages.append((COMMANDS[key], number(args[0]),
                                  number(args[1]) if len(args) > 1 else 0, 0, 1))
    elif key == "trigger_type":
        scenario.messages.append((COMMANDS[key], number(args[0]),
                                  number(args[2]) if len(args) > 2 else 0, number(args[1]), 1))
    elif key == "bad_parity":
        scenario.messages.append((number(args[1]), number(args[0]),
                                  number(args[2]) if len(args) > 2 else 0, 0, 0))
    elif key == "accept":
        scenario.accepts.append((number(args[0]), number(args[1]) if len(args) > 1 else 0))
    elif key == "accepts":
        # count accepts from crossing C of event E, step crossings apart, each with a trigger
        # type 12 crossings later when a first type is given
        reference, first, count, step = (number(arg) for arg in args[:4])
        if count < 1 or step < 3:
            raise ValueError(args)
        scenario.accepts += [(reference, first + k * step) for k in range(count)]
        if len(args) > 4:
            scenario.messages += [(COMMANDS["trigger_type"], reference, first + k * step + 12,
                                   (number(args[4]) + k) % 256, 1) for k in range(count)]
    elif key == "own_accept":
        first = number(args[0])
        last = number(args[1]) if len(args) > 1 else first
        scenario.own_accepts += range(first, last + 1)
    elif key == "register":
        if args[0] not in REGISTERS:
            raise ValueError(args[0])
        scenario.registers[args[0]] = number(args[1])
    elif key == "write":
        if args[2] not in REGISTERS:
            raise ValueError(args[2])
        scenario.writes.append((number(args[0]), number(args[1]), args[2], number(args[3])))
    elif key == "check_busy":
        scenario.check_busy = True
    elif key == "busy_low":
        scenario.busy_low = True
    elif key == "check_timing_counters":
        scenario.timing_counters = True
    elif key == "pings":
        scenario.pings.append(tuple(number(arg) for arg in args[:5]))
    elif key == "first_bcn":
        scenario.first_bcn = number(args[0]) % ORBIT
    elif key == "reset":
        if args[0] not in ("bunch", "proc"):
            raise ValueError(args[0])
        scenario.resets.append((args[0],) + tuple(float(arg) if index == 2 else number(arg)
                                                  for index, arg in enumerate(args[1:5])))
    elif key == "oscillator_stop":
        scenario.oscillator = (number(args[0]), number(args[1]), float(args[2]),
                               float(args[3]))
    elif key == "false_marker":
        if len(args) < 2:
            raise ValueError(key)
        scenario.false_markers.setdefault(number(args[0]), []).extend(map(number, args[1:]))
    elif key == "link_move":
        scenario.link_moves.append((number(args[0]), number(args[1]), number(args[2])))
    elif key == "sweep":
        # steps, and the one step that runs in the short set
        scenario.sweep = (number(args[0]), number(args[1]))
        if not 0 < scenario.sweep[0] <= 100 or not 0 <= scenario.sweep[1] < scenario.sweep[0]:
            raise ValueError(args)
    elif key == "realign":
        if args[0] not in ("pll", "register"):
            raise ValueError(args[0])
        scenario.realign = (args[0], number(args[1]), number(args[2]), number(args[3]))
    elif key == "request":
        scenario.requests.setdefault((number(args[0]), number(args[1])), []).append(
            request_command(args[2], [number(arg) for arg in args[3:]]))
    elif key == "buffer":
        # the 64 words of the flash page buffer read in one datagram
        words = buffer_words(args[2], [number(arg) for arg in args[3:]])
        scenario.requests.setdefault((number(args[0]), number(args[1])), []).extend(
            (READ, FLASH_BUFFER + 4 * k, 0, 0, 0xFFFFFFFF, word, 0) for k, word in enumerate(words))
    elif key == "fill":
        words = buffer_words("fill", [number(args[2])])
        scenario.requests.setdefault((number(args[0]), number(args[1])), []).extend(
            (WRITE, FLASH_BUFFER + 4 * k, word, 0, 0xFFFFFFFF, word, 0)
            for k, word in enumerate(words))
    elif key == "setting":
        if args[0] not in SETTINGS:
            raise ValueError(args[0])
        scenario.settings[args[0]] = number(args[1])
    elif key == "bcr_value":
        value, event, offset = number(args[0]), number(args[1]), number(args[2])
        scenario.bcr_values.append((value, event, offset))
        scenario.requests.setdefault((event, offset), []).append(
            (WRITE, BCR_VALUE_REGISTER, value, 0, 0xFFF, value, 0))
    elif key == "frame":
        if args[2] not in DROP_KINDS:
            raise ValueError(args[2])
        scenario.drops.append((number(args[0]), number(args[1]), DROP_KINDS.index(args[2])))
    elif key == "readdress":
        scenario.readdresses.append(tuple(number(arg) for arg in args[:4]))
        if len(scenario.readdresses[-1]) != 4:
            raise ValueError(key)
    elif key == "mdio":
        if args[0] not in ("read", "write"):
            raise ValueError(args[0])
        scenario.mdio.append((int(args[0] == "write"), number(args[1]), number(args[2]),
                              number(args[3])))
    elif key == "spi":
        poll = args[1:] == ["poll"]
        values = [] if poll else [number(arg) for arg in args[1:3]]
        values += [-1] * (2 - len(values))
        scenario.spi.append((int(args[0], 16), values[0], values[1], int(poll)))
    elif key == "reboot":
        scenario.reboots.append((number(args[0]), number(args[1])))
    elif key == "phy_reset":
        scenario.phy_reset = (number(args[0]), number(args[1]), float(args[2]))
        if not 0 < scenario.phy_reset[0] < 1 << 21 or not 0 < scenario.phy_reset[1] < 1 << 17 \
                or scenario.phy_reset[2] < 0.0:
            raise ValueError(args)
    elif key == "phy_pulse":
        scenario.phy_pulses.append((number(args[0]), number(args[1])))
    elif key == "port_flips":
        scenario.flips.append((number(args[0]), number(args[1]), number(args[2]),
                               float(args[3]) if len(args) > 3 else 0.0))
    elif key == "rise":
        scenario.rises.append(tuple(number(arg) for arg in args[:7]))
        if len(scenario.rises[-1]) != 7:
            raise ValueError(key)
    elif key == "reach":
        # a bound of "phy" runs to the end of the PHY reset and the link-up
        scenario.reaches.append((number(args[0]), number(args[1]), float(args[2]),
                                 args[3] if args[3] == "phy" else float(args[3])))
    elif key == "link_disabled":
        scenario.disabled_links.append(number(args[0]))
    elif key == "void":
        scenario.voids.append((number(args[0]), number(args[1] if len(args) > 1 else args[0])))
    else:
        raise ValueError(key)


def request_command(kind, values):
    """One command of a request line: opcode, address, data, status (-1 any), the mask and
    value that the answer must show, and the mask of a read-modify-write."""
    if kind == "read":
        address, mask, value = values[:3]
        return (READ, address, 0, values[3] if len(values) > 3 else 0, mask, value, 0)
    if kind == "write":
        opcode, modify, (address, data), rest = WRITE, 0, values[:2], values[2:]
    elif kind == "modify":
        opcode, (address, modify, data), rest = MODIFY, values[:3], values[3:]
    elif kind == "opcode":
        modify, (opcode, address, data), rest = 0, values[:3], values[3:]
    else:
        raise ValueError(kind)
    status = rest[0] if rest else 0
    if len(rest) > 2:
        mask, value = rest[1], rest[2]
    elif status > 0:
        # an answer with an error status carries the value 0
        mask, value = 0xFFFFFFFF, 0
    else:
        mask, value = 0, 0
    return (opcode, address, data, status, mask, value, modify)


def image_byte(address):
    """The flash model's content at a byte that was never programmed or erased."""
    return ((address & 0xFF) * 13 + ((address >> 8) & 0xFF) * 7 + ((address >> 16) & 0xFF) * 3
            + 0x5A) & 0xFF


def buffer_words(kind, values):
    if kind == "zero":
        return [0] * 64
    if kind == "erased":
        return [0xFFFFFFFF] * 64
    if kind == "image":
        base = values[0] << 8
        return [sum(image_byte(base + 4 * k + j) << (24 - 8 * j) for j in range(4))
                for k in range(64)]
    if kind == "fill":
        seed = values[0] & 0xFF
        return [(seed << 24) | (k << 16) | ((~k & 0xFF) << 8) | (seed ^ (k * 5) & 0xFF)
                for k in range(64)]
    raise ValueError(kind)


def all_scenarios():
    names = []
    for path in glob.glob(os.path.join(SCENARIOS, "*.scn")):
        name = os.path.basename(path)[:-4]
        with open(path) as handle:
            sweep = [line.split() for line in handle if line.split()[:1] == ["sweep"]]
        if sweep:
            names += [f"{name}_{step:02d}" for step in range(number(sweep[0][1]))]
        else:
            names.append(name)
    return sorted(names)


# CASE TEXT

@dataclass
class CaseText:
    name: str
    config: list
    first_bcn: int
    events: list     # body lines of each event


def read_case(name):
    path = name if name.endswith(".case") else os.path.join(CASES, name + ".case")
    if not os.path.exists(path):
        raise SetupError(f"case file {path} is missing")
    config, events, body, first_bcn = [], [], None, None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            word = line.split()[0]
            if word == "config":
                config.append(line)
            elif word == "first_bcn":
                first_bcn = number(line.split()[1])
            elif word == "event":
                body = []
            elif word == "end":
                events.append(body)
                body = None
            elif body is not None:
                body.append(line)
            else:
                raise SetupError(f"{path}: {line!r} outside an event")
    return CaseText(name, config, first_bcn, events)


def cut_faults(body):
    cuts = {}
    for line in body:
        words = line.split()
        if words[0] == "fault" and words[2] == "cut":
            row, word = number(words[1]), number(words[3])
            cuts[row] = min(word, cuts.get(row, word))
    return cuts


def down_rows(body):
    return {number(line.split()[1]) for line in body
            if line.split()[0] == "fault" and line.split()[2] == "down"}


# EVENT LIST

@dataclass
class Entry:
    label: str
    body: list
    case_event: int = -1


def build_entries(scenario, cases):
    case_events = [(case.name, index, body) for case in cases
                   for index, body in enumerate(case.events)]
    if not case_events:
        raise SetupError("the cases hold no event")
    entries, position = [], {}
    fill = 0
    for serial, (name, index, body) in enumerate(case_events):
        position[serial] = len(entries)
        entries.append(Entry(f"{name}:{index}", list(body), serial))
        for after, frames in scenario.gaps:
            if after == serial:
                for _ in range(frames):
                    entries.append(Entry(f"fill:{fill}", []))
                    fill += 1
    return entries, position, len(case_events)


def resolve(entries, position, case_total, reference):
    """Full-list index of a case event, or of a trailing filler past the last one."""
    if reference < case_total:
        return position[reference]
    index = len(entries) - 1 + reference - case_total + 1
    while len(entries) <= index:
        entries.append(Entry(f"fill:t{len(entries)}", []))
    return index


def group_stops(scenario, entries, position, case_total):
    stops = []
    for index, entry in enumerate(list(entries)):
        cuts = cut_faults(entry.body)
        for group in range(4):
            rows = range(5 * group, 5 * group + 5)
            words = {cuts.get(row) for row in rows}
            if len(words) == 1 and None not in words:
                stops.append({"group": group, "event": index, "word": words.pop(),
                              "restart": None, "restart_word": 0})
    for group, reference, word in scenario.restarts:
        restart = resolve(entries, position, case_total, reference)
        before = [stop for stop in stops if stop["group"] == group and stop["event"] < restart
                  and stop["restart"] is None]
        if not before:
            raise SetupError(f"restart of group {group} has no clock stop before it")
        before[-1]["restart"] = restart
        before[-1]["restart_word"] = word
    for stop in stops:
        last = stop["restart"] if stop["restart"] is not None else len(entries) - 1
        for index in range(stop["event"] + 1, last + 1):
            if stop["restart"] is None and entries[index].case_event >= 0:
                raise SetupError(f"group {stop['group']} stops in {entries[stop['event']].label} "
                                 f"and never returns, but {entries[index].label} follows")
            down = down_rows(entries[index].body)
            for row in range(5 * stop["group"], 5 * stop["group"] + 5):
                if row not in down:
                    entries[index].body.append(f"fault {row} down")
    return stops


# MODEL

def case_text(config, first_bcn, entries, extra_down=None, stuck=None):
    lines = list(config) + [f"first_bcn {first_bcn}"]
    for index, entry in enumerate(entries):
        lines.append("event")
        lines += entry.body
        lines += [f"tower {row} {phi} {value:02x}" for (row, phi), value in sorted(
            (stuck or {}).items())]
        for row in sorted((extra_down or {}).get(index, ())):
            lines.append(f"fault {row} down")
        lines.append("end")
    return "\n".join(lines) + "\n"


def run_model(case_path, vector_path):
    command = [sys.executable, "-m", "jfmodel", "vectors", case_path, "-o", vector_path]
    environment = dict(os.environ, PYTHONPATH=MODEL)
    if os.path.exists(vector_path):
        os.remove(vector_path)
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(vector_path):
        raise SetupError(f"model failed on {case_path}: {result.stderr.strip()}")


def check_registers(vector_path, written=()):
    """The config lines of a case are not written to the board, so each must hold its default
    unless the scenario writes that setting."""
    from jfmodel.event import DEFAULT_CONFIG
    with open(vector_path) as handle:
        for line in handle:
            words = line.split()
            if (words and words[0] == "C" and words[1] not in written
                    and DEFAULT_CONFIG.get(words[1]) != int(words[2], 16)):
                raise SetupError(f"the case sets {words[1]} to {int(words[2], 16)}, and config "
                                 f"lines are not written to the board")


def read_vectors(path):
    events = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "E":
                events.append({"bcn": int(words[2], 16), "state": [], "cut": [], "frame": []})
            elif words[0] == "L":
                events[-1]["state"].append(int(words[2], 16))
                events[-1]["cut"].append(int(words[3], 16))
                events[-1]["frame"].append(int(words[4], 16))
    return events


# TIMELINE

def choose_skews(scenario, stopped_groups):
    chooser = random.Random(scenario.seed)
    phases, offsets, drifts = {}, {}, {}
    bits, link_offsets = {}, {}
    for group in range(4):
        phase, offset = scenario.groups.get(group, (chooser.uniform(0.0, BIT_TIME),
                                                    chooser.uniform(-150.0, 150.0)))
        amplitude, period, angle = scenario.group_drifts.get(group, (0.0, 1000.0, 0.0))
        phases[group], offsets[group], drifts[group] = phase, offset, (amplitude, period, angle)
        shared = None
        for row in range(5 * group, 5 * group + 5):
            if row in scenario.links:
                bits[row], link_offsets[row] = scenario.links[row]
                continue
            link_offset = offset + chooser.uniform(-100.0, 100.0)
            choices = [k for k in range(7)
                       if phase + k * BIT_TIME + link_offset - amplitude >= 0.0
                       and phase + k * BIT_TIME + link_offset + amplitude <= SKEW_WINDOW]
            if not choices:
                raise SetupError(f"group {group}: no link skew fits the window")
            if group in stopped_groups:
                shared = shared if shared is not None else chooser.choice(choices)
                if shared not in choices:
                    raise SetupError(f"group {group}: the shared bit offset leaves the window")
                bits[row] = shared
            else:
                bits[row] = chooser.choice(choices)
            link_offsets[row] = link_offset
        shared_bits = {bits[row] for row in range(5 * group, 5 * group + 5)}
        if group in stopped_groups and len(shared_bits) > 1:
            raise SetupError(f"group {group} stops its clock, so its links need one bit offset")
        for row in range(5 * group, 5 * group + 5):
            skew = phase + bits[row] * BIT_TIME + link_offsets[row]
            if skew - amplitude < -0.5 or skew + amplitude > SKEW_WINDOW + 0.5:
                raise SetupError(f"link {row} skew {skew:.1f} ps leaves the window")
            if abs(link_offsets[row] - offset) > CENTRE_LIMIT:
                raise SetupError(f"link {row} is more than 300 ps off its clock centre")
    return phases, offsets, drifts, bits, link_offsets


def header_intact(event, row):
    frame = event["frame"][row]
    if event["state"][row] == DOWN:
        return False
    if event["cut"][row] and event["cut"][row] < 4:
        return False
    return (frame >> 282) == 0x2C and ((frame >> 277) & 0x1F) == row


def relock_windows(vectors, stops):
    """Events in which a link may still be relocking, with the rows concerned."""
    windows = {}
    count = len(vectors)
    hunting_from = {}
    for stop in stops:
        first = (stop["restart"] + 1) if stop["restart"] is not None else None
        for row in range(5 * stop["group"], 5 * stop["group"] + 5):
            hunting_from.setdefault(row, []).append(first)
    for row in range(ROWS):
        run = 0
        for index, event in enumerate(vectors):
            stopped = any(stop["event"] <= index <= (stop["restart"] if stop["restart"] is not None
                                                     else count) and row // 5 == stop["group"]
                          for stop in stops)
            if header_intact(event, row) and not stopped:
                if run >= 3:
                    hunting_from.setdefault(row, []).append(index)
                run = 0
            else:
                run += 1
    for row, starts in hunting_from.items():
        for first in starts:
            if first is None:
                continue
            for index in range(first, first + RELOCK_FRAMES):
                windows.setdefault(index, set()).add(row)
    return windows


def alternative_masks(windows, count):
    """Rows set down in each event for alternative k = 1, 2, ...

    The event after a window gets alternatives too, which the testbench must refuse, so that
    a record of a relocking row cannot pass there.
    """
    spread = dict(windows)
    for index, rows in windows.items():
        if index + 1 not in windows and index + 1 < count:
            spread[index + 1] = rows
    units = {}
    for index, rows in spread.items():
        rows = sorted(rows)
        if len(rows) <= 5:
            units[index] = [[row] for row in rows]
        else:
            groups = sorted({row // 5 for row in rows})
            units[index] = [[row for row in rows if row // 5 == group] for group in groups]
    count = max((2 ** len(unit) - 1 for unit in units.values()), default=0)
    masks = []
    for k in range(1, count + 1):
        down = {}
        for index, unit in units.items():
            choice = (k - 1) % (2 ** len(unit) - 1) + 1
            down[index] = {row for bit, rows in enumerate(unit) if choice >> bit & 1
                           for row in rows}
        masks.append(down)
    return masks


def prepare(scenario, work):
    os.makedirs(work, exist_ok=True)
    cases = [read_case(name) for name in scenario.cases]
    configs = {tuple(case.config) for case in cases}
    if len(configs) > 1:
        raise SetupError("the cases of one scenario must share their config lines")
    for case in cases[1:]:
        if case.first_bcn is not None:
            raise SetupError(f"{case.name} sets first_bcn, so it must come first or run alone")
    wanted_bcn = cases[0].first_bcn or 0
    if scenario.first_bcn is not None:
        if cases[0].first_bcn is not None:
            raise SetupError(f"{cases[0].name} sets first_bcn, so the scenario may not")
        wanted_bcn = scenario.first_bcn

    entries, position, case_total = build_entries(scenario, cases)
    stops = group_stops(scenario, entries, position, case_total)
    if scenario.settings and scenario.readout:
        raise SetupError("setting lines are for scenarios without readout settings")
    phase = scenario.settings.get("FRAME_PHASE", 0)
    loaded = scenario.settings.get("BCR_VALUE", 0)

    # first checked slot and filler frames ahead of the case, so that a second BCR can set
    # the bunch counter to the first BCN after the ECR that releases BUSY
    first_slot = -(-max(scenario.warm_frames, 4) // 4) * 4
    if wanted_bcn < loaded:
        raise SetupError(f"a BCR loads {loaded}, so the first BCN must be at least that")
    fill = max(0, -(-(wanted_bcn - loaded + 60 - FRAME_CROSSINGS * first_slot)
                    // FRAME_CROSSINGS))
    first_bcn = (wanted_bcn - FRAME_CROSSINGS * fill) % ORBIT
    entries[0:0] = [Entry(f"fill:h{index}", []) for index in range(fill)]
    for stop in stops:
        stop["event"] += fill
        if stop["restart"] is not None:
            stop["restart"] += fill
    position = {key: value + fill for key, value in position.items()}
    stuck = false_marker_towers(scenario)
    disabled = [f"fault {row} down" for row in scenario.disabled_links]
    for entry in entries:
        entry.body += disabled

    # one exact event after every relock window
    config = list(cases[0].config)
    if "SEED_THRESHOLD" in scenario.settings:
        config = [line for line in config if line.split()[1] != "SEED_THRESHOLD"]
        config.append(f"config SEED_THRESHOLD {scenario.settings['SEED_THRESHOLD']}")
    for _ in range(2):
        with open(os.path.join(work, "full.case"), "w") as handle:
            handle.write(case_text(config, first_bcn, entries, stuck=stuck))
        run_model(os.path.join(work, "full.case"), os.path.join(work, "full.vec"))
        check_registers(os.path.join(work, "full.vec"), scenario.settings)
        vectors = read_vectors(os.path.join(work, "full.vec"))
        windows = relock_windows(vectors, stops)
        last = max(windows, default=-1)
        if last < len(entries) - 1:
            break
        entries += [Entry(f"fill:t{index}", list(disabled))
                    for index in range(len(entries), last + 2)]
    if len(vectors) != len(entries):
        raise SetupError("the model wrote another number of events than the case holds")

    # alternatives for relocking rows
    masks = alternative_masks(windows, len(entries))

    def alternative(k):
        path = os.path.join(work, f"alt_{k}.case")
        with open(path, "w") as handle:
            handle.write(case_text(config, first_bcn, entries, masks[k - 1], stuck))
        run_model(path, os.path.join(work, f"alt_{k}.vec"))

    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(alternative, range(1, len(masks) + 1)))

    # timing line
    pre = scenario.pre_frames
    aligned = FRAME_CROSSINGS * pre
    # BCR that aligns the frames, then an ECR, which ends the BUSY that a reset forces, then
    # the BCR for the first BCN, each after twelve idle bits. The aligning BCR comes early
    # by as many crossings as the count that it loads needs to reach FRAME_PHASE.
    lead = (phase - loaded) % FRAME_CROSSINGS
    messages = [(aligned - 12 - lead, 0, 0, 1), (aligned + 12, 1, 0, 1)]
    rebcr = aligned + FRAME_CROSSINGS * first_slot - (first_bcn - loaded) % ORBIT - 12
    if rebcr < aligned + 36:
        raise SetupError("no room for the BCR that sets the first BCN")
    messages.append((rebcr, 0, 0, 1))
    if scenario.realign:
        messages.append((rebcr + 12, 1, 0, 1))
    def crossing_of(reference, offset):
        if reference >= case_total:
            raise SetupError(f"event {reference} is past the case")
        return aligned + FRAME_CROSSINGS * (first_slot + position[reference]) + offset

    for command, reference, offset, data, parity in scenario.messages:
        messages.append((crossing_of(reference, offset), command, data, parity))
    messages.sort()
    for (first, *_), (second, *_) in zip(messages, messages[1:]):
        if second < first + 12:
            raise SetupError(f"broadcast messages at crossings {first} and {second} overlap")
    accepts = sorted(crossing_of(reference, offset) for reference, offset in scenario.accepts)

    total_frames = pre + first_slot + len(entries) + 2
    end_crossing = FRAME_CROSSINGS * (pre + first_slot + len(entries) - 1) + 44
    readout_lines = []
    if scenario.readout:
        latency = scenario.registers.get("ACCEPT_LATENCY", 100)
        accepts = sorted(accepts + [crossing_of(reference, latency)
                                    for reference in scenario.own_accepts])
        plan = {"pre": pre, "first_slot": first_slot, "accepts": accepts,
                "messages": [list(message) for message in messages],
                "registers": scenario.registers}
        reset_lines = reset_plan(scenario, plan, crossing_of, aligned)
        with open(os.path.join(work, "readout.json"), "w") as handle:
            json.dump(plan, handle)
        readout_lines, drain = readout_plan(scenario, work, plan, crossing_of, end_crossing)
        readout_lines += reset_lines
        end_crossing = drain + ACCESS_CROSSINGS * (len(compared_counters(scenario)) + 2)
        total_frames = end_crossing // FRAME_CROSSINGS + 2
    elif scenario.own_accepts or scenario.writes or scenario.pings or scenario.resets \
            or scenario.oscillator or scenario.timing_counters or scenario.busy_low:
        raise SetupError("own accepts, writes, pings, resets and the readout checks need "
                         "register lines")
    check_lines, last_access = register_check_plan(scenario, work, crossing_of, aligned,
                                                   first_slot, position, case_total)
    if last_access > end_crossing:
        # the run ends where the record of a frame has just ended, as it does without them
        end_crossing += -(-(last_access - end_crossing) // FRAME_CROSSINGS) * FRAME_CROSSINGS
        total_frames = max(total_frames, end_crossing // FRAME_CROSSINGS + 2)
    lost = set(plan["lost_messages"]) if scenario.readout else set()
    bunch = 0
    counts = []
    loads = bcr_loads(scenario, loaded, crossing_of, rebcr, messages)
    resets = {start + 11: next(value for begin, value in loads if begin <= start)
              for start, command, _, parity in messages
              if command == 0 and parity and start not in lost}
    for crossing in range(total_frames * FRAME_CROSSINGS + 1):
        counts.append(bunch)
        bunch = resets[crossing] if crossing in resets else (bunch + 1) % ORBIT
    frame_bcn = [counts[FRAME_CROSSINGS * frame] for frame in range(total_frames)]
    for index, event in enumerate(vectors):
        if frame_bcn[pre + first_slot + index] != event["bcn"]:
            raise SetupError(f"{entries[index].label}: BCN {event['bcn']} does not fit the "
                             f"timing line")

    stopped = {stop["group"] for stop in stops}
    phases, offsets, drifts, bits, link_offsets = choose_skews(scenario, stopped)
    if not scenario.readout:
        readout_lines = [f"P {SETTINGS[name]} {value:x}" for name, value in
                         scenario.settings.items()]

    lines = [f"T 10000 {BUNCH_PERIOD} {scenario.bunch_drift[0]} {scenario.bunch_drift[1]} "
             f"{scenario.ttc_delay} {scenario.tolerance}",
             f"A {pre} {first_slot} {len(entries)} {total_frames} {end_crossing} {len(masks)} "
             f"{aligned}"]
    for group in range(4):
        amplitude, period, angle = drifts[group]
        lines.append(f"G {group} {phases[group]:.3f} {amplitude} {period} {angle} "
                     f"{offsets[group]:.3f}")
    for row in range(ROWS):
        lines.append(f"K {row} {bits[row]} {link_offsets[row]:.3f}")
    for frame in range(total_frames):
        event = frame - pre - first_slot
        lines.append(f"F {frame} {frame_bcn[frame]} {event if 0 <= event < len(entries) else -1}")
    for stop in stops:
        begin = FRAME_BITS * (pre + first_slot + stop["event"]) + 4 * stop["word"]
        end = (FRAME_BITS * (pre + first_slot + stop["restart"]) + 4 * stop["restart_word"]
               if stop["restart"] is not None else -1)
        lines.append(f"S {stop['group']} {begin} {end}")
    for start, command, data, parity in messages:
        lines.append(f"M {start} {command} {data} {parity}")
    for crossing in accepts:
        lines.append(f"X {crossing}")
    for index in sorted(windows):
        lines.append(f"W {index}")
    lines += readout_lines
    lines += link_change_lines(scenario, stuck, pre + first_slot, position, case_total,
                               (phases, drifts, bits, link_offsets))
    if scenario.realign:
        lines += realign_lines(scenario, aligned, first_slot, rebcr, messages)
    lines += check_lines
    with open(os.path.join(work, "plan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return entries, windows, len(masks)


# STUCK TOWERS, LINK MOVES AND REALIGNMENT

def false_marker_towers(scenario):
    """Towers that hold copies of a row's marker and link number, the same in every frame."""
    stuck = {}
    for row, positions in scenario.false_markers.items():
        if not 0 <= row < ROWS:
            raise SetupError(f"false marker on row {row}, which does not exist")
        pattern = (0x2C << 5) | row
        bits = {}
        for position in positions:
            if not 16 <= position <= FRAME_BITS - 16 - 11:
                raise SetupError(f"false marker of row {row} at frame bit {position} leaves "
                                 f"the towers")
            for k in range(11):
                if position + k in bits:
                    raise SetupError(f"false markers of row {row} overlap at frame bit "
                                     f"{position + k}")
                bits[position + k] = (pattern >> (10 - k)) & 1
        for phi in sorted({(position - 16) // 8 for position in bits}):
            stuck[(row, phi)] = sum(bits.get(16 + 8 * phi + k, 0) << (7 - k) for k in range(8))
    return stuck


def link_change_lines(scenario, stuck, first_frame, position, case_total, skews):
    """Plan lines of the stuck towers and of the links that move inside the skew window."""
    phases, drifts, bits, link_offsets = skews
    lines = [f"I {row} {phi} {value}" for (row, phi), value in sorted(stuck.items())]
    moved = dict.fromkeys(range(ROWS), 0)
    for link, reference, extra in sorted(scenario.link_moves, key=lambda move: move[1]):
        if not 0 <= link < ROWS or not 0 <= reference < case_total:
            raise SetupError(f"link move of link {link} in event {reference} is outside the case")
        moved[link] += extra
        amplitude = drifts[link // 5][0]
        skew = phases[link // 5] + (bits[link] + moved[link]) * BIT_TIME + link_offsets[link]
        if skew - amplitude < -0.5 or skew + amplitude > SKEW_WINDOW + 0.5:
            raise SetupError(f"link {link} moved by {extra} bits leaves the skew window")
        lines.append(f"J {link} {first_frame + position[reference]} {extra}")
    return lines


# crossings from the return of the bunch clock, or from the release request, to the proc release
PLL_RELEASE_CROSSINGS = 70
REQUEST_RELEASE_CROSSINGS = 60


def realign_lines(scenario, aligned, first_slot, rebcr, messages):
    """Plan lines of a proc reset in the warm-up frames, which the BCR of the first BCN ends."""
    if scenario.readout or scenario.resets or scenario.oscillator:
        raise SetupError("a realignment runs without register lines and other resets")
    if scenario.bunch_drift[0]:
        raise SetupError("a realignment is placed in time without bunch clock drift")
    kind, slot, offset, length = scenario.realign
    start = aligned + FRAME_CROSSINGS * slot + offset
    end = start + length
    if start < aligned + 2 * FRAME_CROSSINGS:
        raise SetupError("the proc reset must start two frames after the alignment")
    if kind == "pll":
        if length < 8:
            raise SetupError("the bunch clock must stop for 8 crossings to unlock the main PLL")
        # The clock is gated while low, so the first missing rising edge is that of crossing
        # start and the first one back that of crossing end.
        lines = [f"C {bunch_time(start) - BUNCH_PERIOD / 4:.1f} {BUNCH_PERIOD * length:.1f}"]
        release = end + PLL_RELEASE_CROSSINGS
    else:
        bit = 1 << DOMAINS["proc"]
        lines = [f"Y {start} -1 1 {WRITE} {RESET_REGISTER} {bit:x} 0 0 0",
                 f"Y {end} -1 1 {WRITE} {RESET_REGISTER} 0 0 0 0"]
        release = end + REQUEST_RELEASE_CROSSINGS
    for begin, *_ in messages:
        if start - 12 <= begin <= release + 12:
            raise SetupError(f"broadcast message at crossing {begin} falls in the proc reset")
    # The record carries the event count since the alignment modulo 4, which the model counts
    # from the first case event.
    realigned, rest = divmod(rebcr + 12 - aligned, FRAME_CROSSINGS)
    if rest or (first_slot - realigned) % 4:
        raise SetupError("the BCR of the first BCN must fall on a frame start a multiple of four "
                         "frames before the case, so the first BCN must be a multiple of 96")
    if rebcr < release + 8 * FRAME_CROSSINGS:
        raise SetupError("the BCR of the first BCN must leave the links eight frames after "
                         "the proc release")

    # records that a reset may cut, then idle lanes up to the realigning frame
    def void(first_crossing, last_crossing, mode):
        first = -(-(first_crossing - 40 - aligned) // FRAME_CROSSINGS)
        last = (last_crossing - 40 - aligned) // FRAME_CROSSINGS
        if last >= first:
            lines.append(f"V {first} {last} {mode}")
    void(start, start + 72, 3)
    void(start + 73, aligned + FRAME_CROSSINGS * realigned + 40, 1)
    return lines


# REGISTER CHECKS

def bcr_loads(scenario, loaded, crossing_of, rebcr, messages):
    """The value that a BCR loads from each crossing on, latest first. A BCR_VALUE write has
    been captured in the bunch domain by the time its request has run."""
    loads = [(0, loaded)]
    for value, event, offset in scenario.bcr_values:
        crossing = crossing_of(event, offset)
        if crossing < rebcr + 12:
            raise SetupError("a BCR_VALUE write during the run must follow the BCR of the first "
                             "BCN")
        for start, command, _, parity in messages:
            if command == 0 and crossing - 11 <= start <= crossing + REQUEST_CROSSINGS:
                raise SetupError(f"the BCR at crossing {start} falls while BCR_VALUE is written")
        loads.append((crossing + REQUEST_CROSSINGS, value))
    return sorted(loads, reverse=True)


# read BOARD_ID, clear RESET, and eth_rx must be out of reset
REACH_COMMANDS = [(READ, BOARD_ID, 0, 0, 0xFFFFFFFF, 0x4A460001),
                  (WRITE, RESET_REGISTER, 0, 0, 0xFF, 0),
                  (READ, STATUS_REGISTER, 0, 0, 0x1000, 0)]
FIRST_ACCESS = 320             # crossings, the host has read BOARD_ID by 8 us
PHY_CONTROL_REGISTER = 0x038
ETH_CYCLE_NS = 8.0
ETH_RELEASE_NS = 2600.0        # the eth PLL model locks after 2.56 us
FLIP_ANSWER_NS = 720.0         # a two-command answer with preamble and gap
FLIP_CROSSINGS = 200           # allowance for one port flip behind readout frames


def first_access(scenario):
    """Crossing from which requests can be placed. A host that obeys phy_reset_n waits for the
    power-up hold of the pin and for its link before it reads BOARD_ID."""
    if not scenario.phy_reset:
        return FIRST_ACCESS
    cycles, _, link_up = scenario.phy_reset
    ready = ETH_RELEASE_NS + ETH_CYCLE_NS * cycles + link_up + 2000.0
    return max(FIRST_ACCESS, int(ready / 25.0) + 1)


def phy_reset_end(scenario, crossing):
    """Crossing by which a request sent at crossing has run, its PHY reset is over and the
    host's link is up again."""
    cycles, wait, link_up = scenario.phy_reset
    return crossing + REQUEST_CROSSINGS + (ETH_CYCLE_NS * (wait + cycles) + link_up) / 25.0


def register_check_plan(scenario, work, crossing_of, aligned, first_slot, position, case_total):
    """Plan lines of the requests, rises, reach probes, disabled links and unchecked events,
    the check file of the items that the plan has no line for, and the crossing by which
    their accesses are over."""
    requests = [(crossing_of(event, offset), commands, (event, offset))
                for (event, offset), commands in sorted(scenario.requests.items())]
    rises = []
    for address, first, first_offset, second, second_offset, low, high in scenario.rises:
        read = [(READ, address, 0, 0, 0, 0, 0)]
        rises.append((address, len(requests), len(requests) + 1, low, high))
        requests += [(crossing_of(first, first_offset), read, None),
                     (crossing_of(second, second_offset), read, None)]
    pulses = sorted((crossing_of(event, offset), (event, offset))
                    for event, offset in scenario.phy_pulses)
    reaches = []
    for event, offset, period, bound in scenario.reaches:
        crossing = crossing_of(event, offset)
        if bound == "phy":
            # to the end of the PHY reset and the link-up, then one period for the copy that
            # finds the link up and the allowance of one request for its answer
            earlier = [pulse for pulse, _ in pulses if pulse < crossing]
            if not earlier:
                raise SetupError(f"the reach probe at event {event} crossing {offset} has a bound "
                                 f"of phy and no PHY reset before it")
            end = phy_reset_end(scenario, earlier[-1]) + REQUEST_CROSSINGS
            bound = (end - crossing) * BUNCH_PERIOD / 1000.0 + period
        reaches.append((crossing, period, bound))
    drops = sorted((crossing_of(event, offset), kind) for event, offset, kind in scenario.drops)

    lines, checks, last = [], [], 0
    order = sorted(range(len(requests)), key=lambda index: requests[index][0])
    rank = {index: place for place, index in enumerate(order)}
    keyed = {requests[index][2]: rank[index] for index in order if requests[index][2]}
    ready = first_access(scenario)
    if requests or reaches or drops:
        if scenario.readout or (scenario.realign and scenario.realign[0] == "register"):
            raise SetupError("requests and reach probes run without register lines and "
                             "register resets")
        if aligned < ready:
            raise SetupError(f"requests need a warmup of {-(-ready // FRAME_CROSSINGS)} frames, "
                             f"so that the host has read BOARD_ID before the aligning BCR")
    for index in order:
        crossing, commands, _ = requests[index]
        if crossing < ready:
            raise SetupError(f"request at crossing {crossing}, before the host is ready")
        if len(commands) > MAX_DATAGRAM_COMMANDS:
            raise SetupError(f"the request at crossing {crossing} holds {len(commands)} "
                             f"commands, more than a datagram takes")
        lines.append(f"Y {crossing} -1 {len(commands)} " + " ".join(
            f"{opcode} {address} {data:x} {status} {mask:x} {value:x}"
            for opcode, address, data, status, mask, value, _ in commands))
        checks += [f"M {rank[index]} {number} {modify:x}"
                   for number, (*_, modify) in enumerate(commands) if modify]
        # a command takes about 33 eth cycles and 16 bytes on the wire each way
        last = max(last, crossing) + REQUEST_CROSSINGS + 80 + COMMAND_CROSSINGS * len(commands)
    for crossing, kind in drops:
        if crossing < ready:
            raise SetupError(f"frame at crossing {crossing}, before the host is ready")
        if DROP_KINDS[kind] == "phy" and not scenario.phy_reset:
            raise SetupError("a frame for the PHY in reset needs a phy_reset line")
        checks.append(f"D {crossing} {kind}")
        last = max(last, crossing + REQUEST_CROSSINGS)
    for event, offset, mac, ip in scenario.readdresses:
        if (event, offset) not in keyed:
            raise SetupError(f"readdress at event {event} crossing {offset} has no request")
        checks.append(f"A {keyed[(event, offset)]} {mac:012x} {ip:08x}")
    for write, phy, register, data in scenario.mdio:
        checks.append(f"F {write} {phy} {register} {data:x}")
    for opcode, address, count, poll in scenario.spi:
        checks.append(f"S {opcode:02x} {address} {count} {poll}")
    for event, offset in scenario.reboots:
        commands = scenario.requests.get((event, offset), [])
        if not any(command[0] in (WRITE, MODIFY) and command[1] == COMMAND_REGISTER
                   and command[2] & 2 for command in commands):
            raise SetupError(f"the request at event {event} crossing {offset} does not write "
                             f"COMMAND bit 1")
        checks.append(f"B {keyed[(event, offset)]}")
        last = max(last, crossing_of(event, offset) + REBOOT_CROSSINGS)
    for event, offset, count, step in scenario.flips:
        if not scenario.readout:
            raise SetupError("port flips are for readout scenarios")
        crossing = crossing_of(event, offset)
        port = scenario.registers.get("READOUT_PORT", READOUT_DESTINATION["READOUT_PORT"])
        checks.append(f"T {crossing} {count} {port} {1000.0 * step:.1f}")
        # the steps that hold the requests back, and the counters read after the flips
        last = max(last, crossing + count * FLIP_CROSSINGS + int(step * count * count / 50.0)
                   + ACCESS_CROSSINGS * (len(COUNTERS) + 2))
    if scenario.phy_pulses and not scenario.phy_reset:
        raise SetupError("a phy_pulse line needs a phy_reset line")
    if scenario.phy_reset:
        checks.append(f"L {1000.0 * scenario.phy_reset[2]:.1f}")
    for crossing, key in pulses:
        commands = scenario.requests.get(key, [])
        if not any(command[0] in (WRITE, MODIFY) and command[1] == PHY_CONTROL_REGISTER
                   and command[2] & 1 for command in commands):
            raise SetupError(f"the request at event {key[0]} crossing {key[1]} does not write "
                             f"PHY_CONTROL bit 0")
        checks.append(f"P {keyed[key]} {scenario.phy_reset[1]} {scenario.phy_reset[0]}")
        last = max(last, int(phy_reset_end(scenario, crossing)) + 80)
    for crossing, period, bound in reaches:
        window = crossing + 1000.0 * bound / BUNCH_PERIOD
        if crossing < ready:
            raise SetupError(f"reach probe at crossing {crossing}, before the host is ready")
        if any(crossing - REQUEST_CROSSINGS <= other <= window for other, *_ in requests):
            raise SetupError(f"a request falls inside the reach probe at crossing {crossing}")
        lines.append(f"R {crossing} {1000.0 * period:.1f} {1000.0 * bound:.1f} "
                     f"{len(REACH_COMMANDS)} " + " ".join(
                         f"{opcode} {address} {data:x} {status} {mask:x} {value:x}"
                         for opcode, address, data, status, mask, value in REACH_COMMANDS))
        last = max(last, int(window) + 80)
    lines += [f"L {row}" for row in scenario.disabled_links]
    for first, second in scenario.voids:
        if not 0 <= first <= second < case_total:
            raise SetupError(f"void events {first} to {second} are outside the case")
        lines.append(f"V {first_slot + position[first]} {first_slot + position[second]} 0")
    with open(os.path.join(work, "checks.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in checks))
    with open(os.path.join(work, "checks.json"), "w") as handle:
        json.dump({"rises": [(address, rank[first], rank[second], low, high)
                             for address, first, second, low, high in rises],
                   "reaches": len(reaches), "drops": len(drops), "mdio": len(scenario.mdio),
                   "spi": len(scenario.spi), "reboots": len(scenario.reboots),
                   "phy_pulses": len(scenario.phy_pulses), "flips": len(scenario.flips)},
                  handle)
    return lines, last


REACH_LINE = re.compile(r"REACH \d+ (PASS|FAIL)")
REQUEST_VALUE = re.compile(r"REQUEST (\d+) (\d+) (?:PASS|FAIL) .* status (\d+) value ([0-9a-f]{8}),")


def register_check_report(scenario, work, text):
    """Reach probes as the testbench judged them, and the rises of counters between reads."""
    outcome = Outcome()
    path = os.path.join(work, "checks.json")
    if not os.path.exists(path):
        return outcome
    with open(path) as handle:
        plan = json.load(handle)
    for name, tag in (("drops", "DROP"), ("mdio", "MDIO"), ("spi", "SPI"), ("reboots", "REBOOT"),
                      ("phy_pulses", "PHY RESET"), ("flips", "PORT FLIPS")):
        seen = len(re.findall(rf"^{tag} \d+ (?:PASS|FAIL)", text, re.M))
        if seen < plan.get(name, 0):
            outcome.failed += 1
            outcome.lines.append(f"{scenario.name}: {plan[name] - seen} {tag} checks never "
                                 f"reported")
    reached = [line for line in text.splitlines() if REACH_LINE.match(line)]
    for line in reached:
        outcome.passed += REACH_LINE.match(line).group(1) == "PASS"
        outcome.failed += REACH_LINE.match(line).group(1) == "FAIL"
        outcome.lines.append(f"{scenario.name} {line}")
    if len(reached) < plan["reaches"]:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: {plan['reaches'] - len(reached)} reach probes "
                             f"never finished")
    values = {}
    for line in text.splitlines():
        match = REQUEST_VALUE.match(line)
        if match:
            values[(int(match.group(1)), int(match.group(2)))] = (int(match.group(3)),
                                                                  int(match.group(4), 16))
    for number, (address, first, second, low, high) in enumerate(plan["rises"]):
        before, after = values.get((first, 0)), values.get((second, 0))
        if before is None or after is None or before[0] or after[0]:
            outcome.failed += 1
            outcome.lines.append(f"{scenario.name} RISE {number} FAIL {address:03x} was not "
                                 f"read with status 0 by requests {first} and {second}")
            continue
        rise = (after[1] - before[1]) % (1 << 32)
        good = low <= rise <= high
        outcome.passed += good
        outcome.failed += not good
        outcome.lines.append(f"{scenario.name} RISE {number} {'PASS' if good else 'FAIL'} "
                             f"{address:03x} from {before[1]} to {after[1]}, rise {rise}, "
                             f"expected {low} to {high}")
    return outcome


# RESETS

def reset_plan(scenario, plan, crossing_of, aligned):
    """Plan lines of the domain resets, and the messages, accepts and fragments they cost."""
    lines, requests = [], []
    plan.update(lost_messages=[], lost_accepts=[], invalidate=[], proc_reset=None,
                eth_reset=None)
    messages = plan["messages"]
    if (scenario.resets or scenario.oscillator) and scenario.bunch_drift[0]:
        raise SetupError("resets are placed in time without bunch clock drift")

    def request(crossing, gap, commands):
        lines.append(f"Y {crossing:.4f} {gap} {len(commands)} " + " ".join(
            f"{opcode} {address} {data:x} {status} {mask:x} {value:x}"
            for opcode, address, data, status, mask, value in commands))
        requests.append(crossing)
        return len(requests) - 1

    def void(first_crossing, last_crossing, idle, record_end=False):
        shift = 40 if record_end else 0
        first = -(-(first_crossing - shift - aligned) // FRAME_CROSSINGS)
        last = (last_crossing - shift - aligned) // FRAME_CROSSINGS
        if last >= first:
            lines.append(f"V {first} {last} {idle}")

    def busy(first, last, level):
        lines.append(f"H {bunch_time(first):.1f} {bunch_time(last):.1f} {level}")

    for domain, event, offset, hold, gap in scenario.resets:
        start = crossing_of(event, offset)
        release = start + hold
        settled = release + REQUEST_CROSSINGS
        # The board runs a request only once the answer to the one before has left, and an
        # answer waits for the frame under way. The reset and the held reads may each be held
        # back by one full readout frame, and the release write must still run on time.
        needed = 2 * (REQUEST_CROSSINGS + ETHERNET_FRAME_CROSSINGS)
        if hold < needed:
            raise SetupError(f"a {domain} reset must be held {needed} crossings, so that readout "
                             f"frames cannot hold back the release")
        bit = 1 << DOMAINS[domain]
        probe = BCR_COUNT if domain == "bunch" else L1ID_REGISTER
        request(start, -1, [(WRITE, RESET_REGISTER, bit, 0, 0, 0)])
        flag = IN_RESET[domain]
        held = [(READ, probe, 0, 1, 0, 0), (READ, STATUS_REGISTER, 0, 0, flag, flag)]
        if domain == "proc":
            # bunch counters reach eth through the proc snapshot
            held.append((READ, BCR_COUNT, 0, 1, 0, 0))
        request(start + REQUEST_CROSSINGS, -1, held)
        request(release, -1, [(WRITE, RESET_REGISTER, 0, 0, 0, 0)])
        first = request(release, gap, [(READ, probe, 0, 0, 0, 0),
                                       (READ, STATUS_REGISTER, 0, 0, flag, 0)])
        lines.append(f"Z {DOMAINS[domain]} 0 {first}")
        if domain == "proc":
            lines.append("Z 1 2 0")

        # accepts and messages held off by the reset
        for accept in plan["accepts"]:
            if (start - 10 <= accept < start + REQUEST_CROSSINGS
                    or release - 10 <= accept < settled):
                raise SetupError(f"accept at crossing {accept} falls where the {domain} reset "
                                 f"may or may not hold it")
            if start <= accept < release:
                plan["lost_accepts"].append(accept)
        after = [index for index, (begin, command, _, parity) in enumerate(messages)
                 if begin > release]
        for begin, command, data, parity in messages:
            if start - 11 <= begin <= settled and (domain == "bunch" or command != 0):
                plan["lost_messages"].append(begin)
        if domain == "bunch" and after and messages[after[0]][0] <= settled:
            lines.append(f"Z 0 1 {after[0]}")
        plan["invalidate"].append(start)

        # recovery by a BCR, and the ECR that follows it
        bcr = next((begin for begin, command, _, parity in messages
                    if begin > settled and command == 0 and parity), None)
        ecr = next((begin for begin, command, _, parity in messages
                    if bcr is not None and begin > bcr and command == 1 and parity), None)
        if ecr is None:
            raise SetupError(f"the {domain} reset is not followed by a BCR and an ECR")
        busy(start + REQUEST_CROSSINGS, ecr + 11, 1)
        if not any(ecr <= crossing < ecr + 400 for crossing in plan["accepts"]):
            busy(ecr + 100, ecr + 400, 0)
        check = ecr + 100
        if domain == "bunch":
            void(start - FRAME_CROSSINGS, bcr + 12 + FRAME_CROSSINGS, 0)
            void(start + REQUEST_CROSSINGS, bcr - FRAME_CROSSINGS, 2)
            bcrs = sum(1 for begin, command, _, parity in messages
                       if settled < begin < check - 12 and command == 0 and parity)
            ecrs = sum(1 for begin, command, _, parity in messages
                       if settled < begin < check - 12 and command == 1 and parity)
            request(check, -1, [(READ, BCR_COUNT, 0, 0, 0xFFFF, bcrs),
                                (READ, ECR_COUNT, 0, 0, 0xFFFF, ecrs),
                                (READ, PARITY_ERROR_COUNT, 0, 0, 0xFFFF, 0)])
        else:
            slot, rest = divmod(bcr + 12 - aligned, FRAME_CROSSINGS)
            if rest:
                raise SetupError("the BCR after a proc reset must fall on a frame start")
            if bcr - release < 8 * FRAME_CROSSINGS:
                raise SetupError("the BCR after a proc reset must leave the links eight frames")
            void(start, start + REQUEST_CROSSINGS, 3, record_end=True)
            void(start + REQUEST_CROSSINGS + 1, aligned + FRAME_CROSSINGS * slot + 40, 1,
                 record_end=True)
            plan["proc_reset"] = {"crossing": start, "release": settled, "slot": slot,
                                  "aligned": bcr + 12}
            request(check, -1, [(READ, L1ID_REGISTER, 0, 0, 0, 0),
                                (READ, STATUS_REGISTER, 0, 0, 0x1A, 0x18)])

    if scenario.oscillator:
        event, offset, length, access = scenario.oscillator
        stop = crossing_of(event, offset)
        restart = bunch_time(stop) + 1000.0 * length
        lines.append(f"O {bunch_time(stop):.1f} {1000.0 * length:.1f}")
        crossing = (restart + access - bunch_time(0)) / BUNCH_PERIOD
        # The eth_rx domain leaves reset on its own clock after eth, and the specification
        # gives no bound for it, so the first request may be lost. The one behind it may not.
        reads = [(READ, BOARD_ID, 0xFFFFFFFF, 0x4A460001), (READ, STICKY_REGISTER, 0x201, 0x201),
                 (READ, REGISTERS["READOUT_PORT"][0], 0xFFFF, 0)]
        first = request(crossing, -1, [(opcode, address, 0, -2, mask, value)
                                       for opcode, address, mask, value in reads])
        request(crossing, 0, [(opcode, address, 0, 0, mask, value)
                              for opcode, address, mask, value in reads])
        lines.append(f"Z 2 0 {first}")
        lines.append(f"U {int(crossing) + 40}")
        busy(stop + 20, (restart + 2.0e6 - bunch_time(0)) / BUNCH_PERIOD, 1)
        rewritten = int(crossing) + 2400
        for accept in plan["accepts"]:
            if stop <= accept < rewritten:
                raise SetupError(f"accept at crossing {accept} falls before the settings are "
                                 f"written again after the eth reset")
        plan["eth_reset"] = {"stop": bunch_time(stop), "restart": restart}

    order = sorted(range(len(requests)), key=lambda index: requests[index])
    if order != list(range(len(requests))):
        raise SetupError("reset requests overlap in time")
    return lines


def bunch_time(crossing):
    return 10000.0 + BUNCH_PERIOD * crossing


# READOUT

def readout_plan(scenario, work, plan, crossing_of, end_crossing):
    """Plan lines of the register bus, and the crossing by which every datagram is due."""
    values = dict(READOUT_DESTINATION, **scenario.registers)
    lines = [f"P {REGISTERS[name][0]} {value:x}" for name, value in values.items()]
    holds = []
    for reference, offset, name, value in scenario.writes:
        crossing = crossing_of(reference, offset)
        lines.append(f"Q {crossing} {REGISTERS[name][0]} {value:x}")
        if name == "READOUT_PORT":
            holds.append((crossing, value))
    for reference, offset, count, length, gap in scenario.pings:
        crossing = crossing_of(reference, offset)
        lines.append(f"B {crossing} {count} {length} {gap}")
    if scenario.timing_counters and (scenario.resets or scenario.oscillator):
        raise SetupError("the timing counters are compared only in runs without domain resets")
    if scenario.busy_low and scenario.check_busy:
        raise SetupError("busy_low and check_busy cannot both hold")
    lines += [f"N {address}" for address in compared_counters(scenario)]

    # Datagrams in accept order, each as soon as its fragment can be built and the line is
    # free, pushed past the READOUT_PORT holds and the echo replies.
    events = read_readout_events(os.path.join(work, "full.vec"), plan, set())
    results = [readout_model.run_readout(run) for run in model_segments(plan, events)]
    stalls = []
    hold_from = None
    for crossing, value in sorted(holds):
        if value == 0 and hold_from is None:
            hold_from = crossing
        elif value and hold_from is not None:
            stalls.append((hold_from * 25.0, crossing * 25.0 + 5000.0))
            hold_from = None
    for reference, offset, count, length, gap in scenario.pings:
        begin = crossing_of(reference, offset) * 25.0
        stalls.append((begin, begin + count * (length + 90 + gap) * 8.0 * 2))
    # the answers to the port flips take the line too
    flipped = sum(count for _, _, count, _ in scenario.flips) * FLIP_ANSWER_NS
    line_free = 0.0
    taken = [accept for result in results for accept in result.accepts]
    for accept in taken:
        if not accept.taken or accept.discarded:
            continue
        start = max(line_free, accept.crossing * 25.0 + 6000.0)
        for first, last in stalls:
            if first <= start < last:
                start = last
        line_free = start + (4 * len(accept.words) + 70) * 8.0
    due = int((line_free + flipped) / 25.0) + 400
    due = max(due, end_crossing)
    lines.append(f"D {len(expected_datagrams(plan, results, None)[0])} {due}")
    return lines, due


def compared_counters(scenario):
    return {**COUNTERS, **(TIMING_COUNTERS if scenario.timing_counters else {})}


def timing_counts(plan):
    """The bunch counters of the timing line as the plan sends it, in 16 bits."""
    counts = dict.fromkeys(("bcr_count", "ecr_count", "ttype_count", "reserved_count",
                            "parity_error_count"), 0)
    names = ["bcr_count", "ecr_count", "ttype_count", "reserved_count"]
    for _, command, _, parity in plan["messages"]:
        counts[names[command] if parity else "parity_error_count"] += 1
    return {name: count & 0xFFFF for name, count in counts.items()}


def read_readout_events(path, plan, busy_events):
    """Events of the vector file as the readout model takes them, BUSY bit as seen."""
    events, current = [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "E":
                slot = plan["first_slot"] + int(words[1], 16)
                current = {"count": slot, "bcn": int(words[2], 16), "frames": [], "good": 0,
                           "ticks": []}
                events.append(current)
            elif words[0] == "L":
                row, state, cut, frame = (int(word, 16) for word in words[1:5])
                if state == DOWN:
                    frame = 0
                elif state == 4:
                    frame = truncate_frame(frame, cut)
                current["frames"].append(frame)
                current["good"] |= (state == 0) << row
            elif words[0] == "R":
                current["ticks"].append(int(words[2], 16))
            elif words[0] == "D":
                current["n"] = int(words[1], 16)
    result = []
    for index, event in enumerate(events):
        ticks = list(event["ticks"])
        if index in busy_events:
            ticks[0] |= 1 << 4
        result.append(readout_model.ReadoutEvent(
            count=event["count"], start=FRAME_CROSSINGS * (plan["pre"] + event["count"]),
            bcn=event["bcn"], frames=event["frames"], row_good=event["good"],
            uncovered=event["n"], seed_overflow=bool((ticks[0] >> 3) & 1), ticks=ticks))
    return result


def read_datagrams(path):
    datagrams, busy = [], []
    # (number, start ps, words, end ps)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "G":
                number, start, end, count = (int(words[1]), float(words[2]), float(words[3]),
                                             int(words[4]))
                values = [int(word, 16) for word in words[5:]]
                if len(values) != count:
                    raise SetupError(f"{path}: datagram {number} holds {len(values)} words, "
                                     f"not {count}")
                datagrams.append((number, start, values, end))
            elif words[0] == "U":
                busy.append((float(words[1]), int(words[2])))
            else:
                raise SetupError(f"{path}: cannot read {line.strip()!r}")
    return datagrams, busy


def check_readout(scenario, work, text, spoil=None):
    """Fragments, counters and BUSY of a readout run against the readout model."""
    outcome = Outcome()
    with open(os.path.join(work, "readout.json")) as handle:
        plan = json.load(handle)
    path = os.path.join(work, "readout.txt")
    if not os.path.exists(path):
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: no readout.txt, the run did not reach its end")
        return outcome
    try:
        datagrams, busy = read_datagrams(path)
    except SetupError as error:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: {error}")
        return outcome
    busy_events = set()
    for line in text.splitlines():
        match = EVENT_LINE.match(line)
        if match and " busy" in match.group(4):
            busy_events.add(int(match.group(1)))
    events = read_readout_events(os.path.join(work, "full.vec"), plan, busy_events)
    runs = model_segments(plan, events)
    for run in runs:
        run.reads_held = pinned_starts(datagrams)

    # the grid of implementation latencies, and the results nearest to the run
    received = [words for _, _, words, _ in datagrams]
    starts = [start for _, start, _, _ in datagrams]
    candidates = [readout_model.run_all(run) for run in runs]
    spoil = spoil or {}
    if "fragment" in spoil:
        index, word = spoil["fragment"]
        for candidate in candidates[-1]:
            if index < len(candidate.fragments):
                words = list(candidate.fragments[index])
                words[word] ^= 1
                candidate.fragments[index] = words
    if spoil.get("busy_end") and busy:
        busy.append((busy[-1][0] + 1000.0, 1))

    def equal_count(combination):
        due = expected_datagrams(plan, combination, starts)[0]
        return sum(list(one) == two for one, two in zip(due, received))
    combinations = [list(combination) for combination in itertools.product(*candidates)]
    chosen = max(combinations, key=equal_count)
    best = chosen[-1]
    expected, expected_numbers, lost = expected_datagrams(plan, chosen, starts)
    if spoil.get("numbers"):
        expected_numbers = list(range(len(expected_numbers)))
    restart = expected_numbers.index(0, 1) if 0 in expected_numbers[1:] else 0
    since_eth_reset = len(expected) - restart
    numbers = [number for number, _, _, _ in datagrams]
    position = 0
    for index, words in enumerate(expected):
        if position < len(datagrams) and numbers[position] == expected_numbers[index]:
            got = received[position]
            start = datagrams[position][1]
            position += 1
            if list(words) == got:
                outcome.passed += 1
                outcome.lines.append(f"{scenario.name} fragment {index:<3} PASS {len(got)} words, "
                                     f"datagram {numbers[position - 1]} at "
                                     f"{start / 1.0e6:.3f} us")
                continue
            differing = [k for k in range(min(len(words), len(got))) if words[k] != got[k]]
            note = (f"{len(got)} words, expected {len(words)}" if len(words) != len(got) else
                    f"word {differing[0]} is {got[differing[0]]:08x}, expected "
                    f"{words[differing[0]]:08x}, {len(differing)} words differ")
        else:
            note = "datagram never came"
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name} fragment {index:<3} FAIL {note}")
    if len(received) > len(expected) or position < len(received):
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: datagrams {numbers[:8]}... for "
                             f"{len(expected)} fragments")
    if lost:
        outcome.lines.append(f"    {lost} fragments lost in the reset, as specified")
    outcome.lines += reset_readout_report(scenario, plan, datagrams, text, outcome,
                                          spoil.get("reset_shift", 0.0))
    outcome.lines.append(f"    model timing {best.latency}, "
                         f"{' x '.join(str(len(each)) for each in candidates)} distinct outcomes "
                         f"on the grid")
    if datagrams:
        overflows = sum(1 for words in received if len(words) > 8 and words[8] & 0xF == 2)
        total = sum(len(words) for words in received)
        span = (datagrams[-1][1] - datagrams[0][1]) / 1.0e6
        outcome.lines.append(f"    {len(received)} datagrams, {overflows} of them buffer "
                             f"overflows, {total} words from {datagrams[0][1] / 1.0e6:.3f} to "
                             f"{datagrams[-1][1] / 1.0e6:.3f} us"
                             + (f", {4 * total / span:.1f} MB/s" if span > 0 else ""))

    # counters
    counters = compared_counters(scenario)
    read = {}
    for line in text.splitlines():
        if line.startswith("COUNTER "):
            address, value = (int(word, 16) for word in line.split()[1:3])
            read[counters.get(address, hex(address))] = value
    wanted = dict(best.counters, l1id=best.l1id, datagram_count=since_eth_reset,
                  **timing_counts(plan))
    if "counter" in spoil:
        wanted[spoil["counter"]] += 1
    if "bunch_counter" in spoil:
        wanted["l1id"] += 1
    wrong = [f"{name} {read.get(name)} expected {wanted[name]}" for name in counters.values()
             if read.get(name) != wanted.get(name)]
    if wrong:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name} counters FAIL " + ", ".join(wrong))
    else:
        outcome.passed += 1
        outcome.lines.append(f"{scenario.name} counters PASS " + " ".join(
            f"{name}={read[name]}" for name in counters.values()))

    outcome.lines += busy_report(scenario, plan, best, busy, outcome)
    return outcome


BUSY_TOLERANCE = 60             # proc cycles around an expected change of BUSY
WORD_MARGIN = 64               # words by which the model's W may be early
PROC_PS = BUNCH_PERIOD / 3


def busy_report(scenario, plan, result, busy, outcome):
    """busy_p against the event and word flags of the model, from the release by the ECR."""
    settings = model_run(plan, []).settings
    bcr = min(start + 11 for start, command, _, parity in plan["messages"]
              if command == 0 and parity)
    ecr = min(start + 11 for start, command, _, parity in plan["messages"]
              if command == 1 and parity and start + 11 > bcr)
    release = 3 * ecr + result.latency.ecr
    changes = sorted(busy)
    last = int((changes[-1][0] - 10000.0) / PROC_PS) + 2000 if changes else release + 2000
    last = max(last, release + 2000)

    events = dict(result.event_level)
    words = dict(result.word_level)
    expected = bytearray(last + 1)
    level_e = level_w = 0
    high = low = False
    for cycle in range(last + 1):
        level_e = events.get(cycle, level_e)
        level_w = words.get(cycle, level_w)
        high = word_flag(high, level_w + WORD_MARGIN, settings)
        low = word_flag(low, level_w - WORD_MARGIN, settings)
        if cycle < release or level_e >= settings.busy_events or low:
            expected[cycle] = 1
        else:
            expected[cycle] = 2 if high else 0

    actual = bytearray(last + 1)
    value, index = 1, 0
    for cycle in range(last + 1):
        while index < len(changes) and (changes[index][0] - 10000.0) / PROC_PS <= cycle:
            value = changes[index][1]
            index += 1
        actual[cycle] = value
    turns = [cycle for cycle in range(1, last + 1) if expected[cycle] != expected[cycle - 1]]
    misses, judged, position = [], 0, 0
    for cycle in range(release + BUSY_TOLERANCE, last + 1):
        while position < len(turns) and turns[position] < cycle - BUSY_TOLERANCE:
            position += 1
        if position < len(turns) and turns[position] <= cycle + BUSY_TOLERANCE:
            continue
        if expected[cycle] < 2:
            judged += 1
            if actual[cycle] != expected[cycle]:
                misses.append(cycle)

    lines = []
    for time, value in changes:
        cycle = int((time - 10000.0) / PROC_PS)
        lines.append(f"    busy_p {'asserted' if value else 'released'} at {time / 1.0e6:.3f} us, "
                     f"model E {level_at(result.event_level, cycle)} "
                     f"W {level_at(result.word_level, cycle)}")
    rises = sum(1 for time, value in changes
                if value and (time - 10000.0) / PROC_PS > release)
    final = changes[-1][1] if changes else 1
    if final:
        outcome.failed += 1
        lines.append(f"{scenario.name} busy FAIL still asserted at the end of the run")
        return lines
    if scenario.busy_low:
        first = next((time for time, value in changes
                      if value and (time - 10000.0) / PROC_PS > release), None)
        outcome.passed += first is None
        outcome.failed += first is not None
        lines.append(f"{scenario.name} busy PASS never asserted after the release by the ECR"
                     if first is None else
                     f"{scenario.name} busy FAIL {rises} rises after the release by the ECR, "
                     f"the first at {first / 1.0e6:.3f} us")
        return lines
    if not scenario.check_busy:
        outcome.passed += 1
        lines.append(f"{scenario.name} busy PASS released at the end, {rises} rises after the "
                     f"release by the ECR (timing not judged)")
        return lines
    if misses:
        outcome.failed += 1
        lines.append(f"{scenario.name} busy FAIL in {len(misses)} of {judged} proc cycles, first "
                     f"at {(misses[0] * PROC_PS + 10000.0) / 1.0e6:.3f} us, expected "
                     f"{expected[misses[0]]}")
    elif scenario.check_busy and not rises:
        outcome.failed += 1
        lines.append(f"{scenario.name} busy FAIL never asserted after the release")
    else:
        outcome.passed += 1
        lines.append(f"{scenario.name} busy PASS in {judged} proc cycles, {rises} rises after "
                     f"the release, thresholds E {settings.busy_events} W on "
                     f"{settings.busy_words_on} off {settings.busy_words_off}")
    return lines


def word_flag(flag, words, settings):
    if words >= settings.busy_words_on:
        return True
    if words < settings.busy_words_off:
        return False
    return flag


def level_at(steps, cycle):
    level = 0
    for step, value in steps:
        if step > cycle:
            break
        level = value
    return level


def model_segments(plan, events):
    """Model runs, one before and one after a proc reset, which loses the fragments not yet
    started and restarts the event count at the new alignment."""
    proc = plan.get("proc_reset")
    if not proc:
        return [model_run(plan, events)]
    before = model_run(plan, events, last=proc["crossing"])
    renumbered = [replace(event, count=event.count - proc["slot"]) for event in events
                  if event.count >= proc["slot"]]
    after = model_run(plan, renumbered, first=proc["release"])
    return [before, after]


def expected_datagrams(plan, results, starts):
    """Fragments due at the host with their datagram numbers, and what the reset lost.

    starts holds the start time of every datagram received, or None while planning.
    """
    proc, eth = plan.get("proc_reset"), plan.get("eth_reset")
    if proc:
        first, second = results
        boundary = bunch_time(proc["aligned"])
        kept = (len([start for start in starts if start < boundary]) if starts is not None
                else len(first.fragments))
        kept = min(kept, len(first.fragments))
        due = first.fragments[:kept] + second.fragments
        return due, list(range(len(due))), len(first.fragments) - kept
    result = results[0]
    if eth:
        taken = [accept for accept in result.accepts if accept.taken and not accept.discarded]
        sent = (len([start for start in starts if start < eth["stop"]]) if starts is not None
                else 0)
        due, numbers = [], []
        for index, words in enumerate(result.fragments):
            if index < sent:
                due.append(words)
                numbers.append(index)
            elif bunch_time(taken[index].crossing) > eth["stop"]:
                due.append(words)
                numbers.append(len(due) - 1 - sent)
        return due, numbers, len(result.fragments) - len(due)
    return result.fragments, list(range(len(result.fragments))), 0


PROBE_LINE = re.compile(r"PROBE proc reset asserted last at ([-\d.]+) ns")


def reset_readout_report(scenario, plan, datagrams, text, outcome, shift=0.0):
    """The datagram on the wire when proc entered reset must have been sent whole.

    The time of the reset is taken from the probe of the testbench, which only places it.
    """
    if not plan.get("proc_reset"):
        return []
    match = next(filter(None, map(PROBE_LINE.match, text.splitlines())), None)
    if not match:
        outcome.failed += 1
        return [f"{scenario.name} reset datagram FAIL the testbench did not see the proc reset"]
    reset = float(match.group(1)) * 1000.0 + shift
    flying = [(number, start, end) for number, start, _, end in datagrams if start < reset < end]
    if not flying:
        outcome.failed += 1
        return [f"{scenario.name} reset datagram FAIL no datagram on the wire at "
                f"{reset / 1.0e6:.3f} us, when proc entered reset"]
    number, start, end = flying[0]
    outcome.passed += 1
    return [f"{scenario.name} reset datagram PASS datagram {number} on the wire from "
            f"{start / 1.0e6:.3f} to {end / 1.0e6:.3f} us, proc reset at {reset / 1.0e6:.3f} us"]


def pinned_starts(datagrams):
    """Model ns windows that hold datagram k back until the time at which the board sent it.

    The commits of the board cannot be seen at the pins, and the buffer slots free with the
    commits, which wait for room in the FIFO, so the datagram starts are taken from the run.
    """
    spans, previous = [], 0.0
    for _, start, _, _ in datagrams:
        begin = start / 1000.0 - 10.0
        spans.append((previous, begin))
        previous = begin + 1.0
    return spans


def model_run(plan, events, first=None, last=None):
    """The readout model's run over the accepts and messages from crossing first to last."""
    def inside(crossing):
        return (first is None or crossing >= first) and (last is None or crossing < last)
    lost_accepts = set(plan.get("lost_accepts", ()))
    lost_messages = set(plan.get("lost_messages", ()))
    messages = [readout_model.Message(crossing, "accept") for crossing in plan["accepts"]
                if crossing not in lost_accepts and inside(crossing)]
    kinds = {0: "bcr", 1: "ecr", 2: "ttype"}
    for start, command, data, parity in plan["messages"]:
        if parity and command in kinds and start not in lost_messages and inside(start):
            messages.append(readout_model.Message(start + 11, kinds[command], data))
    messages += [readout_model.Message(crossing, "invalidate")
                 for crossing in plan.get("invalidate", ()) if inside(crossing)]
    settings = readout_model.Settings(**{REGISTERS[name][1]: value
                                         for name, value in plan["registers"].items()
                                         if REGISTERS[name][1]})
    return readout_model.Run(events=events, messages=messages, settings=settings,
                             geo_addr=GEO_ADDR, bunch_origin=(0, 0))


# SIMULATORS

def dut_sources():
    listing = os.path.join(RTL, "files.f")
    if os.path.exists(listing):
        sources = read_listing(listing)
    else:
        sources = sorted(glob.glob(os.path.join(RTL, "*.v")))
    models = os.path.join(ROOT, "sim", "ecp5", "models.f")
    if not os.path.exists(os.path.join(RTL, "jf_top.v")):
        raise SetupError(f"{RTL}/jf_top.v is missing")
    if not os.path.exists(models):
        raise SetupError("sim/ecp5/models.f is missing")
    return read_listing(models) + sources


def read_listing(path):
    sources = []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].split("//", 1)[0].strip()
            if not line:
                continue
            for base in (os.path.dirname(path), ROOT):
                candidate = os.path.normpath(os.path.join(base, line))
                if os.path.exists(candidate):
                    sources.append(candidate)
                    break
            else:
                if line.startswith(("+", "-")):
                    sources.append(line)
                else:
                    raise SetupError(f"{path}: {line} is missing")
    return sources


def tool_version(simulator):
    command = ["verilator", "--version"] if simulator == "verilator" else ["iverilog", "-V"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise SetupError(f"{command[0]} cannot run: {error}") from None
    return (result.stdout + result.stderr).strip().splitlines()[:1]


def build_digest(command, files, simulator):
    digest = hashlib.sha256()
    for part in command + tool_version(simulator):
        digest.update(part.encode() + b"\0")
    for path in files:
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def phy_reset_defines(counts):
    """Defines that shorten the PHY reset counts of jf_top. A jf_top without the wait parameter
    keeps its own timing after the request, which the checks then judge."""
    with open(os.path.join(RTL, "jf_top.v")) as handle:
        text = handle.read()
    declared = {name for name in ("PHY_RESET_CYCLES", "PHY_RESET_WAIT")
                if re.search(rf"\bparameter\b[^;)]*?\b{name}\b", text)}
    if "PHY_RESET_CYCLES" not in declared:
        raise SetupError(f"{RTL}/jf_top.v has no parameter PHY_RESET_CYCLES to shorten the hold")
    defines = [f"-DTB_PHY_RESET_CYCLES={counts[0]}"]
    if "PHY_RESET_WAIT" in declared:
        defines.append(f"-DTB_PHY_RESET_WAIT={counts[1]}")
    else:
        print(f"{RTL}/jf_top.v has no parameter PHY_RESET_WAIT, so it is built without it",
              flush=True)
    return defines


BUILD_LOCK = threading.Lock()
FOLDER_LOCKS = {}


def build(simulator, dut, coverage=False, phy_reset=None):
    # builds into different folders may run at once
    with BUILD_LOCK:
        counts = phy_reset[:2] if phy_reset and dut == "rtl" else None
        lock = FOLDER_LOCKS.setdefault((simulator, dut, coverage, counts), threading.Lock())
    with lock:
        return build_once(simulator, dut, coverage, phy_reset)


def build_once(simulator, dut, coverage, phy_reset):
    # The primitive models come first, so that Icarus gives their time scale to the RTL files
    # that have none, as Verilator does through --timescale.
    sources = dut_sources() if dut == "rtl" else []
    sources += [os.path.join(TB, name) for name in TB_SOURCES]
    if dut == "standin":
        sources += [os.path.join(TB, name) for name in STANDIN_SOURCES]
    files = [source for source in sources if not source.startswith(("+", "-"))]
    if dut == "rtl":
        files += sorted(glob.glob(os.path.join(RTL, "*.vh")))
    # A design with its own PHY reset counts gets a build folder of its own, so that it never
    # replaces the binary that the other runs use.
    counts = phy_reset[:2] if phy_reset and dut == "rtl" else None
    out = os.path.join(BUILD, f"obj_{simulator}_{dut}" + ("_coverage" if coverage else "")
                       + (f"_phy_{counts[0]}_{counts[1]}" if counts else ""))
    os.makedirs(out, exist_ok=True)
    binary = os.path.join(out, "tb_top" if simulator == "verilator" else "tb_top.vvp")
    defines = ["-DLOOPBACK"] if dut == "standin" else []
    if counts:
        defines += phy_reset_defines(counts)
    if simulator == "verilator":
        command = (["verilator", "--binary", "--timing", "-j", "2", "--Mdir", out, "-o", "tb_top",
                    "--top-module", "tb_top", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-MULTIDRIVEN", f"-I{RTL}"]
                   + (["--coverage-line"] if coverage else []) + defines + sources)
    else:
        command = (["iverilog", "-g2012", "-o", binary, "-s", "tb_top", "-I", RTL]
                   + defines + sources)

    # The binary is reused only when the command, the tool and the content of every source
    # match the digest kept beside it, because a fresh checkout gives no reliable file dates.
    stamp = os.path.join(out, "build.sha256")
    digest = build_digest(command, files, simulator)
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)

    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(out, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise SetupError(f"{simulator} build failed (see {out}/build.log):\n{tail}")
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    kind = (f"{simulator} {dut}" + (" with line coverage" if coverage else "")
            + (f" with PHY reset counts {counts[0]} and {counts[1]}" if counts else ""))
    print(f"built {kind} in {time.time() - started:.0f} s", flush=True)
    return binary


# RUN

@dataclass
class Outcome:
    passed: int = 0
    failed: int = 0
    lines: list = field(default_factory=list)
    text: str = ""


EVENT_LINE = re.compile(r"EVENT (\d+) (PASS|FAIL|VOID) bcn (\w+)(.*)")
CHECK_LINE = re.compile(r"(REQUEST \d+ \d+|PLACEMENT \d+|BUSY WINDOW \d+|DROP \d+|MDIO \d+|SPI \d+"
                        r"|REBOOT \d+|PHY RESET \d+|PORT FLIPS \d+) (PASS|FAIL)")


def simulate(scenario, simulator, dut, extra=(), work_name=None, spoil=None, coverage=False):
    outcome = Outcome()
    work = os.path.join(BUILD, work_name or f"{scenario.name}_{simulator}_{dut}")
    try:
        binary = build(simulator, dut, coverage, scenario.phy_reset)
        entries, windows, alternatives = prepare(scenario, work)
        if spoil and "plan" in spoil:
            with open(os.path.join(work, "plan.txt")) as handle:
                lines = handle.read().splitlines()
            with open(os.path.join(work, "plan.txt"), "w") as handle:
                handle.write("\n".join(spoil["plan"](lines)) + "\n")
    except SetupError as error:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: cannot run: {error}")
        outcome.text = str(error)
        return outcome

    arguments = [f"+plan={work}/plan.txt", f"+vectors={work}/full.vec",
                 f"+alternatives={work}/alt", f"+checks={work}/checks.txt"] + list(extra)
    if coverage:
        # a file left by an earlier run must not count for this one
        data = os.path.join(work, "coverage.dat")
        if os.path.exists(data):
            os.remove(data)
        arguments.append(f"+verilator+coverage+file+{data}")
    command = ([binary] if simulator == "verilator" else ["vvp", "-n", binary]) + arguments
    started = time.time()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True,
                                timeout=scenario.timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        code = None
    with open(os.path.join(work, "sim.log"), "w") as handle:
        handle.write(text)
    outcome.text = text
    elapsed = time.time() - started

    reported = {}
    for line in text.splitlines():
        match = EVENT_LINE.match(line)
        if match:
            reported[int(match.group(1))] = (match.group(2), match.group(4).strip())
    details = [line for line in text.splitlines() if line.startswith(("ERROR", "  tick"))]

    fills_passed = 0
    voids = []
    for index, entry in enumerate(entries):
        status, note = reported.get(index, ("FAIL", "no result"))
        window = " (relock window)" if index in windows else ""
        if status == "VOID":
            voids.append(f"{entry.label} {note}")
            continue
        if status == "PASS":
            outcome.passed += 1
            if entry.case_event < 0:
                fills_passed += 1
                continue
        else:
            outcome.failed += 1
        outcome.lines.append(f"{scenario.name} {entry.label:<24} {status} {note}{window}")
    if fills_passed:
        outcome.lines.append(f"{scenario.name} {fills_passed} all-zero events between the cases "
                             f"PASS")
    if voids:
        kinds = {}
        for void in voids:
            kind = void.split(" ", 1)[1]
            kinds[kind] = kinds.get(kind, 0) + 1
        outcome.lines.append(f"{scenario.name} {len(voids)} events in resets, from "
                             f"{voids[0].split()[0]} to {voids[-1].split()[0]}: " + ", ".join(
                                 f"{count} {kind}" for kind, count in kinds.items()))
    for line in text.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            outcome.passed += match.group(2) == "PASS"
            outcome.failed += match.group(2) == "FAIL"
            outcome.lines.append(f"{scenario.name} {line}")
    register_checks = register_check_report(scenario, work, text)
    outcome.passed += register_checks.passed
    outcome.failed += register_checks.failed
    outcome.lines += register_checks.lines

    finished = re.search(r"TB_RESULT (PASS|FAIL)", text)
    if code is None:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: simulation timed out after {scenario.timeout} s")
    elif not finished:
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: simulation did not finish (exit {code})")
    elif any(line.startswith("ERROR") for line in text.splitlines()):
        outcome.failed += 1
        outcome.lines.append(f"{scenario.name}: checks outside the records failed")
    outcome.lines += [f"    {line}" for line in details[:20]]
    summary = [line for line in text.splitlines()
               if line.startswith(("monitor:", "stand-in:", "four-state:", "host:", "registers:",
                                   "readout:", "WRITE", "PINGS", "PROBE"))]
    outcome.lines += [f"    {line}" for line in summary]
    if scenario.readout:
        readout = check_readout(scenario, work, text, spoil)
        outcome.passed += readout.passed
        outcome.failed += readout.failed
        outcome.lines += readout.lines
    if scenario.realign:
        outcome.lines += realign_report(scenario, text, outcome)
    outcome.lines.append(f"    {simulator} {dut}, {len(entries)} events, {alternatives} relock "
                         f"alternatives, {elapsed:.0f} s")
    return outcome


RELEASE_LINE = re.compile(r"PROBE proc reset asserted last at [-\d.]+ ns, released last at "
                          r"([-\d.]+) ns")
REQUEST_LINE = re.compile(r"REQUEST (\d+) 0 \w+ sent ([-\d.]+) ns")


def realign_report(scenario, text, outcome):
    """Where proc left reset against the link frames, within the time that the plan allows."""
    kind, slot, offset, length = scenario.realign
    end = FRAME_CROSSINGS * (scenario.pre_frames + slot) + offset + length
    allowed = PLL_RELEASE_CROSSINGS if kind == "pll" else REQUEST_RELEASE_CROSSINGS
    lines = text.splitlines()
    release = next(filter(None, map(RELEASE_LINE.match, lines)), None)
    sent = {int(match.group(1)): float(match.group(2)) * 1000.0
            for match in map(REQUEST_LINE.match, lines) if match}
    name = f"{scenario.name} realign"
    if not release:
        outcome.failed += 1
        return [f"{name} FAIL the testbench did not see proc leave reset"]
    if kind == "register" and abs(sent.get(1, -1.0e9) - bunch_time(end)) > BUNCH_PERIOD:
        outcome.failed += 1
        return [f"{name} FAIL the release request did not leave the host in crossing {end}"]
    crossing = (float(release.group(1)) * 1000.0 - bunch_time(0)) / BUNCH_PERIOD
    note = (f"proc released {crossing - end:.2f} crossings after the "
            f"{'bunch clock returned' if kind == 'pll' else 'release request'}, in crossing "
            f"{crossing % FRAME_CROSSINGS:.2f} of the link frame")
    if not 0.0 < crossing - end <= allowed:
        outcome.failed += 1
        return [f"{name} FAIL {note}, {allowed} crossings allowed"]
    outcome.passed += 1
    return [f"{name} PASS {note}"]


# SELF TEST OF THE MONITOR

def selftest(simulator):
    """Loopback runs in which the stand-in or the setup is broken on purpose."""
    window_scenario = read_scenario("tb_clock_return")
    plain = read_scenario("tb_skew_ends")
    _, windows, _ = prepare(window_scenario, os.path.join(BUILD, "selftest_windows"))
    inside, after = min(windows), max(windows) + 1
    checks = [
        (plain, ["+flip_event=3", "+flip_tick=4", "+flip_bit=17"],
         r"EVENT 3 FAIL .*1 of 10 ticks differ"),
        (plain, ["+flip_event=2", "+flip_tick=0", "+flip_bit=0"], r"EVENT 2 FAIL"),
        (plain, ["+drop_event=3"], r"EVENT 3 FAIL .*record never came"),
        (plain, ["+late_event=3"], r"EVENT 3 FAIL .*latency off by 8333"),
        (plain, ["+shift_event=3", "+shift_ps=40"], r"EVENT 3 FAIL .*latency off by 40"),
        (window_scenario, [f"+swap_event={after}", "+swap_to=1"], rf"EVENT {after} FAIL"),
    ]
    outcome = Outcome()
    for index, (target, extra, pattern) in enumerate(checks):
        result = simulate(target, simulator, "standin", extra, work_name=f"selftest_{index}")
        caught = re.search(pattern, result.text) is not None and "TB_RESULT FAIL" in result.text
        outcome.passed += caught
        outcome.failed += not caught
        outcome.lines.append(f"selftest {' '.join(extra):<44} must fail: "
                             f"{'PASS' if caught else 'FAIL'}")

    result = simulate(window_scenario, simulator, "standin",
                      [f"+swap_event={inside}", "+swap_to=1"],
                      work_name="selftest_window")
    accepted = re.search(rf"EVENT {inside} PASS .*relock alternative 1", result.text) is not None
    outcome.passed += accepted
    outcome.failed += not accepted
    outcome.lines.append(f"selftest +swap_event={inside} (relock window) must pass: "
                         f"{'PASS' if accepted else 'FAIL'}")

    result = simulate(plain, simulator, "standin", ["+busy_event=3"], work_name="selftest_busy")
    caught = re.search(r"EVENT 3 FAIL", result.text) is not None
    outcome.passed += caught
    outcome.failed += not caught
    outcome.lines.append(f"selftest +busy_event=3 (busy_p low) must fail: "
                         f"{'PASS' if caught else 'FAIL'}")
    result = simulate(plain, simulator, "standin", ["+busy_event=3", "+busy_pin=1"],
                      work_name="selftest_busy_pin")
    accepted = re.search(r"EVENT 3 PASS .* busy", result.text) is not None
    outcome.passed += accepted
    outcome.failed += not accepted
    outcome.lines.append(f"selftest +busy_event=3 +busy_pin=1 must pass: "
                         f"{'PASS' if accepted else 'FAIL'}")

    unfinished = read_scenario("tb_back_to_back")
    unfinished.name, unfinished.timeout = "selftest_timeout", 0.2
    register_case = os.path.join(BUILD, "selftest_register.case")
    with open(register_case, "w") as handle:
        handle.write("config SEED_THRESHOLD 20\nevent\ntower 4 4 40\nend\n")
    broken = [(Scenario(name="selftest_missing_case", cases=["no_such_case"]), "is missing"),
              (Scenario(name="selftest_register", cases=[register_case]), "not written"),
              (Scenario(name="selftest_skew", cases=["tb_traffic"], links={1: (7, 0.0)}),
               "leaves the window"),
              (unfinished, "timed out")]
    for scenario, message in broken:
        result = simulate(scenario, simulator, "standin", work_name=scenario.name)
        reason = next((line for line in result.lines if message in line), "")
        caught = result.failed > 0 and bool(reason)
        outcome.passed += caught
        outcome.failed += not caught
        outcome.lines.append(f"selftest {scenario.name:<44} must fail: "
                             f"{'PASS' if caught else 'FAIL'} ({reason.split(': ', 1)[-1]})")
    return outcome


def readout_selftest(simulator):
    """One readout run against the RTL with a datagram held back and the expectations spoiled."""
    scenario = read_scenario("tb_readout_zs")
    spoil = {"fragment": (5, 9), "counter": "own_accept_count", "busy_end": True}
    result = simulate(scenario, simulator, "rtl", ["+drop_datagram=2"],
                      work_name="selftest_readout", spoil=spoil)
    checks = [("+drop_datagram=2", r"fragment 2 +FAIL datagram never came"),
              ("fragment 5 word 9 spoiled", r"fragment 5 +FAIL word 9 is"),
              ("OWN_ACCEPT_COUNT spoiled", r"counters FAIL own_accept_count"),
              ("BUSY asserted at the end", r"busy FAIL still asserted")]
    outcome = Outcome()
    text = "\n".join(result.lines)
    for name, pattern in checks:
        caught = re.search(pattern, text) is not None
        outcome.passed += caught
        outcome.failed += not caught
        outcome.lines.append(f"selftest readout {name:<34} must fail: "
                             f"{'PASS' if caught else 'FAIL'}")
    return outcome


def edit_plan(lines, tag, index, change):
    """The plan with line number index among those of the tag changed."""
    found = [position for position, line in enumerate(lines) if line.split()[0] == tag]
    lines = list(lines)
    lines[found[index]] = change(lines[found[index]].split())
    return lines


def reset_selftest(simulator):
    """Reset runs against the RTL with their expectations or placements spoiled."""
    def proc_plan(lines):
        # the read of L1ID during the reset expects status 0 where 1 is due
        lines = edit_plan(lines, "Y", 1, lambda words: " ".join(
            words[:4] + ["1", words[5], words[6], "0"] + words[8:]))
        lines = edit_plan(lines, "H", 0, lambda words: " ".join(words[:3] + ["0"]))
        lines = edit_plan(lines, "Y", 3, lambda words: " ".join(
            words[:2] + [str(int(words[2]) - 2)] + words[3:]))
        first_slot = int(next(line for line in lines if line.startswith("A ")).split()[2])
        slot = first_slot + 165
        return lines + [f"V {slot} {slot} 1", f"V {slot + 2} {slot + 2} 2",
                        f"V {first_slot + 60} {first_slot + 60} 2", "Z 0 1 5"]
    proc = read_scenario("tb_reset_proc")
    spoil = {"plan": proc_plan, "reset_shift": 2.0e7, "fragment": (0, 9),
             "bunch_counter": True}
    result = simulate(proc, simulator, "rtl", work_name="selftest_reset_proc", spoil=spoil)
    text = result.text + "\n" + "\n".join(result.lines)
    checks = [("status 0 expected where 1 is due", r"REQUEST 1 0 FAIL"),
              ("BUSY expected low in the reset", r"BUSY WINDOW 0 FAIL"),
              ("first-cycle request two bytes early", r"PLACEMENT 0 FAIL"),
              ("timing message not after the release", r"PLACEMENT 2 FAIL"),
              ("record where the lanes must idle", r"where the lanes must send idle"),
              ("link error flag where none is due", r"lacks the link error flag"),
              ("record expected in an idle slot", r"which the bunch reset must not stop"),
              ("datagram on the wire 20 us later", r"reset datagram FAIL"),
              ("word 9 of the first fragment after it", r"fragment 2 +FAIL word 9"),
              ("L1ID expected one higher", r"counters FAIL l1id")]

    eth = read_scenario("tb_reset_eth")
    eth_spoil = {"numbers": True, "plan": lambda lines: edit_plan(
        lines, "Y", 0, lambda words: " ".join(
            words[:3] + ["0" if index % 6 == 4 else word
                         for index, word in enumerate(words[3:])]))}
    eth_result = simulate(eth, simulator, "rtl", work_name="selftest_reset_eth", spoil=eth_spoil)
    eth_text = eth_result.text + "\n" + "\n".join(eth_result.lines)
    eth_checks = [("lost request expected to answer", r"REQUEST 0 0 FAIL"),
                  ("datagram numbers not restarted", r"fragment 1 +FAIL datagram never came")]

    # bunch reset too short for two readout frames
    short = read_scenario("tb_reset_bunch")
    short.name = "selftest_reset_hold"
    short.resets = [(domain, event, offset, 700, gap)
                    for domain, event, offset, _, gap in short.resets]
    short_result = simulate(short, simulator, "rtl", work_name=short.name)
    short_text = "\n".join(short_result.lines) if short_result.failed else ""
    short_checks = [("bunch reset held 700 crossings", r"must be held \d+ crossings")]

    outcome = Outcome()
    for name, pattern, source in ([(name, pattern, text) for name, pattern in checks]
                                  + [(name, pattern, eth_text) for name, pattern in eth_checks]
                                  + [(name, pattern, short_text)
                                     for name, pattern in short_checks]):
        caught = re.search(pattern, source) is not None
        outcome.passed += caught
        outcome.failed += not caught
        outcome.lines.append(f"selftest reset {name:<40} must fail: "
                             f"{'PASS' if caught else 'FAIL'}")
    return outcome


def fourstate_selftest():
    scenario = read_scenario("tb_fourstate")
    result = simulate(scenario, "icarus", "standin", ["+unknown_busy=1"], work_name="selftest_x")
    caught = "control output busy_p is x" in result.text and "TB_RESULT FAIL" in result.text
    return Outcome(passed=int(caught), failed=int(not caught),
                   lines=["selftest +unknown_busy=1 (icarus) must fail: "
                          + ("PASS" if caught else "FAIL")])


def main(argv=None):
    parser = argparse.ArgumentParser(description="board-level testbench runner")
    parser.add_argument("names", nargs="*", help="scenarios (sim/tb/scenarios) or cases")
    parser.add_argument("--short", action="store_true", help="the short CI set")
    parser.add_argument("--all", action="store_true", help="every scenario")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--dut", choices=("rtl", "standin"), default="rtl")
    parser.add_argument("--selftest", action="store_true",
                        help="loopback runs that must fail, for the monitor")
    parser.add_argument("--fourstate", action="store_true", help="the Icarus four-state run")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--build", help="work folder, build/tb by default")
    parser.add_argument("--rtl", help="folder of the design sources, rtl/ by default")
    parser.add_argument("--model", help="folder holding the jfmodel package, model/ by default")
    parser.add_argument("--timeout", type=int, help="seconds allowed for each simulation, in "
                        "place of the scenario's own")
    parser.add_argument("--jobs", type=int, default=min(os.cpu_count() or 1, 6),
                        help="simulations at once")
    parser.add_argument("--coverage", action="store_true", help="line coverage of the RTL over "
                        "the chosen scenarios, the short set by default")
    parser.add_argument("--coverage-limit", type=float, default=90.0,
                        help="lowest total line coverage in percent")
    args = parser.parse_args(argv)
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    if args.coverage and (args.simulator != "verilator" or args.dut != "rtl" or args.selftest
                          or args.fourstate):
        parser.error("--coverage runs the RTL in Verilator, without --selftest or --fourstate")
    load_model(args.model or MODEL)

    global BUILD, RTL
    if args.build:
        BUILD = os.path.abspath(args.build)
    if args.rtl:
        RTL = os.path.abspath(args.rtl)

    if args.list:
        for name in all_scenarios():
            scenario = read_scenario(name)
            kind = "short" if scenario.short else "long"
            print(f"{name:<24} {kind:5} {' '.join(scenario.cases)}")
        return 0

    names = list(args.names)
    if args.short or (args.coverage and not names and not args.all):
        names += [name for name in all_scenarios() if read_scenario(name).short]
    if args.all:
        names += all_scenarios()
    total = Outcome()
    runs = []
    if args.fourstate:
        runs.append(("tb_fourstate", "icarus"))
    runs += [(name, args.simulator) for name in dict.fromkeys(names)]
    if not runs and not args.selftest:
        parser.error("name a scenario, or give --short, --all, --selftest or --fourstate")

    def run_one(run):
        name, simulator = run
        try:
            scenario = read_scenario(name)
        except SetupError as error:
            return Outcome(failed=1, lines=[f"{name}: {error}"])
        if args.timeout:
            scenario.timeout = args.timeout
        return simulate(scenario, simulator, args.dut, coverage=args.coverage)

    # results are printed in the order of the runs, whatever order they finish in
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for outcome in pool.map(run_one, runs):
            total.passed += outcome.passed
            total.failed += outcome.failed
            print("\n".join(outcome.lines), flush=True)
    if args.selftest:
        for outcome in (selftest(args.simulator), fourstate_selftest(),
                        readout_selftest(args.simulator), reset_selftest(args.simulator)):
            total.passed += outcome.passed
            total.failed += outcome.failed
            print("\n".join(outcome.lines), flush=True)

    print(f"{total.passed} passed, {total.failed} failed", flush=True)
    status = 0 if total.failed == 0 and total.passed > 0 else 1

    # LINE COVERAGE
    if args.coverage:
        data = [os.path.join(BUILD, f"{name}_verilator_rtl", "coverage.dat") for name, _ in runs]
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "line_coverage.py"),
                                 "--rtl", RTL, "--root", ROOT,
                                 "--work", os.path.join(BUILD, "line_coverage"),
                                 "--threshold", str(args.coverage_limit)] + data)
        status = status or result.returncode
    return status


if __name__ == "__main__":
    sys.exit(main())

import numpy as np

import jfmodel

ROWS = 20
COLUMNS = 32
POLYNOMIAL = 0x11021


# CRC BY DIVISION

def crc_by_division(value, width):
    # The 0xFFFF preset is the same as adding 0xFFFF * x^width to the message before the
    # division, which keeps this independent of any shift-register form.
    remainder = (value << 16) ^ (0xFFFF << width)
    for shift in range(remainder.bit_length() - 1, 15, -1):
        if (remainder >> shift) & 1:
            remainder ^= POLYNOMIAL << (shift - 16)
    return remainder


def bits_of(value, width):
    return [(value >> shift) & 1 for shift in range(width - 1, -1, -1)]


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# EVENTS

def empty():
    return np.zeros((ROWS, COLUMNS), dtype=np.int64)


def with_towers(*towers, base=None):
    event = empty() if base is None else np.array(base, dtype=np.int64)
    for eta, phi, value in towers:
        event[eta, phi] = value
    return event


def run(towers, faults=(), bcn=0, threshold=None, sequence=0, busy=False):
    config = {} if threshold is None else {"SEED_THRESHOLD": threshold}
    return jfmodel.process_event({"towers": towers, "faults": list(faults), "bcn": bcn,
                                  "config": config, "sequence": sequence, "busy": busy})


def jets_by_seed(result):
    return [(jet.eta, jet.phi, jet.E, jet.saturated, jet.E_sub, jet.rank) for jet in result.jets]


# DISC AND DENSITY FROM THEIR DEFINITIONS

def phi_distance(first, second):
    distance = (first - second) % COLUMNS
    return min(distance, COLUMNS - distance)


def in_disc(seed, eta, phi):
    return (eta - seed[0]) ** 2 + phi_distance(phi, seed[1]) ** 2 <= 25


def uncovered_by_definition(stored, seeds, good_rows=range(ROWS)):
    count = 0
    total = 0
    for eta in good_rows:
        for phi in range(COLUMNS):
            if not any(in_disc(seed, eta, phi) for seed in seeds):
                count += 1
                total += int(stored[eta][phi])
    return count, total


def rho_by_formula(n, U):
    if n == 0:
        return 0
    s = n.bit_length() - 1
    reciprocal = ((1 << (17 + s)) + n // 2) // n
    return min(16383, (U * reciprocal + (1 << (10 + s))) >> (11 + s))


def subtracted_by_formula(E, area, rho):
    return max(0, E - ((rho * area + 32) >> 6))


# RECORD DECODING

TICKS = 10
PAYLOAD_BITS = 360
JET_BITS = 28


def area_class_of_eta(eta):
    return min(eta, 19 - eta, 5)


def payload_of(ticks):
    payload = 0
    for word in ticks[1:TICKS]:
        payload = (payload << 40) | word
    return payload


def slot_word(ticks, slot):
    return field(payload_of(ticks), 359 - JET_BITS * slot, 332 - JET_BITS * slot)


def decode_jet(word):
    return {
        "valid": field(word, 27, 27),
        "saturated": field(word, 26, 26),
        "clipped": field(word, 25, 25),
        "eta": field(word, 24, 20),
        "phi": field(word, 19, 15),
        "E_sub": field(word, 14, 0),
    }


def decode_header(word):
    return {
        "marker": field(word, 39, 32),
        "bcn": field(word, 31, 20),
        "rho": field(word, 19, 6),
        "link_error": field(word, 5, 5),
        "busy": field(word, 4, 4),
        "seed_overflow": field(word, 3, 3),
        "n_zero": field(word, 2, 2),
        "sequence": field(word, 1, 0),
    }


def spare_bits(ticks):
    return field(payload_of(ticks), 23, 16)


def record_crc(ticks):
    covered = (ticks[0] << (PAYLOAD_BITS - 16)) | (payload_of(ticks) >> 16)
    return crc_by_division(covered, 40 + PAYLOAD_BITS - 16)

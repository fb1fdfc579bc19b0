from .link import crc16, link_frame
from .algorithm import (block_sums, seed_keys, local_maxima, candidate_list, select_seeds,
                        disc_mask, area_class, area, disc_sums, uncovered, reciprocal, density,
                        subtract, ranks)
from .record import record_ticks
from .event import Event, Fault, Jet, Result, process_event
from .casefile import Case, CaseError, parse_case, read_case, write_vectors
from .readout import fragment_words, run_readout

__all__ = [
    "crc16", "link_frame", "block_sums", "seed_keys", "local_maxima", "candidate_list",
    "select_seeds", "disc_mask", "area_class", "area", "disc_sums", "uncovered", "reciprocal",
    "density", "subtract", "ranks", "record_ticks", "process_event",
    "Event", "Fault", "Jet", "Result", "Case", "CaseError", "parse_case", "read_case",
    "write_vectors", "fragment_words", "run_readout",
]

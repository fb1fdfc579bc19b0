import json
import os
import time

import numpy as np

from .algorithm import block_of
from .event import Event, Fault, process_event
from .generator import generate_event, merge_settings
from .link import ROWS, COLUMNS
from .plot import COLOURS, Canvas, Panel


def _generator(base, part):
    settings = dict(base)
    for key in ("jet_et", "jet_eta", "jets_per_event", "pileup_mean"):
        if key in part:
            settings[key] = part[key]
    return merge_settings(settings)


def leading_match(result, jet, radius):
    best = None
    for found in result.jets:
        d_eta = found.eta + 0.5 - jet.eta
        d_phi = (found.phi + 0.5 - jet.phi + COLUMNS / 2) % COLUMNS - COLUMNS / 2
        if d_eta * d_eta + d_phi * d_phi <= radius * radius:
            if best is None or found.E_sub > best.E_sub:
                best = found
    return best


# EFFICIENCY

def efficiency(base, part, radius, rng):
    settings = _generator(base, part)
    thresholds = part["thresholds"]
    width = part["bin_width"]
    edges = np.arange(part["jet_et"]["min"], part["jet_et"]["max"] + width, width)
    total = np.zeros(len(edges) - 1, dtype=np.int64)
    passed = np.zeros((len(thresholds), len(edges) - 1), dtype=np.int64)

    for _ in range(part["events"]):
        event, jets = generate_event(settings, rng, jet_count=1)
        result = process_event(event)
        jet = jets[0]
        index = np.searchsorted(edges, jet.et, side="right") - 1
        if not 0 <= index < len(total):
            continue
        total[index] += 1
        match = leading_match(result, jet, radius)
        if match is not None:
            for row, threshold in enumerate(thresholds):
                passed[row, index] += match.E_sub >= threshold

    fraction = passed / np.maximum(total, 1)
    error = np.sqrt(fraction * (1 - fraction) / np.maximum(total, 1))
    return {
        "events": int(part["events"]), "pileup_mean": settings["pileup_mean"],
        "edges": edges.tolist(), "total": total.tolist(), "thresholds": thresholds,
        "passed": passed.tolist(), "efficiency": fraction.tolist(), "error": error.tolist(),
        "turn_on": [{"threshold": threshold, "et_50": _crossing(edges, fraction[row], 0.5),
                     "et_95": _crossing(edges, fraction[row], 0.95)}
                    for row, threshold in enumerate(thresholds)],
    }


def _crossing(edges, fraction, level):
    centres = 0.5 * (edges[:-1] + edges[1:])
    for index in range(1, len(fraction)):
        if fraction[index - 1] < level <= fraction[index]:
            step = (level - fraction[index - 1]) / (fraction[index] - fraction[index - 1])
            return float(centres[index - 1] + step * (centres[index] - centres[index - 1]))
    return None


# RESOLUTION

def resolution(base, part, radius, rng):
    rows = []
    for mean in part["pileup_means"]:
        settings = _generator(base, dict(part, pileup_mean=mean))
        ratios, central, densities = [], [], []
        unmatched = saturated = 0
        for _ in range(part["events"]):
            event, jets = generate_event(settings, rng, jet_count=1)
            result = process_event(event)
            densities.append(result.rho / 64.0)
            jet = jets[0]
            match = leading_match(result, jet, radius)
            if match is None:
                unmatched += 1
                continue
            if match.saturated:
                saturated += 1
                continue
            ratio = (match.E_sub - jet.et) / jet.et
            ratios.append(ratio)
            if part["central_eta"][0] <= jet.eta < part["central_eta"][1]:
                central.append(ratio)
        ratios, central = np.array(ratios), np.array(central)
        rows.append({
            "pileup_mean": mean, "events": int(part["events"]), "matched": int(len(ratios)),
            "unmatched": unmatched, "saturated": saturated,
            "mean": float(ratios.mean()), "rms": float(ratios.std()),
            "central_matched": int(len(central)),
            "central_mean": float(central.mean()), "central_rms": float(central.std()),
            "rho_mean": float(np.mean(densities)),
        })
    return rows


# CRC-LATE RULE

CATEGORIES = ("same", "missing_next_to_row", "missing_two_rows_away", "missing_in_dropped_block",
              "pushed_out_of_list", "extra_seed_only", "sums_or_density_only")


def _payload(result):
    # jet words and density, leaving out the header flags and the record CRC
    return list(result.ticks[1:-1]) + [result.ticks[-1] >> 16, result.rho]


def classify(late, zeroed, row):
    if _payload(late) == _payload(zeroed):
        return "same"
    late_seeds, zeroed_seeds = set(late.seeds), set(zeroed.seeds)
    missing = zeroed_seeds - late_seeds
    distances = {abs(eta - row) for eta, _ in missing}
    if any(distance <= 1 for distance in distances):
        return "missing_next_to_row"
    if 2 in distances:
        return "missing_two_rows_away"
    dropped_blocks = {int(block_of(eta, phi)) for eta, phi, _ in late.candidates
                      if abs(eta - row) <= 1}
    if any(int(block_of(eta, phi)) in dropped_blocks for eta, phi in missing):
        return "missing_in_dropped_block"
    if missing:
        return "pushed_out_of_list"
    if late_seeds - zeroed_seeds:
        return "extra_seed_only"
    return "sums_or_density_only"


def crc_late(base, part, rng):
    rows = []
    for mean in part["pileup_means"]:
        settings = _generator(base, dict(part, pileup_mean=mean))
        counts = dict.fromkeys(CATEGORIES, 0)
        overflow_differs = leading_moved = leading_changed = 0
        density_change = []

        for _ in range(part["events"]):
            event, _ = generate_event(settings, rng)
            row = int(rng.integers(ROWS))
            fault = Fault(row, "crc", phi=int(rng.integers(COLUMNS)),
                          mask=1 << int(rng.integers(8)))
            late = process_event(Event(towers=event.towers, faults=[fault]))
            zeroed = process_event(Event(towers=event.towers, faults=[Fault(row, "down")]))
            category = classify(late, zeroed, row)
            counts[category] += 1
            overflow_differs += late.seed_overflow != zeroed.seed_overflow
            if category != "same":
                density_change.append(abs(late.rho - zeroed.rho) / 64.0)

            first_late = min(late.jets, key=lambda jet: jet.rank, default=None)
            first_zeroed = min(zeroed.jets, key=lambda jet: jet.rank, default=None)
            if first_late is None or first_zeroed is None:
                leading_moved += first_late is not first_zeroed
            elif (first_late.eta, first_late.phi) != (first_zeroed.eta, first_zeroed.phi):
                leading_moved += 1
            elif abs(first_late.E_sub - first_zeroed.E_sub) > 2:
                leading_changed += 1

        rows.append({
            "events": int(part["events"]), "pileup_mean": mean, "counts": counts,
            "overflow_flag_differs": int(overflow_differs),
            "leading_jet_moved": int(leading_moved),
            "leading_jet_e_sub_changed_over_2": int(leading_changed),
            "mean_density_change_when_different":
                float(np.mean(density_change)) if density_change else 0.0,
        })
    return rows


# PLOT

def plot(figures, path):
    canvas = Canvas(760, 300)

    eff = figures["efficiency"]
    edges = np.array(eff["edges"], dtype=float)
    centres = 0.5 * (edges[:-1] + edges[1:])
    left = Panel(canvas, 50, 30, 300, 220, (edges[0], edges[-1]), (0.0, 1.05))
    left.axes(np.arange(edges[0], edges[-1] + 1, 50), [0.0, 0.25, 0.5, 0.75, 1.0],
              "TRUE ET", "EFFICIENCY", y_format="{:.2f}")
    entries = []
    for row, threshold in enumerate(eff["thresholds"]):
        colour = COLOURS[row % len(COLOURS)]
        left.series(centres, eff["efficiency"][row], colour, errors=eff["error"][row])
        entries.append((f"ESUB {threshold}", colour))
    left.legend(entries, 250, 160)

    rows = figures["resolution"]
    means = [row["pileup_mean"] for row in rows]
    right = Panel(canvas, 440, 30, 300, 220, (0.0, max(means) + 0.5), (-0.4, 0.4))
    right.axes(np.arange(0.0, max(means) + 0.51, 0.5), [-0.4, -0.2, 0.0, 0.2, 0.4],
               "PILEUP MEAN", "(ESUB - ET) / ET", y_format="{:.1f}")
    right.series(means, [row["mean"] for row in rows], COLOURS[0])
    right.series(means, [row["rms"] for row in rows], COLOURS[1])
    right.series(means, [row["central_mean"] for row in rows], COLOURS[2])
    right.series(means, [row["central_rms"] for row in rows], COLOURS[3])
    right.legend([("MEAN", COLOURS[0]), ("RMS", COLOURS[1]), ("MEAN ETA 5-15", COLOURS[2]),
                  ("RMS ETA 5-15", COLOURS[3])], 560, 190)
    canvas.save(path)


def run_study(settings_path, output):
    with open(settings_path) as handle:
        settings = json.load(handle)
    rng = np.random.default_rng(settings["seed"])
    base = merge_settings(settings["generator"])
    radius = float(settings["match_radius"])
    os.makedirs(output, exist_ok=True)

    start = time.time()
    figures = {
        "efficiency": efficiency(base, settings["efficiency"], radius, rng),
        "resolution": resolution(base, settings["resolution"], radius, rng),
        "crc_late": crc_late(base, settings["crc_late"], rng),
    }
    figures["seconds"] = round(time.time() - start, 1)

    with open(os.path.join(output, "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
    plot(figures, os.path.join(output, "study.png"))
    report(figures)


def report(figures):
    eff = figures["efficiency"]
    print(f"efficiency, {eff['events']} events, pileup mean {eff['pileup_mean']}")
    for turn_on in eff["turn_on"]:
        print(f"  E_sub >= {turn_on['threshold']}: 50% at {turn_on['et_50']}, "
              f"95% at {turn_on['et_95']}")
    for index, total in enumerate(eff["total"]):
        values = " ".join(f"{eff['efficiency'][row][index]:.3f}" for row in range(len(eff["thresholds"])))
        print(f"  {eff['edges'][index]:4d} to {eff['edges'][index + 1]:4d}  {total:5d}  {values}")
    print("resolution")
    for row in figures["resolution"]:
        print(f"  mu {row['pileup_mean']}: matched {row['matched']} of {row['events']} "
              f"(saturated {row['saturated']}), mean {row['mean']:+.4f} rms {row['rms']:.4f}, "
              f"central {row['central_matched']}: mean {row['central_mean']:+.4f} "
              f"rms {row['central_rms']:.4f}, rho/64 {row['rho_mean']:.3f}")
    for crc in figures["crc_late"]:
        print(f"crc late, mu {crc['pileup_mean']}, {crc['events']} events: {crc['counts']}")
        print(f"  overflow flag differs {crc['overflow_flag_differs']}, leading jet moved "
              f"{crc['leading_jet_moved']}, leading E_sub changed by more than 2 "
              f"{crc['leading_jet_e_sub_changed_over_2']}, mean density change "
              f"{crc['mean_density_change_when_different']:.4f}")
    print(f"{figures['seconds']} s")

#!/usr/bin/env python3
"""Writes the model cases into tests/cases/NAME/.

Run: python3 model/make_cases.py [--output tests/cases]
"""

import argparse
import math
import os
import random
import shutil
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pkd_model as model

MIN = model.MIN_SEGMENT_WORDS


@dataclass
class Case:
    name: str
    summary: str
    ratio_code: int
    phase: int
    segmented: bool
    words: int
    triggers: list
    seed: int
    stop: bool = True
    trims: str = "random"
    gap_chance: float = 0.0
    invalid_triggers: bool = False


def spaced(first, spacing, count):
    return [first + spacing * index for index in range(count)]


def random_spacing(seed, first, low, high, count):
    rng = random.Random(seed)
    positions = [first]
    for _ in range(count - 1):
        positions.append(positions[-1] + rng.randint(low, high))
    return positions


CASES = [
    Case("ratio2", "R0 2, phase 0, unsegmented, saturating trims, gaps, triggers after the first"
         " ignored without counting", 0, 0, False, 300, [6, 40, 41, 200], 101,
         trims="saturate", gap_chance=0.1),
    Case("ratio4_phase5", "R0 4, phase 5, unsegmented", 1, 5, False, 420, [3, 300], 102),
    Case("ratio8_phase11", "R0 8, phase 11, segmented, random spacing", 2, 11, True, 700,
         random_spacing(103, 9, 20, 150, 6), 103),
    Case("ratio16", "R0 16, phase 0, unsegmented, default settings and trims", 3, 0, False, 900,
         [12], 104, trims="unity"),
    Case("ratio16_phase3", "R0 16, phase 3, segmented, short and partial segments, saturating"
         " trims", 3, 3, True, 1200,
         [4, 6, 9, 14, 17, 50, 51, 52, 180, 181, 700, 703, 1100], 105, trims="saturate"),
    Case("min_spacing", f"R0 2, triggers at the minimum spacing of {MIN} words, no lost word",
         0, 0, True, 320, spaced(10, MIN, 24) + [110, 113, 200], 106, gap_chance=0.05),
    Case("close_triggers", "R0 4, phase 2, triggers closer than the minimum spacing (ignored and"
         " counted), triggers on invalid cycles", 1, 2, True, 400,
         [5, 6, 7, 30, 31, 30 + MIN, 90, 91, 92, 93, 94, 95, 96, 97, 150, 151, 260, 261, 262],
         107, gap_chance=0.1, invalid_triggers=True),
    Case("table_full", "R0 16, 40 triggers at the minimum spacing: 32 entries, table full, 8"
         " ignored", 3, 0, True, 300, spaced(0, MIN, 40), 108),
    Case("long_segment", "R0 8, phase 7, two triggers more than 4,096 words apart", 2, 7, True,
         4800, [20, 4620, 4700], 109),
    Case("valid_gaps", "R0 8, phase 13, segmented, many invalid cycles with trigger markers", 2,
         13, True, 500, [0, 25, 26, 90, 300, 302], 110, gap_chance=0.45, invalid_triggers=True),
    Case("wrap", "R0 2, long unsegmented acquisition, levels 0 to 2 wrap their regions", 0, 0,
         False, 2600, [8], 111, trims="saturate"),
    Case("running", "R0 4, phase 9, segmented, no stop: status running, level 0 in whole groups",
         1, 9, True, 603, [15, 100, 229, 400, 401, 590], 112, stop=False),
]


def trims_for(rng, kind):
    if kind == "unity":
        return [128] * model.LANES, [0] * model.LANES
    if kind == "random":
        gains = [rng.randint(100, 160) for _ in range(model.LANES)]
        offsets = [rng.randint(-24, 24) for _ in range(model.LANES)]
        return gains, offsets

    # large gains clip the top, negative offsets clip the bottom
    gains = []
    offsets = []
    for lane in range(model.LANES):
        if lane % 4 == 0:
            gains.append(rng.randint(200, 255))
            offsets.append(rng.randint(-20, 20))
        elif lane % 4 == 1:
            gains.append(rng.randint(90, 140))
            offsets.append(rng.randint(-128, -70))
        elif lane % 4 == 2:
            gains.append(rng.randint(160, 255))
            offsets.append(rng.randint(60, 127))
        else:
            gains.append(rng.randint(0, 127))
            offsets.append(rng.randint(-40, 40))
    return gains, offsets


def waveform(rng, words):
    """Two tones, noise and rare single-sample glitches, one list of 16 samples per word."""
    period_a = rng.uniform(40, 400)
    period_b = rng.uniform(500, 5000)
    phase_a = rng.uniform(0, 2 * math.pi)
    phase_b = rng.uniform(0, 2 * math.pi)
    amplitude_a = rng.uniform(30, 90)
    amplitude_b = rng.uniform(20, 60)
    samples = []
    for word in range(words):
        lanes = []
        for lane in range(model.LANES):
            n = 16 * word + lane
            value = 128 + amplitude_a * math.sin(2 * math.pi * n / period_a + phase_a)
            value += amplitude_b * math.sin(2 * math.pi * n / period_b + phase_b)
            value += rng.gauss(0, 6)
            if rng.random() < 0.002:
                value = rng.choice((rng.randint(0, 12), rng.randint(243, 255)))
            lanes.append(max(0, min(255, int(round(value)))))
        samples.append(lanes)
    return samples


def build_cycles(rng, case):
    cycles = []
    trigger_set = set(case.triggers)
    for index, lanes in enumerate(waveform(rng, case.words)):
        while index and rng.random() < case.gap_chance:
            marker = int(case.invalid_triggers and rng.random() < 0.5)
            cycles.append((0, marker, rng.getrandbits(128)))
        cycles.append((1, int(index in trigger_set), model.word_of(lanes)))
    return cycles


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(root, case):
    rng = random.Random(case.seed)
    gains, offsets = trims_for(rng, case.trims)
    config = model.Config(ratio_code=case.ratio_code, phase=case.phase,
                          segmented=case.segmented, gains=gains, offsets=offsets)
    cycles = build_cycles(rng, case)
    result = model.run(config, cycles, case.stop)

    if result.queues.dropped:
        raise SystemExit(f"{case.name}: {len(result.queues.dropped)} words dropped at queue depth "
                         f"{model.QUEUE_DEPTH}")
    for note in result.notes:
        raise SystemExit(f"{case.name}: {note}")
    if case.triggers and result.accepted and case.words - 1 - result.accepted[-1] < 2:
        raise SystemExit(f"{case.name}: last accepted trigger too close to the end")

    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "frame.hex"), [f"{config.frame():070x}"])
    write_lines(os.path.join(folder, "samples.hex"),
                [f"{(trig << 129) | (valid << 128) | data:033x}" for valid, trig, data in cycles])
    write_lines(os.path.join(folder, "stop.hex"), [str(int(case.stop))])
    stop_frame = os.path.join(folder, "stop_frame.hex")
    if case.stop:
        config.stop = True
        write_lines(stop_frame, [f"{config.frame():070x}"])
        config.stop = False
    elif os.path.exists(stop_frame):
        os.remove(stop_frame)
    write_lines(os.path.join(folder, "expected_cor.hex"),
                [f"{word:032x}" for word in result.corrected])
    write_lines(os.path.join(folder, "expected_mem.hex"), [f"{word:08x}" for word in result.memory])
    write_lines(os.path.join(folder, "expected_mask.hex"), [str(bit) for bit in result.memory_mask])
    write_lines(os.path.join(folder, "expected_regs.hex"),
                [f"{word:08x}" for word in result.registers])
    write_lines(os.path.join(folder, "expected_regs_mask.hex"),
                [f"{word:08x}" for word in result.registers_mask])

    triggers = sum(trig for valid, trig, data in cycles if valid)
    info = [
        ("case", case.name),
        ("summary", case.summary),
        ("seed", case.seed),
        ("ratio_code", case.ratio_code),
        ("r0", config.ratio),
        ("phase", case.phase),
        ("segmented", int(case.segmented)),
        ("stop", int(case.stop)),
        ("trims", case.trims),
        ("gains", " ".join(str(gain) for gain in gains)),
        ("offsets", " ".join(str(offset) for offset in offsets)),
        ("cycles", len(cycles)),
        ("valid_words", case.words),
        ("trigger_words", " ".join(str(index) for index in case.triggers)),
        ("triggers_on_valid_words", triggers),
        ("triggers_on_invalid_cycles", sum(trig for valid, trig, data in cycles if not valid)),
        ("accepted_triggers", " ".join(str(index) for index in result.accepted)),
        ("ignored_triggers", result.ignored),
        ("table_full", int(result.table_full)),
        ("aligned_words", result.aligned_words),
        ("level_counts", " ".join(str(count) for count in result.counts)),
        ("status", f"{result.status:08x}"),
        ("min_segment_words", model.MIN_SEGMENT_WORDS),
        ("queue_depth", model.QUEUE_DEPTH),
        ("queue_peak", max(result.queues.peak)),
        ("masked_bank_words", model.BANK_WORDS - sum(result.memory_mask)),
    ]
    write_lines(os.path.join(folder, "case.txt"), [f"{key} {value}" for key, value in info])
    return result, len(cycles)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    root = os.path.normpath(arguments.output)
    os.makedirs(root, exist_ok=True)
    names = {case.name for case in CASES}
    if not arguments.only:
        for entry in sorted(os.listdir(root)):
            folder = os.path.join(root, entry)
            if entry not in names and os.path.isfile(os.path.join(folder, "case.txt")):
                shutil.rmtree(folder)

    for case in CASES:
        if arguments.only and case.name not in arguments.only:
            continue
        result, cycles = write_case(root, case)
        size = sum(os.path.getsize(os.path.join(root, case.name, entry))
                   for entry in os.listdir(os.path.join(root, case.name)))
        print(f"{case.name:16s} cycles {cycles:5d}  counts {result.counts}  "
              f"segments {len(result.table):2d}  ignored {result.ignored:2d}  "
              f"peak {max(result.queues.peak)}  {size // 1024} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())

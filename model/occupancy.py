#!/usr/bin/env python3
"""Worst bank-queue occupancy by base ratio and trigger spacing.

Run: python3 model/occupancy.py [--output doc/generated/queue_occupancy.rst]
"""

import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pkd_model as model

RATIO_CODES = (0, 1, 2, 3)
SPACINGS = range(1, 9)
SHALLOW_DEPTH = model.SMALLEST_QUEUE_DEPTH
PERIODIC_WORDS = 3000
RANDOM_PATTERNS = 12
LEAD_WORDS = 200
TAIL_WORDS = 8
CLIMB_STEPS = 24
SEED = 20260


def peak(ratio, pattern, limit=model.TABLE_ENTRIES, stagger=1):
    """pattern: per cycle None (no word), False (word) or True (word with a trigger)."""
    pyramid = model.Pyramid(ratio, blind=True, stagger=stagger)
    segments = 0
    cycle = 0
    for cycle, slot in enumerate(pattern):
        if slot is None:
            continue
        start = bool(slot) and (limit is None or segments < limit)
        segments += start
        pyramid.tree_word(cycle, None, start)
    pyramid.close(cycle + 1)
    queues = model.run_queues(pyramid.offers, depth=None)
    return max(queues.peak), sum(queues.peak)


def periodic(spacing, words):
    return [index % spacing == 0 for index in range(words)]


def random_pattern(rng, spacing):
    # a long first segment puts the level counts at a random phase
    pattern = [True] + [False] * rng.randrange(LEAD_WORDS)
    gap_chance = rng.choice((0.0, 0.0, 0.1, 0.3))
    stretch = rng.choice((1, 1, 2, 4, 16))
    for _ in range(model.TABLE_ENTRIES - 1):
        words = spacing + rng.randrange(stretch)
        for index in range(words):
            while rng.random() < gap_chance:
                pattern.append(None)
            pattern.append(index == words - 1)
    return pattern + [False] * TAIL_WORDS


def spacing_holds(pattern, spacing):
    last = None
    index = 0
    for slot in pattern:
        if slot is None:
            continue
        if slot:
            if last is not None and index - last < spacing:
                return False
            last = index
        index += 1
    return True


def mutate(rng, pattern, spacing):
    """Move, add or drop one trigger or gap, keeping every spacing at least the given one."""
    changed = list(pattern)
    position = rng.randrange(1, len(changed))
    choice = rng.random()
    if changed[position] is None:
        changed[position] = False
    elif choice < 0.2:
        changed[position] = None
    elif choice < 0.6:
        changed[position] = not changed[position]
    else:
        target = min(len(changed) - 1, max(1, position + rng.choice((-2, -1, 1, 2))))
        changed[position], changed[target] = changed[target], changed[position]
    return changed if spacing_holds(changed, spacing) else None


def search(rng, ratio, spacing, stagger):
    worst = 0
    for _ in range(RANDOM_PATTERNS):
        pattern = random_pattern(rng, spacing)
        best = peak(ratio, pattern, stagger=stagger)
        for _ in range(CLIMB_STEPS):
            candidate = mutate(rng, pattern, spacing)
            if candidate is None:
                continue
            value = peak(ratio, candidate, stagger=stagger)
            if value >= best:
                pattern, best = candidate, value
        worst = max(worst, best[0])
    return worst


def table(rng, stagger):
    rows = []
    for code in RATIO_CODES:
        ratio = model.ratio_of(code)
        for spacing in SPACINGS:
            steady = peak(ratio, periodic(spacing, PERIODIC_WORDS), None, stagger)[0]
            limited = peak(ratio, periodic(spacing, PERIODIC_WORDS), stagger=stagger)[0]
            searched = search(rng, ratio, spacing, stagger)
            worst = max(limited, searched)
            rows.append((ratio, spacing, steady, limited, searched, worst))
            print(f"R0 {ratio:2d}  spacing {spacing}  periodic {steady:4d}  "
                  f"periodic 32 segments {limited:2d}  search {searched:2d}  "
                  f"depth {SHALLOW_DEPTH} {'overflows' if worst > SHALLOW_DEPTH else 'holds'}",
                  flush=True)
    return rows


def minimum_spacing(rows):
    for spacing in SPACINGS:
        if all(worst <= SHALLOW_DEPTH for ratio, step, *_, worst in rows if step >= spacing):
            return spacing
    return None


def write_rst(rows, minimum, stagger, path):
    header = ("R0", "Spacing", "Periodic", "Periodic, 32 segments", "Search, 32 segments",
              f"Depth {SHALLOW_DEPTH}")
    body = [(str(ratio), str(spacing), str(steady), str(limited), str(searched),
             "overflows" if worst > SHALLOW_DEPTH else "holds")
            for ratio, spacing, steady, limited, searched, worst in rows]
    widths = [max(len(header[column]), *(len(cells[column]) for cells in body))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    command = "python3 model/occupancy.py --output " + path
    if stagger != 1:
        command += f" --stagger {stagger}"
    text = [f".. generated by model/occupancy.py: {command} (or make model-occupancy)", ""]
    delay = "one cycle" if stagger == 1 else f"{stagger} cycles"
    paragraph = (
        "The table gives the largest number of words that any bank queue holds in one cycle, "
        "counting the word that it writes into its bank in that cycle, with unbounded queues. "
        f"Each level offers its words {delay} after the level below it, and every accepted "
        "trigger closes the running segment. The periodic column has a trigger every "
        "*spacing* words without end, and the next column stops at 32 segments as the table "
        f"does. The search takes {RANDOM_PATTERNS} random patterns for each row, with "
        "spacings of at least *spacing* words, gaps in ``smp_valid`` and a long first "
        f"segment, and improves each by {CLIMB_STEPS} random changes. A queue of depth "
        f"{SHALLOW_DEPTH} overflows when either 32-segment column exceeds {SHALLOW_DEPTH}.")
    text += textwrap.wrap(paragraph, 90) + [""]
    text += [rule, line(header), rule]
    text += [line(cells) for cells in body]
    text += [rule, ""]
    if minimum is None:
        text.append(f"A queue of depth {SHALLOW_DEPTH} overflows at every spacing up to "
                    f"{SPACINGS[-1]} words.")
    else:
        text.append(f"The smallest spacing at which no queue of depth {SHALLOW_DEPTH} overflows "
                    f"is {minimum} words.")
    needed = max(worst for ratio, spacing, *_, worst in rows if spacing >= model.MIN_SEGMENT_WORDS)
    text.append(f"At spacings of {model.MIN_SEGMENT_WORDS} words and more the worst occupancy "
                f"found is {needed} words.")
    text.append("")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=None)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--stagger", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    rows = table(rng, arguments.stagger)
    minimum = minimum_spacing(rows)
    needed = max(worst for ratio, spacing, *_, worst in rows if spacing >= model.MIN_SEGMENT_WORDS)
    print(f"MIN_SEGMENT_WORDS {minimum}")
    print(f"worst occupancy at MIN_SEGMENT_WORDS {model.MIN_SEGMENT_WORDS} and above: {needed}")
    if arguments.output:
        write_rst(rows, minimum, arguments.stagger, arguments.output)

    # no queue of the smallest legal depth may overflow at the minimum spacing
    if needed > SHALLOW_DEPTH:
        print(f"queues of depth {SHALLOW_DEPTH} overflow at MIN_SEGMENT_WORDS "
              f"{model.MIN_SEGMENT_WORDS}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

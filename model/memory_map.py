#!/usr/bin/env python3
"""Exhaustive checks of the lane memory map, the tile rule and the write schedules."""

import argparse
import itertools
import sys

import cdu_model as model

BASES = range(model.POINTS - 2)
HAZARD_DISTANCE = 3


def wrong_bank(x, y, z):
    return 3 * (x % 3) + y % 3


class Report:
    def __init__(self):
        self.failed = []

    def claim(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def check_planes(report, bank):
    planes = 0
    bad = []
    for normal in range(3):
        first, second = [axis for axis in range(3) if axis != normal]
        for fixed in range(model.POINTS):
            for base_first, base_second in itertools.product(BASES, BASES):
                banks = set()
                for a, b in itertools.product(range(3), range(3)):
                    point = [0, 0, 0]
                    point[normal] = fixed
                    point[first] = base_first + a
                    point[second] = base_second + b
                    banks.add(bank(*point))
                planes += 1
                if len(banks) != 9:
                    bad.append((normal, fixed, base_first, base_second))
    report.claim("planes", not bad,
                 f"{planes} 3x3 planes (xy, xz, yz at every base), {len(bad)} with a repeated bank")


def check_flush_blocks(report, bank):
    blocks = 0
    bad = 0
    for z in range(model.POINTS):
        for x0, y0 in itertools.product(range(0, model.POINTS, 2), repeat=2):
            banks = {bank(x, y, z) for x in (x0, x0 + 1) for y in (y0, y0 + 1)}
            blocks += 1
            bad += len(banks) != 4
    report.claim("flush blocks", bad == 0, f"{blocks} 2x2 blocks, {bad} with fewer than four banks")


def check_one_to_one(report, bank):
    seen = {}
    clashes = 0
    highest_word = 0
    for component, x, y, z in itertools.product(range(3), *[range(model.POINTS)] * 3):
        place = model.locate(component, x, y, z, bank)
        clashes += place in seen
        seen[place] = (component, x, y, z)
        highest_word = max(highest_word, place[1])
    ok = clashes == 0 and len(seen) == 3 * 512 and highest_word < model.WORDS
    report.claim("one-to-one", ok,
                 f"{len(seen)} places for 1536 points, {clashes} clashes, highest word {highest_word}")


def check_tile_rule(report):
    bad = [cell for cell in range(1024) if model.tile_of_cell(cell) != cell // 6]
    report.claim("683 rule", not bad, f"1024 cells, {len(bad)} where (c*683)>>12 != c//6")


def particle_schedule(base, points_per_cycle, bank):
    """Return [(cycle, bank, word)] of one particle's 81 writes."""
    schedule = []
    for plane_points in _planes(base):
        plane = len(schedule) // 9
        for index, (component, x, y, z) in enumerate(plane_points):
            if points_per_cycle == 9:
                cycle = plane
            else:
                cycle = 2 * plane + (index >= 5)
            bank_number, word, _ = model.locate(component, x, y, z, bank)
            schedule.append((cycle, bank_number, word))
    return schedule


def _planes(base):
    points = [(c, x, y, z) for c, _, _, _, x, y, z in model.window_points(base)]
    return [points[9 * plane:9 * plane + 9] for plane in range(9)]


def check_deposits(report, points_per_cycle, bank):
    cycles = 9 if points_per_cycle == 9 else 18
    bases = list(itertools.product(BASES, repeat=3))
    first_use, last_use = {}, {}
    same_cycle = 0
    inside = 0
    nearest = None

    # one particle
    for base in bases:
        schedule = particle_schedule(base, points_per_cycle, bank)
        per_cycle = {}
        first, last = {}, {}
        for cycle, bank_number, word in schedule:
            if bank_number in per_cycle.setdefault(cycle, set()):
                same_cycle += 1
            per_cycle[cycle].add(bank_number)
            key = (bank_number, word)
            if key in last:
                distance = cycle - last[key]
                inside += 0 < distance <= HAZARD_DISTANCE
                nearest = distance if nearest is None else min(nearest, distance)
            first.setdefault(key, cycle)
            last[key] = cycle
        first_use[base], last_use[base] = first, last

    # two consecutive particles
    for early, late in itertools.product(bases, bases):
        last = last_use[early]
        for key, cycle in first_use[late].items():
            if key in last:
                distance = cycles + cycle - last[key]
                inside += distance <= HAZARD_DISTANCE
                nearest = distance if nearest is None else min(nearest, distance)

    ok = same_cycle == 0 and inside == 0
    report.claim(f"deposit returns, {points_per_cycle} points per cycle", ok,
                 f"{len(bases)} bases and {len(bases) ** 2} pairs, {same_cycle} bank reused in a cycle, "
                 f"{inside} returns within {HAZARD_DISTANCE} cycles, nearest return {nearest} cycles")


def check_flush_returns(report, bank):
    beats = []
    repeated_bank = 0
    for component, z, x0, y0 in model.flush_order():
        places = [model.locate(*point, bank) for point in model.beat_points(component, z, x0, y0)]
        repeated_bank += len({place[0] for place in places}) != 4
        beats.append({(place[0], place[1]) for place in places})
    returns = {}
    for distance in (1, 2, 3):
        returns[distance] = sum(len(beats[t] & beats[t + distance]) for t in range(len(beats) - distance))
    ok = repeated_bank == 0 and returns[1] > 0 and returns[2] > 0
    report.claim("flush returns", ok,
                 f"{len(beats)} beats, {repeated_bank} with a repeated bank, returns to a word at "
                 f"distance one {returns[1]}, distance two {returns[2]}, distance three {returns[3]}")
    return returns


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-bank", action="store_true",
                        help="use bank = 3*(x mod 3) + (y mod 3), which must fail")
    args = parser.parse_args(argv)
    bank = wrong_bank if args.bad_bank else model.bank_of

    report = Report()
    check_planes(report, bank)
    check_flush_blocks(report, bank)
    check_one_to_one(report, bank)
    check_tile_rule(report)
    check_deposits(report, 9, bank)
    check_deposits(report, 5, bank)
    check_flush_returns(report, bank)

    if report.failed:
        print(f"memory map: {len(report.failed)} claims failed")
        return 1
    print("memory map: all claims hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())

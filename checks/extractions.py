#!/usr/bin/env python3
"""Worst slack of each level, extraction, corner and mode from path_classes runs.

Usage: extractions.py --levels LEVEL... -- TSV...

Every named level must come with both extractions (router, signoff), SS and
FF, func and shift: a missing or unreadable session fails the check, and so
does a level that is not named.
"""
import pathlib
import sys

SOURCES = ("router", "signoff")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")


def read_level(path):
    for line in path.read_text().splitlines():
        if line.startswith("level\t"):
            fields = dict(item.split("=", 1) for item in line.split("\t")[1:] if "=" in item)
            try:
                return fields["level"], fields["corner"], fields["mode"], float(fields["wns"]), int(fields["failing"])
            except (KeyError, ValueError):
                break
    raise ValueError(f"{path}: no readable level line")


def parse_arguments(arguments):
    if "--levels" not in arguments or "--" not in arguments:
        raise ValueError("usage: extractions.py --levels LEVEL... -- TSV...")
    start = arguments.index("--levels") + 1
    stop = arguments.index("--")
    levels = arguments[start:stop]
    paths = arguments[stop + 1:]
    if not levels:
        raise ValueError("no levels named")
    if not paths:
        raise ValueError("no timing runs given")
    return levels, paths


def main(arguments):
    try:
        levels, paths = parse_arguments(arguments)
    except ValueError as error:
        print(f"extractions: FAIL {error}")
        return 1
    rows = []
    try:
        for name in paths:
            path = pathlib.Path(name)
            level, corner, mode, wns, failing = read_level(path)
            rows.append((level, path.parent.name, corner, mode, wns, failing))
    except (OSError, ValueError) as error:
        print(f"extractions: FAIL {error}")
        return 1
    print(f"{'level':10s} {'extraction':10s} {'corner':6s} {'mode':6s} {'worst (ps)':>10s} {'failing':>8s}")
    for level, source, corner, mode, wns, failing in sorted(rows):
        print(f"{level:10s} {source:10s} {corner:6s} {mode:6s} {wns:10.1f} {failing:8d}")
    expected = {(level, source, corner, mode)
                for level in levels for source in SOURCES for corner in CORNERS for mode in MODES}
    found = [(level, source, corner, mode) for level, source, corner, mode, _, _ in rows]
    missing = sorted(expected - set(found))
    unexpected = sorted(set(found) - expected)
    if missing or unexpected or len(found) != len(set(found)):
        detail = []
        if missing:
            detail.append(f"{len(missing)} missing, first {' '.join(missing[0])}")
        if unexpected:
            detail.append(f"{len(unexpected)} not expected, first {' '.join(unexpected[0])}")
        if len(found) != len(set(found)):
            detail.append("a session given twice")
        print(f"extractions: FAIL {len(set(found))} of {len(expected)} sessions "
              f"({', '.join(detail)}); every level needs both extractions at SS and FF in both modes")
        return 1
    worst = min(rows, key=lambda row: row[4])
    if worst[4] < 0 or any(row[5] for row in rows):
        print(f"extractions: FAIL {worst[0]} {worst[1]} {worst[2]} {worst[3]} at {worst[4]:.1f} ps")
        return 1
    print(f"extractions: PASS {len(rows)} sessions of {', '.join(levels)} without negative slack; "
          f"least {worst[4]:.1f} ps ({worst[0]}, {worst[1]}'s extraction, {worst[2]} {worst[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

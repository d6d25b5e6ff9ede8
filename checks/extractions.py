#!/usr/bin/env python3
"""Worst slack of each level, extraction, corner and mode from path_classes runs."""
import pathlib
import sys


def read_level(path):
    for line in path.read_text().splitlines():
        if line.startswith("level\t"):
            fields = dict(item.split("=", 1) for item in line.split("\t")[1:] if "=" in item)
            try:
                return fields["level"], fields["corner"], fields["mode"], float(fields["wns"]), int(fields["failing"])
            except (KeyError, ValueError):
                break
    raise ValueError(f"{path}: no readable level line")


def main(paths):
    if not paths:
        print("extractions: FAIL no timing runs given")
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
    sessions = {(level, source, corner, mode) for level, source, corner, mode, _, _ in rows}
    levels = {row[0] for row in rows}
    sources = {row[1] for row in rows}
    expected = len(levels) * len(sources) * 4
    if len(sessions) != expected or len(sources) < 2:
        print(f"extractions: FAIL {len(sessions)} sessions, expected SS and FF in both modes for every level and extraction")
        return 1
    worst = min(rows, key=lambda row: row[4])
    if worst[4] < 0 or any(row[5] for row in rows):
        print(f"extractions: FAIL {worst[0]} {worst[1]} {worst[2]} {worst[3]} at {worst[4]:.1f} ps")
        return 1
    print(f"extractions: PASS {len(rows)} sessions without negative slack; least {worst[4]:.1f} ps "
          f"({worst[0]}, {worst[1]}'s extraction, {worst[2]} {worst[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

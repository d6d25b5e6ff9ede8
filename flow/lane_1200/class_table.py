#!/usr/bin/env python3
"""The routed lane's timing by path class beside the placed lane's, as an RST table."""

import argparse
import pathlib
import sys


class Fault(Exception):
    pass


def read_classes(path, corner, delay):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    level = None
    classes = {}
    for number, line in enumerate(lines, 1):
        kind, _, rest = line.partition("\t")
        if kind not in ("level", "class", "port"):
            raise Fault(f"{path} line {number}: cannot parse '{line[:80]}'")
        if kind == "port":
            continue
        fields = dict(field.split("=", 1) for field in rest.split("\t") if "=" in field)
        if fields.get("corner") != corner or fields.get("delay") != delay:
            raise Fault(f"{path} line {number}: {fields.get('corner')} {fields.get('delay')}, "
                        f"not {corner} {delay}")
        try:
            if kind == "level":
                level = (float(fields["wns"]), float(fields["tns"]), int(fields["failing"]),
                         int(fields["endpoints"]))
            else:
                classes[fields["class"]] = (float(fields["worst"]), int(fields["failing"]),
                                            int(fields["endpoints"]))
        except (KeyError, ValueError) as error:
            raise Fault(f"{path} line {number}: field {error} missing or not a number")
    if level is None or not classes:
        raise Fault(f"{path} has no level line or no classes")
    return level, classes


def slack(value, failing):
    text = f"{value:+.1f}"
    return f"{text} ({failing})" if failing else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        placed_level, placed = read_classes(args.placed, "SS", "max")
        setup_level, setup = read_classes(args.setup, "SS", "max")
        hold_level, hold = read_classes(args.hold, "FF", "min")
        if set(placed) != set(setup) or not set(hold) <= set(setup):
            raise Fault("the placed and routed reports do not hold the same classes")
    except Fault as error:
        print(f"class_table: FAIL {error}")
        return 1

    rows = [("Class", "Endpoints", "Placed, SS", "Routed, SS", "Routed hold, FF")]
    for name in sorted(setup, key=lambda name: setup[name][0]):
        rows.append((name, f"{setup[name][2]:,}", slack(*placed[name][:2]), slack(*setup[name][:2]),
                     slack(*hold[name][:2]) if name in hold else "none"))
    rows.append(("whole lane", f"{setup_level[3]:,}", slack(placed_level[0], placed_level[2]),
                 slack(setup_level[0], setup_level[2]), slack(hold_level[0], hold_level[2])))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    text = (f".. Written by make lane-1200-routed-report from {args.source}. Do not edit.\n\n"
            "Worst slack in ps by path class, with failing endpoints in brackets. Placed is\n"
            "the placement's timing with ideal clocks, routed the extracted lane with its\n"
            "clock tree. A class whose endpoints all take their worst hold path from\n"
            "another class shows none for hold.\n\n" + "\n".join(table) + "\n")
    pathlib.Path(args.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

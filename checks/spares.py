#!/usr/bin/env python3
"""Spare-cell groups from release 1.2 on, judged from each level's dump, and their table."""

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

CLASSES = {"spare", "tie", "logic", "clock", "physical"}
DIRECTIONS = {"input", "output", "inout", "clock", "power"}
SPARE_NAME = re.compile(r"^spare_g(\d{2})_([a-z0-9]+)_(\d+)$")
SCAN_INPUTS = {"SE", "SI"}
LEVEL_TITLES = {"cdu_lane": "Lane", "cdu": "Top"}
SHOWN_FAULTS = 40


class Fault(Exception):
    pass


# Settings

def read_settings(path):
    try:
        settings = json.loads(pathlib.Path(path).read_text())
    except OSError as error:
        raise Fault(f"cannot read the settings {path}: {error.strerror}")
    except ValueError as error:
        raise Fault(f"cannot parse the settings {path}: {error}")
    try:
        mix = [(str(item["kind"]), str(item["master"]), int(item["count"])) for item in settings["mix"]]
        tie = (str(settings["tie"]["master"]), int(settings["tie"]["count"]))
        levels = {}
        groups = {}
        for level, values in settings["levels"].items():
            levels[level] = [{
                "name": str(region["name"]),
                "box": [float(value) for value in region["box"]],
                "limit": float(region["max_distance_um"]),
            } for region in values["regions"]]
            if "groups" in values:
                groups[level] = int(values["groups"])
    except (KeyError, TypeError, ValueError) as error:
        raise Fault(f"the settings {path} lack or garble {error}")
    kinds = [kind for kind, _, _ in mix]
    if not mix or len(set(kinds)) != len(kinds) or "tie" in kinds or any(count < 1 for _, _, count in mix):
        raise Fault(f"the mix in {path} is empty, repeats a kind, uses the kind tie or counts below 1")
    if tie[1] < 1:
        raise Fault(f"the tie count in {path} is below 1")
    for level, regions in levels.items():
        if not regions:
            raise Fault(f"{level} has no regions in {path}")
        for region in regions:
            if len(region["box"]) != 4 or region["limit"] <= 0:
                raise Fault(f"region {region['name']} of {level} in {path} needs a box of four numbers "
                            f"and a positive max_distance_um")
    if any(count < 1 for count in groups.values()):
        raise Fault(f"a level's group count in {path} is below 1")
    return {"mix": mix, "tie": tie, "levels": levels, "groups": groups}


# Dumps

def read_dump(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read the dump {path}: {error.strerror}")
    if not lines:
        raise Fault(f"the dump {path} is empty")
    dump = {"path": path, "level": None, "database": None, "cells": {}, "pins": [], "end": None}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if dump["end"] is not None:
            raise Fault(f"{where}: text after the end line")
        try:
            if fields[0] == "level" and len(fields) == 3 and dump["level"] is None and number == 1:
                dump["level"], dump["database"] = fields[1], fields[2]
            elif fields[0] == "inst" and len(fields) == 8:
                name, master, x, y, dont_touch, placed, kind = fields[1:]
                flags = (dont_touch, placed)
                if kind not in CLASSES or any(flag not in ("0", "1") for flag in flags) or name in dump["cells"]:
                    raise ValueError
                dump["cells"][name] = {"name": name, "master": master, "x": float(x), "y": float(y),
                                       "dont_touch": dont_touch == "1", "placed": placed == "1", "class": kind}
            elif fields[0] == "pin" and len(fields) == 9:
                cell, pin, direction, net, net_type, others, driver_master, driver = fields[1:]
                if direction not in DIRECTIONS or cell not in dump["cells"]:
                    raise ValueError
                dump["pins"].append({"cell": cell, "pin": pin, "direction": direction, "net": net,
                                     "net_type": net_type, "others": int(others),
                                     "driver_master": driver_master, "driver": driver})
            elif fields[0] == "end" and len(fields) == 3:
                dump["end"] = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise Fault(f"{where}: cannot parse '{line[:120]}'")
    if dump["level"] is None:
        raise Fault(f"the dump {path} has no level line")
    if not dump["cells"]:
        raise Fault(f"the dump {path} has no instances")
    if dump["end"] is None:
        raise Fault(f"the dump {path} has no end line, so it was cut short")
    if dump["end"] != (len(dump["cells"]), len(dump["pins"])):
        raise Fault(f"the dump {path} ends with counts {dump['end']}, "
                    f"but holds {len(dump['cells'])} instances and {len(dump['pins'])} pins")
    return dump


def read_used(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read the list of used spares {path}: {error.strerror}")
    names = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise Fault(f"{path} line {number}: cannot parse '{line[:120]}' as one instance name")
        if name in names:
            raise Fault(f"{path} line {number}: {name} is listed twice")
        names.append(name)
    if not names:
        raise Fault(f"the list of used spares {path} is empty")
    return names


def reach(distance, unit=" um"):
    return "unbounded, none free" if math.isinf(distance) else f"{distance:.1f}{unit}"


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(regions, x, y):
    """The first region in the settings that holds the point. Shared edges go to the earlier region."""
    for region in regions:
        if inside(region["box"], x, y):
            return region
    return None


# Judgment of one level

def judge_level(settings, level, dump, used=None):
    if dump["level"] != level:
        raise Fault(f"{dump['path']} is a dump of {dump['level']}, not of {level}")
    if level not in settings["levels"]:
        raise Fault(f"the settings have no regions for {level}")
    regions = settings["levels"][level]
    masters = {kind: master for kind, master, _ in settings["mix"]}
    tie_master, tie_count = settings["tie"]
    cells = dump["cells"]
    faults = []

    # Groups by name
    groups = {}
    for cell in cells.values():
        match = SPARE_NAME.match(cell["name"])
        if cell["class"] in ("spare", "tie"):
            if not match or (match.group(2) == "tie") != (cell["class"] == "tie"):
                faults.append(f"{cell['name']} is dumped as a {cell['class']} cell but its name does not say so")
                continue
            number, kind, index = match.group(1), match.group(2), int(match.group(3))
            if number == "00":
                faults.append(f"{cell['name']} is in group 00, and groups count from 01")
            group = groups.setdefault(number, {"number": number, "spares": {}, "ties": {}})
            group["ties" if kind == "tie" else "spares"].setdefault(kind, {})[index] = cell
            cell["group"], cell["kind"] = number, kind
        elif cell["name"].startswith("spare_"):
            faults.append(f"{cell['name']} ({cell['master']}) looks like a spare cell "
                          f"but does not follow spare_gNN_<kind>_<k>")
    if not groups:
        faults.append("no spare groups")

    # Spares in use
    taken = set()
    for name in used or []:
        cell = cells.get(name)
        if cell is None or "group" not in cell:
            faults.append(f"{name} is listed as used but is not a spare of {level}")
        elif cell["kind"] == "tie":
            faults.append(f"{name} is listed as used but is a tie cell")
        else:
            taken.add(name)

    # Mix of each group
    for number, group in sorted(groups.items()):
        for kind in group["spares"]:
            if kind not in masters:
                names = ", ".join(cell["name"] for cell in group["spares"][kind].values())
                faults.append(f"group {number} has {names} of kind {kind}, which the mix does not have")
        wanted = [(kind, master, count, group["spares"].get(kind, {})) for kind, master, count in settings["mix"]]
        wanted.append(("tie", tie_master, tie_count, group["ties"].get("tie", {})))
        for kind, master, count, present in wanted:
            for index in range(1, count + 1):
                if index not in present:
                    faults.append(f"group {number} lacks spare_g{number}_{kind}_{index}")
            for index, cell in sorted(present.items()):
                if index > count:
                    faults.append(f"group {number} has {cell['name']} beyond the {count} {kind} of the mix")
                if cell["master"] != master:
                    faults.append(f"{cell['name']} is {cell['master']}, the mix has {master}")

    # Flags of every spare and tie cell
    grouped = [cell for cell in cells.values() if "group" in cell]
    for cell in grouped:
        if not cell["dont_touch"] and cell["name"] not in taken:
            faults.append(f"{cell['name']} is not dont_touch")
        if not cell["placed"]:
            faults.append(f"{cell['name']} is not placed")

    # Connections
    pins_of = {}
    for pin in dump["pins"]:
        pins_of.setdefault(pin["cell"], []).append(pin)
    loads = {}
    leaves = []
    uses = []
    misnamed = []
    for cell in grouped:
        pins = pins_of.get(cell["name"], [])
        if not pins:
            faults.append(f"the dump has no pins of {cell['name']}")
            continue
        for pin in pins:
            label = f"{pin['direction']} {pin['pin']} of {cell['name']}"
            net, open_pin = pin["net"], pin["net"] == "-"
            if pin["direction"] == "power":
                wanted = {"VDD": ("POWER",), "VSS": ("GROUND",)}.get(pin["pin"], ("POWER", "GROUND"))
                if open_pin or pin["net_type"] not in wanted:
                    faults.append(f"supply pin {pin['pin']} of {cell['name']} is on {net}, "
                                  f"not on a {' or '.join(wanted).lower()} net")
            elif pin["direction"] == "inout":
                faults.append(f"{label} is neither input nor output")
            elif cell["kind"] == "tie":
                if pin["direction"] != "output":
                    faults.append(f"{label} is unexpected on a tie cell")
                elif not open_pin and net != cell["name"].replace("_tie_", "_low_"):
                    misnamed.append(net)
            elif pin["direction"] == "output" and cell["name"] in taken:
                if open_pin:
                    faults.append(f"output {pin['pin']} of {cell['name']}, a spare in use, is not connected")
                elif pin["others"] == 0:
                    faults.append(f"output {pin['pin']} of {cell['name']}, a spare in use, is on {net}, "
                                  f"which has no load")
                elif pin["driver"] != cell["name"]:
                    faults.append(f"output {pin['pin']} of {cell['name']}, a spare in use, is on {net}, "
                                  f"which {pin['driver']} ({pin['driver_master']}) drives as well")
                else:
                    uses.append((cell["name"], pin["pin"], net, pin["others"]))
            elif pin["direction"] == "output":
                if pin["others"] > 0:
                    faults.append(f"output {pin['pin']} of {cell['name']} is used, "
                                  f"net {net} has {pin['others']} other pins")
            elif pin["direction"] == "clock":
                driver = cells.get(pin["driver"])
                if open_pin:
                    faults.append(f"clock pin {pin['pin']} of {cell['name']} is not connected")
                elif pin["net_type"] != "CLOCK":
                    faults.append(f"clock pin {pin['pin']} of {cell['name']} is on {net}, "
                                  f"a {pin['net_type']} net, not a clock net")
                elif driver is None or driver["class"] != "clock":
                    faults.append(f"clock pin {pin['pin']} of {cell['name']} is on {net}, "
                                  f"which no clock buffer drives")
                else:
                    leaves.append((cell["name"], pin["pin"], net, driver["name"], driver["master"]))
            # A used flop keeps SE and SI on its group's tie net, to stay off the
            # scan chains, so those two pins are judged as a free spare's. A used
            # input left on a tie net counts as a tie load, so that the tie cell
            # does not report the same fault again.
            elif cell["name"] in taken and pin["pin"] not in SCAN_INPUTS:
                driver = cells.get(pin["driver"])
                if open_pin:
                    faults.append(f"input {pin['pin']} of {cell['name']} is not connected")
                elif driver is not None and driver.get("kind") == "tie":
                    faults.append(f"input {pin['pin']} of {cell['name']}, a spare in use, is still on "
                                  f"tie net {net} of {driver['name']}")
                    loads[pin["driver"]] = loads.get(pin["driver"], 0) + 1
                elif pin["driver"] == "-":
                    faults.append(f"input {pin['pin']} of {cell['name']}, a spare in use, is on {net}, "
                                  f"which nothing drives")
            else:
                driver = cells.get(pin["driver"])
                if open_pin:
                    faults.append(f"input {pin['pin']} of {cell['name']} is not connected")
                elif (driver is None or driver.get("kind") != "tie" or driver["group"] != cell["group"]
                      or driver["master"] != tie_master):
                    faults.append(f"input {pin['pin']} of {cell['name']} is on {net}, driven by "
                                  f"{pin['driver']} ({pin['driver_master']}), not by a tie cell of "
                                  f"group {cell['group']}")
                else:
                    loads[pin["driver"]] = loads.get(pin["driver"], 0) + 1
    for cell in grouped:
        if cell["kind"] != "tie":
            continue
        for pin in pins_of.get(cell["name"], []):
            if pin["direction"] == "output" and pin["others"] != loads.get(cell["name"], 0):
                faults.append(f"tie cell {cell['name']} drives {pin['others']} pins on {pin['net']}, "
                              f"of which {loads.get(cell['name'], 0)} are inputs of group {cell['group']}'s spares")
    for name in sorted(taken):
        if cells[name]["dont_touch"]:
            faults.append(f"{name} is in use but still dont_touch")

    # Group centres and regions
    for number, group in groups.items():
        members = [cell for kinds in (group["spares"], group["ties"]) for by_index in kinds.values()
                   for cell in by_index.values()]
        group["cells"] = members
        group["x"] = sum(cell["x"] for cell in members) / len(members)
        group["y"] = sum(cell["y"] for cell in members) / len(members)
        region = region_of(regions, group["x"], group["y"])
        group["region"] = region["name"] if region else None
        if region is None:
            faults.append(f"group {number} has its centre at ({group['x']:.1f}, {group['y']:.1f}) um, "
                          f"outside every region of {level}")
        group["leaves"] = sorted({leaf[2] for leaf in leaves if cells[leaf[0]]["group"] == number})
        group["used"] = sorted(cell["name"] for cell in members if cell["name"] in taken)

    # Reach of the logic cells
    # Each logic cell is measured to the nearest free spare of each kind. Where
    # that is beyond the region's limit but a used spare would be within it, the
    # cell is noted rather than failed, since a fix has taken its nearest spares.
    spots = {kind: [(cell["x"], cell["y"], cell["name"] in taken) for cell in grouped if cell["kind"] == kind]
             for kind in masters}
    worst = {region["name"]: None for region in regions}
    missed = {region["name"]: {} for region in regions}
    worst_missed = {region["name"]: None for region in regions}
    spent = {region["name"]: {} for region in regions}
    worst_spent = {region["name"]: None for region in regions}
    outside = []
    logic = [cell for cell in cells.values() if cell["class"] == "logic"]
    if not logic:
        faults.append("no logic cells")
    for cell in logic:
        region = region_of(regions, cell["x"], cell["y"])
        if region is None:
            outside.append(cell)
            continue
        name = region["name"]
        for kind, points in spots.items():
            if not points:
                continue
            lengths = [(abs(cell["x"] - x) + abs(cell["y"] - y), in_use) for x, y, in_use in points]
            distance = min((length for length, in_use in lengths if not in_use), default=math.inf)
            figure = (distance, cell["name"], kind)
            if worst[name] is None or distance > worst[name][0]:
                worst[name] = figure
            if distance <= region["limit"]:
                continue
            if min(length for length, _ in lengths) > region["limit"]:
                far, far_worst = missed, worst_missed
            else:
                far, far_worst = spent, worst_spent
            far[name].setdefault(cell["name"], []).append(kind)
            if far_worst[name] is None or distance > far_worst[name][0]:
                far_worst[name] = figure
    if outside:
        examples = ", ".join(f"{cell['name']} at ({cell['x']:.1f}, {cell['y']:.1f})" for cell in outside[:3])
        faults.append(f"{len(outside)} logic cells lie outside every region, for example {examples}")
    notes = []
    for region in regions:
        name = region["name"]
        for far, far_worst, listing, nearest, ending in (
                (missed, worst_missed, faults, "a spare", ""),
                (spent, worst_spent, notes, "a free spare", "; a spare in use is within it for each")):
            if not far[name]:
                continue
            distance, cell, kind = far_worst[name]
            counts = {}
            for kinds in far[name].values():
                for kind_missed in kinds:
                    counts[kind_missed] = counts.get(kind_missed, 0) + 1
            by_kind = ", ".join(f"{kind_missed} {count}" for kind_missed, count in sorted(counts.items()))
            listing.append(f"region {name}: {len(far[name])} logic cells are farther than "
                           f"{region['limit']:g} um from {nearest} ({by_kind}), worst {reach(distance)} "
                           f"({cell}, {kind}){ending}")

    # The count comes last, so that a group's own faults lead the verdict.
    if groups and level in settings["groups"] and len(groups) != settings["groups"][level]:
        faults.append(f"{len(groups)} spare groups where the settings give {settings['groups'][level]}")

    # A tie net's name is a convention of the ECO, not a fault.
    if misnamed:
        notes.append(f"{len(misnamed)} tie nets are not named spare_gNN_low_K after their tie cell, "
                     f"for example {misnamed[0]}")

    spares = sum(1 for cell in grouped if cell["kind"] != "tie")
    ties = len(grouped) - spares
    overall = max((figure + (name,) for name, figure in worst.items() if figure), default=None)
    return {"level": level, "faults": faults, "groups": groups, "spares": spares, "ties": ties,
            "leaves": leaves, "uses": uses, "notes": notes, "worst": worst, "overall": overall,
            "regions": regions, "logic": len(logic), "database": dump["database"],
            "used": None if used is None else len(taken)}


def pairs(values, what):
    found = {}
    for pair in values:
        level, separator, path = pair.partition("=")
        if not separator or not level or not path:
            raise Fault(f"'{pair}' is not LEVEL={what}")
        if level in found:
            raise Fault(f"{level} is given twice as LEVEL={what}")
        found[level] = path
    return found


def judge_all(arguments):
    settings = read_settings(arguments.settings)
    dumps = pairs(arguments.dumps, "DUMP")
    used = pairs(arguments.used, "FILE")
    for level in used:
        if level not in dumps:
            raise Fault(f"used spares are listed for {level}, which has no dump")
    results = []
    for level, path in dumps.items():
        names = read_used(used[level]) if level in used else None
        result = judge_level(settings, level, read_dump(path), names)
        result["used_path"] = used.get(level)
        results.append(result)
    return results


def verdict(results):
    faults = [f"{result['level']}: {fault}" for result in results for fault in result["faults"]]
    for result in results:
        for cell, pin, net, driver, master in result["leaves"]:
            print(f"  {result['level']}: {cell} {pin} on clock leaf net {net} (driver {driver}, {master})")
        for cell, pin, net, others in result["uses"]:
            loads = f"{others} load" if others == 1 else f"{others} loads"
            print(f"  {result['level']}: {cell} in use, {pin} drives {net} ({loads})")
        for note in result["notes"]:
            print(f"  {result['level']}: note: {note}")
        if result["faults"]:
            for fault in result["faults"][:SHOWN_FAULTS]:
                print(f"  {result['level']}: {fault}")
            if len(result["faults"]) > SHOWN_FAULTS:
                print(f"  {result['level']}: and {len(result['faults']) - SHOWN_FAULTS} more faults")
            continue
        distance, cell, kind, region = result["overall"]
        in_use = ""
        if result["used"] is not None:
            in_use = f" ({result['used']} used, {result['spares'] - result['used']} free)"
        print(f"spares: PASS {result['level']}: {len(result['groups'])} groups, "
              f"{result['spares']} spares{in_use} and {result['ties']} tie cells; "
              f"worst distance {reach(distance)} ({cell}, {kind}, {region})")
    if faults:
        more = f" and {len(faults) - 3} more faults" if len(faults) > 3 else ""
        print(f"spares: FAIL {'; '.join(faults[:3])}{more}")
        return False
    print(f"spares: PASS {', '.join(result['level'] for result in results)}")
    return True


# Table

def rst_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell if str(cell) else ' '}")
    return "\n".join(lines) + "\n\n"


def literal(names):
    return ", ".join(f"``{name}``" for name in names) if names else "none"


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as database:
            for block in iter(lambda: database.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise Fault(f"cannot read the database {path} to name it: {error.strerror}")
    return hasher.hexdigest()[:12]


def level_text(result):
    title = f"{LEVEL_TITLES.get(result['level'], result['level'])} ({result['level']})"
    text = f"{title}\n{'~' * len(title)}\n\n"
    text += (f"The {result['level']} level holds {len(result['groups'])} groups with {result['spares']} "
             f"spare cells and {result['ties']} tie cells in all. A group's centre is the mean of its "
             f"cells' centres.\n\n")
    if result["used"] is not None:
        text += (f"A metal-only fix has taken {result['used']} of them into use, listed under their group; "
                 f"the other {result['spares'] - result['used']} are free.\n\n")
    rows = []
    for number, group in sorted(result["groups"].items()):
        ties = sorted(cell["name"] for cell in group["ties"].get("tie", {}).values())
        spares = len(group["cells"]) - len(ties)
        rows.append([number, group["region"], f"{group['x']:.1f}", f"{group['y']:.1f}",
                     f"{spares} + {len(ties)}", len(group["used"]), spares - len(group["used"]),
                     literal(group["used"]), literal(ties), literal(group["leaves"])])
    text += rst_table(["Group", "Region", "Centre x (um)", "Centre y (um)", "Spares + ties", "Used", "Free",
                       "Used spares", "Tie cells", "Clock leaf nets of its flops"], rows,
                      [6, 8, 8, 8, 8, 5, 5, 18, 18, 20])
    rows = []
    for region in result["regions"]:
        x0, y0, x1, y1 = region["box"]
        groups = sum(1 for group in result["groups"].values() if group["region"] == region["name"])
        worst = result["worst"][region["name"]]
        figure = f"{reach(worst[0], '')} ({worst[2]}, ``{worst[1]}``)" if worst else "no logic cells"
        rows.append([region["name"], f"{x0:g} to {x1:g}", f"{y0:g} to {y1:g}", groups,
                     f"{region['limit']:g}", figure])
    nearest = "the nearest spare" if result["used"] is None else "the nearest free spare"
    text += ("The worst distance of a region is the largest, over its logic cells and the kinds of the "
             f"mix, of the Manhattan distance from a logic cell's centre to {nearest} of that kind.\n\n")
    text += rst_table(["Region", "x (um)", "y (um)", "Groups", "Limit (um)", "Worst distance (um)"],
                      rows, [12, 16, 16, 8, 8, 40])
    if result["notes"]:
        text += (f"The check reports these notes on {result['level']} without failing. In a region named "
                 f"here, some logic cells are beyond the limit from every free spare of a kind, but within it "
                 f"from a spare of that kind in use::\n\n")
        text += "".join(f"   {note}\n" for note in result["notes"])
        text += "\n"
    if result["faults"]:
        text += f"Faults of {result['level']}::\n\n"
        text += "".join(f"   {fault}\n" for fault in result["faults"][:SHOWN_FAULTS])
        if len(result["faults"]) > SHOWN_FAULTS:
            text += f"   and {len(result['faults']) - SHOWN_FAULTS} more\n"
        text += "\n"
    return text


def write_table(arguments, results):
    sources = " and ".join(f"{result['database']} (sha256 {digest(result['database'])})" for result in results)
    lists = " and ".join(f"{result['used_path']} ({result['level']})"
                         for result in results if result["used_path"])
    text = (f".. Generated by checks/spares.py through make {arguments.target}, from\n"
            f"   {sources}.\n"
            + (f"   The spares in use are read from {lists}.\n" if lists else "")
            + "   The target writes it again, so edits here are lost.\n\n")
    text += ("Release 1.2 places groups of spare cells in both levels. Each group holds the same mix of gates "
             "and scan flops, whose inputs are held low by the group's own tie cells and whose outputs are "
             "left open. The flops' clock pins are on clock leaf nets of the level.\n\n")
    if any(result["used"] is not None for result in results):
        text += ("A spare that a metal-only fix takes into use loses dont_touch, leaves its tie net and drives "
                 "a net of the fix. The distances below are to the spares still free.\n\n")
    faults = sum(len(result["faults"]) for result in results)
    if faults:
        text += (f"The spare-cell check fails on these databases with {faults} "
                 f"{'fault' if faults == 1 else 'faults'}, listed under their level.\n\n")
    else:
        text += "The spare-cell check passes on these databases.\n\n"
    text += "".join(level_text(result) for result in results)
    path = pathlib.Path(arguments.output)
    try:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text.rstrip("\n") + "\n")
    except OSError as error:
        raise Fault(f"cannot write {path}: {error.strerror}")
    print(f"spares: table written to {path}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("judge", "table"):
        step = commands.add_parser(command)
        step.add_argument("--settings", required=True)
        step.add_argument("--used", action="append", default=[], metavar="LEVEL=FILE")
        step.add_argument("dumps", nargs="+", metavar="LEVEL=DUMP")
        if command == "table":
            step.add_argument("--output", required=True)
            step.add_argument("--target", required=True)
    arguments = parser.parse_args()
    try:
        results = judge_all(arguments)
        if arguments.command == "table":
            write_table(arguments, results)
        if not verdict(results):
            sys.exit(1)
    except Fault as fault:
        print(f"spares: FAIL {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()

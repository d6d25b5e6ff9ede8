#!/usr/bin/env python3
"""Spare groups of one level, from its routed DEF and flow/eco2/spares.json.

Each region of the level is cut into squares of about its pitch, and every
square that holds logic gets one group near its centre, so that the distance
from any logic cell to the nearest group stays within about half a pitch each
way. Where the rows around the centre are full, the group moves to the nearest
place with room for it, which the fill of the routed start shows, so that the
legalizer does not scatter it.
The groups are written as a Tcl list for the insertion stage.
"""

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Room that a group needs around its place: a window of eight rows, with twice
# the group's own area free in it.
WINDOW_X = 10.0
WINDOW_Y = 2.16
ROOM_FACTOR = 2.0
SEARCH_STEP = 0.5


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                             text[start:end]):
        cells.append((match.group(1), match.group(2), int(match.group(3)) / units,
                      int(match.group(4)) / units))
    # Nets that carry the clock: those of clock use, and the trunk's, whose
    # buffers' outputs reach clock pins only further down.
    clock_nets = {}
    nets_start = text.find("\nNETS")
    for net in re.finditer(r"\n\s*- (\S+)(.*?);", text[nets_start:], re.S):
        body = net.group(2)
        if "+ USE CLOCK" in body or "clk" in net.group(1):
            clock_nets[net.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0])
    return cells, clock_nets


def clock_drivers_of(clock_nets):
    return {instance for pins in clock_nets.values() for instance, pin in pins if pin in ("Y", "GCLK")}


def ungated_sinks(clock_nets, cells, port="clk"):
    """Places of the flip-flops on leaf nets that reach the clock port through buffers alone."""
    driver_of = {}
    input_of = {}
    for net, pins in clock_nets.items():
        for instance, pin in pins:
            if pin in ("Y", "GCLK"):
                driver_of[net] = (instance, pin)
            elif pin == "A":
                input_of[instance] = net

    def ungated(net):
        for _ in range(32):
            if ("PIN", port) in clock_nets.get(net, []):
                return True
            instance, pin = driver_of.get(net, (None, None))
            if pin != "Y" or instance not in input_of:
                return False
            net = input_of[instance]
        return False

    place = {name: (x, y) for name, _, x, y in cells}
    sinks = []
    for net, pins in clock_nets.items():
        flops = [instance for instance, pin in pins if pin == "CLK" and instance in place]
        if flops and ungated(net):
            sinks.extend(place[instance] for instance in flops)
    return sinks


def logic_cells(cells, clock_drivers, macros):
    for name, master, x, y in cells:
        if PHYSICAL.match(master) or master in macros or name.startswith("PHY_EDGE"):
            continue
        if name in clock_drivers:
            continue
        yield name, master, x, y


def free_area(fill, x, y):
    total = 0.0
    for fill_x, fill_y, area in fill:
        if abs(fill_x - x) <= WINDOW_X / 2 and abs(fill_y - y) <= WINDOW_Y / 2:
            total += area
    return total


def find_room(fill, x, y, reach_x, reach_y, needed, sinks=()):
    """The place within reach with the room needed, nearest to (x, y) and to a
    clock sink, else the roomiest."""
    best = None
    roomiest = None
    steps_x = int(reach_x / SEARCH_STEP)
    steps_y = int(reach_y / SEARCH_STEP)
    near = [item for item in fill if abs(item[0] - x) <= reach_x + WINDOW_X
            and abs(item[1] - y) <= reach_y + WINDOW_Y]
    for step_x in range(-steps_x, steps_x + 1):
        for step_y in range(-steps_y, steps_y + 1):
            place_x = x + step_x * SEARCH_STEP
            place_y = y + step_y * SEARCH_STEP
            room = free_area(near, place_x, place_y)
            distance = abs(place_x - x) + abs(place_y - y)
            if sinks:
                distance += min(abs(place_x - sink_x) + abs(place_y - sink_y) for sink_x, sink_y in sinks)
            if room >= needed and (best is None or distance < best[0]):
                best = (distance, place_x, place_y, room)
            if roomiest is None or room > roomiest[3]:
                roomiest = (distance, place_x, place_y, room)
    return best or roomiest


def plan(level, settings, cells, clock_nets, sizes):
    macros = {"fakeregfile_128x64", "cdu_lane"}
    logic = list(logic_cells(cells, clock_drivers_of(clock_nets), macros))
    sinks = ungated_sinks(clock_nets, cells)
    if not sinks:
        sys.exit("plan_spares: no flip-flop on an ungated leaf of clk")
    fill = []
    for _, master, x, y in cells:
        if FILL.match(master) and master in sizes:
            width, height = sizes[master]
            fill.append((x + width / 2, y + height / 2, width * height))
    group_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] * item["count"]
                     for item in settings["mix"])
    group_area += sizes[settings["tie"]["master"]][0] * sizes[settings["tie"]["master"]][1] * settings["tie"]["count"]
    needed = ROOM_FACTOR * group_area
    groups = []
    for region in settings["levels"][level]["regions"]:
        x0, y0, x1, y1 = region["box"]
        pitch_x, pitch_y = region["pitch"]
        columns = max(1, round((x1 - x0) / pitch_x))
        rows = max(1, round((y1 - y0) / pitch_y))
        step_x = (x1 - x0) / columns
        step_y = (y1 - y0) / rows
        for row in range(rows):
            for column in range(columns):
                left = x0 + column * step_x
                bottom = y0 + row * step_y
                inside = [(x, y) for _, _, x, y in logic
                          if left <= x < left + step_x and bottom <= y < bottom + step_y]
                if not inside:
                    continue
                # Within a quarter pitch of the centre, a group goes as near
                # as it can to a flip-flop on an ungated leaf, which its own
                # flip-flops will join. A full square gives way to the nearest
                # room beyond it.
                centre_x = left + step_x / 2
                centre_y = bottom + step_y / 2
                near_sinks = [(sink_x, sink_y) for sink_x, sink_y in sinks
                              if abs(sink_x - centre_x) <= step_x and abs(sink_y - centre_y) <= step_y]
                _, x, y, room = find_room(fill, centre_x, centre_y, step_x / 4, step_y / 4, needed, near_sinks)
                if room < needed:
                    _, x, y, room = find_room(fill, left + step_x / 2, bottom + step_y / 2,
                                              step_x, step_y, needed)
                groups.append((region["name"], x, y, len(inside), room))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    if args.level not in settings["levels"]:
        sys.exit(f"plan_spares: no regions for {args.level}")
    cells, clock_nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    for item in settings["mix"] + [settings["tie"]]:
        if item["master"] not in sizes:
            sys.exit(f"plan_spares: no size for {item['master']}")
    groups = plan(args.level, settings, cells, clock_nets, sizes)
    if not groups:
        sys.exit("plan_spares: no group was planned")

    cells_per_group = sum(item["count"] for item in settings["mix"]) + settings["tie"]["count"]
    with open(args.tcl, "w") as tcl, open(args.report, "w") as report:
        tcl.write(f"# Spare groups of {args.level}, written by flow/eco2/plan_spares.py\n")
        tcl.write("set spare_mix {\n")
        for item in settings["mix"]:
            tcl.write(f"  {item['kind']} {item['master']} {item['count']}\n")
        tcl.write("}\n")
        tcl.write(f"set spare_tie {{{settings['tie']['master']} {settings['tie']['count']}}}\n")
        tcl.write("set spare_groups {\n")
        report.write("group      region     x (um)   y (um)   logic cells in its square   free um2 near\n")
        for number, (region, x, y, count, room) in enumerate(groups, start=1):
            name = f"spare_g{number:02d}"
            tcl.write(f"  {name} {region} {x:.3f} {y:.3f}\n")
            report.write(f"{name}  {region:10s} {x:8.3f} {y:8.3f}   {count:9d}   {room:14.1f}\n")
        tcl.write("}\n")
        report.write(f"{len(groups)} groups of {cells_per_group} cells, "
                     f"{len(groups) * cells_per_group} cells\n")
    print(f"plan_spares: {args.level}: {len(groups)} groups of {cells_per_group} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Both latency bounds, counted in cycles on the assembled cdu for every lane."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import simulation  # noqa: E402

BENCH = pathlib.Path(__file__).resolve().parent / "latency_tb.sv"
LANES = 8
BANKS = 9
STREAM_PER_LANE = 4
BEATS = 384
PARTICLE_BOUND = 7
CURRENT_BOUND = 6
SRAM_INSTANCE = re.compile(r"^\s*fakeregfile_128x64\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def fail(message):
    print(f"latency: FAIL {message}")
    sys.exit(1)


def prepare(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        lane_text = pathlib.Path(arguments.lane_netlist).read_text()
    except OSError as error:
        fail(f"cannot read {arguments.lane_netlist}: {error.strerror}")
    banks = SRAM_INSTANCE.findall(lane_text)
    if len(banks) != BANKS:
        fail(f"{arguments.lane_netlist} holds {len(banks)} register files, not {BANKS}")
    lines = []
    for lane in range(LANES):
        enables = " | ".join(f"dut.u_lane{lane}.{bank}.ren_in" for bank in banks)
        lines.append(f"  assign bank_read[{lane}] = {enables};\n")
    lines.append(f"  localparam bit SUSTAINED = 1'b{int(arguments.sustained)};\n")
    (work / "latency_probes.svh").write_text("".join(lines))
    try:
        simulation.write_file_list(work / "files.f", arguments.models, [arguments.sram_model],
                                   [arguments.top_netlist, arguments.lane_netlist], work, [BENCH])
    except simulation.SetupError as error:
        fail(str(error))
    sustained = ", with a sustained stream and flush" if arguments.sustained else ""
    print(f"latency: top {arguments.top_netlist}, lanes {arguments.lane_netlist}{sustained}")


def judge(arguments):
    status, log = simulation.read_run(arguments.work, arguments.log)
    if status is None:
        fail(f"the simulator did not record an exit status in {arguments.work}")
    for line in log.splitlines():
        if line.startswith(("LATENCY ", "LATENCY_ABORT")):
            print("  " + line)
    abort = re.search(r"LATENCY_ABORT (.*)", log)
    if abort:
        fail(f"the bench stopped: {abort.group(1)}")
    results = {}
    for match in re.finditer(r"LATENCY_RESULT lane (\d+) particle (-?\d+) current (-?\d+) current_worst (-?\d+)", log):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "LATENCY_DONE" not in log or sorted(results) != list(range(LANES)):
        simulation.show_tail(log)
        fail(f"the simulation did not finish with a count for every lane (exit status {status})")
    particle = max(value[0] for value in results.values())
    current = max(max(value[1], value[2]) for value in results.values())
    slowest = [lane for lane, value in results.items() if value[0] > PARTICLE_BOUND
               or max(value[1:]) > CURRENT_BOUND]
    per_lane = ", ".join(f"{lane}: {value[0]}/{max(value[1:])}" for lane, value in sorted(results.items()))
    figure = (f"particle port to lane input register at most {particle} cycles (bound {PARTICLE_BOUND}), "
              f"bank read to current port at most {current} cycles (bound {CURRENT_BOUND}); "
              f"per lane particle/current {per_lane}")
    if arguments.sustained:
        sustained_figure, sustained_slowest = judge_sustained(log, status)
        figure += f"; {sustained_figure}"
        slowest = sorted(set(slowest) | set(sustained_slowest))
    if status != 0 or slowest:
        fail(f"{figure}; over the bound in lanes {slowest} (simulator exit {status})")
    print(f"latency: PASS {figure}")


def judge_sustained(log, status):
    """Every particle of the stream and every beat of the flush of all lanes."""
    results = {}
    pattern = (r"LATENCY_SUSTAINED lane (\d+) particles (-?\d+) particle_worst (-?\d+) beats (-?\d+) "
               r"current_first (-?\d+) current_worst (-?\d+) at_beat (-?\d+)")
    for match in re.finditer(pattern, log):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if sorted(results) != list(range(LANES)):
        simulation.show_tail(log)
        fail(f"the simulation gave no sustained counts for every lane (exit status {status})")
    short = [lane for lane, value in results.items() if value[0] != STREAM_PER_LANE or value[2] != BEATS]
    if short:
        fail(f"lanes {short} did not count {STREAM_PER_LANE} particles of the stream and {BEATS} beats of the flush")
    particle = max(value[1] for value in results.values())
    current = max(value[4] for value in results.values())
    first = max(value[3] for value in results.values())
    worst_lane = max(results, key=lambda lane: results[lane][4])
    slowest = [lane for lane, value in results.items() if value[1] > PARTICLE_BOUND or value[4] > CURRENT_BOUND]
    figure = (f"sustained stream of {LANES * STREAM_PER_LANE} particles at most {particle} cycles, "
              f"every beat of a flush of all eight lanes ({LANES * BEATS} beats) at most {current} cycles "
              f"(lane {worst_lane} beat {results[worst_lane][5]}), first beats at most {first}")
    return figure, slowest


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--models", required=True)
    step.add_argument("--sram-model", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--sustained", action="store_true",
                      help="also stream particles to every lane and flush all eight lanes at once")
    step = commands.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--log", default="simulation.log")
    step.add_argument("--sustained", action="store_true",
                      help="judge every particle of the stream and every beat of the flush of all lanes as well")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Four-state reset of the assembled cdu: no control output unknown after reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import simulation  # noqa: E402

BENCH = pathlib.Path(__file__).resolve().parent / "reset_xprop_tb.sv"


def fail(message):
    print(f"reset_xprop: FAIL {message}")
    sys.exit(1)


def prepare(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        simulation.write_file_list(work / "files.f", arguments.models, [arguments.sram_model],
                                   [arguments.top_netlist, arguments.lane_netlist], work, [BENCH])
    except simulation.SetupError as error:
        fail(str(error))
    print(f"reset_xprop: top {arguments.top_netlist}, lanes {arguments.lane_netlist}")


def judge(arguments):
    status, log = simulation.read_run(arguments.work, arguments.log)
    if status is None:
        fail(f"the simulator did not record an exit status in {arguments.work}")
    for line in log.splitlines():
        if line.startswith("UNKNOWN"):
            print("  " + line)
    done = re.search(r"RESET_XPROP_DONE clk_cycles (\d+) reg_clk_cycles (\d+) samples (\d+) "
                     r"unknown (\d+) lanes_ready (\S+)", log)
    if not done:
        simulation.show_tail(log)
        fail(f"the simulation did not finish (exit status {status})")
    clk_cycles, reg_cycles, samples, unknown = (int(value) for value in done.groups()[:4])
    figure = (f"{unknown} unknown of {samples} samples of p_ready, c_valid, reg_ack and the lanes' "
              f"part_credit, cur_valid and lane_ready over {clk_cycles} clk and {reg_cycles} reg_clk cycles "
              f"after rst_n (16 cycles) and reg_rst_n (4 cycles); lane_ready {done.group(5)} at the end")
    if status != 0 or unknown or samples == 0:
        if status != 0:
            simulation.show_tail(log)
        fail(f"{figure} (simulator exit {status})")
    print(f"reset_xprop: PASS {figure}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--models", required=True)
    step.add_argument("--sram-model", required=True)
    step.add_argument("--work", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--log", default="simulation.log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()

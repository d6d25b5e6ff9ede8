#!/usr/bin/env python3
"""Each clock-gating rule of the testbenches stops a run whose gate is held open.

    checks/clock_gating_faults.py --work build/mutants/gating_faults [--only NAME]

Every fault is planted in a copy of one RTL file, the level's testbench is
built with Verilator from its design description with that copy in place, and
one test is run. The run must stop on the rule of that group
(tb/cdu_clock_gating_rules.sv, or the top's rules in tb/cdu_top_rules.sv). Each level
is also run once with no fault, which must pass.
"""

import argparse
import json
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = {
    "lane": ("designs/cdu_lane.json", "cdu_lane_tb", ["+test=basic"]),
    "top": ("designs/cdu.json", "cdu_tb", ["+test=clear"]),
}

# The rules are bound into the design, so they come beside the bench, as in
# the sign-off's extra benches.
RULES = {
    "lane": ["tb/cdu_clock_gating_rules.sv", "tb/cdu_lane_rules.sv"],
    "top": ["tb/cdu_clock_gating_rules.sv", "tb/cdu_lane_rules.sv", "tb/cdu_top_rules.sv"],
}

# name: level, file, text, replacement, the group's name in the rule's message
FAULTS = {
    "bank_test_enable": ("lane", "rtl/cdu_lane_bank.sv", "    .test_enable(scan_en),\n", "    .test_enable(1'b1),\n",
                         "bank pipe 0"),
    "bank_enable": ("lane", "rtl/cdu_lane_bank.sv", "op_valid || read_valid || add_valid || write_valid",
                    "1'b1 || write_valid", "bank pipe 0"),
    "plane_reset": ("lane", "rtl/cdu_lane_plane.sv", "operand_valid || !reset_n;", "operand_valid || 1'b1;",
                    "plane 0"),
    "setup_pipe": ("lane", "rtl/cdu_lane_setup.sv", "setup_enable = issue || term_valid", "setup_enable = 1'b1 || term_valid",
                   "2 to 4 slots) 1"),
    "queue_entry": ("lane", "rtl/cdu_lane_fifo.sv", "(push && write_pointer == 2'(i))", "(write_pointer == 2'(i))",
                    "queue entry 1"),
    "flush_engine": ("lane", "rtl/cdu_lane_flush.sv", "flush_enable = start || running", "flush_enable = 1'b1 || running",
                     "flush engine 0"),
    "output_register": ("lane", "rtl/cdu_lane.sv", "output_enable = beat_valid || !reset_n", "output_enable = 1'b1",
                        "lane output register 0"),
    "merge_register": ("top", "rtl/cdu_current_path.sv", "    .enable(bus_valid),\n", "    .enable(1'b1),\n",
                       "FIFO entries) 0"),
    "station_particle_bus": ("top", "rtl/cdu_station.sv", ".enable((|part_valid_in) | (|part_valid_out) | ~reset_out_n)",
                             ".enable(1'b1)", "1 current bus) 0"),
    "skid_register": ("top", "rtl/cdu_particle_port.sv", "    .enable(skid_load),\n", "    .enable(1'b1),\n",
                      "particle port (0 head, 1 skid) 1"),
    "tile_stage": ("top", "rtl/cdu_tile_stage.sv", "    .enable(load),\n", "    .enable(1'b1),\n",
                   "tile stage 0"),
    "dispatch_register": ("top", "rtl/cdu_dispatch.sv", "    .enable(particle_dispatch | command_dispatch),\n",
                          "    .enable(1'b1),\n", "dispatch register 0"),
}

# Verilator takes the clock gate cell from this model; the kit's uses a primitive.
GATE_MODEL = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def build_and_run(work, name, level, planted):
    description, top, arguments = LEVELS[level]
    design = json.loads((ROOT / description).read_text())
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gate_model.sv").write_text(GATE_MODEL)
    files = []
    for path in design["files"]:
        if planted and path == planted[0]:
            copy = folder / pathlib.Path(path).name
            copy.write_text(planted[1])
            files.append(str(copy))
        else:
            files.append(str(ROOT / path))
    files += [str(ROOT / "rtl/fakeregfile_128x64.sv"), str(folder / "gate_model.sv")]
    files += [str(ROOT / path) for path in RULES[level] + design["bench"]["files"]]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DCDU_RULES", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "2",
             "--Mdir", str(folder / "obj"), "--top-module", top, "-o", "bench"] + files
    with open(folder / "build.log", "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None, f"build failed, see {folder / 'build.log'}"
    with open(folder / "run.log", "w") as log:
        try:
            status = subprocess.run([str(folder / "obj" / "bench")] + arguments + ["+period_ns=1"], cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            return None, "run timed out"
    return status, (folder / "run.log").read_text()


def judge(work, name):
    if name in LEVELS:
        status, log = build_and_run(work, name, name, None)
        if status is None:
            return False, log
        passed = status == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log and "%Error" not in log
        return passed, "passes with no fault" if passed else f"fails with no fault (exit {status})"
    level, path, text, replacement, message = FAULTS[name]
    source = (ROOT / path).read_text()
    if source.count(text) != 1:
        return False, f"'{text.strip()}' found {source.count(text)} times in {path}"
    status, log = build_and_run(work, name, level, (path, source.replace(text, replacement)))
    if status is None:
        return False, log
    lines = [line for line in log.splitlines() if "clock gating:" in line]
    if status != 0 and lines and f"{message} pulsed with its condition false" in lines[0]:
        return True, "stopped: " + lines[0].split("clock gating:")[1].strip()
    first = lines[0].strip() if lines else "no clock-gating message"
    return False, f"exit {status}, {first}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", choices=sorted(list(FAULTS) + list(LEVELS)))
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    names = [arguments.only] if arguments.only else list(LEVELS) + list(FAULTS)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda name: (name, judge(work, name)), names))
    failed = 0
    for name, (passed, text) in results:
        print(f"{'pass' if passed else 'FAIL'} {name}: {text}")
        failed += not passed
    print(f"clock gating faults: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

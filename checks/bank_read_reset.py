#!/usr/bin/env python3
"""Proof that the bank's read_valid needs no reset inside a lane.

    checks/bank_read_reset.py --work build/mutants/proof93
    checks/bank_read_reset.py --work build/mutants/proof93_check --change no_forwarding --tasks bmc

The model (checks/bank_read_reset.sv) starts from zeros, with rst_n low for
at least 16 cycles at a time. The setup's outputs, the plane's products and the
queue's data are free inputs, and each clock gate becomes the enable of the
registers behind it. The second command drops the copy's distance-one
forwarding, which the lane does show, and must fail.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL = ROOT / "checks" / "bank_read_reset.sv"
LANE_FILES = ["cdu_lane_bank.sv", "cdu_lane_fifo.sv", "cdu_lane_flush.sv", "cdu_lane_map.sv",
              "cdu_lane_plane.sv", "cdu_lane_setup.sv", "cdu_sram.sv", "cdu_clock_gate.sv",
              "cdu_sync.sv", "fakeregfile_128x64.sv"]
CHANGES = {
    "read_reset": ("      read_valid <= 1'b0;\n", "      read_valid <= op_valid;\n"),
    "no_forwarding": ("    add_near <= add_valid && add_word == read_word;\n", "    add_near <= 1'b0;\n"),
}
GATE_CELL = "ICGx1_ASAP7_75t_R"
CASES = ["the copy's valid bits apart from the real bank's", "a beat from bank 6",
         "a reset after the first clear", "a nonzero sum in a beat after the first clear",
         "word 0 of the copy apart from the real bank's"]


def fail(message):
    print(f"bank_read_reset: FAIL {message}")
    sys.exit(1)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def write_sources(work, change):
    bank = (ROOT / "rtl" / "cdu_lane_bank.sv").read_text()
    bank = replace_once(bank, "module cdu_lane_bank (", "module cdu_lane_bank_mutant (", "bank copy")
    old, new = CHANGES[change]
    bank = replace_once(bank, old, new, "bank copy")
    (work / "cdu_lane_bank_mutant.sv").write_text(bank)

    lane = (ROOT / "rtl" / "cdu_lane.sv").read_text()
    lane = replace_once(lane, "module cdu_lane #(", "module cdu_lane_paired #(", "lane copy")
    lane = replace_once(lane, "    cdu_lane_bank u_bank (", "    cdu_lane_bank_pair #(.SHADOW(j == 6)) u_bank (",
                        "lane copy")
    (work / "cdu_lane_paired.sv").write_text(lane)

    (work / "gate_cell.v").write_text(
        f"(* blackbox *)\nmodule {GATE_CELL} (output GCLK, input CLK, input ENA, input SE);\nendmodule\n")


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def elaborate(work, name, defines):
    files = [str(ROOT / "rtl" / name) for name in LANE_FILES]
    files += [str(work / "cdu_lane_bank_mutant.sv"), str(work / "cdu_lane_paired.sv"), str(MODEL)]
    # The setup's outputs, the plane's products and the queue's data are free.
    # The plane's sequencing and routing, the bank pipes, the clear, the
    # queue's count and the flush engine stay as they are, so flush beats
    # still wait for every pipe to be idle.
    cuts = ["slot_full", "slot_g", "slot_h", "slot_base", "setup_idle", "setup_pop", "u_plane.lane_product",
            "head_data"]
    script = "\n".join([
        f"read_verilog -lib {work / 'gate_cell.v'}",
        "read_slang --top bank_read_reset_proof --ignore-timing "
        + "".join(f"-D {define} " for define in defines) + " ".join(files),
        "hierarchy -top bank_read_reset_proof",
        "proc",
        "flatten",
        "select -assert-count " + str(len(cuts)) + " " + " ".join(f"w:u_lane.{name}" for name in cuts),
        "cutpoint -noscopeinfo " + " ".join(f"w:u_lane.{name}" for name in cuts),
        "opt_clean",
        "memory_collect",
        "dffunmap",
        "opt_clean",
        "stat",
        f"write_json {work / (name + '_elaborated.json')}",
    ])
    (work / f"{name}_elaborate.ys").write_text(script + "\n")
    if run(["yosys", "-s", str(work / f"{name}_elaborate.ys")], work / f"{name}_elaborate.log", work) != 0:
        fail(f"yosys could not elaborate the model, see {work / (name + '_elaborate.log')}")


def absorb_gates(work, name):
    design = json.loads((work / f"{name}_elaborated.json").read_text())
    module = design["modules"]["bank_read_reset_proof"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        gated = cell["connections"]["GCLK"][0]
        enable = new_bits(1)
        cells[cell_name + "$enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": enable},
        }
        gates[gated] = (cell["connections"]["CLK"], enable)
        del cells[cell_name]
    if not gates:
        fail(f"no {GATE_CELL} in the elaborated model")

    moved = 0
    for cell_name, cell in list(cells.items()):
        for port, bits in cell["connections"].items():
            if not any(bit in gates for bit in bits if isinstance(bit, int)):
                continue
            if cell["type"] != "$dff" or port != "CLK":
                fail(f"gated clock reaches {cell['type']} {cell_name} at {port}, which this script cannot absorb")
            clock, enable = gates[bits[0]]
            width = len(cell["connections"]["D"])
            data = new_bits(width)
            cells[cell_name + "$hold"] = {
                "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                                "S": enable, "Y": data},
            }
            cell["connections"]["D"] = data
            cell["connections"]["CLK"] = clock
            moved += 1
    (work / f"{name}_absorbed.json").write_text(json.dumps(design))
    print(f"bank_read_reset: {name}: {len(gates)} clock gates absorbed into the enables of {moved} registers")


def write_model(work, name):
    script = "\n".join([
        f"read_json {work / (name + '_absorbed.json')}",
        f"select -assert-none t:{GATE_CELL}",
        "setundef -zero -init -params",
        "opt_clean",
        "stat",
        f"write_rtlil {work / (name + '.il')}",
    ])
    (work / f"{name}.ys").write_text(script + "\n")
    if run(["yosys", "-s", str(work / f"{name}.ys")], work / f"{name}.log", work) != 0:
        fail(f"yosys could not write the model, see {work / (name + '.log')}")


def prove(work, tasks, depth, induction):
    lines = ["[tasks]"] + tasks + ["", "[options]"]
    for task in tasks:
        mode = "prove" if task == "prove" else "bmc"
        lines += [f"{task}: mode {mode}", f"{task}: depth {induction if task == 'prove' else depth}"]
    lines += ["", "[engines]"]
    lines += [f"{task}: {'smtbmc yices' if task == 'prove' else 'abc bmc3'}" for task in tasks]
    lines += ["", "[script]"]
    lines += [f"{task}: read_rtlil {task}.il" for task in tasks]
    lines += ["prep -top bank_read_reset_proof", "", "[files]"]
    lines += [str(work / f"{task}.il") for task in tasks] + [""]
    (work / "proof.sby").write_text("\n".join(lines))

    verdicts = {}
    for task in tasks:
        run(["sby", "-f", "proof.sby", task], work / f"{task}.log", work)
        status = work / f"proof_{task}" / "status"
        verdicts[task] = status.read_text().split()[0] if status.exists() else "ERROR"
    return verdicts


def failed_step(work, task):
    found = re.search(r"failed assertion .* step (\d+)", (work / f"{task}.log").read_text())
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--change", choices=sorted(CHANGES), default="read_reset")
    parser.add_argument("--tasks", default="prove,reach")
    parser.add_argument("--depth", type=int, default=170)
    parser.add_argument("--induction", type=int, default=4)
    parser.add_argument("--without-invariants", action="store_true")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    requested = arguments.tasks.split(",")
    if not set(requested) <= {"prove", "bmc", "reach"}:
        fail(f"unknown task in {arguments.tasks}")
    write_sources(work, arguments.change)

    # The proof needs the invariants, the bounded runs go faster without them.
    # Each reach task asserts that one case never happens, so its bounded run
    # fails at the first cycle that reaches it.
    models = {}
    if "prove" in requested:
        models["prove"] = ["WITHOUT_INVARIANTS"] if arguments.without_invariants else []
    if "bmc" in requested:
        models["bmc"] = ["WITHOUT_INVARIANTS"]
    if "reach" in requested:
        for case in range(len(CASES)):
            models[f"reach{case}"] = ["WITHOUT_INVARIANTS", f"REACH={case}"]
    for name, defines in models.items():
        elaborate(work, name, defines)
        absorb_gates(work, name)
        write_model(work, name)
    tasks = list(models)
    verdicts = prove(work, tasks, arguments.depth, arguments.induction)

    passed = True
    for task in tasks:
        if task.startswith("reach"):
            case = CASES[int(task[5:])]
            step = failed_step(work, task)
            if verdicts[task] == "FAIL" and step is not None:
                print(f"  {task}: {case} reached in cycle {step}")
            else:
                print(f"  {task}: {case} not reached in {arguments.depth} cycles ({verdicts[task]})")
                passed = False
        else:
            step = failed_step(work, task)
            print(f"  {task}: {verdicts[task]}" + (f", first failing assertion in cycle {step}" if step is not None else ""))
            passed = passed and verdicts[task] == "PASS"
    summary = f"change {arguments.change}, tasks {arguments.tasks}"
    if not passed:
        fail(summary)
    print(f"bank_read_reset: PASS {summary}")


if __name__ == "__main__":
    main()

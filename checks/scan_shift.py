#!/usr/bin/env python3
"""Scan shift through every chain of the assembled cdu."""

import argparse
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import simulation  # noqa: E402

SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:6] != ["chain", "position", "element", "kind", "detail", "inverted"]:
        fail(f"{path} is not a chain list")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[3] not in ("flop", "lane", "lockup", "port"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position, element, kind, detail, inverted = fields
        chains.setdefault(int(chain), []).append((int(position), element.replace("\\", ""), kind, detail, int(inverted)))
    for chain, elements in chains.items():
        positions = [element[0] for element in elements]
        if positions != list(range(1, len(elements) + 1)):
            fail(f"{path}: chain {chain} has positions out of order")
        if elements[-1][2] != "port":
            fail(f"{path}: chain {chain} does not end at a scan_out port")
    return chains


def assemble(top_chains, lane_chains):
    """Flops of every top chain in shift order, with the lanes' chains spliced in.

    Each flop comes as (hierarchical name, inversion from scan_in to its QN).
    The end carries the inversion from scan_in to the scan_out port.
    """
    assembled = {}
    for chain, elements in sorted(top_chains.items()):
        flops = []
        inverted = 0
        for _, element, kind, detail, link in elements:
            inverted ^= link
            if kind == "flop":
                inverted ^= 1
                flops.append((element, inverted))
            elif kind == "lane":
                lane_chain = int(detail)
                if lane_chain not in lane_chains:
                    fail(f"chain {chain} enters lane chain {lane_chain}, which the lane does not have")
                inner = lane_chains[lane_chain]
                if inner[-1][3] != str(lane_chain):
                    fail(f"lane chain {lane_chain} ends at scan_out[{inner[-1][3]}]")
                for _, lane_element, lane_kind, _, lane_link in inner:
                    inverted ^= lane_link
                    if lane_kind == "flop":
                        inverted ^= 1
                        flops.append((f"{element}/{lane_element}", inverted))
                    elif lane_kind != "port":
                        fail(f"lane chain {lane_chain} holds a {lane_kind}, which this check does not model")
        assembled[chain] = (flops, inverted)
    return assembled


def probe(name):
    """Hierarchical reference to the QN pin of a flop below the testbench's dut."""
    parts = name.split("/")
    path = ["dut"]
    for part in parts:
        path.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else f"\\{part} ")
    return ".".join(path) + ".QN"


def prepare(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top_chains = read_chains(arguments.top_chains)
    lane_chains = read_chains(arguments.lane_chains)
    assembled = assemble(top_chains, lane_chains)
    chains = sorted(assembled)
    if chains != list(range(len(chains))):
        fail(f"chains {chains} are not numbered from 0")
    width = len(chains)
    longest = max(len(flops) for flops, _ in assembled.values())
    if longest == 0:
        fail("the chains hold no flops")

    # Pass k loads bit k of each flop's position into its QN, so that after
    # all passes every flop has told its own position. A last pass of random
    # bits, different in each chain, catches two chains that got crossed.
    position_passes = longest.bit_length()
    passes = position_passes + 1
    generator = random.Random(arguments.seed)
    random_bits = {chain: [generator.getrandbits(1) for _ in assembled[chain][0]] for chain in chains}

    def wanted(chain, index, shift_pass):
        if shift_pass < position_passes:
            return ((index + 1) >> shift_pass) & 1
        return random_bits[chain][index]

    # Stimulus, one line a cycle, scan_in[width-1] first. A last pass of
    # zeros shifts the final contents out.
    cycles = (passes + 1) * longest
    stimulus = [[0] * width for _ in range(cycles)]
    for chain in chains:
        flops, _ = assembled[chain]
        for shift_pass in range(passes):
            end = (shift_pass + 1) * longest
            for index, (_, inverted) in enumerate(flops):
                # The bit applied before edge end - index lands in flop index.
                stimulus[end - index - 1][chain] = wanted(chain, index, shift_pass) ^ inverted

    # Expected scan_out after each edge, the bit that entered length edges
    # earlier through every inversion of the chain, unknown until then
    expected = [["x"] * width for _ in range(cycles)]
    for chain in chains:
        flops, end_inverted = assembled[chain]
        length = len(flops)
        for cycle in range(cycles):
            source = cycle - length + 1
            if source >= 0 and length > 0:
                expected[cycle][chain] = str(stimulus[source][chain] ^ end_inverted)

    flop_list = []
    for chain in chains:
        for index, (name, _) in enumerate(assembled[chain][0]):
            flop_list.append((chain, index + 1, name))
    flop_expected = []
    for shift_pass in range(passes):
        for chain in chains:
            for index in range(len(assembled[chain][0])):
                flop_expected.append(str(wanted(chain, index, shift_pass)))

    (work / "stimulus.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    (work / "expected.mem").write_text("".join("".join(reversed(row)) + "\n" for row in expected))
    (work / "flops.mem").write_text("\n".join(flop_expected) + "\n")
    (work / "flops.json").write_text(json.dumps({
        "flops": flop_list,
        "chains": {str(chain): len(assembled[chain][0]) for chain in chains},
        "longest": longest,
        "passes": passes,
        "cycles": cycles,
    }))

    samples = "\n".join(f"    flop_value[{number}] = {probe(name)};" for number, (_, _, name) in enumerate(flop_list))
    bench = BENCH.format(
        width=width,
        cycles=cycles,
        longest=longest,
        passes=passes,
        flops=len(flop_list),
        half=SHIFT_PERIOD_NS / 2,
        samples=samples,
    )
    (work / "scan_shift_tb.sv").write_text(bench)
    try:
        simulation.write_file_list(work / "files.f", arguments.models, [arguments.sram_model],
                                   [arguments.top_netlist, arguments.lane_netlist], work,
                                   [work / "scan_shift_tb.sv"])
    except simulation.SetupError as error:
        fail(str(error))
    print(f"scan_shift: {width} chains, {len(flop_list)} flops, longest {longest}, "
          f"{passes} passes of {longest} cycles and one to unload")


BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};
  localparam int LONGEST = {longest};
  localparam int PASSES = {passes};
  localparam int FLOPS = {flops};

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  wire p_ready, c_valid, reg_ack;
  wire [159:0] c_data;
  wire [31:0] reg_rdata;

  logic [WIDTH-1:0] stimulus [CYCLES];
  logic [WIDTH-1:0] expected [CYCLES];
  logic flop_expected [PASSES * FLOPS];
  logic flop_value [FLOPS];
  int out_errors = 0;
  int out_checked = 0;
  int flop_errors = 0;
  int flop_checked = 0;

  // Both clocks shift together. Resets are held off and the functional
  // inputs are quiet, since shift must not depend on them.
  cdu dut (
    .clk(clk), .reg_clk(clk), .rst_n(1'b1), .reg_rst_n(1'b1),
    .p_valid(1'b0), .p_ready(p_ready), .p_data(160'd0),
    .c_valid(c_valid), .c_ready(1'b0), .c_data(c_data),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic sample_flops();
{samples}
  endtask

  task automatic check_flops(int shift_pass);
    sample_flops();
    for (int index = 0; index < FLOPS; index++) begin
      flop_checked++;
      if (flop_value[index] !== flop_expected[shift_pass * FLOPS + index]) begin
        flop_errors++;
        if (flop_errors <= 40)
          $display("FLOP_MISMATCH pass %0d flop %0d got %b expected %b", shift_pass, index,
                   flop_value[index], flop_expected[shift_pass * FLOPS + index]);
      end
    end
  endtask

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    $readmemb("flops.mem", flop_expected);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      // scan_out after this edge, sampled in the low phase
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          out_checked++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            out_errors++;
            if (out_errors <= 40)
              $display("OUT_MISMATCH cycle %0d chain %0d got %b expected %b", cycle, chain,
                       scan_out[chain], expected[cycle][chain]);
          end
        end
      end
      if ((cycle + 1) % LONGEST == 0 && (cycle + 1) / LONGEST <= PASSES)
        check_flops((cycle + 1) / LONGEST - 1);
    end
    $display("SCAN_SHIFT_DONE cycles %0d out_checked %0d out_errors %0d flop_checked %0d flop_errors %0d",
             CYCLES, out_checked, out_errors, flop_checked, flop_errors);
    $finish;
  end
endmodule
"""


def judge(arguments):
    work = pathlib.Path(arguments.work)
    try:
        facts = json.loads((work / "flops.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no prepared run in {work}: {error}")
    status, log = simulation.read_run(work, arguments.log)
    if status is None:
        fail(f"the simulator did not record an exit status in {work}")
    flops = facts["flops"]
    for line in log.splitlines():
        match = re.match(r"FLOP_MISMATCH pass (\d+) flop (\d+) got (\S+) expected (\S+)", line)
        if match:
            chain, position, name = flops[int(match.group(2))]
            print(f"  pass {match.group(1)}: chain {chain} position {position} {name} "
                  f"holds {match.group(3)}, expected {match.group(4)}")
        elif line.startswith("OUT_MISMATCH"):
            print("  " + line)
    done = re.search(r"SCAN_SHIFT_DONE cycles (\d+) out_checked (\d+) out_errors (\d+) "
                     r"flop_checked (\d+) flop_errors (\d+)", log)
    if not done:
        simulation.show_tail(log)
        fail(f"the simulation did not finish (exit status {status})")
    cycles, out_checked, out_errors, flop_checked, flop_errors = (int(value) for value in done.groups())
    expected_checks = facts["passes"] * len(flops)
    figure = (f"{len(facts['chains'])} chains, {len(flops)} flops (longest chain {facts['longest']}), "
              f"{cycles} shift cycles, {flop_errors} of {flop_checked} flop checks and "
              f"{out_errors} of {out_checked} scan_out checks wrong")
    if status != 0 or out_errors or flop_errors or flop_checked != expected_checks or out_checked == 0:
        if status != 0:
            simulation.show_tail(log)
        fail(f"{figure} (simulator exit {status})")
    print(f"scan_shift: PASS {figure}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--top-chains", required=True)
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--lane-chains", required=True)
    step.add_argument("--models", required=True, help="folder of the kit's cell models")
    step.add_argument("--sram-model", required=True)
    step.add_argument("--seed", type=int, default=1)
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

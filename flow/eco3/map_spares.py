#!/usr/bin/env python3
"""Maps release 1.3's patch onto the routed top's spare cells, with proofs.

The patch is written by hand in flow/eco3/patch.json as gates of the spare
kinds. A gate input names a term over registers and ports, and the routed net
used for it is one that the SAT solver proves equal to that term. Each gate
takes the nearest free spare of its kind. Finally the patched next state of
each changed register is proved equal to the resynthesized netlist's, and the
next state of every other register is screened by random simulation.
"""

import argparse
import ast
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco1"))
import patch_cones as pc  # noqa: E402

SPARE = re.compile(r"^spare_g(\d{2})_([a-z0-9]+)_(\d+)$")
OUTPUT_PIN = {"dff": "QN"}


class Failure(Exception):
    pass


# Placement from the DEF

def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
        pending = ""
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise Failure(f"no placed components in {path}")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Terms

def parse_term(text):
    try:
        tree = ast.parse(text, mode="eval").body
    except SyntaxError as error:
        raise Failure(f"term {text!r} does not parse: {error.msg}")
    return tree


def term_names(tree):
    return sorted({node.id for node in ast.walk(tree) if isinstance(node, ast.Name)})


def term_value(tree, value_of):
    if isinstance(tree, ast.Name):
        return value_of(tree.id)
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return pc.MASK ^ term_value(tree.operand, value_of)
    if isinstance(tree, ast.BinOp):
        left = term_value(tree.left, value_of)
        right = term_value(tree.right, value_of)
        if isinstance(tree.op, ast.BitAnd):
            return left & right
        if isinstance(tree.op, ast.BitOr):
            return left | right
        if isinstance(tree.op, ast.BitXor):
            return left ^ right
    raise Failure(f"term uses an operator other than ~ & | ^: {ast.dump(tree)[:60]}")


def term_literal(tree, cnf, literal_of):
    if isinstance(tree, ast.Name):
        return literal_of(tree.id)
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return -term_literal(tree.operand, cnf, literal_of)
    kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(tree.op)]
    return cnf.gate(kind, term_literal(tree.left, cnf, literal_of), term_literal(tree.right, cnf, literal_of))


# Solver

class Solver:
    def __init__(self, command, seconds):
        self.command = command
        self.seconds = seconds
        self.work = Path(tempfile.mkdtemp(prefix="map_spares_"))
        self.calls = 0

    def differ(self, cnf, left, right):
        """False if the two literals are equal for all cut values, True if not."""
        clauses = cnf.clauses + [[cnf.gate("xor", left, right)]]
        path = self.work / "miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {cnf.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        self.calls += 1
        try:
            result = subprocess.run(self.command + [str(path)], capture_output=True, text=True, timeout=self.seconds)
        except subprocess.TimeoutExpired:
            raise Failure(f"the solver gave no answer in {self.seconds:g} s")
        answer = result.stdout.split()
        if "unsat" in answer or "UNSAT" in answer or "UNSATISFIABLE" in answer:
            return False
        if "sat" in answer or "SAT" in answer or "SATISFIABLE" in answer:
            return True
        raise Failure(f"the solver gave no verdict: {result.stdout[:120]} {result.stderr[:120]}")


def macro_outputs(netlist):
    # A bus pin may be written as a concatenation, most significant bit first,
    # and each of its bits is a cut point of its own.
    table = defaultdict(list)
    for instance in netlist.macros:
        for pin, net in netlist.instances[instance][1].items():
            if net.startswith("{"):
                bits = [pc.clean(item) for item in net.strip("{}").split(",")]
                pairs = [(bit, f"{pin}[{len(bits) - 1 - index}]") for index, bit in enumerate(bits)]
            else:
                pairs = [(net, pin)]
            for bit, name in pairs:
                if bit not in netlist.driver and not (bit in netlist.ports and netlist.ports[bit] == "input"):
                    table[bit].append((instance, name))
    return table


def registers(netlist):
    table = {}
    for instance in netlist.instances:
        if netlist.is_sequential(instance) and not netlist.instances[instance][0].startswith("ICG"):
            table[netlist.register_name(instance)] = instance
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="spare mix of the insertion")
    parser.add_argument("--solver", default="yices-sat")
    parser.add_argument("--solver-seconds", type=float, default=60)
    parser.add_argument("--prefix", default="eco3")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    patch = json.loads(Path(arguments.patch).read_text())
    masters = {item["kind"]: item["master"] for item in json.loads(Path(arguments.settings).read_text())["mix"]}
    cells = pc.read_liberty(arguments.liberty)
    routed = pc.Netlist(arguments.routed, cells)
    new = pc.Netlist(arguments.new, cells)
    places = read_places(arguments.def_file)
    routed_design = pc.Design(routed, cells, macro_outputs(routed), {})
    new_design = pc.Design(new, cells, macro_outputs(new), {})
    solver = Solver([arguments.solver], arguments.solver_seconds)

    generator = random.Random(arguments.seed)
    cut_table = {}

    def cut_values(key):
        if key[0] == "const":
            return pc.MASK if key[1] else 0
        if key not in cut_table:
            cut_table[key] = generator.getrandbits(pc.WIDTH)
        return cut_table[key]

    # Registers of both netlists
    routed_registers = registers(routed)
    new_registers = registers(new)
    flag = patch["flag"]["register"]
    added = sorted(set(new_registers) - set(routed_registers))
    spare_flops = {name for name in set(routed_registers) - set(new_registers) if SPARE.match(name)}
    lost = sorted(set(routed_registers) - set(new_registers) - spare_flops)
    if added != [flag] or lost:
        raise Failure(f"register sets differ beyond the flag: new only {added[:5]}, routed only {lost[:5]}")

    # Signals and terms
    def signal_key(name):
        kind, _, target = patch["signals"][name].partition(" ")
        if kind == "register":
            if target not in routed_registers:
                raise Failure(f"signal {name}: no register {target} in the routed netlist")
            return ("register", target, "QN")
        if kind == "port":
            if routed.ports.get(target) != "input":
                raise Failure(f"signal {name}: no input port {target}")
            return ("port", target)
        raise Failure(f"signal {name} is neither a register nor a port")

    def signal_value(name):
        key = signal_key(name)
        value = cut_values(key)
        return pc.MASK ^ value if key[0] == "register" else value

    def signal_literal(cnf):
        def literal(name):
            key = signal_key(name)
            if key not in cnf.cut_variable:
                cnf.cut_variable[key] = cnf.new()
            variable = cnf.cut_variable[key]
            return -variable if key[0] == "register" else variable
        return literal

    terms = {name: parse_term(text) for name, text in patch["terms"].items()}
    for name, tree in terms.items():
        unknown = [item for item in term_names(tree) if item not in patch["signals"]]
        if unknown:
            raise Failure(f"term {name} names unknown signals {unknown}")

    # Routed nets by signature, the candidates for each term
    by_signature = defaultdict(list)
    for net in sorted(set(routed.driver)):
        instance = routed.driver[net][0]
        master = routed.instances[instance][0]
        if pc.PHYSICAL.match(master) or master.startswith("ICG") or SPARE.match(instance):
            continue
        if routed.is_sequential(instance) and routed.driver[net][1] != "QN":
            continue
        try:
            value = pc.signature(routed_design, net, cut_values)
        except KeyError:
            continue
        if value not in (0, pc.MASK):
            by_signature[value].append(net)

    # Spares by kind, in the order of their distance to the patch's site
    site_cells = [routed_registers[key[1]] for key in map(signal_key, patch["signals"]) if key[0] == "register"]
    site_cells += [routed_registers[gate["drives"]["register"]] for gate in patch["gates"]
                   if isinstance(gate.get("drives"), dict)]
    site_points = [places[name][1:] for name in site_cells]
    site = (sum(point[0] for point in site_points) / len(site_points),
            sum(point[1] for point in site_points) / len(site_points))
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) in masters:
            free[match.group(2)].append((distance((x, y), site), name))
    for kind in free:
        free[kind].sort()

    def take_spare(kind, purpose):
        if kind not in masters:
            raise Failure(f"{purpose}: kind {kind} is not in the spare mix")
        if not free[kind]:
            raise Failure(f"{purpose}: no free spare of kind {kind} is left")
        return free[kind].pop(0)[1]

    # Gates onto spares
    gate_names = {gate["name"] for gate in patch["gates"]}
    flag_output = patch["flag"]["output"]
    flag_spare = take_spare(patch["flag"]["kind"], "flag")
    chosen = {}
    for gate in patch["gates"]:
        spare = take_spare(gate["kind"], gate["name"])
        if places[spare][0] != masters[gate["kind"]]:
            raise Failure(f"{spare} is a {places[spare][0]}, not the mix's {masters[gate['kind']]}")
        chosen[gate["name"]] = spare

    def net_name(gate_name):
        return f"{arguments.prefix}_{gate_name}"

    # Reused nets, each proved equal to its term
    reused = {}
    proofs = []

    def reuse(term_name, spare):
        tree = terms[term_name]
        wanted = term_value(tree, signal_value)
        candidates = by_signature.get(wanted, [])
        spare_place = places[spare][1:]

        def driver_distance(net):
            instance = routed.driver[net][0]
            return distance(places[instance][1:], spare_place) if instance in places else 1e9
        for candidate in sorted(candidates, key=driver_distance)[:20]:
            cnf = pc.Cnf()
            right = pc.encode(routed_design, candidate, cnf, {})
            left = term_literal(tree, cnf, signal_literal(cnf))
            if not solver.differ(cnf, left, right):
                proofs.append((term_name, candidate, "equal for every value of its cut points"))
                return candidate
        raise Failure(f"no routed net is proved equal to term {term_name} ({patch['terms'][term_name]}); "
                      f"{len(candidates)} had its signature")

    # The cell that drives a register's next state. A gate may take over some
    # of its inputs, so that the register's critical input keeps its path.
    def d_cell(register, pin):
        if register not in routed_registers:
            raise Failure(f"no register {register}")
        net = routed.instances[routed_registers[register]][1]["D"]
        driver = routed.driver.get(net)
        if driver is None or routed.is_sequential(driver[0]):
            raise Failure(f"the next state of {register} has no gate")
        if pin not in routed.instances[driver[0]][1]:
            raise Failure(f"{driver[0]}, which drives {register}'s next state, has no pin {pin}")
        return driver[0], pin

    connections = {}
    old_nets = {}
    for gate in patch["gates"]:
        spare = chosen[gate["name"]]
        pins = {}
        for pin, source in gate["pins"].items():
            if source in gate_names:
                pins[pin] = ("gate", source)
            elif source == flag_output:
                pins[pin] = ("flag", None)
            elif source.startswith("old "):
                register, _, cell_pin = source[4:].partition(" ")
                instance, pin_name = d_cell(register, cell_pin) if cell_pin else (routed_registers.get(register), "D")
                if instance is None:
                    raise Failure(f"{gate['name']}: no register {register}")
                old = routed.instances[instance][1][pin_name]
                old_nets[(instance, pin_name)] = old
                pins[pin] = ("net", old)
            elif source in terms:
                if source not in reused:
                    reused[source] = reuse(source, spare)
                pins[pin] = ("net", reused[source])
            else:
                raise Failure(f"{gate['name']}: pin {pin} names {source}, which is no gate, term or old input")
        connections[gate["name"]] = pins

    # Patched next states against the resynthesized netlist
    flag_key = ("register", flag, "QN")
    gate_by_name = {gate["name"]: gate for gate in patch["gates"]}

    def gate_literal(name, cnf, memo):
        gate = gate_by_name[name]
        master = masters[gate["kind"]]
        output = [pin for pin, (direction, _) in cells[master].items() if direction == "output"][0]
        values = {}
        for pin, (kind, item) in connections[name].items():
            if kind == "gate":
                values[pin] = gate_literal(item, cnf, memo)
            elif kind == "flag":
                if flag_key not in cnf.cut_variable:
                    cnf.cut_variable[flag_key] = cnf.new()
                values[pin] = cnf.cut_variable[flag_key]
            else:
                values[pin] = pc.encode(routed_design, item, cnf, memo)

        def build(tree):
            if tree[0] == "pin":
                return values[tree[1]]
            if tree[0] == "const":
                return cnf.true if tree[1] else -cnf.true
            if tree[0] == "not":
                return -build(tree[1])
            return cnf.gate(tree[0], build(tree[1]), build(tree[2]))
        return build(cells[master][output][1])

    # What each driving gate takes over: the flag's input, a register's input,
    # or some inputs of the cell before a register
    flag_driver = None
    taken = defaultdict(dict)
    edits = []
    for gate in patch["gates"]:
        drive = gate.get("drives")
        if drive is None:
            continue
        if drive == "flag":
            flag_driver = gate["name"]
            continue
        register = drive["register"]
        if drive.get("pins"):
            for pin in drive["pins"]:
                instance, _ = d_cell(register, pin)
                taken[register][pin] = gate["name"]
                edits.append((instance, pin, gate["name"]))
        else:
            taken[register]["D"] = gate["name"]
            edits.append((routed_registers[register], "D", gate["name"]))
    if flag_driver is None:
        raise Failure("no gate drives the flag")

    def register_literal(register, cnf, memo):
        if register == flag:
            return gate_literal(flag_driver, cnf, memo)
        if "D" in taken[register]:
            return gate_literal(taken[register]["D"], cnf, memo)
        instance, _ = d_cell(register, next(iter(taken[register])))
        master, pins = routed.instances[instance]
        output = [pin for pin, (direction, _) in cells[master].items() if direction == "output"][0]
        values = {}
        for pin, (direction, _) in cells[master].items():
            if direction != "input" or pin not in pins:
                continue
            if pin in taken[register]:
                values[pin] = gate_literal(taken[register][pin], cnf, memo)
            else:
                values[pin] = pc.encode(routed_design, pins[pin], cnf, memo)

        def build(tree):
            if tree[0] == "pin":
                return values[tree[1]]
            if tree[0] == "const":
                return cnf.true if tree[1] else -cnf.true
            if tree[0] == "not":
                return -build(tree[1])
            return cnf.gate(tree[0], build(tree[1]), build(tree[2]))
        return build(cells[master][output][1])

    targets = [flag] + list(taken)
    next_state = []
    for register in targets:
        cnf = pc.Cnf()
        memo = {}
        patched = register_literal(register, cnf, memo)
        wanted = pc.encode(new_design, new.instances[new_registers[register]][1]["D"], cnf, {})
        if solver.differ(cnf, patched, wanted):
            raise Failure(f"the patched next state of {register} differs from the resynthesized one")
        next_state.append((register, "patched next state equal to the resynthesized netlist's"))

    # Every other register keeps its next state. The screen holds scan_en low,
    # as the sign-off's equivalence does, since the routed netlist has scan.
    held = {"scan_en": 0}
    routed_design = pc.Design(routed, cells, macro_outputs(routed), held)
    new_design = pc.Design(new, cells, macro_outputs(new), held)
    # Behind a clock gate the next state matters only while the gate is open,
    # and synthesis uses the rest freely, so differences are masked with both
    # gates' enables.
    def enable(netlist, design, instance):
        net = netlist.instances[instance][1].get("CLK")
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return pc.MASK
            master, pins = netlist.instances[driver[0]]
            if master.startswith("ICG"):
                return pc.signature(design, pins["ENA"], cut_values) | pc.signature(design, pins["SE"], cut_values)
            inputs = [pins[pin] for pin, (direction, _) in cells[master].items() if direction == "input" and pin in pins]
            if len(inputs) != 1:
                raise Failure(f"the clock of {instance} passes {master} {driver[0]}, which is no buffer")
            net = inputs[0]
        raise Failure(f"the clock of {instance} is deeper than 64 buffers")

    screened = 0
    for name, instance in sorted(new_registers.items()):
        if name in targets:
            continue
        new_d = new.instances[instance][1]["D"]
        routed_d = routed.instances[routed_registers[name]][1]["D"]
        difference = pc.signature(new_design, new_d, cut_values) ^ pc.signature(routed_design, routed_d, cut_values)
        if difference & enable(new, new_design, instance) & enable(routed, routed_design, routed_registers[name]):
            raise Failure(f"{name} is outside the patch, but its next state differs in simulation")
        screened += 1
    for name in targets:
        if name == flag:
            continue
        new_d = new.instances[new_registers[name]][1]["D"]
        routed_d = routed.instances[routed_registers[name]][1]["D"]
        if pc.signature(new_design, new_d, cut_values) == pc.signature(routed_design, routed_d, cut_values):
            raise Failure(f"{name} is patched, but its next state did not change")

    # Database edits, as lists for the connect stage
    def tcl(name):
        return "{" + name + "}"

    lines = [f"# Generated by flow/eco3/map_spares.py from {arguments.patch}, {arguments.routed} and "
             f"{arguments.new}; do not edit"]
    lines.append(f"set eco3_flop [list {flag_spare} D {net_name('flag_next')} QN {arguments.prefix}_{flag_output}]")
    lines.append("set eco3_gates {}")
    for gate in patch["gates"]:
        master = masters[gate["kind"]]
        output = [pin for pin, (direction, _) in cells[master].items() if direction == "output"][0]
        pairs = []
        for pin, (kind, item) in connections[gate["name"]].items():
            if kind == "gate":
                pairs.append(f"{pin} {net_name(item)}")
            elif kind == "flag":
                pairs.append(f"{pin} {arguments.prefix}_{flag_output}")
            else:
                pairs.append(f"{pin} {tcl(item)}")
        lines.append(f"lappend eco3_gates [list {chosen[gate['name']]} {output} {net_name(gate['name'])} "
                     f"[list {' '.join(pairs)}]]")
    registers_named = " ".join(tcl(routed_registers[register]) for register in taken)
    lines.append(f"set eco3_registers [list {flag_spare} {registers_named}]")
    lines.append("set eco3_targets {}")
    for instance, pin, gate_name in edits:
        lines.append(f"lappend eco3_targets [list {tcl(instance)} {pin} {net_name(gate_name)}]")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    used = [flag_spare] + [chosen[gate["name"]] for gate in patch["gates"]]
    Path(arguments.used).write_text("\n".join(used) + "\n")
    touched = sorted({net_name(gate["name"]) for gate in patch["gates"]} | {f"{arguments.prefix}_{flag_output}"}
                     | set(reused.values()) | set(old_nets.values()))
    Path(arguments.touched).write_text("\n".join(touched) + "\n")

    # Report
    report = []
    report.append(f"patch            {arguments.patch}")
    report.append(f"routed netlist   {arguments.routed}")
    report.append(f"new netlist      {arguments.new}")
    report.append(f"site             ({site[0]:.1f}, {site[1]:.1f}) um, mean of the patch's registers")
    report.append("")
    report.append(f"{'term':14s} {'spare':20s} {'group':5s} {'dist':>6s}  inputs")
    report.append("(dist: the farthest cell that the spare connects to, in um, Manhattan)")

    def far(spare, nets, extra=()):
        point = places[spare][1:]
        others = [places[routed.driver[net][0]][1:] for net in nets if routed.driver.get(net, (None,))[0] in places]
        others += [places[name][1:] for name in extra]
        return max((distance(point, other) for other in others), default=0.0)

    flag_loads = [chosen[name] for name, pins in connections.items() if any(kind == "flag" for kind, _ in pins.values())]
    report.append(f"{'flag':14s} {flag_spare:20s} {SPARE.match(flag_spare).group(1):5s} "
                  f"{far(flag_spare, [], [chosen[flag_driver]] + flag_loads):6.1f}  "
                  f"D from flag_next; SE and SI stay tied")
    for gate in patch["gates"]:
        spare = chosen[gate["name"]]
        nets = [item for kind, item in connections[gate["name"]].values() if kind == "net"]
        neighbours = [chosen[item] for kind, item in connections[gate["name"]].values() if kind == "gate"]
        neighbours += [instance for instance, _, name in edits if name == gate["name"]]
        if gate.get("drives") == "flag":
            neighbours.append(flag_spare)
        described = []
        for pin, (kind, item) in connections[gate["name"]].items():
            if kind == "gate":
                described.append(f"{pin}={item}")
            elif kind == "flag":
                described.append(f"{pin}=flag_n")
            else:
                term = next((name for name, net in reused.items() if net == item), None)
                described.append(f"{pin}={item}" + (f" ({term})" if term else " (kept from the old cell)"))
        report.append(f"{gate['name']:14s} {spare:20s} {SPARE.match(spare).group(1):5s} "
                      f"{far(spare, nets, neighbours):6.1f}  {', '.join(described)}")
    report.append("")
    report.append("reused nets")
    for term, net, proof in proofs:
        driver = routed.driver[net]
        report.append(f"  {term:18s} = {patch['terms'][term]:48s} {net:14s} "
                      f"{routed.instances[driver[0]][0]} {driver[0]}/{driver[1]}: {proof}")
    report.append("")
    report.append("cell inputs taken over")
    for instance, pin, gate_name in edits:
        report.append(f"  {instance}/{pin} now on {net_name(gate_name)}")
    report.append("")
    report.append("next states")
    for register, proof in next_state:
        report.append(f"  {register}: {proof}")
    report.append(f"  {screened} other registers: next state unchanged in {pc.WIDTH} random cycles of simulation, "
                  f"where their clock gates are open")
    report.append("")
    report.append(f"spares used      {len(used)} ({', '.join(used)})")
    report.append(f"nets touched     {len(touched)}, and the tie nets that the used spares leave")
    report.append(f"solver           {solver.calls} calls, none undecided")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"map_spares: PASS {len(used)} spares used, {len(reused)} nets reused, "
          f"{len(next_state)} next states proved")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"map_spares: FAIL {failure}")
        sys.exit(1)

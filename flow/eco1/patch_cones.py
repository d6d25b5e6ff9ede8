#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

We compare each listed register's next-state function in the new netlist with
the same register's in the routed one. Where it differs, the register's fan-in
cone is copied from the new netlist, but a net of the cone that is proved equal
to a net already in the routed netlist is taken from there instead, so only the
logic that really changed is added. Registers, ports and macro pins are the
cut points of both netlists, and register names match. The result is a Tcl
script of database edits and a report of the cone.
"""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WIDTH = 512
MASK = (1 << WIDTH) - 1


# Liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+^&|]", text)


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():]
                depth = 1
                end = 0
                while depth:
                    if pin_body[end] == "{":
                        depth += 1
                    elif pin_body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = pin_body[:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      parse_function(function.group(1)) if function else None)
            cells.setdefault(name, pins)
    return cells


# Netlists

IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header_end = text.index(";")
        body = text[header_end + 1:text.rindex("endmodule")]
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [clean(item) for item in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
                continue
            if keyword in ("wire", "assign"):
                if keyword == "assign":
                    raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"([A-Za-z0-9_]+)\s+" + IDENT + r"\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:80]}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
                net = pin.group(2).strip()
                if net:
                    pins[pin.group(1)] = clean(net)
            self.instances[name] = (master, pins)
            library = cells.get(master)
            for pin, net in pins.items():
                direction = library[pin][0] if library and pin in library else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.macros = {name for name, (master, _) in self.instances.items() if master not in cells}

    def register_name(self, instance):
        return instance.split("$")[0]

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.instances[instance][0]))


# Cut points and evaluation

class Design:
    """One netlist evaluated over shared cut points."""

    def __init__(self, netlist, cells, macro_outputs, held):
        self.netlist = netlist
        self.cells = cells
        self.macro_outputs = macro_outputs
        self.held = held
        self.signature = {}

    def cut_key(self, net):
        """The cut point that drives net, or None for a combinational net."""
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            if net in self.held:
                return ("const", self.held[net])
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            for instance, pin in self.macro_outputs.get(net, []):
                return ("macro", instance, pin)
            return ("undriven", net)
        instance, pin = driver
        if self.netlist.is_sequential(instance):
            return ("register", self.netlist.register_name(instance), pin)
        return None


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def signature(design, net, cut_values, stack_guard=None):
    memo = design.signature
    if net in memo:
        return memo[net]
    order = [net]
    pending = []
    while order:
        current = order.pop()
        if current in memo:
            continue
        key = design.cut_key(current)
        if key is not None:
            memo[current] = cut_values(key)
            continue
        instance, pin = design.netlist.driver[current]
        master, pins = design.netlist.instances[instance]
        inputs = [pins[name] for name, (direction, _) in design.cells[master].items()
                  if direction == "input" and name in pins]
        missing = [item for item in inputs if item not in memo]
        if missing:
            order.append(current)
            order.extend(missing)
            continue
        values = {name: memo[pins[name]] for name, (direction, _) in design.cells[master].items()
                  if direction == "input" and name in pins}
        memo[current] = evaluate(design.cells[master][pin][1], values)
    return memo[net]


# Satisfiability of a miter, in DIMACS for an outside solver

class Cnf:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.cut_variable = {}
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def gate(self, kind, a, b=None):
        out = self.new()
        if kind == "not":
            self.clauses += [[-out, -a], [out, a]]
        elif kind == "and":
            self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        elif kind == "or":
            self.clauses += [[out, -a], [out, -b], [-out, a, b]]
        else:
            self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out


def encode(design, net, cnf, memo):
    order = [net]
    while order:
        current = order.pop()
        if current in memo:
            continue
        key = design.cut_key(current)
        if key is not None:
            if key[0] == "const":
                memo[current] = cnf.true if key[1] else -cnf.true
            else:
                if key not in cnf.cut_variable:
                    cnf.cut_variable[key] = cnf.new()
                memo[current] = cnf.cut_variable[key]
            continue
        instance, pin = design.netlist.driver[current]
        master, pins = design.netlist.instances[instance]
        inputs = [pins[name] for name, (direction, _) in design.cells[master].items()
                  if direction == "input" and name in pins]
        missing = [item for item in inputs if item not in memo]
        if missing:
            order.append(current)
            order.extend(missing)
            continue

        def build(tree):
            kind = tree[0]
            if kind == "pin":
                return memo[pins[tree[1]]]
            if kind == "const":
                return cnf.true if tree[1] else -cnf.true
            if kind == "not":
                return -build(tree[1])
            return cnf.gate(kind, build(tree[1]), build(tree[2]))

        memo[current] = build(design.cells[master][pin][1])
    return memo[net]


class Prover:
    def __init__(self, solver, work, seconds):
        self.solver = solver
        self.work = work
        self.seconds = seconds
        self.calls = 0
        self.undecided = 0

    def equal(self, design_a, net_a, design_b, net_b, inverted=False):
        """True if the two nets are equal for every value of the cut points,
        False if not, None if the solver ran out of time."""
        cnf = Cnf()
        left = encode(design_a, net_a, cnf, {})
        right = encode(design_b, net_b, cnf, {})
        difference = cnf.gate("xor", left, -right if inverted else right)
        cnf.clauses.append([difference])
        self.calls += 1
        path = Path(self.work) / "miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {cnf.count} {len(cnf.clauses)}\n")
            for clause in cnf.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(self.solver + [str(path)], capture_output=True, text=True,
                                    timeout=self.seconds)
        except subprocess.TimeoutExpired:
            self.undecided += 1
            return None
        answer = result.stdout.split()
        if "unsat" in answer or "UNSAT" in answer or "UNSATISFIABLE" in answer:
            return True
        if "sat" in answer or "SAT" in answer or "SATISFIABLE" in answer:
            return False
        raise RuntimeError(f"the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")


# The patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register patterns the patch may change")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--solver", default="yices-sat")
    parser.add_argument("--solver-seconds", type=float, default=10)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, cells)
    routed = Netlist(arguments.routed, cells)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    # Macro outputs: every pin of a macro that is no other cell's load is taken
    # as driven by the macro (the lanes' outputs).
    def macro_outputs(netlist):
        table = defaultdict(list)
        for instance in netlist.macros:
            for pin, net in netlist.instances[instance][1].items():
                if net not in netlist.driver and not (net in netlist.ports and netlist.ports[net] == "input"):
                    table[net].append((instance, pin))
        return table

    new_design = Design(new, cells, macro_outputs(new), held)
    routed_design = Design(routed, cells, macro_outputs(routed), held)

    generator = random.Random(arguments.seed)
    cut_table = {}

    def cut_values(key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key not in cut_table:
            cut_table[key] = generator.getrandbits(WIDTH)
        return cut_table[key]

    work = tempfile.mkdtemp(prefix="patch_cones_")
    prover = Prover([arguments.solver], work, arguments.solver_seconds)

    # Registers by name
    def registers(netlist):
        table = {}
        for instance in netlist.instances:
            if netlist.is_sequential(instance) and not netlist.instances[instance][0].startswith("ICG"):
                table[netlist.register_name(instance)] = instance
        return table

    new_registers = registers(new)
    routed_registers = registers(routed)
    listed = sorted(name for name in new_registers
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
    if not listed:
        raise SystemExit("patch_cones: no register matches " + " ".join(arguments.registers))
    missing = [name for name in listed if name not in routed_registers]
    if missing:
        raise SystemExit("patch_cones: registers missing from the routed netlist: " + " ".join(missing[:10]))
    lost = sorted(set(routed_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(routed_registers))
    if lost or added:
        raise SystemExit(f"patch_cones: the register sets differ (routed only {lost[:5]}, new only {added[:5]})")

    # Unlisted registers must keep their function. Random simulation screens
    # them all; a difference there stops the patch.
    for name, instance in sorted(new_registers.items()):
        if name in listed:
            continue
        new_d = new.instances[instance][1]["D"]
        routed_d = routed.instances[routed_registers[name]][1]["D"]
        if signature(new_design, new_d, cut_values) != signature(routed_design, routed_d, cut_values):
            raise SystemExit(f"patch_cones: {name} is not listed but its next state differs")

    # Listed registers whose next state really changed
    changed = []
    for name in listed:
        new_d = new.instances[new_registers[name]][1]["D"]
        routed_d = routed.instances[routed_registers[name]][1]["D"]
        # an undecided register is patched too, which is safe
        if prover.equal(new_design, new_d, routed_design, routed_d) is not True:
            changed.append(name)
    if not changed:
        raise SystemExit("patch_cones: no listed register changed its next state")

    # Routed nets by signature, as candidates for reuse
    routed_nets = set(routed.driver) | {net for net in routed.loads if routed_design.cut_key(net) is not None}
    by_signature = defaultdict(list)
    for net in sorted(routed_nets):
        instance = routed.driver.get(net, (None,))[0]
        if instance is not None and PHYSICAL.match(routed.instances[instance][0]):
            continue
        try:
            value = signature(routed_design, net, cut_values)
        except KeyError:
            continue
        if value in (0, MASK):
            continue
        by_signature[value].append(net)

    # The cone, from each changed register's next state back to reused nets
    # and cut points
    resolved = {}
    copied = {}
    reused = {}
    proofs = {"tried": 0, "equal": 0}

    def cut_in_routed(key):
        kind = key[0]
        if kind == "register":
            instance = routed_registers[key[1]]
            return routed.instances[instance][1][key[2]]
        if kind == "port":
            return key[1]
        if kind == "macro":
            return routed.instances[key[1]][1][key[2]]
        if kind == "const":
            return None
        raise SystemExit(f"patch_cones: cut point {key} has no counterpart")

    def resolve(net):
        if net in resolved:
            return resolved[net]
        key = new_design.cut_key(net)
        if key is not None:
            if key[0] == "const":
                resolved[net] = ("const", key[1])
            else:
                resolved[net] = ("routed", cut_in_routed(key))
            return resolved[net]
        # A routed net equal to this one is taken as it is, one equal to its
        # complement through a new inverter.
        value = signature(new_design, net, cut_values)
        if value not in (0, MASK):
            for inverted, wanted in ((False, value), (True, MASK ^ value)):
                for candidate in by_signature.get(wanted, [])[:40]:
                    proofs["tried"] += 1
                    if prover.equal(new_design, net, routed_design, candidate, inverted) is True:
                        proofs["equal"] += 1
                        reused[net] = (candidate, inverted)
                        resolved[net] = ("inverted" if inverted else "routed", candidate)
                        return resolved[net]
        instance, pin = new.driver[net]
        if instance not in copied:
            copied[instance] = len(copied) + 1
        resolved[net] = ("new", instance, pin)
        master, pins = new.instances[instance]
        for name, (direction, _) in cells[master].items():
            if direction == "input" and name in pins:
                resolve(pins[name])
        return resolved[net]

    targets = {}
    for name in changed:
        targets[name] = resolve(new.instances[new_registers[name]][1]["D"])

    # Tcl edits
    prefix = arguments.prefix
    lines = []
    lines.append(f"# Generated by flow/eco1/patch_cones.py from {arguments.new} and {arguments.routed}; do not edit")
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("set eco_instances {}")
    lines.append("set eco_nets {}")
    lines.append("set eco_changed_registers {}")

    def tcl_name(name):
        return "{" + name + "}"

    net_names = {}
    for instance, number in sorted(copied.items(), key=lambda item: item[1]):
        master, pins = new.instances[instance]
        for pin, (direction, _) in cells[master].items():
            if direction == "output" and pin in pins:
                net_names[(instance, pin)] = f"{prefix}_net{len(net_names) + 1}"
    for name in net_names.values():
        lines.append(f"lappend eco_nets [odb::dbNet_create $block {name}]")

    inverters = {}
    for entry in sorted(set(entry for entry in resolved.values() if entry[0] == "inverted")):
        number = len(inverters) + 1
        inverters[entry[1]] = (f"{prefix}_inv{number}", f"{prefix}_invnet{number}")

    def routed_net_expression(entry):
        if entry[0] == "routed":
            return f"[$block findNet {tcl_name(entry[1])}]"
        if entry[0] == "inverted":
            return f"[$block findNet {inverters[entry[1]][1]}]"
        if entry[0] == "new":
            return f"[$block findNet {net_names[(entry[1], entry[2])]}]"
        raise SystemExit(f"patch_cones: constant {entry} inside the cone is not handled")

    for routed_net, (name, net) in sorted(inverters.items()):
        lines.append(f"lappend eco_nets [odb::dbNet_create $block {net}]")
        lines.append(f"set instance [odb::dbInst_create $block [$db findMaster {arguments.inverter}] {name}]")
        lines.append("lappend eco_instances $instance")
        lines.append(f"[$instance findITerm A] connect [$block findNet {tcl_name(routed_net)}]")
        lines.append(f"[$instance findITerm Y] connect [$block findNet {net}]")

    for instance, number in sorted(copied.items(), key=lambda item: item[1]):
        master, pins = new.instances[instance]
        name = f"{prefix}_cell{number}"
        lines.append(f"set instance [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        lines.append("lappend eco_instances $instance")
        for pin, (direction, _) in cells[master].items():
            if pin not in pins or direction not in ("input", "output"):
                continue
            if direction == "output":
                entry = ("new", instance, pin)
            else:
                entry = resolved[pins[pin]]
            lines.append(f"[$instance findITerm {pin}] connect {routed_net_expression(entry)}")

    for name in changed:
        register = routed_registers[name]
        lines.append(f"lappend eco_changed_registers [list {tcl_name(register)} "
                     f"{routed_net_expression(targets[name])}]")

    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # Report
    by_master = defaultdict(int)
    for instance in copied:
        by_master[new.instances[instance][0]] += 1
    report = []
    report.append(f"new netlist           {arguments.new}")
    report.append(f"routed netlist        {arguments.routed}")
    report.append(f"listed registers      {len(listed)} ({' '.join(arguments.registers)})")
    report.append(f"changed registers     {len(changed)}")
    for name in changed:
        report.append(f"  {name}")
    report.append(f"cells copied          {len(copied)}")
    report.append(f"inverters added       {len(inverters)}")
    for master, count in sorted(by_master.items()):
        report.append(f"  {count:5d} {master}")
    report.append(f"nets reused           {len(reused)} (proved equal to a routed net)")
    for net, (candidate, inverted) in sorted(reused.items()):
        driver = routed.driver.get(candidate)
        what = f"{routed.instances[driver[0]][0]} {driver[0]}/{driver[1]}" if driver else "cut point"
        report.append(f"  {net:10s} {'complement of' if inverted else 'equal to':14s} {candidate:24s} {what}")
    report.append(f"proofs                {prover.calls} solver calls, {proofs['equal']} of {proofs['tried']} "
                  f"candidates equal, {prover.undecided} undecided in {arguments.solver_seconds:g} s")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:8 + len(changed)]))
    print(f"patch_cones: {len(changed)} registers changed, {len(copied)} cells copied, "
          f"{len(inverters)} inverters added, {len(reused)} nets reused")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Metal-only patch of ECO 2 from two synthesized netlists"""

import argparse
import itertools
import json
import random
import re
import subprocess
import sys
import tempfile

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*(.*)$")
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP_RE = re.compile(r"^(DFF|SDF)")
GATE_RE = re.compile(r"^ICG")
KIT_RE = re.compile(r"_ASAP7_75t_(L|R|SL)$")
WORDS = 256
MASK = (1 << WORDS) - 1
MAX_SUPPORT = 16


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(cell):
    return cell.split("$")[0]


def read_liberty(paths):
    """Output pins and their functions, by cell"""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    cells[cell].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin in cells.get(cell, {}):
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    cells[cell][pin] = text
    return cells


class Netlist:
    """A flat gate netlist, simulated bit-parallel from registers, macros and ports"""

    def __init__(self, path, liberty, hold):
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.hold = hold
        self.aliases = {}
        self.read(path)
        for target, source in self.aliases.items():
            self.cells[f"assign:{target}"] = {"type": "BUF_ASSIGN", "in": {"A": source}, "out": {"Y": target}}
        for name, cell in self.cells.items():
            for pin, net in cell["out"].items():
                self.driver[net] = (name, pin)
        self.registers = {register_name(n): n for n, c in self.cells.items() if FLOP_RE.match(c["type"])}
        self.functions = {}

    def read(self, path):
        current = None
        text = ""
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", line)
                if match:
                    self.inputs.update(self.bits(match.group(2), match.group(1)))
                    continue
                match = re.match(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", line)
                if match:
                    self.aliases[clean(match.group(1))] = clean(match.group(2))
                    continue
                if current is None:
                    match = CELL_RE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                        current = (match.group(1), clean(match.group(2)))
                        text = match.group(3)
                        if text.rstrip().endswith(");"):
                            self.add(current, text)
                            current = None
                    continue
                text += line
                if line.rstrip().endswith(");"):
                    self.add(current, text)
                    current = None

    @staticmethod
    def bits(name, width):
        name = clean(name)
        if not width:
            return [name]
        high, low = map(int, re.findall(r"\d+", width))
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def add(self, current, text):
        cell_type, name = current
        outputs = self.liberty.get(cell_type, {})
        cell = {"type": cell_type, "in": {}, "out": {}}
        for pin, net in PIN_RE.findall(text):
            net = net.strip()
            if not net:
                continue
            net = clean(net)
            cell["out" if pin in outputs else "in"][pin] = net
        self.cells[name] = cell

    def leaf(self, net):
        """The leaf that a net stands for, or None for a gate output"""
        if net in self.hold:
            return ("const", self.hold[net])
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in self.driver:
            return ("port", net) if net in self.inputs else ("undriven", net)
        name, pin = self.driver[net]
        cell = self.cells[name]
        if FLOP_RE.match(cell["type"]):
            return ("register", register_name(name), pin)
        if cell["type"] == "BUF_ASSIGN":
            return None
        if not KIT_RE.search(cell["type"]) or GATE_RE.match(cell["type"]):
            return ("macro", f"{name}/{pin}")
        if cell["type"].startswith("TIELO"):
            return ("const", 0)
        if cell["type"].startswith("TIEHI"):
            return ("const", 1)
        return None

    def support(self, net, limit=None):
        """Leaves of a net's cone"""
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] != "const":
                    leaves.add(leaf[:2])
                if limit is not None and len(leaves) > limit:
                    return None
                continue
            name, _ = self.driver[current]
            stack.extend(self.cells[name]["in"].values())
        return leaves

    def evaluate(self, net, values, memo):
        """Value of a net, given a value for every leaf by (kind, name)"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    memo[current] = MASK_ALL[0] if leaf[1] else 0
                else:
                    value = values(leaf[:2])
                    if leaf[0] == "register" and leaf[2] == "QN":
                        value = ~value & MASK_ALL[0]
                    memo[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            missing = [n for n in cell["in"].values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = "A" if cell["type"] == "BUF_ASSIGN" else self.liberty[cell["type"]][pin]
            if function is None:
                raise SystemExit(f"eco2_patch: no function for {cell['type']}/{pin}")
            scope = {p: memo[n] for p, n in cell["in"].items()}
            if function not in COMPILED:
                COMPILED[function] = compile(function, "<liberty>", "eval")
            memo[current] = eval(COMPILED[function], {}, scope) & MASK_ALL[0]
            stack.pop()
        return memo[net]

    def next_state(self, register):
        """The net at a register's D, and the clock-gate enables above it"""
        cell = self.cells[self.registers[register]]
        enables = []
        clock = cell["in"].get("CLK")
        while clock in self.driver:
            name, _ = self.driver[clock]
            gate = self.cells[name]
            if GATE_RE.match(gate["type"]):
                enables.append(gate["in"]["ENA"])
                clock = gate["in"].get("CLK")
            elif KIT_RE.search(gate["type"]) and len(gate["in"]) == 1:
                clock = next(iter(gate["in"].values()))
            else:
                break
        return cell["in"]["D"], enables


MASK_ALL = [MASK]
COMPILED = {}


def random_values(seed):
    cache = {}
    generator = random.Random(seed)

    def value(leaf):
        if leaf not in cache:
            cache[leaf] = generator.getrandbits(WORDS)
        return cache[leaf]
    return value


def next_value(netlist, register, values, memo):
    data, enables = netlist.next_state(register)
    value = netlist.evaluate(data, values, memo)
    for enable in enables:
        gate = netlist.evaluate(enable, values, memo)
        held = values(("register", register))
        value = (gate & value) | (~gate & held & MASK_ALL[0])
    return value


def changed_registers(old, new, rounds):
    """Registers whose next state differs, found by random simulation"""
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    for seed in range(rounds):
        values = random_values(seed)
        old_memo, new_memo = {}, {}
        for register in sorted(set(new.registers) & set(old.registers)):
            if register in changed:
                continue
            if next_value(old, register, values, old_memo) != next_value(new, register, values, new_memo):
                changed.append(register)
    return sorted(changed), added, removed


def truth_table(netlist, net, leaves, extra=()):
    """Exhaustive truth table of a net over the given leaves"""
    count = 1 << len(leaves)
    MASK_ALL[0] = (1 << count) - 1
    patterns = {}
    for index, leaf in enumerate(leaves):
        bits = 0
        for row in range(count):
            if (row >> index) & 1:
                bits |= 1 << row
        patterns[leaf] = bits

    def values(leaf):
        if leaf not in patterns:
            raise KeyError(leaf)
        return patterns[leaf]
    memo = {}
    return netlist.evaluate(net, values, memo), patterns


def cube_of(function, leaves):
    """The single product term equal to a function, or None"""
    count = 1 << len(leaves)
    rows = [row for row in range(count) if (function >> row) & 1]
    if not rows:
        return None
    literals = []
    for index, leaf in enumerate(leaves):
        ones = {(row >> index) & 1 for row in rows}
        if len(ones) == 1:
            literals.append((leaf, ones.pop()))
    cube = 0
    for row in range(count):
        if all(((row >> leaves.index(leaf)) & 1) == polarity for leaf, polarity in literals):
            cube |= 1 << row
    return literals if cube == function else None


def literal_nets(final, literals, leaves, radius):
    """Nets of the routed netlist whose function is a product of some of the literals"""
    wanted = {leaf: polarity for leaf, polarity in literals}
    start = []
    for leaf in wanted:
        if leaf[0] == "register":
            cell = final.cells[final.registers[leaf[1]]]
            start.extend(cell["out"].values())
    loads = {}
    for name, cell in final.cells.items():
        for net in cell["in"].values():
            loads.setdefault(net, []).append(name)
    frontier = set(start)
    candidates = set(start)
    for _ in range(radius):
        following = set()
        for net in frontier:
            for name in loads.get(net, []):
                cell = final.cells[name]
                if FLOP_RE.match(cell["type"]) or not KIT_RE.search(cell["type"]):
                    continue
                following.update(cell["out"].values())
        candidates |= following
        frontier = following
    found = []
    for net in sorted(candidates):
        support = final.support(net, limit=len(leaves))
        if support is None or not support or not support <= set(wanted):
            continue
        function, _ = truth_table(final, net, leaves)
        for inverted in (0, 1):
            value = (~function & MASK_ALL[0]) if inverted else function
            cube = cube_of(value, leaves)
            if cube and all(wanted.get(leaf) == polarity for leaf, polarity in cube):
                found.append({"net": net, "inverted": inverted, "literals": cube})
    return found


def choose_terms(literals, found):
    """Cover the product with as few existing nets as possible, the widest first"""
    left = set(literals)
    terms = []
    for candidate in sorted(found, key=lambda c: (-len(c["literals"]), c["inverted"], c["net"])):
        covered = set(candidate["literals"])
        if covered and covered <= left:
            terms.append(candidate)
            left -= covered
    if left:
        raise SystemExit(f"eco2_patch: no net carries {sorted(left)}")
    return terms


def map_to_spares(expression, inputs, yosys):
    """Map a small function onto the gate kinds of the spare clusters with ABC"""
    ports = ", ".join(f"input {name}" for name in inputs)
    source = f"module patch({ports}, output result);\n  assign result = {expression};\nendmodule\n"
    with tempfile.TemporaryDirectory() as folder:
        with open(f"{folder}/patch.v", "w") as handle:
            handle.write(source)
        script = (f"read_verilog {folder}/patch.v; synth -top patch -flatten; "
                  "abc -g AND,NAND,OR,NOR,XOR,AOI4,OAI4; opt_clean; "
                  f"write_json {folder}/patch.json")
        subprocess.run([yosys, "-q", "-p", script], check=True)
        with open(f"{folder}/patch.json") as handle:
            design = json.load(handle)
    module = design["modules"]["patch"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not name.startswith("$")):
                names[bit] = name
    gates = []
    kinds = {"$_NOT_": ("INV", ["A"]), "$_AND_": ("AND2", ["A", "B"]), "$_NAND_": ("NAND2", ["A", "B"]),
             "$_OR_": ("OR2", ["A", "B"]), "$_NOR_": ("NOR2", ["A", "B"]), "$_XOR_": ("XOR2", ["A", "B"]),
             "$_AOI4_": ("AOI22", ["A1", "A2", "B1", "B2"]), "$_OAI4_": ("OAI22", ["A1", "A2", "B1", "B2"])}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in kinds:
            raise SystemExit(f"eco2_patch: ABC gave {cell['type']}")
        kind, pins = kinds[cell["type"]]
        connections = cell["connections"]
        ins = [names[connections[p][0]] for p in ("A", "B", "C", "D") if p in connections]
        gates.append({"kind": kind, "inputs": dict(zip(pins, ins)), "output": names[connections["Y"][0]]})
    return gates, source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="routed netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held low in functional mode")
    parser.add_argument("--expect", nargs="+", required=True, help="registers that the RTL patch changes")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    hold = {port: 0 for port in args.hold}
    print("eco2_patch: reading the netlists", flush=True)
    old = Netlist(args.old, liberty, hold)
    new = Netlist(args.new, liberty, hold)
    final = Netlist(args.final, liberty, hold)

    # Find the registers whose next state the patch changes
    print("eco2_patch: comparing next states by random simulation", flush=True)
    changed, added, removed = changed_registers(old, new, 4)
    print(f"eco2_patch: changed {changed}, added {added}, removed {removed}")
    if added or removed:
        raise SystemExit("eco2_patch: the patch adds or removes registers, which spares alone cannot serve here")
    if changed != sorted(args.expect):
        raise SystemExit(f"eco2_patch: expected {sorted(args.expect)} to change")

    patch = {"registers": [], "gates": [], "nets": {}}
    for register in changed:
        new_data, new_enables = new.next_state(register)
        old_data, old_enables = final.next_state(register)
        if new_enables or old_enables:
            raise SystemExit(f"eco2_patch: {register} sits behind a clock gate")

        # Compare both next states over the union of their cones
        leaves = sorted((new.support(new_data) | final.support(old_data)) - {("register", register)})
        leaves.append(("register", register))
        if len(leaves) > MAX_SUPPORT:
            raise SystemExit(f"eco2_patch: {register} depends on {len(leaves)} leaves")
        new_function, _ = truth_table(new, new_data, leaves)
        old_function, _ = truth_table(final, old_data, leaves)
        everything = MASK_ALL[0]
        print(f"eco2_patch: {register} over {len(leaves)} leaves: "
              + ", ".join(":".join(leaf) for leaf in leaves))

        # Express the new next state as the old one with one product term added or removed
        if new_function & ~old_function & everything and not old_function & ~new_function & everything:
            join, difference = "|", new_function & ~old_function & everything
        elif old_function & ~new_function & everything and not new_function & ~old_function & everything:
            join, difference = "&", old_function & ~new_function & everything
        else:
            raise SystemExit(f"eco2_patch: {register} changes both ways")
        literals = cube_of(difference, leaves)
        if literals is None:
            raise SystemExit(f"eco2_patch: the change of {register} is not one product term")
        print(f"eco2_patch: {register}: D {join}= " + " & ".join(
            ("" if polarity else "~") + ":".join(leaf) for leaf, polarity in literals))

        # Take each literal or group of literals from a net that the routed netlist already has
        found = literal_nets(final, literals, leaves, 3)
        terms = choose_terms(literals, found)
        inputs = ["old_d"] + [f"t{index}" for index in range(len(terms))]
        product = " & ".join(("~" if term["inverted"] else "") + f"t{index}" for index, term in enumerate(terms))
        expression = f"old_d | ({product})" if join == "|" else f"old_d & ~({product})"
        gates, source = map_to_spares(expression, inputs, args.yosys)
        nets = {"old_d": old_data, "result": None}
        for index, term in enumerate(terms):
            nets[f"t{index}"] = term["net"]
            print(f"eco2_patch: t{index} = {'~' if term['inverted'] else ''}{term['net']} carries "
                  + " & ".join(("" if p else "~") + ":".join(leaf) for leaf, p in term["literals"]))
        for gate in gates:
            print(f"eco2_patch: {gate['kind']} {gate['inputs']} -> {gate['output']}")
        patch["registers"].append({"register": final.registers[register], "pin": "D", "old": old_data,
                                   "join": join, "literals": [[":".join(l), p] for l, p in literals],
                                   "expression": expression, "nets": nets, "gates": gates})

    # Write the patch for the layout script, with short names for the new nets
    lines = ["# ECO 2's patch, written by flow/eco2_patch.py", "set patch_registers {}"]
    for entry in patch["registers"]:
        register = entry["register"]
        prefix = "eco2_" + re.sub(r"\W+", "_", register_name(register).split(".")[-1]).strip("_")
        internal = {}
        for gate in entry["gates"]:
            if gate["output"] != "result" and gate["output"] not in internal:
                internal[gate["output"]] = f"n{len(internal)}"
        rename = lambda net: prefix + "_" + internal.get(net, "d" if net == "result" else net)
        gates = []
        for gate in entry["gates"]:
            inputs = " ".join(f"{pin} {rename(net)}" for pin, net in gate["inputs"].items())
            output = rename(gate["output"])
            gates.append(f"{{{output} {gate['kind']} {{{inputs}}} {output}}}")
        nets = " ".join(f"{rename(name)} {{{net}}}" for name, net in entry["nets"].items() if net)
        escaped = register.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"lappend patch_registers {{{escaped}}} D {rename('result')} {{{nets}}} {{{' '.join(gates)}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.output + ".json", "w") as handle:
        json.dump(patch, handle, indent=2)
    print(f"eco2_patch: wrote {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import re
import sys

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\(([^)]*)\)\s*,?\s*$")
STORAGE_RE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE_RE = re.compile(r"^TIE(HI|LO)")
BUFFER_RE = re.compile(r"^BUFx\d+f?_ASAP7")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(cell):
    return cell.split("$")[0]


def read_directions(liberty_files):
    """Output pins and buses by cell, from Liberty"""
    outputs = {}
    for path in liberty_files:
        cell = None
        pending = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pending = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pending and cell:
                    if match.group(1) == "output":
                        outputs[cell].add(pending)
                    pending = None
    return outputs


def read_netlist(path, outputs):
    """Cells with their input and output connections, and the top ports"""
    cells = {}
    inputs = set()
    port_outputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?);", line)
            if match:
                name = clean(match.group(3))
                width = match.group(2)
                names = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (inputs if match.group(1) == "input" else port_outputs).update(names)
                continue
            if current is None:
                match = CELL_RE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), clean(match.group(2)), {}, {})
                continue
            match = PIN_RE.match(line)
            if match:
                pin, net = match.group(1), match.group(2).strip()
                if net:
                    net = clean(net)
                    kind = 3 if pin in outputs.get(current[0], ()) else 2
                    current[kind][pin] = net
                continue
            if line.strip() == ");":
                cell_type, name, ins, outs = current
                cells[name] = {"type": cell_type, "in": ins, "out": outs}
                current = None
    return cells, inputs, port_outputs


class Design:
    def __init__(self, path, outputs):
        self.cells, self.inputs, self.outputs = read_netlist(path, outputs)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["out"].items():
                self.driver[net] = (name, pin)
        self.memo = {}

    def is_anchor(self, name):
        """Registers, clock gates and macros start every signature"""
        cell_type = self.cells[name]["type"]
        return bool(STORAGE_RE.match(cell_type)) or not cell_type.endswith(("_L", "_R", "_SL"))

    def signature(self, net):
        """Hash of the logic cone behind a net, down to registers, macros and ports"""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                kind = "port" if current in self.inputs else "undriven"
                self.memo[current] = f"{kind}:{current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            if self.is_anchor(name):
                owner = register_name(name) if STORAGE_RE.match(cell["type"]) else name
                self.memo[current] = f"anchor:{owner}:{pin}"
                stack.pop()
                continue
            missing = [n for n in cell["in"].values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell["type"] + "|" + pin + "|" + "|".join(
                f"{p}={self.memo[n]}" for p, n in sorted(cell["in"].items()))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose logic the patch changes or adds, as glob patterns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    old = Design(args.old, outputs)
    new = Design(args.new, outputs)
    print(f"eco_patch: {len(old.cells)} cells in the released netlist, {len(new.cells)} in the patched one")

    # Match registers, clock gates and macros by name
    old_anchors = {register_name(n): n for n in old.cells if old.is_anchor(n)}
    new_anchors = {register_name(n): n for n in new.cells if new.is_anchor(n)}
    removed = sorted(set(old_anchors) - set(new_anchors))
    if removed:
        sys.exit(f"eco_patch: registers removed by the patch: {' '.join(removed)}")
    added = sorted(set(new_anchors) - set(old_anchors))
    changed = sorted(n for n in new_anchors if n in old_anchors
                     and any(glob_match(p, n) for p in args.registers))
    unexpected = [n for n in added if not any(glob_match(p, n) for p in args.registers)]
    if unexpected:
        sys.exit(f"eco_patch: registers added beyond the expected ones: {' '.join(unexpected)}")
    if not changed and not added:
        sys.exit("eco_patch: the patterns name no register")
    for name in added:
        if not STORAGE_RE.match(new.cells[new_anchors[name]]["type"]) or new.cells[new_anchors[name]]["type"].startswith("ICG"):
            sys.exit(f"eco_patch: {name} is a new clock gate or macro, which this patch cannot place")
    for name in changed:
        old_type = old.cells[old_anchors[name]]["type"]
        new_type = new.cells[new_anchors[name]]["type"]
        if old_type.split("x")[0] != new_type.split("x")[0]:
            sys.exit(f"eco_patch: {name} changed from {old_type} to {new_type}")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed")

    # Copy the whole cone behind each changed or added register input, down to registers, clock
    # gates, macros and ports
    cone = {}
    source = {}

    def source_of(net):
        if net in source:
            return source[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source:
                stack.pop()
                continue
            if current not in new.driver:
                if current not in new.inputs:
                    sys.exit(f"eco_patch: net {current} has no driver")
                source[current] = f"port:{current}"
                stack.pop()
                continue
            name, pin = new.driver[current]
            if new.is_anchor(name):
                owner = register_name(name)
                if owner in added:
                    source[current] = f"new:{current}"
                elif owner in old_anchors:
                    source[current] = f"register:{owner}:{pin}"
                else:
                    sys.exit(f"eco_patch: {owner} is not in the released netlist")
                stack.pop()
                continue
            missing = [n for n in new.cells[name]["in"].values() if n not in source]
            if missing:
                stack.extend(missing)
                continue
            cone[name] = new.cells[name]
            source[current] = f"new:{current}"
            stack.pop()
        return source[net]

    rewired = []
    for name in changed:
        for pin, net in sorted(new.cells[new_anchors[name]]["in"].items()):
            if pin == "CLK":
                if new.signature(net) != old.signature(old.cells[old_anchors[name]]["in"]["CLK"]):
                    sys.exit(f"eco_patch: the clock of {name} changed")
                continue
            rewired.append((old_anchors[name], pin, source_of(net)))
    for name in added:
        for pin, net in new.cells[new_anchors[name]]["in"].items():
            if pin != "CLK":
                source_of(net)

    # Write the patch as Tcl lists
    def pins(connections, sources):
        return " ".join(f"{p} {{{sources(n)}}}" for p, n in sorted(connections.items()))

    with open(args.output, "w") as handle:
        handle.write(f"# Functional patch, written by flow/eco_patch.py from {args.old} and {args.new}\n")
        handle.write("# cells: name, master, inputs, outputs; registers: the same and the registers\n")
        handle.write("# clocked alike; inputs: released register, pin, new source\n\n")
        handle.write("set patch_cells {\n")
        for name in sorted(cone):
            cell = cone[name]
            handle.write(f"  {{{{{name}}} {cell['type']} {{{pins(cell['in'], source_of)}}} "
                         f"{{{pins(cell['out'], lambda n: 'new:' + n)}}}}}\n")
        handle.write("}\n\nset patch_registers {\n")
        for short in added:
            name = new_anchors[short]
            cell = new.cells[name]
            clock = new.signature(cell["in"]["CLK"])
            siblings = sorted(n for n, c in old.cells.items() if STORAGE_RE.match(c["type"])
                              and "CLK" in c["in"] and not c["type"].startswith("ICG")
                              and old.signature(c["in"]["CLK"]) == clock)
            # Prefer the other bits of the same register
            same_vector = [n for n in siblings if n.split("[")[0] == short.split("[")[0]]
            siblings = same_vector or siblings
            if not siblings:
                sys.exit(f"eco_patch: no released register shares the clock of {short}")
            inputs = {p: n for p, n in cell["in"].items() if p != "CLK"}
            handle.write(f"  {{{{{name}}} {cell['type']} {{{pins(inputs, source_of)}}} "
                         f"{{{pins(cell['out'], lambda n: 'new:' + n)}}} "
                         f"{{{' '.join('{' + s + '}' for s in siblings)}}}}}\n")
        handle.write("}\n\nset patch_inputs {\n")
        for register, pin, new_source in rewired:
            handle.write(f"  {{{{{register}}} {pin} {{{new_source}}}}}\n")
        handle.write("}\n")
    print(f"eco_patch: {len(cone)} cells in the copied cones, {len(rewired)} register inputs rewired, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Patch of a functional ECO: the changed fan-in cones of a new synthesis, against the released layout.

Gate and net names differ between synthesis and the routed layout, whose repairs add, remove and rewire gates,
and between two runs of synthesis; register and port names do not. Every net is therefore given a functional signature: its values under
PATTERNS random assignments of the registers' outputs, the macros' outputs and the ports, the same for both
netlists. A register or macro pin whose signature differs, or that is new, has a changed cone. Its cone is
copied from the new netlist down to registers, macros and ports, and down to any net of the released netlist
that computes the same function, which is then reused. A net is reused only where both cones rest on the same
few edge nets and agree on every assignment of them; the sign-off's equivalence check then compares the patched
layout with the new synthesis.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net is reused only where its signature has enough ones and zeros to single out its function.
RICH = 64
# and only where both cones rest on the same registers, macros and ports, at most this many, and agree on every
# assignment of them.
EXACT_EDGES = 16
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def evaluate(function, values):
    """Value of a Liberty function (!, *, +, ^, parentheses) over the patterns of its inputs."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values[{m.group(1)!r}]", text)
    return eval(text, {"values": values}) & MASK


def liberty_cells(paths):
    """Output pins with their functions, and the sequential cells, of the Liberty files given."""
    functions = defaultdict(dict)
    outputs = defaultdict(set)
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if cell and pin and match:
                functions[cell][pin] = match.group(1)
            if cell and re.match(r"\s*(ff|latch|memory|statetable)\s*\(", line):
                sequential.add(cell)
    return functions, outputs, sequential


class Netlist:
    def __init__(self, path, library, boxes):
        self.functions, self.outputs, sequential = library
        self.sequential = lambda master: master in sequential or master in boxes
        source = open(path).read()
        body = source[source.index(");") + 2:]
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            connections = {pin: net_names(net) for pin, net in CONNECTION.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, nets in connections.items():
                if pin in self.outputs.get(master, ()):
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
        self.assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
        self.signatures = {}

    def resolve(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net

    def source(self, net):
        """What a net is at the cone's edge: a constant, a port, or a register's or macro's output pin."""
        net = self.resolve(net)
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net not in self.driver:
            return ("port", net)
        cell, pin = self.driver[net]
        if self.sequential(self.cells[cell][0]):
            return ("pin", cell, pin)
        return None

    def signature(self, net):
        # Walks down iteratively, since the cones of adders run deep.
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            edge = self.source(current)
            if edge is not None:
                if edge[0] == "const":
                    value = MASK if edge[1] else 0
                else:
                    seed = int.from_bytes(hashlib.sha256("/".join(edge[1:]).encode()).digest(), "big")
                    value = random.Random(seed).getrandbits(PATTERNS)
                self.signatures[current] = value
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, connections = self.cells[cell]
            inputs = {p: self.resolve(nets[0]) for p, nets in connections.items() if p != pin}
            waiting = [n for n in inputs.values() if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.signatures[n] for p, n in inputs.items()}
            self.signatures[current] = evaluate(self.functions[master][pin], values)
            stack.pop()
        return self.signatures[self.resolve(net)]

    def support(self, net, limit):
        """Edge nets (registers, macros, ports, constants) of a net's cone, or None past limit of them."""
        seen = set()
        edges = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            edge = self.source(current)
            if edge is not None:
                if edge[0] != "const":
                    edges.add(tuple(edge))
                    if len(edges) > limit:
                        return None
                continue
            cell, pin = self.driver[current]
            stack.extend(self.resolve(nets[0]) for p, nets in self.cells[cell][1].items() if p != pin)
        return frozenset(edges)

    def truth_table(self, net, inputs):
        """Values of a net over every assignment of its edge nets, given in order, as one integer."""
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        values = {}
        for index, edge in enumerate(inputs):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            values[edge] = pattern
        memo = {}
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            edge = self.source(current)
            if edge is not None:
                memo[current] = mask if edge == ("const", 1) else 0 if edge[0] == "const" else values[tuple(edge)]
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, connections = self.cells[cell]
            inputs_of = {p: self.resolve(nets[0]) for p, nets in connections.items() if p != pin}
            waiting = [n for n in inputs_of.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = evaluate(self.functions[master][pin], {p: memo[n] for p, n in inputs_of.items()}) & mask
            stack.pop()
        return memo[self.resolve(net)]

    def sinks(self):
        """Each input pin of a register or macro, with the net that it takes."""
        result = {}
        for name, (master, connections) in self.cells.items():
            if not self.sequential(master):
                continue
            for pin, nets in connections.items():
                if pin in self.outputs.get(master, ()):
                    continue
                for index, net in enumerate(nets):
                    result[f"{name}/{pin}" if len(nets) == 1 else f"{name}/{pin}[{len(nets) - 1 - index}]"] = net
        return result


def database_name(name):
    """A Verilog name as the layout database spells it: no escape, brackets behind a backslash."""
    name = name[1:].rstrip() if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, plan, sources):
    """Cells to add, with each pin's net as {new NAME}, {old NAME}, {pin INSTANCE PIN} or {port NAME}, and the
    released pins whose net changes."""

    def reference(net):
        kind = sources[net]
        if kind[0] == "new":
            return ["new", "eco_net" + database_name(net).strip("_")]
        if kind[0] == "old":
            return ["old", database_name(kind[1])]
        if kind[0] == "pin":
            return ["pin", database_name(kind[1]), kind[2]]
        if kind[0] == "port":
            return ["port", kind[1]]
        raise ValueError(f"constant {net} in the patch")

    def braced(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    lines = ["# generated by eco/lost_blocks/cones.py", "set patch_registers {"]
    for name, cell in sorted(plan["new_registers"].items()):
        pins = " ".join(f"{pin} {braced(reference(net))}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"    {{{{{database_name(name)}}} {cell['master']} {{{pins}}}}}")
    lines += ["}", "set patch_gates {"]
    for name, cell in sorted(plan["cells"].items()):
        pins = " ".join(f"{pin} {braced(reference(net))}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"    {{{{eco_cell{database_name(name).strip('_')}}} {cell['master']} {{{pins}}}}}")
    lines += ["}", "set patch_sinks {"]
    for sink, entry in sorted(plan["changed_sinks"].items()):
        cell, pin = sink.rsplit("/", 1)
        if cell in plan["new_registers"]:
            continue
        lines.append(f"    {{{{{database_name(cell)}}} {pin} {braced(reference(entry['net']))}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def same_function(new, new_net, old, old_net):
    """Exact comparison of two nets whose signatures agree: their cones must rest on the same edge nets, at most
    EXACT_EDGES of them, and agree on every assignment of those."""
    edges = new.support(new_net, EXACT_EDGES)
    if edges is None or edges != old.support(old_net, EXACT_EDGES):
        return False
    inputs = sorted(edges)
    return new.truth_table(new_net, inputs) == old.truth_table(old_net, inputs)


def rich(value):
    ones = bin(value).count("1")
    return RICH <= ones <= PATTERNS - RICH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released routed layout")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cells taken as boxes (SRAMs, blocks)")
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    parser.add_argument("--tcl", help="the patch as Tcl lists, with names as the layout database spells them")
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    old = Netlist(arguments.old, library, set(arguments.macro))
    new = Netlist(arguments.new, library, set(arguments.macro))

    # changed sinks
    old_sinks = old.sinks()
    changed = {}
    for sink, net in sorted(new.sinks().items()):
        cell = sink.rsplit("/", 1)[0]
        if sink not in old_sinks:
            changed[sink] = "new register" if cell not in old.cells else "new pin"
        elif new.signature(net) != old.signature(old_sinks[sink]):
            changed[sink] = "cone differs"
    new_registers = sorted({s.rsplit("/", 1)[0] for s, why in changed.items() if why == "new register"})
    removed_registers = sorted(c for c, (m, _) in old.cells.items() if old.sequential(m) and c not in new.cells)

    # released nets by signature, a gate's output before a buffer's
    released = {}
    for net in sorted(old.driver, key=lambda n: (old.cells[old.driver[n][0]][0].startswith(BUFFERS), n)):
        if old.source(net) is None:
            released.setdefault(old.signature(net), net)

    # cones, cut at reusable nets
    sources = {}
    cells = {}

    def source_of(net):
        net = new.resolve(net)
        if net in sources:
            return sources[net]
        edge = new.source(net)
        if edge is not None:
            sources[net] = list(edge)
        elif rich(new.signature(net)) and new.signature(net) in released and \
                same_function(new, net, old, released[new.signature(net)]):
            sources[net] = ["old", released[new.signature(net)]]
        else:
            sources[net] = ["new", net]
        return sources[net]

    stack = []
    sink_nets = new.sinks()
    for sink in changed:
        stack.append(sink_nets[sink])
    for register in new_registers:
        for pin, nets in new.cells[register][1].items():
            stack.extend(nets)
    while stack:
        net = new.resolve(stack.pop())
        kind = source_of(net)
        if kind[0] != "new":
            continue
        cell, pin = new.driver[net]
        if cell in cells:
            continue
        master, connections = new.cells[cell]
        cells[cell] = {"master": master, "pins": {p: new.resolve(n[0]) for p, n in connections.items()}}
        stack.extend(cells[cell]["pins"].values())

    registers = {}
    for register in new_registers:
        master, connections = new.cells[register]
        registers[register] = {"master": master, "pins": {p: new.resolve(n[0]) for p, n in connections.items()}}

    plan = {
        "changed_sinks": {sink: {"why": why, "net": new.resolve(sink_nets[sink])} for sink, why in changed.items()},
        "new_registers": registers,
        "removed_registers": removed_registers,
        "cells": cells,
        "sources": {net: sources[net] for net in sorted(sources)},
        "patch_cells": len(cells) + len(registers),
    }
    json.dump(plan, open(arguments.out, "w"), indent=1, sort_keys=True)
    if arguments.tcl:
        write_tcl(arguments.tcl, plan, sources)
    reused = sum(1 for kind in sources.values() if kind[0] == "old")
    print(f"changed sinks {len(changed)}, new registers {len(registers)}, removed registers "
          f"{len(removed_registers)}, gates {len(cells)}, patch cells {plan['patch_cells']}, released nets reused "
          f"{reused}")
    for sink, why in changed.items():
        if why != "new register":
            print(f"  {why}: {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

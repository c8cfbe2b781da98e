#!/usr/bin/env python3
"""Compares two synthesized netlists whose registers share names, and finds the fan-in cones that changed.

Every net gets a structural signature: the gate that drives it and the signatures at that gate's inputs, down to
register, latch and macro outputs, input ports and cells that the source instantiates by name. An endpoint (an
input pin of a register, latch or macro, or an output port) is built otherwise if its signature changed, and
changed if its value differs on random patterns or a cell that the source instantiates lies in its cone.
"""
import argparse
import hashlib
import json
import re
import sys
import random
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def liberty_outputs(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if cell and pin and found and (cell, pin) not in functions:
                functions[(cell, pin)] = found.group(1)
            found = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
    return outputs, functions


def python_expression(function):
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", function))
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def expand_ports(text):
    ports = {}
    for line in text.splitlines():
        found = PORT.match(line)
        if not found:
            continue
        direction, width, name = found.group(1), found.group(2), clean(found.group(3))
        if width:
            high, low = [int(x) for x in re.findall(r"\d+", width)]
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


INSTANCE_TEXT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN_TEXT = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, path, outputs, functions, boundary):
        text = open(path).read()
        self.ports = expand_ports(text)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for found in INSTANCE_TEXT.finditer(text):
            kind = found.group(1)
            if kind in ("module", "input", "output", "wire", "assign", "inout") or kind not in outputs:
                continue
            pins = {pin: clean(net) for pin, net in PIN_TEXT.findall(found.group(3)) if net.strip()}
            self.cells[clean(found.group(2))] = (kind, pins)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[kind]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = outputs
        self.functions = functions
        self.boundary = boundary
        self.memo = {}
        self.values = {}

    def is_sequential(self, name):
        kind = self.cells[name][0]
        return any(re.fullmatch(pattern, kind) for pattern in self.boundary)

    def is_named(self, name):
        return not name.startswith("_")

    def inputs_of(self, name):
        kind, pins = self.cells[name]
        return sorted((p, n) for p, n in pins.items() if p not in self.outputs[kind])

    def walk(self, net, leaf, gate, memo):
        # post-order over the gates behind a net; leaf(net) or gate(net, cell, pin) gives each net's value
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            value = leaf(top)
            if value is not None:
                memo[top] = value
                stack.pop()
                continue
            name, pin = self.driver[top]
            waiting = [n for _, n in self.inputs_of(name) if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[top] = gate(top, name, pin)
            stack.pop()
        return memo[net]

    def source_key(self, net):
        if net not in self.driver:
            return ("port", net) if self.ports.get(net) == "input" else ("open", "")
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return ("cell", name, pin)
        return None

    def signature(self, net):
        def leaf(top):
            key = self.source_key(top)
            if key is None and self.is_named(self.driver[top][0]):
                key = ("named", *self.driver[top])
            return None if key is None else digest(key)

        def gate(top, name, pin):
            kind = self.cells[name][0]
            return digest(("gate", kind, pin, tuple((p, self.memo[n]) for p, n in self.inputs_of(name))))
        return self.walk(net, leaf, gate, self.memo)

    def value(self, net, draw):
        def leaf(top):
            key = self.source_key(top)
            return None if key is None else draw(key)

        def gate(top, name, pin):
            kind = self.cells[name][0]
            scope = {p: self.values[n] for p, n in self.inputs_of(name)}
            scope["MASK"] = MASK
            return eval(python_expression(self.functions[(kind, pin)]), {}, scope) & MASK
        return self.walk(net, leaf, gate, self.values)

    def behind(self, net):
        # gates and named cells behind a net, down to registers, latches, macros and ports
        found = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top not in self.driver:
                continue
            seen.add(top)
            name, _ = self.driver[top]
            if self.is_sequential(name):
                continue
            found.add(name)
            stack.extend(n for _, n in self.inputs_of(name))
        return found

    def endpoints(self):
        points = {}
        for name, (kind, pins) in self.cells.items():
            if self.is_sequential(name):
                for pin, net in pins.items():
                    if pin not in self.outputs[kind]:
                        points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--boundary", nargs="+", default=[r"sg13g2_s?dfr\w+", r"sg13g2_dll\w+", r"RM_\w+"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, functions = liberty_outputs(args.liberty)
    old = Netlist(args.old, outputs, functions, args.boundary)
    new = Netlist(args.new, outputs, functions, args.boundary)
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise SystemExit("endpoints of the old netlist are gone: " + " ".join(removed[:20]))
    added = sorted(set(new_points) - set(old_points))
    if added:
        raise SystemExit("the new netlist has endpoints that the old one lacks: " + " ".join(added[:20]))

    # the same random values at every register, latch, macro output and input port of both netlists
    draws = {}
    generator = random.Random(args.seed)

    def draw(key):
        if key[0] == "open":
            return 0
        if key not in draws:
            # quarters at densities of ones of 1/2, 1/8, 7/8 and 1/32, so that wide decodes are hit too
            quarter = PATTERNS // 4
            parts = [generator.getrandbits(quarter)]
            parts.append(generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter))
            parts.append(generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter))
            sparse = generator.getrandbits(quarter)
            for _ in range(4):
                sparse &= generator.getrandbits(quarter)
            parts.append(sparse)
            draws[key] = sum(part << (index * quarter) for index, part in enumerate(parts))
        return draws[key]

    # changed: another function, or behind a cell that the source instantiates and the old netlist lacks
    new_named = {name for name in new.cells if new.is_named(name) and not new.is_sequential(name)
                 and name not in old.cells}
    structural = [p for p, net in new_points.items() if old.signature(old_points[p]) != new.signature(net)]
    functional = [p for p in structural if old.value(old_points[p], draw) != new.value(new_points[p], draw)]
    by_new_cell = [p for p in structural if new.behind(new_points[p]) & new_named]
    changed = sorted(set(functional) | set(by_new_cell))
    unreached = sorted(new_named - set().union(*[new.behind(new_points[p]) for p in changed])) if changed else sorted(new_named)
    if unreached:
        raise SystemExit("instantiated cells that reach no endpoint: " + " ".join(unreached[:20]))

    old_cone = set().union(*[old.behind(old_points[p]) for p in changed]) if changed else set()
    screen = {
        "changed_endpoints": {p: {"old": old_points[p], "new": new_points[p]} for p in changed},
        "old_cone_cells": len(old_cone),
        "new_named_cells": sorted(new_named),
    }
    json.dump(screen, open(args.out, "w"), indent=1, sort_keys=True)
    print(f"endpoints: {len(new_points)}; {len(structural)} built otherwise, {len(functional)} of them with "
          f"another function on {PATTERNS} random patterns, {len(by_new_cell)} behind new instantiated cells")
    print(f"changed: {len(changed)} endpoints, {len(old_cone)} cells in their old cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())

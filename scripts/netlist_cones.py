#!/usr/bin/env python3
"""Netlist cones of the routed layout"""

import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


def read_liberty_functions(paths):
    """Cell name -> (input pins, {output pin: function}) for every combinational cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, pos = 1, start
            while depth:
                brace = re.compile(r"[{}]").search(text, pos)
                depth += 1 if brace.group(0) == "{" else -1
                pos = brace.end()
            body = text[start:pos]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head.split("pin (")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = (inputs, outputs)
    return cells


def python_function(function):
    """Liberty function text as a Python expression on integers used as bit vectors"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, function, "eval")


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        text = open(path).read()
        self.insts = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
            self.insts[name.lstrip("\\")] = (cell, pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.insts.items():
            outputs = self.outputs_of(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def outputs_of(self, cell):
        if cell in self.liberty:
            return set(self.liberty[cell][1])
        return {"QN", "Q", "GCLK", "Y", "L", "H", "CON", "SN"}

    def is_source(self, net):
        """A cone stops at a register or clock gate output, a port or an undriven net"""
        if net not in self.driver:
            return True
        cell = self.insts[self.driver[net][0]][0]
        return bool(SEQUENTIAL.match(cell)) or cell not in self.liberty

    def cone(self, net, cells=None, support=None):
        """Cells and source nets of the fan-in cone of a net"""
        cells = set() if cells is None else cells
        support = set() if support is None else support
        stack = [net]
        while stack:
            current = stack.pop()
            if self.is_source(current):
                support.add(current)
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            cell, pins = self.insts[name]
            for pin in self.liberty[cell][0]:
                stack.append(pins[pin])
        return cells, support

    def evaluate(self, nets, values, mask):
        """Values of nets, given values of their sources, as integers holding one bit per pattern"""
        memo = dict(values)

        def value(net):
            if net in memo:
                return memo[net]
            if self.is_source(net):
                raise KeyError(f"no value for source net {net}")
            name, pin = self.driver[net]
            cell, pins = self.insts[name]
            function = self.liberty[cell][1][pin]
            if function not in self.compiled:
                self.compiled[function] = python_function(function)
            inputs = {p: value(pins[p]) for p in self.liberty[cell][0]}
            memo[net] = eval(self.compiled[function], {}, inputs) & mask
            return memo[net]

        for net in nets:
            value(net)
        return memo

    def register_of(self, net):
        """Register name and polarity of a register output net"""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        register = re.sub(r"\$.*$", "", name)
        return register, pin


def random_patterns(names, width, seed=1):
    rng = random.Random(seed)
    return {name: rng.getrandbits(width) for name in names}

#!/usr/bin/env python3
"""Scan shift simulation of a stitched vbe_part or vbe_top netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
SHIFT_HALF_PERIOD_NS = 5.0
PATTERN_HEAD = 32 + 16 + 16 + 127


class NetlistError(Exception):
    pass


# Verilog netlist reader

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=#])"
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, sized, number, punct = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif sized is not None:
            tokens.append(("const", re.sub(r"\s", "", sized)))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("p", punct))
    return tokens


def const_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        for digit in digits:
            bits += "xxxx" if digit in "xz?" else format(int(digit, 16), "04b")
    elif base == "o":
        for digit in digits:
            bits += "xxx" if digit in "xz?" else format(int(digit, 8), "03b")
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x").replace("?", "x")
    width = int(width) if width else 32
    fill = bits[0] if bits and bits[0] == "x" else "0"
    bits = (fill * width + bits)[-width:]
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, value):
        depth = 0
        while True:
            kind, text = self.take()
            if kind == "eof":
                raise NetlistError(f"no '{value}' before the end of the netlist")
            if text in "({[":
                depth += 1
            elif text in ")}]":
                depth -= 1
            elif text == value and depth <= 0:
                return

    def parse(self):
        modules = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                module = self.module()
                modules[module.name] = module
            else:
                self.take()
        return modules

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek()[1] != ")":
                kind, text = self.take()
                if text in ("input", "output", "inout"):
                    direction = text
                    width = None
                elif text in ("wire", "reg", "logic", "signed"):
                    pass
                elif text == "[":
                    self.position -= 1
                    width = self.range()
                elif text == ",":
                    pass
                elif kind == "id":
                    module.ports.append(text)
                    if direction:
                        module.directions[text] = direction
                        module.ranges[text] = width
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if kind == "eof":
                raise NetlistError(f"module {module.name} has no endmodule")
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif text in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise NetlistError(f"module {module.name} is not a gate-level netlist ('{text}')")
            elif kind == "id":
                self.instance(module)
            else:
                self.take()

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                module.ranges[name] = width
            elif name not in module.ranges or width is not None:
                module.ranges[name] = width
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], ["const" + kind[-1]]))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([(name, None)], self.expression()))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            self.skip_to(")")
        name = self.take()[1]
        self.take("(")
        connections = {}
        ordered = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                if self.peek()[1] == ")":
                    connections[pin] = None
                else:
                    connections[pin] = self.expression()
                self.take(")")
            else:
                ordered.append(self.expression())
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, ordered))

    def expression(self):
        """Bits of an expression, most significant first: (net, bit) or 'constX'."""
        kind, text = self.take()
        if text == "{":
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = []
                while True:
                    inner += self.expression()
                    if self.take()[1] == "}":
                        break
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return const_bits(text)
        if kind == "num":
            return const_bits("32'd" + text)
        if kind != "id":
            raise NetlistError(f"unexpected '{text}' in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(text, bit) for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [(text, msb)]
        return [(text, "all")]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokenize(Path(path).read_text())).parse())
    return modules


# cell and macro models

def cell_base(name):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", name)


def read_models(files):
    """Port directions of each model, and buf or not for single-input cells."""
    models = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                kind, names = declaration.groups()
                names = re.sub(r"\[[^\]]*\]", " ", names)
                names = re.sub(r"\b(wire|reg|logic)\b", " ", names)
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    directions[port] = kind
            function = None
            function_part = body.split("specify")[0]
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(", function_part, re.M)
            if gates in (["buf"], ["not"]) and len(directions) == 2:
                function = gates[0]
            models[name] = (directions, function)
    return models


# flattening

class Flat:
    def __init__(self):
        self.parent = []
        self.names = []
        self.cells = []
        self.ports = {}

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # constants stay the root, so that a tie is seen as one
            if self.names[second].startswith("const"):
                first, second = second, first
            self.parent[second] = first


def bits_of(module, name):
    width = module.ranges.get(name)
    if width is None:
        return [(name, None)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [(name, bit) for bit in range(msb, lsb + step, step)]


def flatten(modules, top, models):
    flat = Flat()
    constants = {value: flat.new("const" + value) for value in "01x"}

    def elaborate(module, prefix, bound):
        local = {}

        def net(key):
            if key not in local:
                name = key[0] if key[1] is None else f"{key[0]}[{key[1]}]"
                local[key] = flat.new(prefix + name)
            return local[key]

        def resolve(bits):
            resolved = []
            for bit in bits:
                if isinstance(bit, str):
                    resolved.append(constants[bit[-1]])
                elif bit[1] == "all":
                    resolved += [net(key) for key in bits_of(module, bit[0])]
                elif bit[1] is not None and module.ranges.get(bit[0]) is None and (bit[0], None) in local:
                    raise NetlistError(f"{prefix}{bit[0]} is a scalar, not a bus")
                else:
                    resolved.append(net(bit))
            return resolved

        for port, nets in bound.items():
            keys = bits_of(module, port)
            for key, outer in zip(keys, nets):
                flat.union(net(key), outer)

        for left, right in module.assigns:
            left = resolve(left)
            right = resolve(right)
            for first, second in zip(reversed(left), reversed(right)):
                flat.union(first, second)

        for cell, name, connections, ordered in module.instances:
            if cell in modules:
                child = modules[cell]
                if ordered:
                    connections = dict(zip(child.ports, ordered))
                inner = {}
                for port, expression in connections.items():
                    if expression is None:
                        continue
                    nets = resolve(expression)
                    width = len(bits_of(child, port))
                    inner[port] = list(reversed(list(reversed(nets))[:width]))
                    if len(nets) < width:
                        inner[port] = [flat.new(f"{prefix}{name}.{port}.pad") for _ in range(width - len(nets))] + nets
                elaborate(child, f"{prefix}{name}.", inner)
                continue
            model = models.get(cell_base(cell)) or models.get(cell)
            if model is None:
                raise NetlistError(f"no model for cell {cell} ({prefix}{name})")
            if ordered:
                raise NetlistError(f"{prefix}{name} connects its pins by position")
            pins = {}
            for pin, expression in connections.items():
                if expression is not None:
                    pins[pin] = resolve(expression)
            flat.cells.append((prefix + name, cell, pins))

    top_module = modules[top]
    bound = {}
    for port in top_module.ports:
        bound[port] = [flat.new(f"{port}[{bit}]" if bit is not None else port)
                       for _, bit in bits_of(top_module, port)]
        flat.ports[port] = bound[port]
    elaborate(top_module, "", bound)
    return flat


# chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None


def trace_chains(flat, models, count):
    loads = {}
    drivers = {}
    scan_flops = {}
    for index, (name, cell, pins) in enumerate(flat.cells):
        directions, _ = models.get(cell_base(cell)) or models.get(cell)
        for pin, nets in pins.items():
            for net in nets:
                root = flat.find(net)
                if directions.get(pin) == "output":
                    drivers.setdefault(root, []).append((index, pin))
                else:
                    loads.setdefault(root, []).append((index, pin))
        if re.match(r"SDF[HL]x", cell):
            scan_flops[index] = name

    outputs = {}
    for bit, net in enumerate(flat.ports.get("scan_out", [])[::-1]):
        outputs.setdefault(flat.find(net), []).append(bit)

    def next_stop(net):
        """Follow buffers and inverters from net to SI pins and scan outputs."""
        stops = []
        frontier = [(flat.find(net), 0)]
        seen = set()
        while frontier:
            root, inverted = frontier.pop()
            if root in seen:
                continue
            seen.add(root)
            for bit in outputs.get(root, []):
                stops.append(("port", bit, inverted))
            for index, pin in loads.get(root, []):
                _, cell, pins = flat.cells[index]
                function = (models.get(cell_base(cell)) or models.get(cell))[1]
                if index in scan_flops and pin == "SI":
                    stops.append(("flop", index, inverted))
                elif re.match(r"D[HL]Lx", cell) and pin == "D":
                    # a lockup latch passes the bit on, half a cycle later
                    frontier.append((flat.find(pins["Q"][0]), inverted))
                elif function is not None:
                    output = [p for p in pins if p != pin]
                    if output:
                        frontier.append((flat.find(pins[output[0]][0]), inverted + (function == "not")))
        return stops

    chains = []
    on_chain = {}
    in_nets = flat.ports.get("scan_in", [])[::-1]
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        if index >= len(in_nets) or index >= len(flat.ports.get("scan_out", [])):
            chain.error = f"no scan_in[{index}] or scan_out[{index}] port"
            continue
        net = in_nets[index]
        where = f"scan_in[{index}]"
        while True:
            stops = next_stop(net)
            if len(stops) == 0:
                chain.error = f"broken after {where}: its net reaches no SI pin and no scan_out[{index}]"
                break
            if len(stops) > 1:
                names = [f"scan_out[{s[1]}]" if s[0] == "port" else flat.cells[s[1]][0] + "/SI" for s in stops[:4]]
                chain.error = f"forks after {where} into {', '.join(names)}"
                break
            kind, target, inverted = stops[0]
            chain.inversions += inverted
            if kind == "port":
                if target != index:
                    chain.error = f"ends on scan_out[{target}] instead of scan_out[{index}]"
                break
            if target in on_chain:
                chain.error = f"reaches {flat.cells[target][0]} again (chain {on_chain[target]})"
                break
            on_chain[target] = index
            chain.flops.append(target)
            chain.inversions += 1
            pins = flat.cells[target][2]
            if "QN" not in pins:
                chain.error = f"broken at {flat.cells[target][0]}: QN is unconnected"
                break
            net = pins["QN"][0]
            where = flat.cells[target][0]
        if chain.error is None and not chain.flops:
            chain.error = "holds no scan flop"
    unchained = [name for index, name in scan_flops.items() if index not in on_chain]
    return chains, unchained, scan_flops


def clock_root(flat, models, drivers, net):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        root = flat.find(net)
        for port, nets in flat.ports.items():
            if any(flat.find(n) == root for n in nets):
                return port
        driver = drivers.get(root)
        if not driver:
            return None
        index, pin = driver[0]
        _, cell, pins = flat.cells[index]
        if cell.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"][0]
        elif (models.get(cell_base(cell)) or models.get(cell))[1] is not None:
            net = pins["A"][0]
        else:
            return None
    return None


def driver_map(flat, models):
    drivers = {}
    for index, (name, cell, pins) in enumerate(flat.cells):
        directions, _ = models.get(cell_base(cell)) or models.get(cell)
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    drivers.setdefault(flat.find(net), []).append((index, pin))
    return drivers


# shift cone

def shift_cone(flat, models, drivers, chain, scan_flops):
    """Cells that can reach scan_out of one chain while scan_en is high.

    Logic that feeds only D pins is left out, and so are the scan flops of
    other chains, so that each chain simulates on its own. In shift mode no D
    pin is selected, and a flop whose SE does not reach scan_en loads the
    undriven D as X and fails.
    """
    members = set(chain.flops)
    kept = set()
    out_nets = flat.ports["scan_out"][::-1]
    pending = [flat.find(out_nets[chain.index])]
    for index in members:
        pending += [flat.find(flat.cells[index][2][pin][0]) for pin in ("SI", "SE", "CLK")
                    if pin in flat.cells[index][2]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, _ in drivers.get(net, []):
            if index in kept or (index in scan_flops and index not in members):
                continue
            kept.add(index)
            name, cell, pins = flat.cells[index]
            directions, _ = models.get(cell_base(cell)) or models.get(cell)
            for pin, nets in pins.items():
                if directions.get(pin) == "output" or (index in scan_flops and pin == "D"):
                    continue
                pending += [flat.find(n) for n in nets]
    return sorted(kept)


def write_cone(path, flat, module, kept, scan_flops):
    def net_name(net):
        root = flat.find(net)
        text = flat.names[root]
        if text.startswith("const"):
            return "1'b" + text[-1]
        return f"n{root}"

    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    used = set()
    body = []
    for port in module.ports:
        width = module.ranges.get(port)
        declared = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {module.directions[port]}{declared} {port};")
        for bit, net in zip(bits_of(module, port), flat.ports[port]):
            reference = port if bit[1] is None else f"{port}[{bit[1]}]"
            name = net_name(net)
            if name.startswith("1'b"):
                if module.directions[port] == "output":
                    body.append(f"  assign {reference} = {name};")
                continue
            used.add(name)
            if module.directions[port] == "input":
                body.append(f"  assign {name} = {reference};")
            else:
                body.append(f"  assign {reference} = {name};")
    for index in kept:
        name, cell, pins = flat.cells[index]
        connections = []
        for pin, nets in pins.items():
            if index in scan_flops and pin == "D":
                continue
            names = [net_name(net) for net in nets]
            used.update(n for n in names if not n.startswith("1'b"))
            connections.append(f".{pin}({names[0] if len(names) == 1 else '{' + ', '.join(names) + '}'})")
        body.append(f"  {cell} \\{name} ({', '.join(connections)});")
    lines += [f"  wire {name};" for name in sorted(used)]
    lines += body
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# simulation

def cell_library(work, flow_home, suffixes):
    """Kit models for every threshold voltage used, renamed from the RVT files."""
    stdcell = flow_home / "platforms/asap7/verilog/stdcell"
    files = []
    for name in CELL_FILES:
        path = stdcell / name
        if not path.is_file():
            raise NetlistError(f"no ASAP7 cell model {path}")
        files.append(path)
    text = "".join(path.read_text() for path in files)
    # The kit's models have no delays, so a flop behind more clock buffers
    # than its neighbour in the chain sampled the neighbour's new value in
    # the same time step (run T7: two top chains of 4,440 and 4,439 flops
    # shifted as 4,433 and 4,343). Each flip-flop's output therefore changes
    # 10 ps after its clock edge; clock gates and latches keep the models'
    # zero delay.
    text = re.sub(
        r"(module (?:DFF|SDF)\w*.*?endmodule)",
        lambda module: re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", module.group(1)),
        text, flags=re.S)
    files = [work / "cells_R.v"]
    files[0].write_text(text)
    renamed = []
    for suffix in sorted(suffixes - {"R"}):
        path = work / f"cells_{suffix}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R(?=[\s(;])", f"_ASAP7_75t_{suffix}", text))
        renamed.append(path)
    return files + renamed


def chain_pattern(index, length):
    """0011 blocks, a walking one, a walking zero and a PRBS7, then 0011 again."""
    bits = [(i + index) // 2 % 2 for i in range(32)]
    bits += [1] + [0] * 15
    bits += [0] + [1] * 15
    state = (0x7F ^ (index * 0x15)) & 0x7F or 1
    for _ in range(127):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    while len(bits) < length:
        bits.append(len(bits) // 2 % 2)
    return bits[:length]


def write_bench(path, module, chains_width, clocks, cycles, pattern_file, trace_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  reg {declared}{port};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  reg [{chains_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer trace;",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for port in module.ports:
        if module.directions.get(port) != "input":
            continue
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port in ("scan_en", "test_mode"):
            lines.append(f"    {port} = 1'b1;")
        elif port.endswith("rst_n") or port == "hresetn":
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = '0;")
    lines += [
        "  end",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #{SHIFT_HALF_PERIOD_NS} {clock} = !{clock};")
    lines += [
        "",
        "  // scan_out is sampled, then scan_in changed, at each falling edge",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      $fdisplay(trace, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        f"    @(negedge {clocks[0]});",
        "    $fdisplay(trace, \"%b\", scan_out);",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched gate-level netlist of the level")
    parser.add_argument("--level", required=True, choices=["vbe_part", "vbe_top"])
    parser.add_argument("--part-netlist", type=Path,
                        help="stitched vbe_part netlist, read with a vbe_top netlist")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, skip the simulation")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    args = parser.parse_args()

    work = args.work or ROOT / "build" / "scan_shift" / args.level
    work.mkdir(parents=True, exist_ok=True)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    failures = []
    passed = 0
    start = time.monotonic()

    def fail(message):
        print(f"FAIL {message}")
        failures.append(message)

    # read
    netlists = [args.netlist]
    if args.level == "vbe_top":
        if args.part_netlist is None:
            fail("vbe_top: no vbe_part netlist given (--part-netlist)")
            print(f"0 passed, {len(failures)} failed")
            return 1
        netlists.append(args.part_netlist)
    for path in netlists:
        if not path.is_file():
            fail(f"no netlist {path}")
    if failures:
        print(f"0 passed, {len(failures)} failed")
        return 1
    try:
        modules = read_netlists(netlists)
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in {args.netlist}")
        macro_files = sorted((ROOT / "macros").glob("*.v"))
        stdcell = flow_home / "platforms/asap7/verilog/stdcell"
        models = read_models([stdcell / name for name in CELL_FILES] + macro_files)
        flat = flatten(modules, args.level, models)
    except (NetlistError, OSError, ValueError) as error:
        fail(f"reading the netlist: {error}")
        print(f"0 passed, {len(failures)} failed")
        return 1
    print(f"{args.level}: {len(flat.cells)} cells read in {time.monotonic() - start:.1f} s")

    # trace
    top = modules[args.level]
    width = top.ranges.get("scan_in")
    count = abs(width[0] - width[1]) + 1 if width else 1
    chains, unchained, scan_flops = trace_chains(flat, models, count)
    drivers = driver_map(flat, models)
    groups = {}
    for chain in chains:
        if chain.error:
            fail(f"chain {chain.index} {chain.error}")
            continue
        clocks = {clock_root(flat, models, drivers, flat.cells[i][2]["CLK"][0]) for i in chain.flops}
        owners = {re.match(r"(u_part\d+\.)?", flat.cells[i][0]).group(1) or "" for i in chain.flops}
        print(f"chain {chain.index}: {len(chain.flops)} flops, {chain.inversions % 2 and 'inverting' or 'non-inverting'}, "
              f"clock {', '.join(sorted(str(c) for c in clocks))}")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain.index} mixes clocks or has an unclocked flop: {sorted(str(c) for c in clocks)}")
        groups.setdefault((tuple(sorted(str(c) for c in clocks)), tuple(sorted(owners))), []).append(chain)
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, for example {', '.join(unchained[:3])}")
    for key, members in groups.items():
        lengths = [len(chain.flops) for chain in members]
        if max(lengths) - min(lengths) > 1:
            fail(f"chains {', '.join(str(c.index) for c in members)} on {key[0][0]} differ in length: {lengths}")
    if args.trace_only:
        traced = [chain for chain in chains if not chain.error]
        print(f"{len(traced)} passed, {len(failures)} failed")
        return 1 if failures else 0

    # cell models
    suffixes = {CELL_SUFFIX.search(cell).group(1) for _, cell, _ in flat.cells if CELL_SUFFIX.search(cell)}
    try:
        cells = cell_library(work, flow_home, suffixes)
    except NetlistError as error:
        fail(str(error))
        print(f"{passed} passed, {len(failures)} failed")
        return 1
    clock_ports = [port for port in ("core_clk", "hclk") if port in top.ports]

    # one simulation a chain, each on its own shift cone
    def simulate(chain):
        folder = work / f"chain{chain.index}"
        folder.mkdir(exist_ok=True)
        cycles = len(chain.flops) + PATTERN_HEAD
        pattern = chain_pattern(chain.index, cycles)
        pattern_file = folder / "pattern.txt"
        pattern_file.write_text("".join(
            "".join(str(pattern[cycle]) if index == chain.index else "0" for index in reversed(range(count))) + "\n"
            for cycle in range(cycles)))
        trace_file = folder / "scan_out.txt"
        bench = folder / "scan_shift_tb.v"
        write_bench(bench, top, count, clock_ports, cycles, pattern_file, trace_file)
        kept = shift_cone(flat, models, drivers, chain, scan_flops)
        cone = folder / "shift_cone.v"
        write_cone(cone, flat, top, kept, scan_flops)
        image = folder / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(cone)]
        command += [str(path) for path in cells + macro_files]
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
            return None, f"Icarus could not compile its shift cone: {errors[:1]} (see {folder / 'compile.log'})"
        trace_file.unlink(missing_ok=True)
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
        (folder / "sim.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not trace_file.is_file():
            return None, f"simulation did not finish (see {folder / 'sim.log'})"
        samples = trace_file.read_text().split()
        seen = [line[len(line) - 1 - chain.index] for line in samples]
        return (seen, pattern, len(kept)), None

    traced = [chain for chain in chains if not chain.error]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, traced))

    # compare
    for chain, (outcome, error) in zip(traced, results):
        if error:
            fail(f"chain {chain.index}: {error}")
            continue
        seen, pattern, cone_size = outcome
        length = len(chain.flops)
        parity = chain.inversions % 2
        expected = [str(bit ^ parity) for bit in pattern]
        unknown = [cycle for cycle in range(length, len(seen)) if seen[cycle] not in "01"]
        if unknown:
            fail(f"chain {chain.index}: scan_out[{chain.index}] is {seen[unknown[0]]} in cycle {unknown[0]}, "
                 f"after a flush of {length} cycles ({len(unknown)} unknown samples)")
            continue
        wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != expected[cycle - length]]
        if wrong:
            found = None
            for delay in range(0, len(seen) - 64):
                for inverted in (0, 1):
                    window = range(max(delay, len(seen) - PATTERN_HEAD), len(seen))
                    if all(seen[c] in "01" and int(seen[c]) ^ inverted == pattern[c - delay] for c in window):
                        found = (delay, inverted)
                        break
                if found:
                    break
            detail = (f"it shifts as {found[0]} flops{', inverted' if found[1] != parity else ''}"
                      if found else "the pattern never appears")
            fail(f"chain {chain.index}: {len(wrong)} wrong bits at scan_out[{chain.index}] "
                 f"from cycle {wrong[0]}, traced {length} flops ({detail})")
            continue
        print(f"chain {chain.index}: {len(seen) - length} pattern bits seen after {length} shifts "
              f"({cone_size} cells simulated)")
        passed += 1

    print(f"{args.level}: {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

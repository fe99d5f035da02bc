#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chain lengths and polarities traced from a netlist
# ==========================================================================

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BLOCK = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.S | re.M)
OUTPUT = re.compile(r"\boutput\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[[^\]]*\])?\s*"
                    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")

LOW_VT = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
RVT = "_ASAP7_75t_R"


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def read_models(paths):
    """Output pins of every module in the model files, and each module's text."""
    outputs = {}
    texts = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"model file {path} not found")
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        text = PRIMITIVE.sub("", text)
        for match in BLOCK.finditer(text):
            name = match.group(1)
            body = match.group(0)
            pins = set()
            for names in OUTPUT.findall(body):
                pins.update(part.strip() for part in names.split(","))
            outputs[name] = pins
            texts[name] = body
    return outputs, texts


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} not found")
    with open(path) as handle:
        return TOKEN.findall(COMMENT.sub("", handle.read()))


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    module = None
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue
        words = statement()
        if words[0] == "module":
            module = Module(words[1])
            continue
        if module is None:
            raise Failure(f"{path}: text outside a module near '{' '.join(words[:6])}'")
        if words[0] in ("input", "output", "inout", "wire"):
            declare(module, words)
        elif words[0] == "assign":
            split = words.index("=")
            module.assigns.append((words[1:split], words[split + 1:]))
        else:
            module.instances.append(instance(words, path))
    if module is not None:
        raise Failure(f"{path}: module {module.name} has no endmodule")
    return modules


def declare(module, words):
    kind = words[0]
    rest = words[1:]
    width = None
    if rest and rest[0] == "[":
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        module.widths[name] = width
        if kind != "wire":
            module.directions[name] = kind
            module.ports.append(name)


def instance(words, path):
    if len(words) < 3 or words[2] != "(":
        raise Failure(f"{path}: cannot read the statement '{' '.join(words[:8])}'")
    cell = words[0]
    name = words[1]
    pins = {}
    position = 3
    while words[position] == ".":
        pin = words[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            if words[position] in ("(", "{"):
                depth += 1
            elif words[position] in (")", "}"):
                if depth == 0:
                    break
                depth -= 1
            position += 1
        pins[pin] = words[start:position]
        position += 1
        if words[position] == ",":
            position += 1
    return cell, name, pins


def bits(module, expression):
    """The nets of an expression, most significant bit first."""
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        depth = 0
        part = []
        for word in expression[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                result += bits(module, part)
                part = []
            else:
                part.append(word)
        return result + bits(module, part)
    name = expression[0]
    if "'" in name:
        return [f"const:{name}"]
    if len(expression) == 4 and expression[1] == "[":
        return [f"{name}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, port):
    return bits(module, [port])


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

class Level:
    """Drivers and pin nets of one module, ready for tracing."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.drivers = {}
        self.aliases = {}
        self.cells = {}
        self.inputs = set()
        self.chained = set()
        self.chains = []
        for port in module.ports:
            if module.directions[port] == "input":
                self.inputs.update(port_bits(module, port))
        for target, source in module.assigns:
            for left, right in zip(bits(module, target), bits(module, source)):
                self.aliases[left] = right
        for cell, name, pins in module.instances:
            if cell in blocks:
                block = blocks[cell]
                directions = block.module.directions
                nets = {}
                for pin, expression in pins.items():
                    for pin_bit, net in zip(port_bits(block.module, pin), bits(module, expression)):
                        nets[pin_bit] = net
                        if directions.get(pin) == "output":
                            self.drive(net, name, pin_bit)
                self.cells[name] = (cell, nets)
                continue
            if cell not in outputs:
                raise Failure(f"no simulation model for cell {cell} (instance {name})")
            nets = {}
            for pin, expression in pins.items():
                connected = bits(module, expression)
                if connected:
                    nets[pin] = connected[0]
                    if pin in outputs[cell]:
                        self.drive(connected[0], name, pin)
            self.cells[name] = (cell, nets)

    def drive(self, net, name, pin):
        if net in self.drivers:
            raise Failure(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
        self.drivers[net] = (name, pin)

    def trace(self, scan_out, blocks):
        """Flops, inversions and start port of the chain that ends at scan_out."""
        net = scan_out
        flops = 0
        inverted = 0
        seen = set()
        while True:
            while net in self.aliases:
                net = self.aliases[net]
            if net in self.inputs:
                return flops, inverted, net
            if net in seen:
                raise Failure(f"the chain to {scan_out} runs in a loop through net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise Failure(f"the chain to {scan_out} is cut: net {net} has no driver")
            name, pin = self.drivers[net]
            cell, nets = self.cells[name]
            self.chained.add(name)
            if cell in blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise Failure(f"the chain to {scan_out} leaves {name} on its pin {pin}")
                length, flipped, start = blocks[cell].chains[int(match.group(1))]
                flops += length
                inverted ^= flipped
                net = nets.get(start)
                if net is None:
                    raise Failure(f"the chain to {scan_out} stops at the open pin {name}.{start}")
            elif cell.startswith("SDFH"):
                flops += 1
                inverted ^= 1
                net = nets.get("SI")
            elif cell.startswith(("BUF", "HB")):
                net = nets.get("A")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = nets.get("A")
            else:
                raise Failure(f"the chain to {scan_out} passes through {name} ({cell}), which is no buffer")
            if net is None:
                raise Failure(f"the chain to {scan_out} stops at an open input of {name} ({cell})")


def trace_level(module, outputs, blocks):
    level = Level(module, outputs, blocks)
    if "scan_out" not in module.widths or "scan_in" not in module.widths:
        raise Failure(f"module {module.name} has no scan_in and scan_out buses")
    high, low = module.widths["scan_out"]
    for index in range(min(high, low), max(high, low) + 1):
        length, inverted, start = level.trace(f"scan_out[{index}]", blocks)
        if start != f"scan_in[{index}]":
            raise Failure(f"the chain to scan_out[{index}] of {module.name} starts at {start}")
        if length == 0:
            raise Failure(f"no scan chain found between scan_in[{index}] and scan_out[{index}] of {module.name}")
        level.chains.append((length, inverted, start))

    # A flop cut out of its chain leaves a shorter chain that still shifts.
    loose = sorted(name for name, (cell, _) in level.cells.items()
                   if cell.startswith("SDFH") and name not in level.chained)
    if loose:
        raise Failure(f"{len(loose)} scan flops of {module.name} are on no chain, {loose[0]} among them")
    return level


# --------------------------------------------------------------------------
# Low-Vt cell models
# --------------------------------------------------------------------------

# The kit's Verilog covers the regular-Vt cells only. Every low-Vt and
# super-low-Vt cell of the netlists has the same function as its regular-Vt
# twin, so its model is the twin's text under its own name.
def lvt_models(modules, outputs, texts):
    used = set()
    for module in modules:
        used.update(cell for cell, _, _ in module.instances)
    result = []
    for cell in sorted(used):
        suffix = next((suffix for suffix in LOW_VT if cell.endswith(suffix)), None)
        if suffix is None or cell in outputs:
            continue
        twin = cell[: -len(suffix)] + RVT
        if twin not in texts:
            raise Failure(f"no simulation model for cell {cell}, nor for {twin}")
        result.append((cell, twin))
    return result


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(read_netlist(path))
    if options.top not in modules:
        raise Failure(f"module {options.top} is in none of {', '.join(options.netlist)}")
    outputs, texts = read_models(options.model)

    # The block instantiated by the top is traced first.
    lvt = lvt_models(modules.values(), outputs, texts)
    for cell, twin in lvt:
        outputs[cell] = outputs[twin]
    blocks = {}
    for name, module in modules.items():
        if name != options.top:
            blocks[name] = trace_level(module, outputs, {})
    top = trace_level(modules[options.top], outputs, blocks)

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "cells_lvt.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for cell, twin in lvt:
            handle.write(re.sub(rf"\bmodule\s+{twin}\b", f"module {cell}", texts[twin], count=1) + "\n\n")
    with open(os.path.join(options.out, "chains.hex"), "w") as handle:
        for length, inverted, _ in top.chains:
            handle.write(f"{inverted:01x}{length:04x}\n")
    with open(os.path.join(options.out, "chains.rpt"), "w") as handle:
        handle.write(f"{'chain':<7}{'flops':>7}{'inverted':>10}\n")
        for index, (length, inverted, _) in enumerate(top.chains):
            handle.write(f"{index:<7}{length:>7}{'yes' if inverted else 'no':>10}\n")

    lengths = [length for length, _, _ in top.chains]
    print(f"scan_chains: {options.top}: {len(lengths)} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} long, {len(lvt)} low-Vt cell models from their twins")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan_chains: FAIL: {failure}")
        sys.exit(1)

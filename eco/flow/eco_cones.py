# Functional ECO: sequential inputs whose fan-in changed between two netlists
import argparse
import hashlib
import json
import re
import sys

WIDTH = 65536
MASK = (1 << WIDTH) - 1


# Liberty: each cell's pin directions and output functions
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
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
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body).group(1)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split("timing")[0])
            pins[pin.group(1)] = (direction, function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


# Netlist as written by Yosys and OpenROAD: ports, cells and assigns
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    ports = {}
    cells = {}
    assigns = []
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if re.match(r"^wire\b", statement):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns.append((unescape(left), unescape(right)))
            continue
        instance = re.match(rf"^({token})\s+({token})\s*\((.*)\)$", statement)
        if not instance:
            sys.exit(f"eco cones: cannot read the statement '{statement[:120]}' of {path}")
        master, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = []
                for item in re.findall(r"\\\S+\s|[^\s,{}]+", value):
                    constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", item.strip())
                    if constant:
                        width = int(constant.group(1))
                        number = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
                        bits += [f"1'h{(number >> bit) & 1}" for bit in reversed(range(width))]
                    else:
                        bits.append(unescape(item))
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = unescape(value)
        cells[unescape(name)] = (master, pins)
    return ports, cells, assigns


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.cells, assigns = read_netlist(path)
        self.liberty = liberty
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, master, pin):
        if master in self.liberty:
            return self.liberty[master]["pins"][pin][0]
        return "output" if pin in MACRO_OUTPUTS.get(master, ()) else "input"

    def combinational(self, master):
        return master in self.liberty and not self.liberty[master]["sequential"]

    # Sequential inputs: every input pin of a flop, clock gate or macro, and the outputs
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.combinational(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    points[f"{name}/{pin}"] = self.resolve(net)
        for port, kind in self.ports.items():
            if kind == "output":
                points[port] = self.resolve(port)
        return points

    # Source value of a net that no combinational cell drives
    def source_key(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name}/{pin}"
        if net in self.ports:
            return net
        if net in ("1'h0", "1'b0"):
            return "const0"
        if net in ("1'h1", "1'b1"):
            return "const1"
        return f"undriven:{net}"

    def value(self, net, memo):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver and self.combinational(self.cells[driver[0]][0]):
                name, pin = driver
                master, pins = self.cells[name]
                waiting = [self.resolve(pins[input_pin]) for input_pin in pins
                           if self.direction(master, input_pin) == "input" and self.resolve(pins[input_pin]) not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {input_pin: memo[self.resolve(pins[input_pin])] for input_pin in pins
                          if self.direction(master, input_pin) == "input"}
                inputs["MASK"] = MASK
                function = self.liberty[master]["pins"][pin][1]
                memo[current] = eval(COMPILED[function], {}, inputs) & MASK
            else:
                key = self.source_key(current)
                if key == "const0":
                    memo[current] = 0
                elif key == "const1":
                    memo[current] = MASK
                else:
                    seed = hashlib.sha256(key.encode()).digest()
                    memo[current] = int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "big")
            stack.pop()
        return memo[net]

    # Combinational cells in the fan-in of a net, back to its sources
    def cone(self, net):
        cells = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if not driver or driver[0] in seen or not self.combinational(self.cells[driver[0]][0]):
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            master, pins = self.cells[driver[0]]
            for pin, pin_net in pins.items():
                if self.direction(master, pin) == "input":
                    stack.append(self.resolve(pin_net))
        return cells


MACRO_OUTPUTS = {}
COMPILED = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print("eco cones: reading the Liberty and the macros' pins")
    liberty = read_liberty(arguments.liberty)
    for cell in liberty.values():
        for direction, function in cell["pins"].values():
            if function and function not in COMPILED and not cell["sequential"]:
                COMPILED[function] = to_python(function)
    for lef in arguments.macro_lef:
        text = open(lef).read()
        for macro in re.finditer(r"\bMACRO\s+(\S+)\s(.*?)\bEND\s+\1\s", text, flags=re.S):
            outputs = set()
            for pin in re.finditer(r"\bPIN\s+(\S+)\s(.*?)\bEND\s+\1\s", macro.group(2), flags=re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            MACRO_OUTPUTS[macro.group(1)] = outputs

    print(f"eco cones: reading {arguments.old} and {arguments.new}")
    old = Netlist(arguments.old, liberty)
    new = Netlist(arguments.new, liberty)
    old_points = old.endpoints()
    new_points = new.endpoints()
    print(f"eco cones: {len(old_points)} sequential inputs and outputs before, {len(new_points)} after")

    # Compare each endpoint's function on the same random sources
    old_memo = {}
    new_memo = {}
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
            continue
        if old.value(old_points[point], old_memo) != new.value(net, new_memo):
            changed.append(point)
    removed = sorted(set(old_points) - set(new_points))
    print(f"eco cones: {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for point in changed:
        print(f"eco cones: changed {point}")
    for point in added:
        print(f"eco cones: added {point}")
    for point in removed:
        print(f"eco cones: removed {point}")

    # New cones, with the sources that they read
    new_flops = sorted({point.split("/")[0] for point in added if "/" in point
                        and point.split("/")[0] not in {p.split("/")[0] for p in old_points}})
    cone_cells = []
    for point in changed + added:
        for cell in new.cone(new_points[point]):
            if cell not in cone_cells:
                cone_cells.append(cell)

    # Buffers of the new netlist are taken as wires, and the repair buffers as it needs
    through = {}
    for cell in list(cone_cells):
        master, pins = new.cells[cell]
        if master.startswith("sg13g2_buf_"):
            through[new.resolve(pins["X"])] = new.resolve(pins["A"])
            cone_cells.remove(cell)

    def wire(net):
        net = new.resolve(net)
        while net in through:
            net = through[net]
        return net

    sources = {}
    for cell in cone_cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            net = wire(net)
            if new.direction(master, pin) == "input":
                driver = new.driver.get(net)
                if not driver or not new.combinational(new.cells[driver[0]][0]):
                    sources[net] = new.source_key(net)
    for point in changed + added:
        net = wire(new_points[point])
        driver = new.driver.get(net)
        if not driver or not new.combinational(new.cells[driver[0]][0]):
            sources[net] = new.source_key(net)
    result = {
        "changed": changed,
        "added": added,
        "removed": removed,
        "new_flops": [{"name": name, "master": new.cells[name][0],
                       "pins": {pin: wire(net) for pin, net in new.cells[name][1].items()}}
                      for name in new_flops],
        "endpoints": {point: wire(new_points[point]) for point in changed + added},
        "cells": [{"name": cell, "master": new.cells[cell][0],
                   "pins": {pin: wire(net) for pin, net in new.cells[cell][1].items()}}
                  for cell in cone_cells],
        "sources": sources,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"eco cones: {len(cone_cells)} cells in the new cones, {len(sources)} source nets, written to {arguments.out}")


if __name__ == "__main__":
    main()

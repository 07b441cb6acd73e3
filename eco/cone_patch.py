#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones of new and changed registers.

Both netlists are simulated on the same random values at every register
output, macro output and input port, test_mode and scan_en included, so
that a match holds in test mode as well (a reset taken before its test
bypass passes in functional mode alone). A
register whose data input differs, or that only the new netlist has, is a
target. Its cone is copied from the new netlist back to the first nets whose
values match a net of the start netlist, and eco/patch.tcl applies the plan.
"""

import argparse
import hashlib
import json
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
PREFIX = "eco1"


# Liberty: pin directions and output functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def read_cell(body):
    cell = {"inputs": set(), "outputs": {}, "sequential": False}
    if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body):
        cell["sequential"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        # nested pin groups of a bus are read on their own
        own = re.sub(r"\bpin\s*\([^)]*\)\s*\{[^{}]*(\{[^{}]*\}[^{}]*)*\}", "", pin_body) \
            if match.group(1) == "bus" else pin_body
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
        if not direction:
            continue
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
        if direction.group(1) == "input":
            cell["inputs"].add(match.group(2))
        elif direction.group(1) == "output":
            cell["outputs"][match.group(2)] = function.group(1) if function else None
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# Structural Verilog, flat

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-F_xz]+|\d+|\[[^\]]*\]|[(){},.;=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = []
        self.read(path)

    def read(self, path):
        words = tokens(open(path).read())
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output", "wire", "inout"):
                index = self.declaration(words, index)
            elif word == "assign":
                end = words.index(";", index)
                left = self.bits(words[index + 1:words.index("=", index)])
                right = self.bits(words[words.index("=", index) + 1:end])
                self.aliases.extend(zip(left, right))
                index = end + 1
            elif word in ("module", "endmodule"):
                index = words.index(";", index) + 1 if word == "module" else index + 1
            else:
                index = self.instance(words, index)

    def declaration(self, words, index):
        kind = words[index]
        end = words.index(";", index)
        body = words[index + 1:end]
        width = None
        if body and body[0].startswith("["):
            high, low = [int(v) for v in body[0][1:-1].split(":")]
            width = (high, low)
            body = body[1:]
        for name in [plain(w) for w in body if w != ","]:
            self.widths[name] = width
            if kind in ("input", "output"):
                bits = self.expand(name)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        return end + 1

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def bits(self, words):
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", word):
                size, value = word.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                result.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1))
                index += 1
                continue
            name = plain(word)
            if index + 1 < len(words) and words[index + 1].startswith("["):
                select = words[index + 1][1:-1]
                if ":" in select:
                    high, low = [int(v) for v in select.split(":")]
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(f"{name}[{select}]")
                index += 2
                continue
            result.extend(self.expand(name))
            index += 1
        return result

    def instance(self, words, index):
        master = words[index]
        name = plain(words[index + 1])
        index += 2
        if words[index] != "(":
            raise ValueError(f"unexpected '{words[index]}' after {master} {name}")
        depth = 0
        pins = {}
        start = index
        while True:
            word = words[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = words[start + 1:index]
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                close = position + 3
                level = 1
                while level:
                    if body[close] == "(":
                        level += 1
                    elif body[close] == ")":
                        level -= 1
                    close += 1
                pins[pin] = self.bits(body[position + 3:close - 1])
                position = close
            else:
                position += 1
        self.cells[name] = (master, pins)
        return index + 2


# Simulation

def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


class Simulation:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.value = {}
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"cone_patch: no Liberty cell {master} ({name})")
            for pin, nets in pins.items():
                if self.is_output(cell, pin):
                    for bit, net in enumerate(nets):
                        if net and not net.startswith("1'b"):
                            self.driver[net] = (name, pin, bit, len(nets))
        self.functions = {}

    @staticmethod
    def is_output(cell, pin):
        return pin in cell["outputs"]

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def evaluate(self, net):
        net = self.resolve(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            result, missing = self.try_net(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit(f"cone_patch: combinational loop at {current}")
                continue
            self.value[current] = result
            stack.pop()
        return self.value[net]

    def try_net(self, net):
        if net.startswith("1'b"):
            return (MASK if net == "1'b1" else 0), []
        if net in self.alias:
            source = self.resolve(net)
            if source in self.value:
                return self.value[source], []
            return None, [source]
        if net not in self.driver:
            return random_word("net:" + net), []
        name, pin, bit, width = self.driver[net]
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        function = cell["outputs"][pin]
        if cell["sequential"] or function is None or width > 1 or master.startswith("RM_"):
            suffix = f"[{width - 1 - bit}]" if width > 1 else ""
            return random_word(f"state:{name}/{pin}{suffix}"), []
        if function in ("0", "1"):
            return (MASK if function == "1" else 0), []
        if function not in self.functions:
            self.functions[function] = compile_function(function)
        names, code = self.functions[function]
        inputs = {}
        missing = []
        for input_name in names:
            nets = pins.get(input_name)
            source = self.resolve(nets[0]) if nets else "1'b0"
            if source in self.value:
                inputs[input_name] = self.value[source]
            elif source.startswith("1'b"):
                inputs[input_name] = MASK if source == "1'b1" else 0
            else:
                missing.append(source)
        if missing:
            return None, missing
        return eval(code, {}, inputs) & MASK, []


def is_register(library, master):
    cell = library[master]
    return cell["sequential"] and "D" in cell["inputs"] and not master.startswith("RM_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    start = Netlist(args.start)
    new = Netlist(args.new)
    # Registers that synthesis names by number only (u_allocator._19004_) may
    # take another number in the new netlist. Where a unit has exactly one
    # such register of a cell type on each side, the two are taken as one.
    start_registers = {n: c for n, c in start.cells.items() if is_register(library, c[0])}
    new_registers = {n: c for n, c in new.cells.items() if is_register(library, c[0])}
    renamed = {}
    unmatched = {}
    for side, own, other in (("start", start_registers, new_registers), ("new", new_registers, start_registers)):
        for name in sorted(set(own) - set(other)):
            if re.search(r"\._\d+_$", name):
                unit = name.rsplit(".", 1)[0]
                flop = own[name][0].replace("sg13g2_sdfrbpq", "sg13g2_dfrbpq")
                unmatched.setdefault((unit, flop), {}).setdefault(side, []).append(name)
    for key, sides in sorted(unmatched.items()):
        if len(sides.get("start", [])) == 1 and len(sides.get("new", [])) == 1:
            renamed[sides["new"][0]] = sides["start"][0]
            print(f"cone_patch: {sides['new'][0]} taken as {sides['start'][0]}")
    for new_name, start_name in renamed.items():
        new.cells[start_name] = new.cells.pop(new_name)

    start_sim = Simulation(start, library)
    new_sim = Simulation(new, library)

    # every start net by value
    by_value = {}
    clock_nets = set()
    for name, (master, pins) in start.cells.items():
        for pin in ("CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"):
            for net in pins.get(pin, []):
                clock_nets.add(start_sim.resolve(net))
    for net in sorted(set(start_sim.driver) | set(start.inputs)):
        if net in clock_nets:
            continue
        value = start_sim.evaluate(net)
        by_value.setdefault(value, []).append(net)

    # A match prefers a logic gate's net over a buffer's, then the smallest fanout.
    fanout = {}
    for master, pins in start.cells.values():
        for pin, pin_nets in pins.items():
            if pin in library[master]["inputs"]:
                for net in pin_nets:
                    net = start_sim.resolve(net)
                    fanout[net] = fanout.get(net, 0) + 1

    def rank(net):
        kind = 0
        if net in start_sim.driver:
            master = start.cells[start_sim.driver[net][0]][0]
            kind = 2 if "dly" in master else 1 if re.match(r"sg13g2_(buf|inv)", master) else 0
        return (kind, fanout.get(net, 0), net)

    # registers of both netlists
    new_registers = {n: c for n, c in new.cells.items() if is_register(library, c[0])}
    targets = []
    checked = 0
    for name in sorted(new_registers):
        master, pins = new_registers[name]
        new_d = new_sim.evaluate(pins["D"][0])
        if name not in start_registers:
            targets.append((name, "new"))
            continue
        checked += 1
        start_d = start_sim.evaluate(start_registers[name][1]["D"][0])
        if new_d != start_d:
            targets.append((name, "changed"))
            print(f"  changed: {name}")
    missing = sorted(set(start_registers) - set(new_registers))
    print(f"cone_patch: {len(new_registers)} registers in the new netlist, {checked} matched, "
          f"{len(targets)} targets, {len(missing)} start registers not in the new netlist")
    for name in missing[:10]:
        print(f"  start only: {name}")

    # outputs must agree
    for port in start.outputs:
        if port.startswith("scan_out"):
            continue
        if port in new.outputs and start_sim.evaluate(port) != new_sim.evaluate(port):
            raise SystemExit(f"cone_patch: output {port} differs, which a register patch cannot mend")

    # cones
    cells = []
    nets = {}
    copied = {}
    counter = {"cell": 0, "net": 0, "tie": 0}
    unmatched_registers = set(name for name, kind in targets if kind == "new")

    def source(net):
        net = new_sim.resolve(net)
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            counter["tie"] += 1
            tie = f"{PREFIX}_tie_{counter['tie']}"
            high = net == "1'b1"
            counter["net"] += 1
            tie_net = f"{PREFIX}_net_{counter['net']}"
            cells.append({"name": tie, "master": "sg13g2_tiehi" if high else "sg13g2_tielo",
                          "pins": {"L_HI" if high else "L_LO": ["new", tie_net]}})
            return ["new", tie_net]
        value = new_sim.evaluate(net)
        driver = new_sim.driver.get(net)
        if driver and driver[0] in unmatched_registers:
            result = ["new", net]
        elif value in by_value:
            result = ["start", min(by_value[value], key=rank)]
        elif value ^ MASK in by_value and value not in (0, MASK):
            # the complement of an old net costs one inverter
            counter["net"] += 1
            new_net = f"{PREFIX}_net_{counter['net']}"
            counter["cell"] += 1
            cells.append({"name": f"{PREFIX}_cell_{counter['cell']}", "master": "sg13g2_inv_1",
                          "from": "complement",
                          "pins": {"A": ["start", min(by_value[value ^ MASK], key=rank)], "Y": ["new", new_net]}})
            result = ["new", new_net]
        else:
            result = None
        if result is None:
            if driver is None:
                raise SystemExit(f"cone_patch: {net} has no driver and no match in the start netlist")
            name, pin, bit, width = driver
            master, pins = new.cells[name]
            # synthesis buffers are left out: the routed ECO sizes the cone
            if re.match(r"sg13g2_buf_\d+$", master):
                result = source(pins["A"][0])
                nets[net] = result
                return result
            if library[master]["sequential"]:
                raise SystemExit(f"cone_patch: register output {net} of {name} has no match")
            counter["net"] += 1
            new_net = f"{PREFIX}_net_{counter['net']}"
            nets[net] = ["new", new_net]
            counter["cell"] += 1
            cell = {"name": f"{PREFIX}_cell_{counter['cell']}", "master": master, "from": name, "pins": {}}
            cells.append(cell)
            for pin_name, pin_nets in sorted(pins.items()):
                if pin_name == pin:
                    cell["pins"][pin_name] = ["new", new_net]
                elif pin_name in library[master]["inputs"]:
                    cell["pins"][pin_name] = source(pin_nets[0])
            return ["new", new_net]
        nets[net] = result
        return result

    registers = []
    for name, kind in targets:
        master, pins = new_registers[name]
        entry = {"name": name, "kind": kind, "master": master, "pins": {}}
        entry["pins"]["D"] = source(pins["D"][0])
        for pin_name in sorted(pins):
            if pin_name in ("D", "CLK") or pin_name not in library[master]["inputs"]:
                continue
            entry["pins"][pin_name] = source(pins[pin_name][0])
        if kind == "new":
            entry["q"] = new_sim.resolve(pins["Q"][0])
            entry["clock"] = new_sim.resolve(pins["CLK"][0])
        registers.append(entry)

    plan = {"registers": registers, "cells": cells}
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
        handle.write("\n")
    kinds = {}
    for cell in cells:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"cone_patch: {sum(1 for r in registers if r['kind'] == 'new')} new and "
          f"{sum(1 for r in registers if r['kind'] == 'changed')} changed registers, {len(cells)} cells to add")
    for master in sorted(kinds):
        print(f"  {master:24s} {kinds[master]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# eco1_cones.py : changed register cones, mapped onto the released top
# =============================================================================

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
DATA_PINS = {"D", "ENA"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")
THRESHOLD = re.compile(r"_(R|L|SL)$")


# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------

# Each function becomes Python over integers that hold one pattern a bit
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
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
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = expression()
            assert take() == ")"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    body = expression()
    assert position == len(tokens), text
    return eval(f"lambda v: {body}", {"MASK": MASK})


def read_functions(platform):
    functions = {}
    files = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")
    if not files:
        raise SystemExit(f"eco1_cones: no Liberty files under {platform}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = THRESHOLD.sub("", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def register_name(instance):
    return instance.split("$")[0]


def base_cell(master):
    return THRESHOLD.sub("", master)


class Netlist:
    def __init__(self, path, macro_outputs, functions):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_outputs = macro_outputs
        self.functions = functions
        self.read(path)
        self.connect()
        self.values = {}

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [t.rstrip() for t in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in (t.lstrip("\\") for t in body if t != ","):
                    bits = [name]
                    if width:
                        bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if token == "input":
                        self.inputs.update(bits)
                position = end + 1
            elif token == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            elif token == "module":
                position = tokens.index(";", position) + 1
            elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master = token
                name = tokens[position + 1].lstrip("\\")
                position, pins = self.read_pins(tokens, position + 3)
                self.instances[name] = (master, pins)
            else:
                position += 1

    @staticmethod
    def read_net(tokens, position):
        name = tokens[position].lstrip("\\")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return position, name

    def read_pins(self, tokens, position):
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", tokens[position:position + 5]
            pin = tokens[position + 1].lstrip("\\")
            position += 3
            if tokens[position] == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    position, net = self.read_net(tokens, position)
                    nets.append(net)
                position += 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif tokens[position] != ")":
                position, net = self.read_net(tokens, position)
                pins[pin] = net
            assert tokens[position] == ")"
            position += 1
        assert tokens[position + 1] == ";"
        return position + 2, pins

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[master]
        cell = self.functions.get(base_cell(master))
        if cell is None:
            return pin in ("QN", "Q", "GCLK", "Y", "H", "L", "CON", "SN")
        return pin in cell or pin in ("QN", "Q", "GCLK")

    def connect(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, master):
        return base_cell(master).startswith(SEQUENTIAL) or master in self.macro_outputs

    # -------------------------------------------------------------------------
    # Random simulation
    # -------------------------------------------------------------------------

    # Every netlist sees the same random patterns on ports, register outputs
    # and macro outputs, so that nets of equal function have equal values
    def value(self, net):
        if net in self.values:
            if self.values[net] is None:
                raise SystemExit(f"{self.path}: combinational loop through {net}")
            return self.values[net]
        self.values[net] = None
        if net in self.inputs:
            result = LEAVES.get(("port", net))
        elif net not in self.driver:
            result = 0
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if master in self.macro_outputs:
                result = LEAVES.get(("macro", name, pin))
            elif self.is_sequential(master):
                result = LEAVES.get(("register", register_name(name), pin))
            else:
                function = self.functions.get(base_cell(master), {}).get(pin)
                if function is None:
                    raise SystemExit(f"{self.path}: no function for {master}/{pin}")
                inputs = {p: self.value(n) for p, n in pins.items() if not self.is_output(master, p)}
                result = COMPILED(function)(inputs)
        self.values[net] = result
        return result

    def endpoints(self):
        for name, (master, pins) in self.instances.items():
            if master not in self.macro_outputs and self.is_sequential(master):
                for pin in sorted(DATA_PINS & set(pins)):
                    yield register_name(name), name, pin, pins[pin]


class Leaves:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.patterns = {}

    def get(self, key):
        if key not in self.patterns:
            self.patterns[key] = self.random.getrandbits(WIDTH)
        return self.patterns[key]


LEAVES = Leaves(1)
_COMPILED = {}


def COMPILED(text):
    if text not in _COMPILED:
        _COMPILED[text] = compile_function(text)
    return _COMPILED[text]


# -----------------------------------------------------------------------------
# Placement and macros of the released top
# -----------------------------------------------------------------------------

def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1].replace("\\", "").split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def quote(text):
    return "{" + text + "}"


# -----------------------------------------------------------------------------
# The patch
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="changed register cones, mapped onto the released top")
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released top's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--platform", required=True, help="platform folder, for the cells' Liberty")
    parser.add_argument("--expect", required=True, help="file of the endpoints expected to change")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.platform)
    macro_outputs = read_macro_outputs(args.lef)
    base = Netlist(args.base, macro_outputs, functions)
    patched = Netlist(args.patched, macro_outputs, functions)
    layout = Netlist(args.layout, macro_outputs, functions)
    places = read_places(args.def_file)
    expected = [line.split()[0] for line in open(args.expect) if line.strip() and not line.startswith("#")]
    report = open(args.report, "w")

    # Endpoints whose function changed between the two syntheses
    base_ends = {(register, pin): net for register, _, pin, net in base.endpoints()}
    patched_ends = {(register, pin): net for register, _, pin, net in patched.endpoints()}
    if set(base_ends) != set(patched_ends):
        difference = sorted(set(base_ends) ^ set(patched_ends))
        raise SystemExit(f"eco1_cones: the two syntheses have different endpoints: {difference[:5]}")
    changed = [(register, pin, net) for (register, pin), net in sorted(patched_ends.items())
               if patched.value(net) != base.value(base_ends[(register, pin)])]

    found = [f"{register}/{pin}" for register, pin, _ in changed]
    unexpected = [name for name in found if not any(matches(name, pattern) for pattern in expected)]
    unmatched = [pattern for pattern in expected if not any(matches(name, pattern) for name in found)]
    print(f"Endpoints {len(patched_ends)}, changed {len(found)} on {WIDTH} random patterns", file=report)
    for name in found:
        print(f"  {name}", file=report)
    if unexpected or unmatched:
        report.close()
        raise SystemExit(f"eco1_cones: changed endpoints differ from {args.expect}: "
                         f"unexpected {unexpected[:5]}, unmatched {unmatched}")

    # The layout's own endpoints must still compute the released functions
    layout_ends = {(register, pin): (instance, net) for register, instance, pin, net in layout.endpoints()}
    for (register, pin), net in base_ends.items():
        if (register, pin) not in layout_ends:
            raise SystemExit(f"eco1_cones: {register}/{pin} is not in the layout")
        if layout.value(layout_ends[(register, pin)][1]) != base.value(net):
            raise SystemExit(f"eco1_cones: the layout's {register}/{pin} differs from release 1.0's synthesis")

    # Layout nets by value, so that logic already built is reused
    layout_nets = defaultdict(list)
    for net in sorted(set(layout.driver) | layout.inputs):
        name = layout.driver.get(net, ("",))[0]
        if name and layout.instances[name][0].startswith(("TIE", "ICG")):
            continue
        layout_nets[layout.value(net)].append(net)

    cells, connections, ends = [], [], []
    built = {}

    def place_of(net):
        driver = layout.driver.get(net)
        return places.get(driver[0]) if driver else None

    def nearest(candidates, point):
        def distance(net):
            place = place_of(net)
            return abs(place[0] - point[0]) + abs(place[1] - point[1]) if place else float("inf")
        return min(candidates, key=lambda net: (distance(net), net))

    def new_cell(master, inputs, out_pin, point):
        cell = f"{args.prefix}_cell_{len(cells)}"
        output = f"{args.prefix}_net_{len(cells)}"
        points = [place for place in map(place_of, inputs.values()) if place] + [point]
        place = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        cells.append((cell, master, place))
        for pin, net in sorted(inputs.items()):
            connections.append((cell, pin, net))
        connections.append((cell, out_pin, output))
        return output

    # A node of the patched cone is an existing layout net where one has its
    # value, else a copy of the patched netlist's gate
    def build(net, point):
        value = patched.value(net)
        if value in built:
            return built[value]
        if value in layout_nets:
            built[value] = nearest(layout_nets[value], point)
            return built[value]
        if net not in patched.driver or patched.is_sequential(patched.instances[patched.driver[net][0]][0]):
            raise SystemExit(f"eco1_cones: leaf {net} has no net in the layout")
        name, out_pin = patched.driver[net]
        master, pins = patched.instances[name]
        inputs = {p: build(n, point) for p, n in pins.items() if not patched.is_output(master, p)}
        built[value] = new_cell(master, inputs, out_pin, point)
        return built[value]

    # Where the new function is the old one gated by one existing signal, a
    # single gate at the pin keeps the released cone and its hold buffers
    def gate_old(old_net, value, point):
        old = layout.value(old_net)
        if value & ~old & MASK == 0:
            need = value
            masters = (args.and_cell, lambda r: old & r)
        elif old & ~value & MASK == 0:
            need = value
            masters = (args.or_cell, lambda r: old | r)
        else:
            return None
        master, combine = masters
        fitting = [net for candidate, nets in layout_nets.items() if combine(candidate) == need for net in nets]
        fitting = [net for net in fitting if net != old_net]
        if not fitting:
            return None
        other = nearest(fitting, point)
        return new_cell(master, {"A": old_net, "B": other}, "Y", point)

    for register, pin, net in changed:
        instance, old_net = layout_ends[(register, pin)]
        point = places.get(instance)
        if point is None:
            raise SystemExit(f"eco1_cones: {instance} has no place in the DEF")
        before = len(cells)
        value = patched.value(net)
        if value in layout_nets:
            new_net, how = nearest(layout_nets[value], point), "existing net"
        else:
            new_net = gate_old(old_net, value, point)
            how = "old cone gated"
            if new_net is None:
                new_net, how = build(net, point), "cone copied"
        ends.append((instance, pin, old_net, new_net))
        print(f"{register}/{pin}: {how}, {len(cells) - before} new cells, {old_net} becomes {new_net}",
              file=report)

    print(f"New cells {len(cells)}", file=report)
    for cell, master, place in cells:
        print(f"  {cell} {master} at {place[0] / 1000:.3f} {place[1] / 1000:.3f}", file=report)
    report.close()

    with open(args.tcl, "w") as tcl:
        print("# Generated by eco/eco1_cones.py from the two syntheses and the released layout", file=tcl)
        print("set eco_cells {", file=tcl)
        for cell, master, place in cells:
            print(f"  {{{quote(cell)} {master} {place[0]} {place[1]}}}", file=tcl)
        print("}", file=tcl)
        print("set eco_connections {", file=tcl)
        for cell, pin, net in connections:
            print(f"  {{{quote(cell)} {pin} {quote(net)}}}", file=tcl)
        print("}", file=tcl)
        print("set eco_ends {", file=tcl)
        for instance, pin, old_net, new_net in ends:
            print(f"  {{{quote(instance)} {pin} {quote(old_net)} {quote(new_net)}}}", file=tcl)
        print("}", file=tcl)


if __name__ == "__main__":
    main()

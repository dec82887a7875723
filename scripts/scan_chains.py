#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : traces the scan chains of a routed netlist
# =============================================================================
"""Trace every scan chain of a routed netlist and write its expected figures.

A hardened block is entered at its scan_in pin and left at the scan_out pin
of the same chain, with that chain's length and polarity traced in the
block's own netlist.
"""

import argparse
import re
import sys
from pathlib import Path


class TraceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Verilog reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>.)
""", re.X | re.S)


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value, match.start()))
    return result


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [("const", (value >> i) & 1) for i in range(31, -1, -1)]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("const", b) for b in bits]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.connections = []
        self.pins = {}
        self.pin_text = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.text = ""
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_range(toks, at):
    """Returns (msb, lsb, next index) for a [msb:lsb] at toks[at]."""
    msb = int(toks[at + 1][1])
    if toks[at + 2][1] == ":":
        return msb, int(toks[at + 3][1]), at + 5
    return msb, msb, at + 3


def read_expression(module, toks, at):
    """Returns (bits, next index) of a connection expression, MSB first."""
    kind, value = toks[at][0], toks[at][1]
    if value == "{":
        bits = []
        at += 1
        while toks[at][1] != "}":
            part, at = read_expression(module, toks, at)
            bits += part
            if toks[at][1] == ",":
                at += 1
        return bits, at + 1
    if kind == "number":
        return constant_bits(value), at + 1
    if kind == "name":
        if at + 1 < len(toks) and toks[at + 1][1] == "[":
            msb, lsb, after = read_range(toks, at + 1)
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)], after
        return module.bits(value), at + 1
    raise TraceError(f"{module.path}: cannot read the connection at '{value}'")


def read_netlist(path):
    """Reads a structural netlist: port declarations, wires, assigns and instances."""
    text = Path(path).read_text()
    toks = tokens(text)
    modules = {}
    module = None
    at = 0
    while at < len(toks):
        kind, value = toks[at][0], toks[at][1]
        if value == "module" and module is None:
            module = Module(toks[at + 1][1], path)
            module.text = text
            at += 2
            while toks[at][1] != ";":
                at += 1
            at += 1
            continue
        if value == "endmodule":
            modules[module.name] = module
            module = None
            at += 1
            continue
        if module is None:
            at += 1
            continue
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            declared = value
            at += 1
            vector = None
            if toks[at][1] == "[":
                msb, lsb, at = read_range(toks, at)
                vector = (msb, lsb)
            while toks[at][1] != ";":
                if toks[at][0] == "name" and toks[at][1] not in ("wire", "reg", "logic"):
                    name = toks[at][1]
                    if vector:
                        module.vectors[name] = vector
                    if declared in ("input", "output", "inout"):
                        module.ports[name] = declared
                at += 1
            at += 1
            continue
        if value == "assign":
            left, at = read_expression(module, toks, at + 1)
            right, at = read_expression(module, toks, at + 1)
            module.assigns += list(zip(left[-len(right):], right[-len(left):]))
            at += 1
            continue
        if kind == "name":
            # MASTER [#(...)] NAME ( .PIN(expression), ... );
            master = value
            at += 1
            if toks[at][1] == "#":
                depth = 0
                while True:
                    at += 1
                    depth += {"(": 1, ")": -1}.get(toks[at][1], 0)
                    if depth == 0:
                        break
                at += 1
            instance = Instance(master, toks[at][1])
            at += 2
            while toks[at][1] != ")":
                if toks[at][1] == ".":
                    pin = toks[at + 1][1]
                    at += 3
                    text_start = toks[at][2]
                    if toks[at][1] == ")":
                        bits = []
                    else:
                        bits, at = read_expression(module, toks, at)
                    instance.pin_text[pin] = (text_start, toks[at][2])
                    instance.connections.append((pin, bits))
                    at += 1
                else:
                    at += 1
            module.instances.append(instance)
            at += 2
            continue
        at += 1
    return modules


def read_cell_models(folder):
    """Port directions of every cell of the kit's Verilog models, by file."""
    cells = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    direction = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not files:
        raise TraceError(f"no cell models in {folder}")
    for path in files:
        for match in header.finditer(path.read_text()):
            order = [p.strip() for p in match.group(2).split(",")]
            directions = {}
            for declared in direction.finditer(match.group(3)):
                for name in declared.group(2).split(","):
                    directions[name.strip()] = declared.group(1)
            cells[match.group(1)] = (path, order, directions)
    return cells


def read_macro_models(paths):
    names = {}
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)", Path(path).read_text(), re.M):
            names[match.group(1)] = path
    return names


# -----------------------------------------------------------------------------
# Cells by their part in a chain
# -----------------------------------------------------------------------------

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def rvt_name(master):
    return THRESHOLD.sub("_ASAP7_75t_R", master)


def cell_kind(master):
    if re.match(r"SDFH", master):
        return "scan_flop"
    if re.match(r"SDFL", master):
        return "falling_flop"
    if re.match(r"DFF", master):
        return "flop"
    if re.match(r"D[HL]L", master):
        return "latch"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "other"


def register_name(instance):
    """The RTL register of a flop, without the synthesis suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.exit = None
        self.length = 0
        self.inverts = False
        self.own_flops = []
        self.blocks = []
        self.latches = 0
        self.links = []


class Level:
    """One module with its connectivity, and the chains traced through it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = set()
        for instance in module.instances:
            for pin, bits in instance.connections:
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = self.pin_bit(instance, pin, width, position)
                    instance.pins[pin_bit] = net
                    if isinstance(net, str):
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for left, right in module.assigns:
            if isinstance(right, str):
                self.loads.setdefault(right, []).append(("assign", left))
        for port, declared in module.ports.items():
            if declared == "output":
                self.outputs |= set(module.bits(port))

    def pin_bit(self, instance, pin, width, position):
        block = self.blocks.get(instance.master)
        if block is not None and pin in block.module.vectors:
            return block.module.bits(pin)[position]
        if width > 1:
            return f"{pin}[{width - 1 - position}]"
        return pin

    def next_links(self, net):
        """Chain elements reached from net through buffers and inverters."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    stack.append((pin, inverted))
                    continue
                if instance.master in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                    continue
                kind = cell_kind(instance.master)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = instance.pins.get("Y")
                    if isinstance(output, str):
                        stack.append((output, inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif kind == "falling_flop" and pin == "SI":
                    found.append(("falling", instance, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, inverted))
        return found

    def trace(self, index):
        chain = Chain(index)
        port = f"scan_in[{index}]"
        if port not in self.module.bits("scan_in"):
            raise TraceError(f"{self.module.name}: no port {port}")
        net = port
        visited = set()
        while True:
            links = self.next_links(net)
            if not links:
                raise TraceError(f"{self.module.name} chain {index}: stops at net {net} "
                                 f"after {chain.length} registers")
            if len(links) > 1:
                names = ", ".join(describe(link) for link in links)
                raise TraceError(f"{self.module.name} chain {index}: forks at net {net} into {names}")
            kind, element, inverted = links[0]
            chain.inverts ^= inverted
            chain.links.append((kind, element, net))
            if kind == "port":
                chain.exit = int(element[len("scan_out["):-1])
                return chain
            if kind == "falling":
                raise TraceError(f"{self.module.name} chain {index}: falling-edge flop "
                                 f"{describe(links[0])}, whose cycle count depends on its neighbours")
            key = describe(links[0])
            if key in visited:
                raise TraceError(f"{self.module.name} chain {index}: loops back to {key}")
            visited.add(key)
            if kind == "flop":
                chain.own_flops.append(element.name)
                chain.length += 1
                chain.inverts ^= True
                net = element.pins.get("QN")
            elif kind == "latch":
                chain.latches += 1
                net = element.pins.get("Q")
            else:
                instance, pin = element
                block = self.blocks[instance.master]
                inner = block.chain_by_input(int(pin[len("scan_in["):-1]))
                chain.blocks.append((instance.name, inner.index))
                chain.length += inner.length
                chain.inverts ^= inner.inverts
                chain.latches += inner.latches
                net = instance.pins.get(f"scan_out[{inner.exit}]")
            if not isinstance(net, str):
                raise TraceError(f"{self.module.name} chain {index}: {describe(links[0])} has no output net")

    def trace_all(self):
        count = len(self.module.bits("scan_in"))
        self.chains = [self.trace(index) for index in range(count)]
        for chain in self.chains:
            if chain.exit != chain.index:
                raise TraceError(f"{self.module.name} chain {chain.index}: leaves by scan_out[{chain.exit}]")
        return self.chains

    def chain_by_input(self, index):
        if not hasattr(self, "chains"):
            self.trace_all()
        return self.chains[index]

    def registers(self):
        """Every register but the spare flops, whose clock a tie cell holds."""
        tied = {net for i in self.module.instances if i.master.startswith("TIE")
                for pin, net in i.pins.items() if pin in ("H", "L")}
        return [i.name for i in self.module.instances
                if cell_kind(i.master) in ("scan_flop", "falling_flop", "flop", "latch")
                and i.pins.get("CLK") not in tied]


def describe(link):
    kind, element, _ = link
    if kind == "port":
        return element
    if kind == "block":
        return f"{element[0].name}/{element[1]}"
    return f"{element.name} ({element.master})"


def check_coverage(level):
    """Every register on exactly one chain, every block chain used once."""
    faults = []
    on_chain = {}
    for chain in level.chains:
        for name in chain.own_flops:
            on_chain.setdefault(name, []).append(chain.index)
        for kind, element, _ in chain.links:
            if kind == "latch":
                on_chain.setdefault(element.name, []).append(chain.index)
    registers = level.registers()
    missing = [name for name in registers if name not in on_chain]
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    if missing:
        faults.append(f"{len(missing)} registers on no chain, first {missing[:5]}")
    if twice:
        faults.append(f"{len(twice)} registers on two chains, first {twice[:5]}")

    used = {}
    for chain in level.chains:
        for instance, inner in chain.blocks:
            used.setdefault((instance, inner), []).append(chain.index)
    for instance in level.module.instances:
        block = level.blocks.get(instance.master)
        if block is None:
            continue
        for inner in block.chains:
            count = len(used.get((instance.name, inner.index), []))
            if count != 1:
                faults.append(f"chain {inner.index} of {instance.name} is on {count} chains")
    return faults, len(registers)


def synchronizer_wrappers(paths):
    wrappers = []
    for path in paths:
        wrappers += re.findall(r"^module\s+(\w*sync\w*)", Path(path).read_text(), re.M)
    return wrappers


def check_first_stages(level, names, wrappers):
    """No chain may end on the first stage of a synchronizer."""
    faults = []
    if wrappers and not names:
        faults.append(f"the RTL has the synchronizer wrappers {wrappers}, but no first stage is named")
    flops = {register_name(i.name): i.name for i in level.module.instances
             if cell_kind(i.master) == "scan_flop"}
    for name in names:
        if name not in flops:
            faults.append(f"first stage {name} matches no flop")
    for chain in level.chains:
        kind, element, _ = chain.links[-2]
        if kind == "flop" and register_name(element.name) in names:
            faults.append(f"chain {chain.index} ends on the first stage {register_name(element.name)}")
    return faults


# -----------------------------------------------------------------------------
# Cut copy
# -----------------------------------------------------------------------------

def cut_copy(level, index, path):
    """Writes a copy of the netlist in which one flop of chain index is bypassed."""
    chain = level.chains[index]
    links = chain.links
    candidates = [n for n in range(1, len(links) - 1)
                  if links[n][0] == "flop" and links[n + 1][0] == "flop"]
    if not candidates:
        raise TraceError(f"chain {index} has no two flops in a row at this level to cut between")
    middle = candidates[len(candidates) // 2]
    _, bypassed, feed = links[middle]
    _, following, _ = links[middle + 1]
    text = level.module.text
    feed_start, feed_end = bypassed.pin_text["SI"]
    si_start, si_end = following.pin_text["SI"]
    copy = text[:si_start] + text[feed_start:feed_end] + text[si_end:]
    Path(path).write_text(copy)
    return bypassed.name, following.name, feed


def trace_cut(path, top, blocks, level):
    """What the trace makes of the cut copy, for the record of the bad run."""
    cut = Level(read_netlist(path)[top], blocks)
    try:
        cut.trace_all()
    except TraceError as error:
        return f"fails, {error}"
    changes = [f"chain {new.index} {old.length} to {new.length} flops, "
               f"{'inverts' if new.inverts else 'same'}"
               for old, new in zip(level.chains, cut.chains)
               if (old.length, old.inverts) != (new.length, new.inverts)]
    faults, _ = check_coverage(cut)
    return "fails, " + "; ".join(changes + faults) if changes or faults else "passes"


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def write_include(path, level, source):
    chains = level.chains
    lengths = ", ".join(str(c.length) for c in chains)
    inverts = ", ".join(f"1'b{int(c.inverts)}" for c in chains)
    Path(path).write_text(
        f"// chains.svh : chain figures of {level.module.name}, written by\n"
        f"// scripts/scan_chains.py from {source}\n\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def write_threshold_cells(path, used, cells):
    lines = ["// threshold_cells.v : LVT and SLVT cells on the kit's RVT models,",
             "// written by scripts/scan_chains.py", ""]
    for master in sorted(used):
        if THRESHOLD.search(master).group(1) == "R":
            continue
        _, order, directions = cells[rvt_name(master)]
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        pins = ", ".join(f".{p}({p})" for p in order)
        lines.append(f"  {rvt_name(master)} rvt ({pins});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def chain_table(level):
    rows = [f"{'chain':<6} {'length':>7} {'polarity':<9} {'own':>6} {'latches':>7}  blocks"]
    for chain in level.chains:
        blocks = " ".join(f"{instance}:{inner}" for instance, inner in chain.blocks) or "-"
        polarity = "inverts" if chain.inverts else "same"
        rows.append(f"{chain.index:<6} {chain.length:>7} {polarity:<9} {len(chain.own_flops):>6} "
                    f"{chain.latches:>7}  {blocks}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="netlist of a hardened block instantiated in the level")
    parser.add_argument("--macro", action="append", default=[], type=Path,
                        help="behavioural model of a macro")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--first-stage", action="append", default=[],
                        help="register that is the first stage of a synchronizer")
    parser.add_argument("--rtl", nargs="*", default=[], type=Path,
                        help="RTL sources, searched for synchronizer wrappers")
    parser.add_argument("--cut", type=int, default=None,
                        help="bypass one flop of this chain in a copy that the simulation reads")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        cells = read_cell_models(args.cells)
        macros = read_macro_models(args.macro)

        blocks = {}
        block_sources = []
        for path in args.block:
            for name, module in read_netlist(path).items():
                blocks[name] = Level(module, {})
                block_sources.append(path)
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise TraceError(f"{args.netlist}: no module {args.top}")
        level = Level(modules[args.top], blocks)

        # Models for every cell
        used = set()
        for module in [level.module] + [b.module for b in blocks.values()]:
            used |= {i.master for i in module.instances}
        unknown = sorted(m for m in used if m not in blocks and m not in macros
                         and not (THRESHOLD.search(m) and rvt_name(m) in cells))
        if unknown:
            raise TraceError(f"no model for the cells {unknown}")

        # Chains
        faults = []
        for name, block in blocks.items():
            block.trace_all()
            block_faults, block_registers = check_coverage(block)
            faults += [f"{name}: {fault}" for fault in block_faults]
            print(f"Block {name}: {len(block.chains)} chains over {block_registers} registers")
            print(chain_table(block))
        level.trace_all()
        level_faults, registers = check_coverage(level)
        faults += [f"{args.top}: {fault}" for fault in level_faults]
        wrappers = synchronizer_wrappers(args.rtl)
        faults += [f"{args.top}: {fault}" for fault in check_first_stages(level, args.first_stage, wrappers)]

        total = sum(c.length for c in level.chains)
        print(f"Level {args.top}: {len(level.chains)} chains, {registers} own registers, "
              f"{total} registers in all")
        print(chain_table(level))
        print(f"Synchronizer wrappers in {len(args.rtl)} RTL files: {' '.join(wrappers) or 'none'}; "
              f"first stages checked at the chain ends: {' '.join(args.first_stage) or 'none'}")
        if faults:
            for fault in faults:
                print(f"FAULT {fault}")
            raise TraceError(f"{len(faults)} faults in the chains")

        # Testbench inputs
        source = args.netlist
        if args.cut is not None:
            source = args.out / f"{args.top}_cut.v"
            bypassed, following, feed = cut_copy(level, args.cut, source)
            print(f"Cut copy {source}: the scan input of {following} now takes {feed}, "
                  f"so {bypassed} leaves chain {args.cut}")
            print(f"Trace of the cut copy: {trace_cut(source, args.top, blocks, level)}")
        write_include(args.out / "chains.svh", level, args.netlist)
        write_threshold_cells(args.out / "threshold_cells.v", used - set(blocks) - set(macros), cells)
        models = sorted({str(cells[rvt_name(m)][0]) for m in used if m not in blocks and m not in macros})
        files = models + [str(args.out / "threshold_cells.v")]
        files += [str(p) for p in args.macro] + [str(p) for p in block_sources] + [str(source)]
        (args.out / "sources.f").write_text(f"+incdir+{args.out}\n" + "\n".join(files) + "\n")
        (args.out / "chains.txt").write_text(chain_table(level) + "\n")
    except TraceError as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

# =============================================================================
# extraction_compare.py : two extractions of one layout, by layer and net
# =============================================================================

# Run as: python3 scripts/extraction_compare.py REFERENCE.spef OTHER.spef
#         LAYOUT.def [--limit PERCENT] [--floor FF] [--worst N]
# REFERENCE is sign-off's extraction, OTHER the flow's. SPEF carries no
# layers, so each net's capacitance is shared out over its routing layers
# in proportion to its wire length there, as the DEF gives it. Both files
# are shared out alike, so a layer's figures are comparable. With --limit
# the script fails when the totals, a layer with at least 1% of the
# capacitance, or one of the worst nets differ by more than PERCENT.

import argparse
import math
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def read_spef(path):
    nets = {}
    names = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    design = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif key == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * RESISTANCE_UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET before the *END of {net['name']}")
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                name = plain(names.get(words[1], words[1]))
                net = {"name": name, "total": float(words[2]) * cap_scale,
                       "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a *D_NET")
                section = key
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a *D_NET")
                nets[net["name"]] = net
                net = None
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "*CAP":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * cap_scale
                else:
                    raise SpefError(f"{path}:{number}: capacitor line of {len(words)} fields")
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: resistor line of {len(words)} fields")
                net["resistance"] += float(words[3]) * res_scale
    if net is not None:
        raise SpefError(f"{path}: ends inside the *D_NET of {net['name']}")
    if not nets:
        raise SpefError(f"{path}: holds no *D_NET")
    return design, nets


# -----------------------------------------------------------------------------
# DEF wire lengths
# -----------------------------------------------------------------------------

def read_def_lengths(path):
    lengths = {}
    units = None
    inside = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, layers = net_lengths(statement)
                if name is not None:
                    lengths[plain(name)] = {layer: length / units for layer, length in layers.items()}
                statement = []
    if units is None or not lengths:
        raise SpefError(f"{path}: no UNITS or no routed NETS")
    return lengths


def net_lengths(words):
    if words[0] != "-":
        return None, {}
    layers = {}
    layer = None
    last = None
    position = 2
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[position + 1]
            last = None
            position += 2
            continue
        if word == "(" and layer is not None:
            x, y = words[position + 1], words[position + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                layers[layer] = layers.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = words.index(")", position) + 1
            continue
        if word == "RECT":
            position = words.index(")", position) + 1
            continue
        if word == "+":
            layer = None
        position += 1
    return words[1], layers


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def change(other, reference):
    if reference == 0:
        return math.inf if other else 0.0
    return 100.0 * (other - reference) / reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("layout")
    parser.add_argument("--limit", type=float, help="largest difference that passes, in percent")
    parser.add_argument("--floor", type=float, default=2.0, help="least reference capacitance of a ranked net, fF")
    parser.add_argument("--worst", type=int, default=20)
    arguments = parser.parse_args()

    try:
        reference_design, reference = read_spef(arguments.reference)
        other_design, other = read_spef(arguments.other)
        lengths = read_def_lengths(arguments.layout)
    except (OSError, ValueError, KeyError, IndexError, SpefError) as error:
        print(f"FAIL {error}")
        return 1
    if reference_design != other_design:
        print(f"FAIL the files are of {reference_design} and {other_design}")
        return 1

    common = sorted(set(reference) & set(other))
    only_reference = set(reference) - set(other)
    only_other = set(other) - set(reference)
    failures = []

    def total(nets, field, names):
        return sum(nets[name][field] for name in names)

    print(f"Design {reference_design}: {len(common)} nets in both, {len(only_reference)} in the reference alone "
          f"({total(reference, 'total', only_reference):.1f} fF), {len(only_other)} in the other alone "
          f"({total(other, 'total', only_other):.1f} fF)")
    print()
    print(f"{'Sum over common nets':<24} {'reference':>12} {'other':>12} {'change':>8}")
    for field, unit in (("total", "fF"), ("ground", "fF"), ("coupling", "fF"), ("resistance", "kohm")):
        scale = 1e-3 if unit == "kohm" else 1.0
        first = total(reference, field, common) * scale
        second = total(other, field, common) * scale
        print(f"{field + ' (' + unit + ')':<24} {first:>12.1f} {second:>12.1f} {change(second, first):>+7.1f}%")
        if field == "total" and arguments.limit is not None and abs(change(second, first)) > arguments.limit:
            failures.append(f"total capacitance differs by {change(second, first):+.1f}%")

    # Layers
    by_layer = {}
    unrouted = 0
    for name in common:
        layers = lengths.get(name)
        if not layers or sum(layers.values()) == 0:
            unrouted += 1
            layers = {"(no wire)": 1.0}
        length = sum(layers.values())
        for layer, part in layers.items():
            share = part / length
            row = by_layer.setdefault(layer, [0.0, 0.0, 0.0])
            row[0] += part if layer != "(no wire)" else 0.0
            row[1] += share * reference[name]["total"]
            row[2] += share * other[name]["total"]
    grand = sum(row[1] for row in by_layer.values())
    print()
    print(f"Capacitance by routing layer, each net's shared by its wire length ({unrouted} nets without wire)")
    print(f"{'layer':<10} {'wire (um)':>12} {'reference fF':>13} {'other fF':>12} {'change':>8}")
    for layer in sorted(by_layer, key=lambda name: (not name.startswith("M"), name)):
        wire, first, second = by_layer[layer]
        print(f"{layer:<10} {wire:>12.0f} {first:>13.1f} {second:>12.1f} {change(second, first):>+7.1f}%")
        if arguments.limit is not None and first >= 0.01 * grand and abs(change(second, first)) > arguments.limit:
            failures.append(f"layer {layer} differs by {change(second, first):+.1f}%")

    # Worst nets
    ranked = [name for name in common if reference[name]["total"] >= arguments.floor]
    ranked.sort(key=lambda name: -abs(change(other[name]["total"], reference[name]["total"])))
    print()
    print(f"The {arguments.worst} nets of the largest relative change among {len(ranked)} of "
          f"{arguments.floor:g} fF or more at the reference")
    width = max([len(name) for name in ranked[:arguments.worst]] + [8])
    print(f"{'net':<{width}} {'ref fF':>8} {'other fF':>9} {'change':>8} {'ref cc':>7} {'other cc':>8} {'longest layer':>14}")
    for name in ranked[:arguments.worst]:
        first, second = reference[name], other[name]
        layers = lengths.get(name) or {}
        longest = max(layers, key=layers.get) if layers else "-"
        longest = f"{longest} {layers[longest]:.0f}um" if layers else "-"
        print(f"{name:<{width}} {first['total']:>8.2f} {second['total']:>9.2f} "
              f"{change(second['total'], first['total']):>+7.1f}% {first['coupling']:>7.2f} {second['coupling']:>8.2f} {longest:>14}")
        if arguments.limit is not None and abs(change(second["total"], first["total"])) > arguments.limit:
            failures.append(f"net {name} differs by {change(second['total'], first['total']):+.1f}%")

    if arguments.limit is not None:
        print()
        if failures:
            print(f"FAIL {len(failures)} figures differ by more than {arguments.limit:g}%: " + "; ".join(failures[:5]))
            return 1
        print(f"PASS every figure within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

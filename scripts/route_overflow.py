#!/usr/bin/env python3
# =============================================================================
# route_overflow.py : gcell edges over capacity, by place and unit
# =============================================================================

import re
import sys
from collections import Counter, defaultdict


def unit_of(net):
    """The unit that a net belongs to, from its hierarchical name."""
    name = net.replace("\\", "")
    if name.startswith("clknet") or name.startswith("clkbuf"):
        return "clock tree"
    if re.match(r"net\d+$", name):
        return "repair and port buffers"
    match = re.match(r"((g_[a-z_]+\[\d+\]\.)?u_[a-z_]+)", name)
    if match:
        return match.group(1)
    return "top-level logic"


def read_edges(path):
    edges = []
    entry = {}
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            entry = {"direction": line.split(":", 1)[1].strip().split()[0].lower()}
        elif line.startswith("srcs:"):
            entry["nets"] = [item[4:] for item in line.split()[1:] if item.startswith("net:")]
        elif line.startswith("comment:"):
            found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not found:
                raise SystemExit(f"route_overflow: unread line {line}")
            entry["capacity"], entry["usage"], entry["over"] = map(int, found.groups())
        elif line.startswith("bbox"):
            box = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
            if len(box) != 4:
                raise SystemExit(f"route_overflow: unread line {line}")
            entry["box"] = box
            edges.append(entry)
    return edges


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: route_overflow.py CONGESTION_REPORT REPORT CELL_UM")
    edges = read_edges(sys.argv[1])
    cell = float(sys.argv[3])

    # Edges within one region cell of each other form one place
    places = defaultdict(list)
    for edge in edges:
        x0, y0, _, _ = edge["box"]
        places[(int(x0 // cell), int(y0 // cell))].append(edge)

    lines = [f"{len(edges)} gcell edges over the adjusted capacity by "
             f"{sum(edge['over'] for edge in edges)} tracks, in {len(places)} places of {cell:g} um"]
    for key in sorted(places, key=lambda key: -len(places[key])):
        group = places[key]
        units = Counter(unit_of(net) for edge in group for net in edge["nets"])
        directions = Counter(edge["direction"] for edge in group)
        x = min(edge["box"][0] for edge in group)
        y = min(edge["box"][1] for edge in group)
        top = ", ".join(f"{unit} {count}" for unit, count in units.most_common(3))
        lines.append(f"  ({x:7.2f}, {y:7.2f}) um  {len(group):3d} edges  "
                     f"{'/'.join(f'{d} {n}' for d, n in directions.items())}  nets: {top}")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

# =============================================================================
# handoff_gds.py : hand-off GDS read and held to its LEF outline
# =============================================================================

# Run as: python3 scripts/handoff_gds.py HANDOFF REPORT
# Each level's GDS must read, hold its design as its one top cell with the
# outline of its LEF, and hold every hardened partition it places with
# shapes in it. The SRAMs are the kit's abstract macros and stand empty.

import re
import sys

import klayout.db as db

LEVELS = ["shadow_tile", "atlas_binner"]
PARTITIONS = ["shadow_tile"]

handoff, report = sys.argv[1:3]
lines = []
failures = []

for level in LEVELS:
    folder = f"{handoff}/{level}"
    try:
        with open(f"{folder}/{level}.lef") as source:
            size = re.search(r"MACRO\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)" % level, source.read(), re.S)
    except OSError as error:
        failures.append(f"{level}.lef does not read: {error}")
        continue
    if not size:
        failures.append(f"{level}.lef has no SIZE for {level}")
        continue
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(f"{folder}/{level}.gds")
    except RuntimeError as error:
        failures.append(f"{level}.gds does not read: {error}")
        continue

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        failures.append(f"{level}.gds has the top cells {tops}, not {level} alone")
        continue
    top = layout.cell(level)
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.width() - width), abs(box.height() - height)) > 0.001:
        failures.append(f"{level}.gds spans {box}, its LEF {width} by {height} um")

    below = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in below if cell.bbox().empty())
    placed = {}
    for instance in top.each_inst():
        if instance.cell.name in PARTITIONS:
            placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
    for name in placed:
        if name in empty:
            failures.append(f"{level}.gds places {name}, which holds no shapes")

    partitions = ", ".join(f"{count} {name}" for name, count in placed.items()) or "none"
    lines.append(f"{level}.gds: top cell {level}, {box.width():.3f} by {box.height():.3f} um as in its LEF, "
                 f"{len(below)} cells below, partitions placed: {partitions}, empty cells: {', '.join(empty) or 'none'}")

lines += [f"FAIL {failure}" for failure in failures]
with open(report, "w") as sink:
    sink.write("\n".join(lines) + "\n")
for line in lines:
    print(f"handoff_gds: {line}")
sys.exit(1 if failures else 0)

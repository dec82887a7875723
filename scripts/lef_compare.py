# =============================================================================
# lef_compare.py : two LEF abstracts of one macro compared
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

DIFFERENCE_LINES = 20

# Top-level blocks that close with END and their own name, or with END and
# their keyword
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class LefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_words(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path} does not read: {error}")
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|\S+', line):
            word = match.group()
            if word.startswith("#"):
                break
            if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
                words.append((word[:-1], number))
                word = ";"
            words.append((word, number))
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = read_words(path)
        self.position = 0
        self.blocks = []
        self.line = 0

    def done(self):
        return self.position >= len(self.words)

    def take(self):
        if self.done():
            inside = f" inside {self.blocks[-1]}" if self.blocks else ""
            raise LefError(f"{self.path} ends at line {self.line}{inside} (truncated?)")
        word, self.line = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.take().upper() == "END" and self.take() == name:
                return

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line}: {message}")


def nanometres(reader, word):
    try:
        return int((Decimal(word) * 1000).to_integral_value())
    except InvalidOperation:
        reader.fail(f"'{word}' is not a number")


def microns(value):
    whole, fraction = divmod(abs(value), 1000)
    text = f"{whole}.{fraction:03d}".rstrip("0").rstrip(".")
    return f"-{text}" if value < 0 else text


def canonical_polygon(points):
    turns = []
    for order in (points, points[::-1]):
        for start in range(len(order)):
            turns.append(tuple(order[start:] + order[:start]))
    return min(turns)


def read_geometry(reader):
    shapes = []
    layer = None
    width = 0
    while True:
        key = reader.take().upper()
        if key == "END":
            return shapes
        if key == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail("LAYER without a name")
            layer = words[0]
            width = 0
            continue
        if key == "WIDTH":
            words = reader.statement()
            width = nanometres(reader, words[0]) if words else 0
            continue
        if key not in ("RECT", "POLYGON", "PATH", "VIA"):
            reader.statement()
            continue

        words = reader.statement()
        mask = ""
        if len(words) >= 2 and words[0].upper() == "MASK":
            mask = words[1]
            words = words[2:]

        # Repeated shapes are kept as written, not expanded
        if words and words[0].upper() == "ITERATE":
            shapes.append((layer or "VIA", f"{key} ITERATE", mask, tuple(words[1:])))
            continue

        if key == "VIA":
            if len(words) != 3:
                reader.fail("VIA needs a point and a via name")
            point = (nanometres(reader, words[0]), nanometres(reader, words[1]))
            shapes.append((f"VIA {words[2]}", "VIA", mask, point))
            continue

        if layer is None:
            reader.fail(f"{key} before any LAYER")
        values = [nanometres(reader, word) for word in words]
        if key == "RECT":
            if len(values) != 4:
                reader.fail("RECT needs four numbers")
            left, right = sorted(values[0::2])
            bottom, top = sorted(values[1::2])
            shapes.append((layer, "RECT", mask, (left, bottom, right, top)))
        elif key == "POLYGON":
            if len(values) < 6 or len(values) % 2:
                reader.fail("POLYGON needs three points or more")
            points = list(zip(values[0::2], values[1::2]))
            shapes.append((layer, "POLYGON", mask, canonical_polygon(points)))
        else:
            if len(values) < 2 or len(values) % 2:
                reader.fail("PATH needs whole points")
            shapes.append((layer, f"PATH {microns(width)}", mask, tuple(values)))


def read_pin(reader, name):
    pin = {"direction": "-", "use": "-", "shapes": []}
    reader.blocks.append(f"PIN {name}")
    while True:
        key = reader.take().upper()
        if key == "END":
            end = reader.take()
            if end != name:
                reader.fail(f"END {end} where PIN {name} should end")
            break
        if key == "DIRECTION":
            pin["direction"] = " ".join(reader.statement()).upper()
        elif key == "USE":
            pin["use"] = " ".join(reader.statement()).upper()
        elif key == "PORT":
            reader.blocks.append(f"PORT of PIN {name}")
            pin["shapes"] += read_geometry(reader)
            reader.blocks.pop()
        else:
            reader.statement()
    reader.blocks.pop()
    return pin


def read_macro(reader, name):
    macro = {"class": "-", "origin": "-", "size": "-", "symmetry": "-", "pins": {}, "obs": []}
    reader.blocks.append(f"MACRO {name}")
    while True:
        key = reader.take().upper()
        if key == "END":
            end = reader.take()
            if end != name:
                reader.fail(f"END {end} where MACRO {name} should end")
            break
        if key == "CLASS":
            macro["class"] = " ".join(reader.statement()).upper()
        elif key == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.fail("ORIGIN needs two numbers")
            macro["origin"] = " ".join(microns(nanometres(reader, word)) for word in words)
        elif key == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1].upper() != "BY":
                reader.fail("SIZE needs WIDTH BY HEIGHT")
            width, height = (nanometres(reader, word) for word in words[0::2])
            macro["size"] = f"{microns(width)} BY {microns(height)}"
        elif key == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(word.upper() for word in reader.statement()))
        elif key == "PIN":
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif key == "OBS":
            reader.blocks.append(f"OBS of MACRO {name}")
            macro["obs"] += read_geometry(reader)
            reader.blocks.pop()
        elif key == "DENSITY":
            reader.blocks.append(f"DENSITY of MACRO {name}")
            read_geometry(reader)
            reader.blocks.pop()
        else:
            reader.statement()
    reader.blocks.pop()
    return macro


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        key = reader.take().upper()
        if key == "END":
            if reader.done() or reader.take().upper() != "LIBRARY":
                reader.fail("END outside any block")
            return macros
        if key == "MACRO":
            name = reader.take()
            if name in macros:
                reader.fail(f"MACRO {name} appears twice")
            macros[name] = read_macro(reader, name)
        elif key in NAMED_BLOCKS:
            name = reader.take()
            reader.blocks.append(f"{key} {name}")
            reader.skip_block(name)
            reader.blocks.pop()
        elif key in KEYWORD_BLOCKS:
            reader.blocks.append(key)
            reader.skip_block(key)
            reader.blocks.pop()
        elif key == "BEGINEXT":
            reader.blocks.append("BEGINEXT")
            while reader.take().upper() != "ENDEXT":
                pass
            reader.blocks.pop()
        else:
            reader.statement()

    # END LIBRARY is optional from LEF 5.6 on, but the layout tool always
    # writes it, and a file cut between two macros reads as whole without it.
    raise LefError(f"{path} ends at line {reader.line} without END LIBRARY (truncated?)")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def shape_coordinates(shape):
    layer, kind, mask, values = shape
    if "ITERATE" in kind:
        return " ".join(values)
    if kind == "POLYGON":
        values = [value for point in values for value in point]
    return " ".join(microns(value) for value in values)


def shape_text(shape):
    layer, kind, mask, values = shape
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {shape_coordinates(shape)}"


def shape_box(shape):
    layer, kind, mask, values = shape
    if "ITERATE" in kind:
        return None
    if kind == "POLYGON":
        values = [value for point in values for value in point]
    half = 0
    if kind.startswith("PATH"):
        half = int(Decimal(kind.split()[1]) * 500)
    xs, ys = values[0::2], values[1::2]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def shape_differences(name, reference, grade):
    lines = []
    missing = list(reference)
    extra = []
    for shape in grade:
        if shape in missing:
            missing.remove(shape)
        else:
            extra.append(shape)

    # Pair a lost shape with a new one of the same layer and kind
    for shape in sorted(missing):
        partner = next((other for other in sorted(extra) if other[:3] == shape[:3]), None)
        if partner is None:
            lines.append(f"pin {name}: {shape_text(shape)} only in reference")
            continue
        extra.remove(partner)
        moved = ""
        if shape[1] == "RECT":
            shift_x = partner[3][0] - shape[3][0]
            shift_y = partner[3][1] - shape[3][1]
            same_size = all(partner[3][i + 2] - partner[3][i] == shape[3][i + 2] - shape[3][i] for i in (0, 1))
            if same_size:
                moved = f" (moved {microns(shift_x)} {microns(shift_y)})"
        lines.append(f"pin {name}: {shape_text(shape)} in reference, "
                     f"{shape_coordinates(partner)} in grade{moved}")
    for shape in sorted(extra):
        lines.append(f"pin {name}: {shape_text(shape)} only in grade")
    return lines


def obs_layers(shapes):
    layers = {}
    for shape in shapes:
        count, box = layers.get(shape[0], (0, None))
        shape_bounds = shape_box(shape)
        if shape_bounds is not None:
            if box is None:
                box = shape_bounds
            else:
                box = (min(box[0], shape_bounds[0]), min(box[1], shape_bounds[1]),
                       max(box[2], shape_bounds[2]), max(box[3], shape_bounds[3]))
        layers[shape[0]] = (count + 1, box)
    return layers


def obs_text(entry):
    if entry is None:
        return "none"
    count, box = entry
    box_text = " ".join(microns(value) for value in box) if box else "-"
    return f"{count} at {box_text}"


def compare(reference, grade):
    rows = []
    differences = []

    def row(label, reference_text, grade_text, verdict):
        rows.append(f"{label:<18} {reference_text:<24} {grade_text:<24} {verdict}")

    # Outline
    for key in ("size", "class", "origin", "symmetry"):
        same = reference[key] == grade[key]
        row(key, reference[key], grade[key], "same" if same else "DIFFERS")
        if not same:
            differences.append(f"{key} {reference[key]} in reference, {grade[key]} in grade")

    # Pin names
    reference_pins = reference["pins"]
    grade_pins = grade["pins"]
    only_reference = sorted(set(reference_pins) - set(grade_pins))
    only_grade = sorted(set(grade_pins) - set(reference_pins))
    common = sorted(set(reference_pins) & set(grade_pins))
    row("pins", str(len(reference_pins)), str(len(grade_pins)),
        "same" if len(reference_pins) == len(grade_pins) else "DIFFERS")
    row("pins only in one", str(len(only_reference)), str(len(only_grade)),
        "none" if not only_reference and not only_grade else "DIFFERS")
    differences += [f"pin {name} only in reference" for name in only_reference]
    differences += [f"pin {name} only in grade" for name in only_grade]

    # Common pins
    counts = {"direction": 0, "use": 0, "layers": 0, "shapes": 0}
    shape_count = 0
    for name in common:
        ours, theirs = reference_pins[name], grade_pins[name]
        for key in ("direction", "use"):
            if ours[key] == theirs[key]:
                counts[key] += 1
            else:
                differences.append(f"pin {name}: {key} {ours[key]} in reference, {theirs[key]} in grade")
        our_layers = sorted({shape[0] for shape in ours["shapes"]})
        their_layers = sorted({shape[0] for shape in theirs["shapes"]})
        if our_layers == their_layers:
            counts["layers"] += 1
        else:
            differences.append(f"pin {name}: layers {' '.join(our_layers) or 'none'} in reference, "
                               f"{' '.join(their_layers) or 'none'} in grade")
        shape_count += len(ours["shapes"])
        lines = shape_differences(name, ours["shapes"], theirs["shapes"])
        if lines:
            differences += lines
        else:
            counts["shapes"] += 1
    for key, count in counts.items():
        rows.append(f"{'pin ' + key:<18} {count} of {len(common)} common pins match")
    grade_shape_count = sum(len(grade_pins[name]["shapes"]) for name in common)
    row("common pin shapes", str(shape_count), str(grade_shape_count),
        "same" if shape_count == grade_shape_count else "DIFFERS")

    # Obstructions, reported only
    reference_obs = obs_layers(reference["obs"])
    grade_obs = obs_layers(grade["obs"])
    for layer in sorted(set(reference_obs) | set(grade_obs)):
        ours, theirs = reference_obs.get(layer), grade_obs.get(layer)
        row(f"obs {layer}", obs_text(ours), obs_text(theirs), "same" if ours == theirs else "differs, not held")

    return rows, differences


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def pick_macro(path, macros, name):
    if name is None:
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros, so --macro must name one")
        name = next(iter(macros))
    if name not in macros:
        held = ", ".join(sorted(macros)) or "none"
        raise LefError(f"{path} holds no MACRO {name} (it holds: {held})")
    return name, macros[name]


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of one macro.")
    parser.add_argument("reference")
    parser.add_argument("grade")
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    try:
        reference_macros = read_lef(arguments.reference)
        grade_macros = read_lef(arguments.grade)
        name, reference = pick_macro(arguments.reference, reference_macros, arguments.macro)
        name, grade = pick_macro(arguments.grade, grade_macros, name)
    except LefError as error:
        print(f"lef_compare: FAIL: {error}", file=sys.stderr)
        return 2

    rows, differences = compare(reference, grade)
    print(f"lef_compare: MACRO {name}")
    print(f"{'reference':<18} {arguments.reference}")
    print(f"{'grade':<18} {arguments.grade}")
    for line in rows:
        print(line)
    if not differences:
        print(f"lef_compare: PASS: {name} outline and pins match")
        return 0
    noun = "difference" if len(differences) == 1 else "differences"
    print(f"lef_compare: FAIL: {name} has {len(differences)} {noun}")
    for line in differences[:DIFFERENCE_LINES]:
        print(f"  {line}")
    if len(differences) > DIFFERENCE_LINES:
        print(f"  and {len(differences) - DIFFERENCE_LINES} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())

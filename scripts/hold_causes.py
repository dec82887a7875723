#!/usr/bin/env python3
# =============================================================================
# hold_causes.py : hold buffers of a level by the cause of their path
# =============================================================================

import json
import re
import sys
from collections import defaultdict

PICO = 1e12

# Classes in the order in which a path is tested
CLASSES = [
    ("crossing", "launch and capture on different clocks"),
    ("input_port", "from an input port"),
    ("output_port", "to an output port"),
    ("sram", "into an SRAM pin"),
    ("block", "into a hardened block's pin"),
    ("from_block", "from a hardened block's pin"),
    ("from_sram", "from an SRAM pin"),
    ("scan_late", "scan shift, capture clock later than launch"),
    ("scan", "scan shift, clocks within the skew bound"),
    ("late_gated", "capture behind a clock gate that launch is not"),
    ("late_capture", "capture clock later than launch"),
    ("short_path", "clocks within the skew bound"),
]


def read_paths(path):
    """Each buffer's name and its worst hold path as the timer gave it."""
    buffers = {}
    name = None
    text = []
    for line in open(path):
        if line.startswith("BUFFER "):
            if name is not None:
                buffers[name] = "".join(text)
            name = line.split(None, 1)[1].strip()
            text = []
        elif not re.match(r"\[(INFO|WARNING)", line):
            text.append(line)
    if name is not None:
        buffers[name] = "".join(text)
    result = {}
    for name, body in buffers.items():
        body = body.strip()
        if not body:
            raise SystemExit(f"hold_causes: no path through {name}")
        # One path per path group; a buffer on paths of both clocks takes
        # the worst of them
        checks = json.loads(body)["checks"]
        if not checks:
            raise SystemExit(f"hold_causes: no path through {name}")
        result[name] = min(checks, key=lambda check: check["slack"])
    return result


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(check, blocks, srams, skew_bound):
    start = check["startpoint"]
    end = check["endpoint"]
    source = check.get("source_clock_path", [])
    target = check.get("target_clock_path", [])
    launch = source[-1]["arrival"] if source else 0.0
    capture = target[-1]["arrival"] if target else 0.0
    skew = (capture - launch + check.get("crpr", 0.0)) * PICO
    gated_launch = any(element["cell"].startswith("ICG") for element in source if "cell" in element)
    gated_capture = any(element["cell"].startswith("ICG") for element in target if "cell" in element)
    end_instance = instance_of(end)
    start_cell = check["source_path"][0].get("cell", "")

    if check.get("source_clock") != check.get("target_clock"):
        kind = "crossing"
    elif "/" not in start:
        kind = "input_port"
    elif "/" not in end:
        kind = "output_port"
    elif any(element.get("cell", "").startswith("fakeram") and element["pin"] == end
             for element in check["source_path"]):
        kind = "sram"
    elif any(element.get("cell", "") in blocks and element["pin"] == end for element in check["source_path"]):
        kind = "block"
    elif start_cell in blocks:
        kind = "from_block"
    elif start_cell.startswith("fakeram"):
        kind = "from_sram"
    elif end.endswith("/SI"):
        kind = "scan_late" if skew > skew_bound else "scan"
    elif skew > skew_bound and gated_capture and not gated_launch:
        kind = "late_gated"
    elif skew > skew_bound:
        kind = "late_capture"
    else:
        kind = "short_path"
    return kind, skew


def buffer_delay(check):
    """Delay of the hold buffers along the path, their wires included."""
    total = 0.0
    elements = check["source_path"]
    for index in range(1, len(elements)):
        instance = elements[index - 1].get("instance", "")
        if re.match(r"hold\d+$", instance):
            total += elements[index]["arrival"] - elements[index - 1]["arrival"]
    return total * PICO


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: hold_causes.py PATHS REPORT SKEW_BOUND_PS")
    paths = read_paths(sys.argv[1])
    skew_bound = float(sys.argv[3])
    blocks = {"shadow_tile"}
    srams = set()

    counts = defaultdict(int)
    skews = defaultdict(list)
    delays = defaultdict(list)
    slacks = defaultdict(list)
    for name, check in paths.items():
        kind, skew = classify(check, blocks, srams, skew_bound)
        counts[kind] += 1
        skews[kind].append(skew)
        delays[kind].append(buffer_delay(check))
        slacks[kind].append(check["slack"] * PICO)

    def mean(values):
        return sum(values) / len(values) if values else 0.0

    lines = [f"{'class':<13} {'buffers':>7} {'skew':>7} {'delay':>7} {'slack':>7}  cause"]
    for kind, text in CLASSES:
        lines.append(f"{kind:<13} {counts[kind]:>7} {mean(skews[kind]):>7.1f} {mean(delays[kind]):>7.1f} "
                     f"{mean(slacks[kind]):>7.1f}  {text}")
    lines.append(f"{'total':<13} {sum(counts.values()):>7}")
    lines.append(f"skew: capture minus launch clock arrival plus reconvergence credit, mean ps; "
                 f"delay: hold buffers on the path, mean ps; slack: hold slack with them, mean ps; "
                 f"skew bound {skew_bound:g} ps")
    unknown = set(counts) - {kind for kind, _ in CLASSES}
    if unknown:
        raise SystemExit(f"hold_causes: unlisted classes {sorted(unknown)}")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

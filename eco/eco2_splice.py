#!/usr/bin/env python3
# =============================================================================
# eco2_splice.py : routed ECO nets into the edited top's DEF
# =============================================================================

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_blocks(path):
    """Each regular net's text in the NETS section, by name, and the file's lines."""
    lines = open(path).read().split("\n")
    blocks = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            first = number
        if name is not None and line.rstrip().endswith(";"):
            blocks[name] = (first, number)
            name = None
    return lines, blocks


def header(lines, span):
    """A net's name and pins, without its wiring."""
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split(" + ")[0]
    return " ".join(text.replace(";", " ").split())


def main():
    parser = argparse.ArgumentParser(description="Copy the routed nets into the edited DEF")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = open(args.changed).read().split()
    edited, edited_blocks = net_blocks(args.edited)
    routed, routed_blocks = net_blocks(args.routed)

    replace = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edited_blocks else escaped
        if key not in edited_blocks or key not in routed_blocks:
            sys.exit(f"eco2_splice: net {name} is missing from a DEF")
        if header(edited, edited_blocks[key]) != header(routed, routed_blocks[key]):
            sys.exit(f"eco2_splice: net {name} has other pins in the routed DEF")
        wiring = " ".join(routed[routed_blocks[key][0]:routed_blocks[key][1] + 1])
        if "ROUTED" not in wiring:
            sys.exit(f"eco2_splice: net {name} was not routed")
        replace[edited_blocks[key][0]] = (edited_blocks[key][1],
                                          routed[routed_blocks[key][0]:routed_blocks[key][1] + 1])

    out = []
    number = 0
    while number < len(edited):
        if number in replace:
            last, text = replace[number]
            out.extend(text)
            number = last + 1
            continue
        out.append(edited[number])
        number += 1
    open(args.out, "w").write("\n".join(out))
    print(f"eco2_splice: {len(replace)} nets routed into {args.out}")


if __name__ == "__main__":
    main()

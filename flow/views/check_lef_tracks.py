#!/usr/bin/env python3
"""Fail when a macro's abstract puts a shape on, or too close to, a reserved routing track."""

import argparse
import re
import sys
from pathlib import Path


def tech_rules(tech, layer):
    text = Path(tech).read_text()
    found = re.search(rf"^LAYER {re.escape(layer)}\n(.*?)^END {re.escape(layer)}", text, re.M | re.S)
    if not found:
        raise ValueError(f"{tech}: no layer {layer}")
    rules = {}
    for key in ("DIRECTION", "WIDTH", "SPACING"):
        match = re.search(rf"^\s*{key} (\S+) ;", found.group(1), re.M)
        if not match:
            raise ValueError(f"{tech}: layer {layer} has no {key}")
        rules[key] = match.group(1)
    return rules["DIRECTION"], float(rules["WIDTH"]), float(rules["SPACING"])


def macro_shapes(lef, macro, layer):
    text = Path(lef).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not found:
        raise ValueError(f"{lef}: no macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", found.group(1), re.M)
    if not size:
        raise ValueError(f"{lef}: macro {macro} has no SIZE")
    shapes = []
    current = None
    for line in found.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            current = fields[1]
        elif fields[:1] in (["PIN"], ["OBS"]):
            current = None
        elif fields[:1] == ["RECT"] and current == layer:
            if len(fields) != 6 or fields[5] != ";":
                raise ValueError(f"{lef}: unparsed shape {line.strip()!r}")
            shapes.append(tuple(float(value) for value in fields[1:5]))
        elif fields[:1] == ["POLYGON"] and current == layer:
            raise ValueError(f"{lef}: polygon on {layer}, which this check does not read")
    return float(size.group(1)), float(size.group(2)), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--origin", type=float, required=True, help="first track, um from the macro origin")
    parser.add_argument("--pitch", type=float, required=True, help="track pitch, um")
    parser.add_argument("--every", type=int, required=True, help="every Nth track is reserved")
    args = parser.parse_args()

    try:
        direction, width, spacing = tech_rules(args.tech, args.layer)
        macro_width, macro_height, shapes = macro_shapes(args.lef, args.macro, args.layer)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL reserved tracks: {error}")
    if direction != "VERTICAL":
        sys.exit(f"FAIL reserved tracks: {args.layer} runs {direction}, this check reads vertical tracks")

    # A wire of minimum width on the track needs the minimum spacing to every
    # shape of the macro on its layer.
    keep_out = width / 2 + spacing
    reserved = []
    track = 0
    while args.origin + track * args.pitch <= macro_width:
        reserved.append(args.origin + track * args.pitch)
        track += args.every
    if not reserved:
        sys.exit(f"FAIL reserved tracks: no reserved track inside {args.macro}")

    closed = []
    tolerance = 1e-6
    for x in reserved:
        for left, bottom, right, top in shapes:
            if left < x + keep_out - tolerance and right > x - keep_out + tolerance:
                closed.append((x, (left, bottom, right, top)))
                break
    print(f"{args.macro} {args.layer}: {len(shapes)} shapes, {len(reserved)} reserved tracks "
          f"(x = {args.origin:g} + {args.pitch:g} k, k a multiple of {args.every}), {len(closed)} closed")
    for x, shape in closed[:10]:
        print(f"  track x = {x:.3f}: shape {' '.join(f'{value:g}' for value in shape)}")
    if closed:
        sys.exit(f"FAIL reserved tracks: {len(closed)} of {len(reserved)} closed")
    print("PASS reserved tracks")


if __name__ == "__main__":
    main()

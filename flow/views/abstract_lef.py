#!/usr/bin/env python3
"""Abstract LEF of a hard macro: obstructions as whole-macro blocks except on the named layers."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="LEF from write_abstract_lef -bloat_factor 0")
    parser.add_argument("out")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--exact", action="append", default=[], metavar="LAYER",
                        help="keep this layer's obstructions shape by shape")
    args = parser.parse_args()

    text = Path(args.raw).read_text()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}\n", text, re.M | re.S)
    if not macro:
        sys.exit(f"{args.raw}: no macro {args.macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    obstructions = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", macro.group(1), re.M | re.S)
    if not size or not obstructions:
        sys.exit(f"{args.raw}: macro {args.macro} has no SIZE or no OBS")
    width, height = size.groups()

    layers = {}
    order = []
    layer = None
    for line in obstructions.group(2).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
        elif fields[:1] == ["RECT"] and layer is not None:
            layers[layer].append(line.strip())
        elif fields:
            sys.exit(f"{args.raw}: unexpected obstruction line {line.strip()!r}")
    missing = [name for name in args.exact if name not in layers]
    if missing:
        print(f"note: no obstructions on {', '.join(missing)}")

    indent = obstructions.group(1)
    lines = [f"{indent}OBS"]
    for name in order:
        lines.append(f"{indent}  LAYER {name} ;")
        if name in args.exact:
            lines.extend(f"{indent}   {rect}" for rect in layers[name])
        else:
            lines.append(f"{indent}   RECT 0 0 {width} {height} ;")
    lines.append(f"{indent}END")
    body = macro.group(1)
    body = body[:obstructions.start()] + "\n".join(lines) + "\n" + body[obstructions.end():]
    result = text[:macro.start(1)] + body + text[macro.end(1):]
    Path(args.out).write_text(result)
    kept = sum(len(layers[name]) for name in args.exact if name in layers)
    print(f"{args.out}: {len(order) - len(set(args.exact) & set(order))} layers blocked whole, "
          f"{kept} shapes kept on {', '.join(args.exact)}")


if __name__ == "__main__":
    main()

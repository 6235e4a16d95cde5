#!/usr/bin/env python3
"""Copy an abstract LEF with one pin moved, dropped, put on another layer or drawn as a polygon, for the bad case of pin-order."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--move", nargs=2, type=float, metavar=("DX", "DY"), help="um")
    edit.add_argument("--drop", action="store_true")
    edit.add_argument("--layer")
    edit.add_argument("--polygon", action="store_true")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    found = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"{args.lef}: no pin {args.pin}")
    pin = found.group(0)

    if args.drop:
        changed = ""
    elif args.layer:
        changed = re.sub(r"(LAYER )\S+( ;)", rf"\g<1>{args.layer}\g<2>", pin)
    else:
        rect = re.search(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", pin)
        if not rect:
            sys.exit(f"{args.lef}: pin {args.pin} has no RECT")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        if args.move:
            dx, dy = args.move
            shape = f"RECT {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
        else:
            shape = f"POLYGON {x0} {y0} {x1} {y0} {x1} {y1} {x0} {y1} ;"
        changed = pin[:rect.start()] + shape + pin[rect.end():]
    if changed == pin:
        sys.exit(f"{args.lef}: pin {args.pin} unchanged")

    Path(args.out).write_text(text[:found.start()] + changed + text[found.end():])
    print(f"{args.out}: pin {args.pin} {'dropped' if args.drop else 'edited'}")


if __name__ == "__main__":
    main()

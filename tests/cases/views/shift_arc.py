#!/usr/bin/env python3
"""Copy a Liberty view with one setup arc moved by a given time, for the bad case of compare-arcs."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    pin = re.search(rf'pin\("{re.escape(args.pin)}"\)\s*\{{', text)
    if not pin:
        sys.exit(f"{args.lib}: no pin {args.pin}")
    arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)')
    found = arc.search(text, pin.end())
    following = re.search(r'\n\s*(pin|bus)\(', text[pin.end():])
    if not found or (following and found.start() > pin.end() + following.start()):
        sys.exit(f"{args.lib}: pin {args.pin} has no scalar rising setup arc")
    value = float(found.group(1)) + args.ps
    start, end = found.span(1)
    Path(args.out).write_text(text[:start] + f"{value:.5f}" + text[end:])
    print(f"{args.out}: {args.pin} setup (data rising) {found.group(1)} -> {value:.5f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# views_tamper.py : faulty views for the view check's self-test
# ============================================================================
"""Writes a copy of a Liberty view with the late clock-to-output arc of one
output pin shifted, or a copy of an abstract with one pin moved."""

import argparse
import re
import sys


def shift_liberty(text, pin, shift):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"views_tamper: no pin {pin}")
    end = text.find("\n    }\n", start)
    body = text[start:end]

    # late arc: the rising_edge group without an sdf_cond
    groups = [m.start() for m in re.finditer(r"\n      timing\(\) \{", body)]
    for index, group_start in enumerate(groups):
        group_end = groups[index + 1] if index + 1 < len(groups) else len(body)
        group = body[group_start:group_end]
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            break
    else:
        sys.exit(f"views_tamper: pin {pin} has no late rising_edge arc")

    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?",
                        lambda number: f"{float(number.group()) + shift:.2f}",
                        match.group(2))
        return match.group(1) + values

    shifted = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shift_table, group)
    if shifted == group:
        sys.exit(f"views_tamper: no delay table in the arc of {pin}")
    body = body[:group_start] + shifted + body[group_end:]
    return text[:start] + body + text[end:]


def move_lef_pin(text, pin, dx):
    pattern = re.compile(r"(  PIN " + re.escape(pin) + r"\n.*?  END " + re.escape(pin) + r"\n)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"views_tamper: no PIN {pin}")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x0 + dx:.3f} {y0:.3f} {x1 + dx:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, match.group(1))
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--lef", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, default=20.0, help="ps added to the arc")
    parser.add_argument("--dx", type=float, default=0.216, help="um the pin moves east")
    args = parser.parse_args()

    if args.liberty:
        with open(args.liberty[0]) as source:
            text = shift_liberty(source.read(), args.pin, args.shift)
        with open(args.liberty[1], "w") as target:
            target.write(text)
    if args.lef:
        with open(args.lef[0]) as source:
            text = move_lef_pin(source.read(), args.pin, args.dx)
        with open(args.lef[1], "w") as target:
            target.write(text)


if __name__ == "__main__":
    main()

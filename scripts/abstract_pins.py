#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_pins.py   Outline, pins and M7 openings of the abstract
# ----------------------------------------------------------------------

import argparse
import sys

HEADER = """# Outline, pins and M7 obstructions of the block's abstract, written by
# scripts/abstract_pins.py from the abstract LEF. Do not edit by hand.
"""


def read_abstract(path):
    lines = []
    size = None
    pin = None
    direction = use = layer = None
    in_obs = False
    obs_layer = None
    with open(path) as lef:
        for number, text in enumerate(lef, 1):
            words = text.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (words[1], words[3])
            elif key == "PIN":
                pin, direction, use, layer = words[1], None, None, None
            elif pin and key == "DIRECTION":
                direction = words[1]
            elif pin and key == "USE":
                use = words[1]
            elif pin and key == "LAYER":
                layer = words[1]
            elif pin and key == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"abstract_pins: {path}:{number}: a pin shape without a layer or four numbers")
                lines.append(f"pin {pin} {direction} {use} {layer} {' '.join(words[1:])}")
            elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif in_obs and key == "LAYER":
                obs_layer = words[1]
            elif in_obs and key == "RECT" and obs_layer == "M7":
                lines.append(f"obs M7 {' '.join(words[1:])}")
            elif in_obs and key == "END":
                in_obs = False
    if size is None:
        sys.exit(f"abstract_pins: {path}: no SIZE")
    if not any(line.startswith("pin ") for line in lines):
        sys.exit(f"abstract_pins: {path}: no pin shapes")
    return [f"size {size[0]} {size[1]}"] + lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a block abstract")
    parser.add_argument("lef")
    parser.add_argument("table")
    arguments = parser.parse_args()
    lines = read_abstract(arguments.lef)
    with open(arguments.table, "w") as table:
        table.write(HEADER)
        for line in lines:
            table.write(line + "\n")
    pins = sum(1 for line in lines if line.startswith("pin "))
    print(f"abstract_pins: {pins} pin shapes from {arguments.lef}")


if __name__ == "__main__":
    main()

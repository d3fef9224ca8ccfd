#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py : tile abstract against the tile pin plan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LEF = os.path.join(ROOT, "build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base/dbf_tile.lef")

MACRO = "dbf_tile"
TILE_SIZE = (1560.0, 536.76)
PIN_LAYER = "Metal3"
ELEMENT_PINS = 64
EAST_PINS = 118
LOGIC_SPAN = (27.56, 372.23)
PIN_HEIGHTS = {"clk_tile": 239.4, "rst_n": 240.24}
HEIGHT_MARGIN = 1.0
EDGE_SLACK = 0.005


class CheckError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

def numbers(words, count, line, path):
    try:
        values = [float(word) for word in words[:count]]
    except ValueError:
        values = []
    if len(values) != count:
        raise CheckError(f"{path} has a line it cannot read: {line.strip()}")
    return values


def read_macro(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    inside = False
    found = False
    pin = None
    layer = None
    for line in lines:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        if not inside:
            if keyword == "MACRO" and len(words) > 1 and words[1] == MACRO:
                inside = found = True
            continue
        if keyword == "END" and len(words) > 1 and words[1] == MACRO and pin is None:
            inside = False
            continue

        # Macro header
        if pin is None:
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path} has a SIZE it cannot read: {line.strip()}")
                macro["size"] = tuple(numbers([words[1], words[3]], 2, line, path))
            elif keyword == "ORIGIN":
                macro["origin"] = tuple(numbers(words[1:], 2, line, path))
            elif keyword == "PIN" and len(words) > 1:
                pin = {"use": "SIGNAL", "shapes": [], "polygons": 0}
                macro["pins"][words[1].replace("\\", "")] = pin
                layer = None
            continue

        # Pin body
        if keyword == "END" and len(words) > 1:
            pin = None
        elif keyword == "USE" and len(words) > 1:
            pin["use"] = words[1]
        elif keyword == "LAYER" and len(words) > 1:
            layer = words[1]
        elif keyword == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            pin["shapes"].append((layer, tuple(numbers(values, 4, line, path))))
        elif keyword == "POLYGON":
            pin["polygons"] += 1

    if not found:
        raise CheckError(f"{path} holds no MACRO {MACRO}")
    if inside:
        raise CheckError(f"{path} ends inside MACRO {MACRO}")
    if macro["size"] is None:
        raise CheckError(f"MACRO {MACRO} in {path} has no SIZE")

    # A signal pin with no rectangle, or with a polygon, would drop out of
    # every rule below, so the file is rejected instead
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"] or pin["polygons"]:
            raise CheckError(f"pin {name} in {path} has no RECT that the check can read")
        if any(layer is None for layer, _ in pin["shapes"]):
            raise CheckError(f"pin {name} in {path} has a RECT before any LAYER")
    return macro


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def outline(pin, origin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(box[0] for box in boxes) + origin[0], min(box[1] for box in boxes) + origin[1],
            max(box[2] for box in boxes) + origin[0], max(box[3] for box in boxes) + origin[1])


def edge(box, size):
    touching = []
    if box[0] <= EDGE_SLACK:
        touching.append("west")
    if box[2] >= size[0] - EDGE_SLACK:
        touching.append("east")
    if box[1] <= EDGE_SLACK:
        touching.append("south")
    if box[3] >= size[1] - EDGE_SLACK:
        touching.append("north")
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def listing(items):
    return f" (wrong: {', '.join(items[:8])})" if items else ""


def check_macro(macro, report):
    size = macro["size"]
    report.check(all(abs(a - b) < EDGE_SLACK for a, b in zip(size, TILE_SIZE)),
                 f"SIZE {size[0]:g} BY {size[1]:g}, target {TILE_SIZE[0]:g} BY {TILE_SIZE[1]:g}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    boxes = {name: outline(pin, macro["origin"]) for name, pin in signals.items()}
    elements = sorted(name for name in signals if name.startswith("elem_"))
    others = sorted(name for name in signals if not name.startswith("elem_"))
    report.check(len(elements) == ELEMENT_PINS, f"{len(elements)} element pins, target {ELEMENT_PINS}")
    report.check(len(others) == EAST_PINS, f"{len(others)} other signal pins, target {EAST_PINS}")

    wrong = [f"{name} {edge(boxes[name], size)}" for name in elements if edge(boxes[name], size) != "west"]
    report.check(not wrong, "elem_* on the west edge" + listing(wrong))
    wrong = [f"{name} {edge(boxes[name], size)}" for name in others if edge(boxes[name], size) != "east"]
    report.check(not wrong, "every other signal pin on the east edge" + listing(wrong))

    wrong = sorted({f"{name} {layer}" for name, pin in signals.items()
                    for layer, _ in pin["shapes"] if layer != PIN_LAYER})
    report.check(not wrong, f"every signal pin on {PIN_LAYER}" + listing(wrong))

    # Each pin may reach half its own width past the span, because the
    # placer puts pin centres on the span's tracks
    low, high = LOGIC_SPAN
    wrong = []
    for name in others:
        box = boxes[name]
        half = (box[3] - box[1]) / 2
        if box[1] < low - half - EDGE_SLACK or box[3] > high + half + EDGE_SLACK:
            wrong.append(f"{name} {box[1]:g} to {box[3]:g}")
    report.check(not wrong, f"east pins within {low:g} um to {high:g} um" + listing(wrong))

    for name, target in PIN_HEIGHTS.items():
        if name not in boxes:
            report.check(False, f"{name} pin is missing")
            continue
        centre = (boxes[name][1] + boxes[name][3]) / 2
        report.check(abs(centre - target) <= HEIGHT_MARGIN,
                     f"{name} at {centre:g} um, target {target:g} +- {HEIGHT_MARGIN:g}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the dbf_tile abstract against its pin plan.")
    parser.add_argument("--lef", default=DEFAULT_LEF)
    args = parser.parse_args()

    report = Report()
    try:
        check_macro(read_macro(args.lef), report)
    except CheckError as error:
        print(f"FAIL abstract check of {args.lef}: {error}")
        return 1
    if report.failures:
        print(f"FAIL abstract check of {args.lef}: {report.failures} failures")
        return 1
    print(f"PASS abstract check of {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 53.0
UTILIZATION_MARGIN = 3.0
MAX_CHANNEL_UM = 40.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LEVELS = {
    "tile": {"max_routing": "Metal5", "supply": "TopMetal1"},
    "top": {"max_routing": "TopMetal1", "supply": "TopMetal2"},
}


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for name in ("DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER"):
        if name not in settings:
            raise CheckError(f"{path} sets no {name}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckError("no LEF macro sizes found")
    return sizes


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    statements = []
    for chunk in match.group(1).split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def point_after(words, keywords):
    for index, word in enumerate(words):
        if word in keywords:
            return (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return None


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} is not a placed DEF (no UNITS or DIEAREA)")
    scale = float(units.group(1))
    design = {
        "scale": scale,
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "blockages": [],
        "special_layers": set(),
        "nets": {},
    }
    for words in def_section(text, "COMPONENTS"):
        place = point_after(words, ("PLACED", "FIXED"))
        design["components"][words[0]] = {
            "master": words[1],
            "place": None if place is None else (place[0] / scale, place[1] / scale, place[2]),
        }
    for words in def_section(text, "PINS"):
        place = point_after(words, ("PLACED", "FIXED"))
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][words[0]] = {
            "place": None if place is None else (place[0] / scale, place[1] / scale),
            "layer": layer,
            "use": use,
        }
    blockage = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockage:
        for chunk in blockage.group(1).split(";"):
            if "PLACEMENT" in chunk and "RECT" in chunk:
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", chunk.split("RECT")[1])]
                design["blockages"].append(tuple(numbers[:4]))
    for words in def_section(text, "SPECIALNETS"):
        design["special_layers"].update(word for word in words if word in LAYERS)
    for words in def_section(text, "NETS"):
        # Connections come before the first '+', routing points after it
        connections = " ".join(words[1:]).split(" + ")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        design["nets"][words[0]] = pins
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0
        self.final = False

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def area_list(value):
    return tuple(float(word) for word in value.split())


def is_macro(master):
    return master.startswith("RM_IHPSG13_") or master == "dbf_tile"


def bbox(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_side(place, die):
    x, y = place
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def cell_area(design, sizes, report, label="the design"):
    total = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        total += sizes[master][0] * sizes[master][1]
    report.check(not missing, f"every master in {label} has a LEF size" +
                 (f" (missing {sorted(missing)[:5]})" if missing else ""))
    return total


# The target is a starting utilization, so a routed design only reports it
def check_utilization(report, utilization, label):
    if report.final:
        print(f"NOTE  {label} {utilization:.1f} % after routing, starting target {TARGET_UTILIZATION}")
        return
    report.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_MARGIN,
                 f"{label} {utilization:.1f} %, target {TARGET_UTILIZATION} +- {UTILIZATION_MARGIN}")


def check_common(design, config, sizes, level, report):
    die = area_list(config["DIE_AREA"])
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])),
                 f"die {design['die']} equals DIE_AREA {die}")

    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.check(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")

    expected = LEVELS[level]
    report.check(config["MAX_ROUTING_LAYER"] == expected["max_routing"],
                 f"MAX_ROUTING_LAYER is {config['MAX_ROUTING_LAYER']}, target {expected['max_routing']}")
    top_index = LAYERS.index(expected["max_routing"])
    signal_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    report.check(all(layer in LAYERS[:top_index + 1] for layer in signal_layers),
                 f"signal pins on {sorted(signal_layers)}, none above {expected['max_routing']}")
    supply_index = LAYERS.index(expected["supply"])
    grid = design["special_layers"]
    report.check(expected["supply"] in grid and not any(layer in grid for layer in LAYERS[supply_index + 1:]),
                 f"grid on {sorted(grid, key=LAYERS.index)}, topped by {expected['supply']}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_pins == {expected["supply"]}, f"supply pins on {sorted(supply_pins)}")


def check_scan(design, chain_count, report, sizes, synchronizers):
    components = design["components"]
    scan = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain = {name for name, c in components.items()
             if re.match(r"sg13g2_(df|dl(?!ygate))", c["master"])}
    first_stages = {name for name in plain if "stage1" in name}
    report.check(not plain - first_stages,
                 f"{len(scan)} scan flops, {len(plain - first_stages)} plain flops"
                 f" outside synchronizer first stages")

    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    chained = set()
    ports = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in(\[\d+\])?", name)),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    report.check(len(ports) == chain_count, f"{len(ports)} scan inputs, target {chain_count}")
    for port in ports:
        out_port = port.replace("scan_in", "scan_out")
        net = pin_net.get(("PIN", port))
        length = 0
        ended = False
        tile_crossed = False
        while net is not None and length <= len(scan) + 16:
            # Buffers and delay cells that repair put on the chain are
            # crossed, so the next stop is the one scan input they reach
            stops = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for owner, pin in design["nets"][current]:
                    master = components.get(owner, {}).get("master", "")
                    if (owner == "PIN" and pin == out_port) or (owner in scan and pin == "SCD") \
                            or (master == "dbf_tile" and pin == "scan_in"):
                        stops.append((owner, pin))
                    elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                        pending.append(pin_net.get((owner, "X")))
            if len(stops) != 1:
                break
            owner, pin = stops[0]
            if owner == "PIN":
                ended = True
                break
            if pin == "SCD":
                chained.add(owner)
                length += 1
                net = pin_net.get((owner, "Q"))
            else:
                tile_crossed = True
                net = pin_net.get((owner, "scan_out"))
        report.check(ended, f"chain {port} to {out_port} holds {length} flops"
                     + (", through a tile" if tile_crossed else ""))
    report.check(chained == scan, f"{len(chained)} of {len(scan)} scan flops are on a chain")

    # A synchronizer's first stage may drive its own second stage only, on D
    # and on SCD, or the crossing check fails once the chain runs on from it
    def synchronizer(name):
        return name.split("$")[0].replace("stage2", "stage1")

    stray = []
    for owner in sorted(name for name in scan | plain if "stage1" in name):
        pending = [pin_net.get((owner, "Q"))]
        while pending:
            net = pending.pop()
            for load, pin in design["nets"].get(net, []):
                if (load, pin) == (owner, "Q"):
                    continue
                master = components.get(load, {}).get("master", "")
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    pending.append(pin_net.get((load, "X")))
                elif load == "PIN" or "stage2" not in load or synchronizer(load) != synchronizer(owner):
                    stray.append(f"{owner} to {load}/{pin}")
    report.check(not stray, "every synchronizer first stage drives only its second stage" +
                 (f" (not: {', '.join(stray[:4])})" if stray else ""))

    if report.final:
        check_synchronizers(design, sizes, report, synchronizers)


def check_synchronizers(design, sizes, report, expected):
    # Both stages of a synchronizer on one clock net, side by side in one
    # row, with nothing but the second stage on the net between them
    components = design["components"]
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    pairs = 0
    faults = []
    for first in sorted(name for name in components if "stage1" in name and (name, "CLK") in pin_net):
        second = first.replace("stage1", "stage2")
        if second not in components:
            faults.append(f"{first} has no second stage")
            continue
        pairs += 1
        if pin_net[(first, "CLK")] != pin_net.get((second, "CLK")):
            faults.append(f"{first} and its second stage on different clock nets")
        loads = [(owner, pin) for owner, pin in design["nets"].get(pin_net.get((first, "Q")), [])
                 if (owner, pin) != (first, "Q")]
        if not loads or any(owner != second for owner, _ in loads):
            faults.append(f"{first} drives {', '.join(f'{o}/{p}' for o, p in loads[:3])}")
        a, b = bbox(components[first], sizes), bbox(components[second], sizes)
        gap = max(a[0], b[0]) - min(a[2], b[2])
        if abs(a[1] - b[1]) > 0.01 or gap > 2.0:
            faults.append(f"{first} and its second stage {gap:.1f} um apart or in different rows")
    if not expected:
        report.check(pairs == 0 and not faults, f"{pairs} synchronizers, none expected at this level")
        return
    report.check(pairs > 0 and not faults,
                 f"{pairs} synchronizers with both stages on one leaf, side by side, joined directly"
                 + (f" (not: {'; '.join(faults[:4])})" if faults else ""))


def check_tile(design, config, sizes, report):
    core = area_list(config["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area(design, sizes, report) / core_area
    check_utilization(report, utilization, "utilization")

    srams = {c["master"]: c for c in design["components"].values() if c["master"].startswith("RM_IHPSG13_")}
    states = srams.get("RM_IHPSG13_1P_256x64_c2_bm_bist")
    line = srams.get("RM_IHPSG13_2P_256x32_c2_bm_bist")
    report.check(len(srams) == 2 and states and line, "one beam-state and one delay-line SRAM")
    if not (states and line and states["place"] and line["place"]):
        return
    west, east = bbox(states, sizes), bbox(line, sizes)
    for name, component, box in (("beam-state", states, west), ("delay-line", line, east)):
        report.check(component["place"][2] == "N", f"{name} SRAM orientation {component['place'][2]}, pins south")
        report.check(abs(box[3] - core[3]) < 0.01, f"{name} SRAM on the north edge of the core")
        report.check(any(b[3] >= box[1] - 0.01 and b[1] < box[1] and covers((b[0], b[1], b[2], box[1]),
                                                                             (box[0], b[1], box[2], box[1]))
                         for b in design["blockages"]),
                     f"{name} SRAM has a keep-out along its pin edge")
    report.check(west[2] <= east[0], "beam-state SRAM west of the delay line")
    gap = (west[2], max(west[1], east[1]), east[0], core[3])
    report.check(any(covers(b, gap) for b in design["blockages"]), "the gap between the SRAMs is blocked")

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = "west" if name.startswith("elem_") else "east"
        side = None if pin["place"] is None else pin_side(pin["place"], design["die"])
        if side != want:
            wrong.append(f"{name} {side}")
    report.check(not wrong, "elem_* on the west edge, every other pin on the east" +
                 (f" (wrong: {', '.join(wrong[:8])})" if wrong else ""))
    check_scan(design, 1, report, sizes, synchronizers=False)


def check_top(design, config, sizes, tile_design, report):
    core = area_list(config["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tiles = {name: c for name, c in design["components"].items() if c["master"] == "dbf_tile"}
    tile_cells = cell_area(tile_design, sizes, report, "the tile")
    own = cell_area(design, sizes, report)
    tile_outline = sizes["dbf_tile"][0] * sizes["dbf_tile"][1]
    flat = own - len(tiles) * tile_outline + len(tiles) * tile_cells
    utilization = 100.0 * flat / core_area
    check_utilization(report, utilization, "flat utilization")

    report.check(len(tiles) == 4, f"{len(tiles)} tiles")
    boxes = sorted(((bbox(c, sizes), name, c) for name, c in tiles.items() if c["place"]), reverse=True,
                   key=lambda item: item[0][1])
    report.check(len({c["place"][2] for _, _, c in boxes}) == 1, "every tile in the same orientation")
    report.check(len({box[0] for box, _, _ in boxes}) == 1, "tiles stacked on one x, so ports line up")
    for (upper, upper_name, _), (lower, lower_name, _) in zip(boxes, boxes[1:]):
        channel = (lower[0], lower[3], lower[2], upper[1])
        width = upper[1] - lower[3]
        report.check(0 < width < MAX_CHANNEL_UM, f"channel {lower_name} to {upper_name} is {width:.1f} um")
        report.check(any(covers(b, channel) for b in design["blockages"]),
                     f"channel {lower_name} to {upper_name} is blocked")
    srams = [c for c in design["components"].values() if c["master"].startswith("RM_IHPSG13_")]
    report.check(len(srams) == 1, "one cascade SRAM")
    for sram in srams:
        box = bbox(sram, sizes)
        report.check(sram["place"][2] == "N", f"cascade SRAM orientation {sram['place'][2]}, pins south")
        report.check(abs(box[3] - core[3]) < 0.01 and abs(box[0] - core[0]) < 0.01,
                     "cascade SRAM at the west end of the north band")

    die = design["die"]
    middle = (die[1] + die[3]) / 2
    rules = [
        (r"clk_sample|rst_n", "east", lambda p: abs(p[1] - middle) < 0.25 * (die[3] - die[1])),
        (r"elem_", "west", None),
        (r"clk_casc|casc_", "west", lambda p: p[1] > boxes[0][0][3] if boxes else False),
        (r"clk_beam|beam_", "east", lambda p: p[1] > boxes[0][0][3] if boxes else False),
        (r"clk_cfg|axi_", "north", None),
        (r"clk_scan|scan_", "south", lambda p: p[0] > (die[0] + die[2]) / 2),
    ]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        side = None if pin["place"] is None else pin_side(pin["place"], die)
        if rule is None or side != rule[1] or (rule[2] and not rule[2](pin["place"])):
            wrong.append(f"{name} {side}")
    report.check(not wrong, "every pin on the edge that its interface names" +
                 (f" (wrong: {', '.join(wrong[:8])})" if wrong else ""))
    check_scan(design, 7, report, sizes, synchronizers=True)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed Covey-DBF level against its floorplan.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--final", action="store_true", help="the DEF is routed, so utilization is only reported")
    args = parser.parse_args()

    report = Report()
    report.final = args.final
    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(name):
                raise CheckError(f"{name} is not set")
        lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
        lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
        sizes = read_lef_sizes(lefs + args.lef)
        config = read_config(args.config)
        design = read_def(args.def_path)
        check_common(design, config, sizes, args.level, report)
        if args.level == "tile":
            check_tile(design, config, sizes, report)
        else:
            if not args.tile_def:
                raise CheckError("the top needs --tile-def for its flat utilization")
            check_top(design, config, sizes, read_def(args.tile_def), report)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'} floorplan check of {args.def_path}: "
          f"{report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

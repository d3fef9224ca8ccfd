#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_derates.py : derates and input slew limit in a Liberty view
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(text):
    print(f"view_derates: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--late", type=float, required=True)
parser.add_argument("--early", type=float, required=True)
parser.add_argument("--input-slew", type=float, required=True)
parser.add_argument("--clock", required=True)
args = parser.parse_args()

try:
    text = open(args.liberty).read()
except OSError as error:
    fail(f"cannot read {args.liberty}: {error}")
if "view_derates" in text:
    fail(f"{args.liberty} already carries the derates")

# ============================================================================
# Clock insertion inside the block
# ============================================================================

clock = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(args.clock), text, re.S)
if not clock:
    fail(f"no pin {args.clock}")
latency = {}
for kind in ("min", "max"):
    arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)" % kind,
                    clock.group(1))
    if not arc:
        fail(f"no {kind}_clock_tree_path on {args.clock}")
    latency[kind] = float(arc.group(1))

# ============================================================================
# Constraints
# ============================================================================

# A setup constraint S stands for an internal path d less the clock insertion
# L, so with the late derate on d and the early one on L it becomes
# late * S + (late - early) * L. A hold constraint H becomes
# early * H + (late - early) * L, with the late insertion. The flop's own
# setup or hold time is derated with the path, which is within 20 ps.
spread = args.late - args.early


def derate(match, factor, insertion):
    numbers = [float(value) * factor + spread * insertion for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)


def fold(block):
    counts = {"setup": 0, "hold": 0}

    def timing(match):
        body = match.group(0)
        kind = re.search(r"timing_type : (setup|hold)_rising;", body)
        if not kind:
            return body
        counts[kind.group(1)] += 1
        if kind.group(1) == "setup":
            factor, insertion = args.late, latency["min"]
        else:
            factor, insertion = args.early, latency["max"]
        return re.sub(r'(values\(")([-\d.,\s]+)("\))', lambda m: derate(m, factor, insertion), body)

    block = re.sub(r"timing\(\) \{.*?\n      \}", timing, block, flags=re.S)
    return block, counts


pins = 0
constraints = {"setup": 0, "hold": 0}


def pin(match):
    global pins
    block = match.group(0)
    if "direction : input;" not in block or match.group(1) == args.clock:
        return block
    pins += 1
    block, counts = fold(block)
    for kind in counts:
        constraints[kind] += counts[kind]
    return block.replace("direction : input;",
                         f"direction : input;\n      max_transition : {args.input_slew:.3f};", 1)


text = re.sub(r'pin\("([^"]+)"\) \{.*?\n    \}', pin, text, flags=re.S)
if pins == 0 or constraints["setup"] == 0 or constraints["hold"] == 0:
    fail(f"{pins} inputs, {constraints['setup']} setup and {constraints['hold']} hold constraints found")

header = (f"/* view_derates: late {args.late}, early {args.early} folded into "
          f"{constraints['setup']} setup and {constraints['hold']} hold constraints, "
          f"input max_transition {args.input_slew} ns */\n")
open(args.liberty, "w").write(header + text)
print(f"view_derates: {args.liberty}: {pins} inputs, {constraints['setup']} setup and "
      f"{constraints['hold']} hold constraints, clock insertion {latency['min']} to {latency['max']} ns")

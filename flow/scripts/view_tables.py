#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_tables.py : one Liberty view from views written at several input slews
# ----------------------------------------------------------------------------
#
# Usage: view_tables.py --slews S1,S2,... LIB1 LIB2 ... --out LIB
# Each LIBn is a view that write_timing_model wrote with every data input
# at slew Sn (ns). OpenSTA writes each setup and hold constraint of a view
# as a single value, timed at that one slew; the views of one block at
# different slews differ in nothing else. This script checks that, and
# writes one view whose constraints are tables over the slew at the
# constrained pin, so that the top times each tile pin at the slew that it
# delivers there.

import argparse
import re
import sys

TEMPLATE = "view_input_slew"
SCALAR = re.compile(r'((?:rise|fall)_constraint)\(scalar\) \{\s*values\("([-\d.eE+]+)"\);\s*\}')


def fail(text):
    print(f"view_tables: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("libraries", nargs="+")
parser.add_argument("--slews", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    slews = [float(text) for text in args.slews.split(",")]
except ValueError:
    fail(f"slews {args.slews} are not numbers")
if len(slews) < 2:
    fail("a table needs at least two slews")
if any(slew <= 0 for slew in slews) or any(b <= a for a, b in zip(slews, slews[1:])):
    fail(f"slews {args.slews} are not positive and rising")
if len(slews) != len(args.libraries):
    fail(f"{len(slews)} slews for {len(args.libraries)} views")

texts = []
for path in args.libraries:
    try:
        texts.append(open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")

# ============================================================================
# The views agree but for their constraint values
# ============================================================================

values = []
for path, text in zip(args.libraries, texts):
    if TEMPLATE in text or "constrained_pin_transition" in text:
        fail(f"{path} already holds tables over the input slew")
    found = [float(match.group(2)) for match in SCALAR.finditer(text)]
    if not found:
        fail(f"{path} holds no scalar setup or hold constraint")
    values.append(found)

# Beyond the constraints, a view's numbers (delays and slews of its output
# arcs, clock insertion) may differ in their last written digit, from
# rounding: up to 0.00001 ns between the top's views of run 059. The joined
# view keeps those of the first view.
TOLERANCE = 0.00002
NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")
masked = [SCALAR.sub(lambda match: match.group(1), text) for text in texts]
rounding = 0.0
for path, text in zip(args.libraries[1:], masked[1:]):
    words, first_words = NUMBER.split(text), NUMBER.split(masked[0])
    numbers, first_numbers = NUMBER.findall(text), NUMBER.findall(masked[0])
    apart = [index for index, (a, b) in enumerate(zip(numbers, first_numbers))
             if abs(float(a) - float(b)) > TOLERANCE]
    if words != first_words or len(numbers) != len(first_numbers) or apart:
        first = next((number for number, (a, b) in
                      enumerate(zip(text.splitlines(), masked[0].splitlines()), 1) if a != b), 0)
        fail(f"{path} differs from {args.libraries[0]} beyond its constraint values "
             f"(first at masked line {first})")
    rounding = max([rounding] + [abs(float(a) - float(b)) for a, b in zip(numbers, first_numbers)])
counts = {len(found) for found in values}
if len(counts) != 1:
    fail(f"the views hold different numbers of constraints: {sorted(counts)}")

# ============================================================================
# One view with tables
# ============================================================================

index = ", ".join(f"{slew:.5f}" for slew in slews)
constraint = iter(range(len(values[0])))


def table(match):
    number = next(constraint)
    row = ", ".join(f"{found[number]:.5f}" for found in values)
    return (f'{match.group(1)}({TEMPLATE}) {{\n          index_1("{index}");\n'
            f'          values("{row}");\n        }}')


text = SCALAR.sub(table, texts[0])
template = (f"  lu_table_template({TEMPLATE}) {{\n"
            f"    variable_1 : constrained_pin_transition;\n"
            f'    index_1("{index}");\n  }}\n')
text, placed = re.subn(r"(\n)(  lu_table_template\()", r"\1" + template.replace("\\", "\\\\") + r"\2", text, count=1)
if placed != 1:
    fail(f"no lu_table_template in {args.libraries[0]} to place the slew template beside")

header = (f"/* view_tables: {len(values[0])} rise and fall setup and hold constraints as tables over "
          f"the constrained pin's slew at {args.slews} ns */\n")
open(args.out, "w").write(header + text)
print(f"view_tables: {args.out}: {len(values[0])} constraint tables over {len(slews)} input slews; "
      f"other numbers apart by at most {rounding:.5f} ns")

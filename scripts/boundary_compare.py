#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# boundary_compare.py : hierarchical against flat slack at the tile pins
# ----------------------------------------------------------------------------
#
# Usage: scripts/boundary_compare.py LOGS [--table FILE]
# LOGS holds FORM_MODE_CORNER.log from scripts/boundary_timing.tcl. The
# difference is the hierarchical slack less the flat one, so a positive
# difference means that the tile's views are optimistic.

import argparse
import os
import re
import sys

FORMS = ("hier", "flat")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CHECKS = ("setup", "hold")

# Pins with at least this much slack in both forms are listed, not judged
JUDGED_BELOW_NS = 1.0
AGREEMENT_NS = 0.050
WORST_SHOWN = 20
MISSING_SHOWN = 10

SLACK = r"(none|-?\d+(?:\.\d+)?)"
PIN_LINE = re.compile(r"^BOUNDARY (\S+/\S+) %s %s$" % (SLACK, SLACK))
END_LINE = re.compile(r"^BOUNDARY END (\S+) (\S+) (\S+) (\d+)$")
REFERENCE_LINE = re.compile(r"^BOUNDARY REFERENCE (\S+) (\S+) %s (\S+) %s$" % (SLACK, SLACK))


def slack_value(text):
    return None if text == "none" else float(text)


def slack_text(value):
    return "none" if value is None else "%.3f" % value


# ============================================================================
# Session logs
# ============================================================================

def read_log(folder, form, mode, corner, problems):
    name = "%s_%s_%s" % (form, mode, corner)
    path = os.path.join(folder, name + ".log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append("cannot read %s: %s" % (path, error))
        return None

    pins = {}
    references = {}
    last = ""
    failed = False
    for number, line in enumerate(lines, 1):
        if line.strip():
            last = line.strip()
        if not line.startswith("BOUNDARY"):
            continue
        pin = PIN_LINE.match(line)
        if pin:
            if pin.group(1) in pins:
                problems.append("%s:%d: %s given twice" % (path, number, pin.group(1)))
                failed = True
            pins[pin.group(1)] = (slack_value(pin.group(2)), slack_value(pin.group(3)))
        elif REFERENCE_LINE.match(line):
            reference = REFERENCE_LINE.match(line)
            if reference.group(1) in references:
                problems.append("%s:%d: reference of %s given twice" % (path, number, reference.group(1)))
                failed = True
            references[reference.group(1)] = (reference.group(2), slack_value(reference.group(3)),
                                              reference.group(4), slack_value(reference.group(5)))
        elif line.startswith("BOUNDARY FAIL"):
            problems.append("%s:%d: session failed (%s)" % (path, number, line))
            failed = True
        elif not END_LINE.match(line):
            problems.append("%s:%d: unparsed line '%s'" % (path, number, line))
            failed = True

    # The session writes its marker last and only when nothing went wrong
    end = END_LINE.match(last)
    if not end:
        problems.append("%s: session did not end with its BOUNDARY END line" % path)
        return None
    if end.group(1, 2, 3) != (form, mode, corner):
        problems.append("%s: marker names %s" % (path, " ".join(end.group(1, 2, 3))))
        return None
    if int(end.group(4)) != len(pins):
        problems.append("%s: marker counts %s pins where %d are logged" % (path, end.group(4), len(pins)))
        return None
    if not references:
        problems.append("%s: no budget reference logged" % path)
        return None
    return None if failed else (pins, references)


# ============================================================================
# Budget references
# ============================================================================

# Both forms must take each port budget from the same register clock pin,
# the one that the hierarchical form's mean gives. The flat form also logs
# the pin that its own mean, over the tiles' registers too, would give: the
# offset between the two arrivals is how far sign-off's budgets at the top
# lie from budgets counted over every register of the flat design.
def references(mode, corner, hier, flat, problems):
    worst = 0.0
    lines = []
    if set(hier) != set(flat):
        problems.append("%s %s: budget references for clocks %s in one form only"
                        % (mode, corner, " ".join(sorted(set(hier) ^ set(flat)))))
    for clock in sorted(set(hier) & set(flat)):
        used, used_arrival, _, _ = hier[clock]
        flat_used, flat_arrival, own, own_arrival = flat[clock]
        if flat_used != used:
            problems.append("%s %s: %s budgets from %s in the flat form, %s in the hierarchical"
                            % (mode, corner, clock, flat_used, used))
            continue
        if flat_arrival is None or own_arrival is None:
            offset = None
        else:
            offset = own_arrival - flat_arrival
            worst = max(worst, abs(offset))
        lines.append("%-5s %-16s %-11s %-52s %8s  %-52s %8s %8s" % (
            mode, corner, clock, used, slack_text(flat_arrival), own, slack_text(own_arrival),
            slack_text(offset)))
    return worst, lines


# ============================================================================
# Comparison
# ============================================================================

def compare(mode, corner, hier, flat, problems):
    rows = []
    for form, own, other in (("hier", hier, flat), ("flat", flat, hier)):
        missing = sorted(set(own) - set(other))
        for pin in missing[:MISSING_SHOWN]:
            problems.append("%s %s: %s in the %s form only" % (mode, corner, pin, form))
        if len(missing) > MISSING_SHOWN:
            problems.append("%s %s: %d more pins in the %s form only"
                            % (mode, corner, len(missing) - MISSING_SHOWN, form))

    shared = sorted(set(hier) & set(flat))
    if not shared:
        problems.append("%s %s: no pin compared" % (mode, corner))

    for pin in shared:
        for index, check in enumerate(CHECKS):
            hier_slack = hier[pin][index]
            flat_slack = flat[pin][index]
            timed = [slack for slack in (hier_slack, flat_slack) if slack is not None]
            difference = hier_slack - flat_slack if len(timed) == 2 else None
            if not timed:
                status = "untimed"
            elif min(timed) >= JUDGED_BELOW_NS:
                status = "margin"
            elif difference is None:
                status = "one form"
                problems.append("%s %s: %s %s timed in one form only (hier %s, flat %s)"
                                % (mode, corner, pin, check, slack_text(hier_slack), slack_text(flat_slack)))
            else:
                status = "over" if abs(difference) > AGREEMENT_NS else "agrees"
            rows.append((mode, corner, check, pin, hier_slack, flat_slack, difference, status))
    return rows


def row_text(row):
    mode, corner, check, pin, hier_slack, flat_slack, difference, status = row
    return "%-5s %-16s %-5s %-24s %8s %8s %8s  %s" % (
        mode, corner, check, pin, slack_text(hier_slack), slack_text(flat_slack),
        slack_text(difference), status)


HEADER = "%-5s %-16s %-5s %-24s %8s %8s %8s  %s" % (
    "mode", "corner", "check", "pin", "hier", "flat", "diff", "status")


def figure(name, value):
    if isinstance(value, int):
        print("FIGURE %-48s %d" % (name, value))
    else:
        print("FIGURE %-48s %s" % (name, slack_text(value)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="hierarchical against flat slack at the tile pins")
    parser.add_argument("logs", help="folder of boundary_timing session logs")
    parser.add_argument("--table", help="every pin's slacks, by default LOGS/boundary_pins.txt")
    args = parser.parse_args()
    table = args.table or os.path.join(args.logs, "boundary_pins.txt")

    problems = []
    rows = []
    reference_lines = []
    for mode in MODES:
        for corner in CORNERS:
            read = {form: read_log(args.logs, form, mode, corner, problems) for form in FORMS}
            logs = {form: read[form][0] if read[form] else None for form in FORMS}
            for form in FORMS:
                for index, check in enumerate(CHECKS):
                    slacks = [pins[index] for pins in (logs[form] or {}).values() if pins[index] is not None]
                    figure("boundary_%s_slack_%s_%s_%s_ns" % (check, form, mode, corner),
                           min(slacks) if slacks else None)
            if logs["hier"] is None or logs["flat"] is None:
                continue

            offset, lines = references(mode, corner, read["hier"][1], read["flat"][1], problems)
            reference_lines.extend(lines)
            figure("boundary_reference_offset_%s_%s_ns" % (mode, corner), offset)
            found = compare(mode, corner, logs["hier"], logs["flat"], problems)
            rows.extend(found)
            for check in CHECKS:
                judged = [row for row in found if row[2] == check and row[7] in ("agrees", "over")]
                worst = max((abs(row[6]) for row in judged), default=0.0)
                figure("boundary_%s_judged_%s_%s" % (check, mode, corner), len(judged))
                figure("boundary_%s_diff_%s_%s_ns" % (check, mode, corner), worst)

    try:
        with open(table, "w") as handle:
            handle.write(HEADER + "\n")
            for row in rows:
                handle.write(row_text(row) + "\n")
    except OSError as error:
        problems.append("cannot write %s: %s" % (table, error))

    print("")
    print("Port budget references (ns): the pin that both forms take, its clock arrival in the flat form,")
    print("and the pin that the flat form's own mean gives, its arrival and the offset (not judged)")
    print("%-5s %-16s %-11s %-52s %8s  %-52s %8s %8s" % (
        "mode", "corner", "clock", "reference", "arrival", "flat mean's pin", "arrival", "offset"))
    for line in reference_lines:
        print(line)

    judged = [row for row in rows if row[7] in ("agrees", "over")]
    over = [row for row in judged if row[7] == "over"]
    judged.sort(key=lambda row: -abs(row[6]))
    print("")
    print("Worst differences, hierarchical less flat slack (ns), %d of %d judged pins"
          % (min(WORST_SHOWN, len(judged)), len(judged)))
    print(HEADER)
    for row in judged[:WORST_SHOWN]:
        print(row_text(row))
    print("")

    for problem in problems:
        print("boundary_compare: %s" % problem)
    if problems or over:
        print("BOUNDARY FAIL: %d input problems, %d differences above %.3f ns"
              % (len(problems), len(over), AGREEMENT_NS))
        return 1
    print("BOUNDARY PASS: %d judged pins within %.3f ns" % (len(judged), AGREEMENT_NS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

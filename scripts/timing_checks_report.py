#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_checks_report.py : gating, recovery and removal timing report
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
ROOT_GATES = 4
SKEW_BOUND = 0.6
INSERTION_BOUND = 4.6
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class InputError(Exception):
    pass


# ============================================================================
# Sign-off report.json
# ============================================================================

ITEM_TEXT = re.compile(r"^(%s) ns \(at least (%s)\), (.+?)"
                       r"(?:; (\d+) of (\d+) endpoints miss, by (%s) ns in all)?$" % (NUMBER, NUMBER, NUMBER))
SLACK_KINDS = ("setup", "hold", "recovery", "removal", "output_setup", "output_hold",
               "pulse_width", "gating_setup", "gating_hold")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for key in ("name", "verdict", "version", "checks", "inputs"):
        if key not in report:
            raise InputError("%s: missing section %s" % (path, key))
    slack = report["checks"].get("slack")
    if not isinstance(slack, dict) or not isinstance(slack.get("items"), list):
        raise InputError("%s: missing section checks.slack.items" % path)

    items = {}
    for item in slack["items"]:
        name = item.get("name", "")
        parts = name.split("/")
        match = ITEM_TEXT.match(item.get("text", ""))
        if len(parts) != 3 or parts[0] not in SLACK_KINDS or not match:
            raise InputError("%s: unparsed slack item %r: %r" % (path, name, item.get("text")))
        items[name] = {
            "status": item.get("status"),
            "slack": float(match.group(1)),
            "where": match.group(3),
            "missed": int(match.group(4)) if match.group(4) else None,
            "endpoints": int(match.group(5)) if match.group(5) else None,
        }

    for mode in MODES:
        for _, corner in CORNERS:
            for kind in ("setup", "hold"):
                if "%s/%s/%s" % (kind, mode, corner) not in items:
                    raise InputError("%s: missing section slack item %s/%s/%s" % (path, kind, mode, corner))
    report["slack_items"] = items
    report["path"] = path
    return report


# ============================================================================
# Sign-off timing reports
# ============================================================================

RPT_LINES = [
    ("blank", re.compile(r"^$")),
    ("start", re.compile(r"^Startpoint: (\S+)(?: \(.*\))?$")),
    ("end", re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")),
    ("more", re.compile(r"^\s+\((.*)\)$")),
    ("group", re.compile(r"^Path Group: (.+)$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("header", re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("slack", re.compile(r"^\s+(%s)\s+slack \((MET|VIOLATED)\)$" % NUMBER)),
    ("time", re.compile(r"^\s+%s\s+data (arrival|required) time$" % NUMBER)),
    ("row", re.compile(r"^\s*(?:%s\s+)+(?:[\^v]\s+)?(\S.*)$" % NUMBER)),
]

CHECK_LINES = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating_setup",
    "clock gating hold time": "gating_hold",
    "output external delay": "output",
}


def read_paths(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if lines and lines[-1] == "":
        lines.pop()

    paths = []
    current = None

    def close(number):
        if current is None:
            return
        for key in ("start", "end", "group", "type", "slack"):
            if key not in current:
                raise InputError("%s:%d: path to %s has no %s line" % (path, number, current.get("end", "?"), key))
        paths.append(current)

    for number, line in enumerate(lines, 1):
        for kind, pattern in RPT_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise InputError("%s:%d: unparsed line: %s" % (path, number, line))
        if kind == "start":
            close(number)
            current = {"start": match.group(1), "check": None}
        elif current is None and kind != "blank":
            raise InputError("%s:%d: line outside a path: %s" % (path, number, line))
        elif kind in ("end", "group", "type"):
            current[kind] = match.group(1)
        elif kind == "slack":
            current["slack"] = float(match.group(1))
        elif kind == "row":
            check = CHECK_LINES.get(match.group(1).strip())
            if check and current["check"] != "output":
                current["check"] = check
    close(len(lines))
    if not paths:
        raise InputError("%s: no path listed" % path)
    return paths


def read_timing(folder):
    found = {}
    for mode in MODES:
        for role, corner in CORNERS:
            listed = []
            for name in ("setup.rpt", "hold.rpt"):
                listed += read_paths(os.path.join(folder, "timing", mode, corner, name))
            found[(mode, role)] = listed
    return found


# ============================================================================
# Flat timing logs
# ============================================================================

FLAT_LINES = [
    ("blank", re.compile(r"^$")),
    ("figure", re.compile(r"^FIGURE (\S+)\s+(%s)$" % NUMBER)),
    ("check", re.compile(r"^CHECK (\S+) (\S+) (\S+) (\d+) (%s|-)$" % NUMBER)),
    ("note", re.compile(r"^flat_timing: (.+)$")),
    ("verdict", re.compile(r"^FLAT (PASS|FAIL) (\S+?)(?::.*)?$")),
    ("warning", re.compile(r"^Warning: .+$")),
]


def read_flat(folder):
    sessions = {}
    for mode in MODES:
        for role, corner in CORNERS:
            path = os.path.join(folder, "%s_%s.log" % (mode, corner))
            tag = "%s_%s" % (mode, role)
            try:
                with open(path) as handle:
                    lines = handle.read().split("\n")
            except OSError as error:
                raise InputError("cannot read %s: %s" % (path, error))
            if lines and lines[-1] == "":
                lines.pop()

            session = {"path": path, "figures": {}, "checks": {}, "notes": [], "warnings": 0, "verdict": None}
            for number, line in enumerate(lines, 1):
                for kind, pattern in FLAT_LINES:
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    raise InputError("%s:%d: unparsed line: %s" % (path, number, line))
                if kind == "figure":
                    session["figures"][match.group(1)] = float(match.group(2))
                elif kind == "check":
                    if match.group(1) != tag:
                        raise InputError("%s:%d: check of %s in the %s log" % (path, number, match.group(1), tag))
                    count = int(match.group(4))
                    worst = None if match.group(5) == "-" else float(match.group(5))
                    if (count == 0) != (worst is None):
                        raise InputError("%s:%d: endpoint count and slack disagree: %s" % (path, number, line))
                    session["checks"][(match.group(2), match.group(3))] = (count, worst)
                elif kind == "note":
                    session["notes"].append(match.group(1))
                elif kind == "verdict":
                    if match.group(2) != tag:
                        raise InputError("%s:%d: verdict of %s in the %s log" % (path, number, match.group(2), tag))
                    session["verdict"] = match.group(1)
                elif kind == "warning":
                    session["warnings"] += 1
            if session["verdict"] is None:
                raise InputError("%s: missing section FLAT verdict" % path)
            require_sections(session, mode, role)
            sessions[(mode, role)] = session
    return sessions


def items_of(session, prefix):
    return sorted({item for item, _ in session["checks"] if item.startswith(prefix + "/")})


def require_sections(session, mode, role):
    path = session["path"]
    needed = [("all", kind) for kind in ("recovery", "removal", "gating_setup", "gating_hold")]
    for tile in TILES:
        needed += [("tile_reset/" + tile, "recovery"), ("tile_reset/" + tile, "removal")]
    if mode == "shift":
        needed += [("rst_n", "recovery"), ("rst_n", "removal")]

    root_gates = items_of(session, "root_gate")
    if len(root_gates) != ROOT_GATES:
        raise InputError("%s: missing section root_gate, %d gates where %d are placed"
                         % (path, len(root_gates), ROOT_GATES))
    tile_gates = items_of(session, "tile_gate")
    for tile in TILES:
        if not any(gate.startswith("tile_gate/%s/" % tile) for gate in tile_gates):
            raise InputError("%s: missing section tile_gate for %s" % (path, tile))
    for gate in root_gates + tile_gates:
        needed += [(gate, "gating_setup"), (gate, "gating_hold")]

    generators = items_of(session, "clock_generator")
    if not generators:
        raise InputError("%s: missing section clock_generator" % path)
    for generator in generators:
        needed += [(generator, kind) for kind in ("setup", "hold", "recovery", "removal")]
        data = "generator_data/" + generator.split("/", 1)[1]
        needed += [(data, "setup"), (data, "hold")]

    for key in needed:
        if key not in session["checks"]:
            raise InputError("%s: missing section CHECK %s %s" % (path, key[0], key[1]))

    if mode == "func":
        for name in ("clock_skew_%s_ns", "clock_insertion_%s_ns", "clock_generator_arrival_%s_ns"):
            if name % role not in session["figures"]:
                raise InputError("%s: missing section FIGURE %s" % (path, name % role))


# ============================================================================
# Rows
# ============================================================================

failures = []


def verdict(count, worst, label):
    if count == 0:
        failures.append("%s: zero endpoints" % label)
        return "FAIL"
    if worst < 0:
        failures.append("%s: %.3f ns" % (label, worst))
        return "FAIL"
    return "pass"


def cell(check):
    count, worst = check
    return "%d at %.3f" % (count, worst) if count else "0"


def row_cells(session, item, kinds, label):
    cells = []
    status = "pass"
    for kind in kinds:
        count, worst = session["checks"][(item, kind)]
        if verdict(count, worst, "%s %s" % (label, kind)) == "FAIL":
            status = "FAIL"
        cells.append(cell((count, worst)))
    return cells, status


# ============================================================================
# Document
# ============================================================================

def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return "%s\n%s" % (text, mark * len(text))


def short(name):
    return name.split("/", 1)[1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_row(label, report, folder):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report["path"]), datetime.timezone.utc)
    gds = [value for key, value in report["inputs"].items()
           if key.endswith("/%s/base/6_final.gds" % report["name"])]
    return [label, "``%s``" % os.path.relpath(folder, ROOT), report["verdict"], report["version"],
            stamp.strftime("%Y-%m-%d %H:%M UTC"), gds[0][:12] if gds else "not given"]


def write_document(args, commit, top, tile, timing, flat):
    out = []

    def add(text):
        out.append(textwrap.fill(text, 78, break_on_hyphens=False) if len(text) > 78 and not text.startswith(("=", ".. ")) and "\n" not in text else text)

    add(".. Generated by scripts/timing_checks_report.py. Edit the generator, not this file.")
    add("")
    title = "Covey-DBF Gating, Recovery and Removal Timing"
    add("=" * len(title))
    add(title)
    add("=" * len(title))
    add("")

    # Sources
    add(heading("1 Sources", "="))
    add("")
    add("This document is generated by ``scripts/timing_checks_report.py`` at commit %s. It reads the "
        "whole sign-off runs of both levels (``report.json`` and the timing reports of each mode and "
        "corner) and the flat timing logs of the top with its four tiles, which time the project's "
        "constraints on the runs' netlists and parasitics. The runs are identified in the following "
        "table by their folders, their sign-off reports and the GDS that they judged." % commit)
    add("")
    rows = [run_row("Top sign-off", top, args.top), run_row("Tile sign-off", tile, args.tile)]
    add(table(rows, ["Source", "Folder", "Verdict", "Sign-off", "Report written", "GDS sha256"]))
    add("")
    flat_verdicts = ", ".join("%s %s %s" % (mode, role, flat[(mode, role)]["verdict"])
                              for mode in MODES for role, _ in CORNERS)
    add("The flat timing logs are read from ``%s`` (%s)." % (os.path.relpath(args.flat, ROOT), flat_verdicts))
    sdc = os.path.join(ROOT, "flow/sdc/covey_dbf.sdc")
    recorded = top["inputs"].get("flow/sdc/covey_dbf.sdc")
    if recorded is None:
        add("The top run does not record the hash of its constraints.")
    elif os.path.isfile(sdc) and sha256(sdc) == recorded:
        add("The constraints in the work tree are those that the top run read.")
    else:
        add("Note that the constraints in the work tree differ from those that the top run read, "
            "so the flat timing and the sign-off figures can time a path differently.")
    warnings = sum(session["warnings"] for session in flat.values())
    if warnings:
        add("The flat timing logs hold %d tool warnings." % warnings)
    add("")

    # Flat timing
    add(heading("2 Flat timing", "="))
    add("")
    add("Each entry gives the number of endpoints checked and the worst slack in ns. A check with no "
        "endpoint fails, as does a negative slack.")
    add("")

    add(heading("2.1 Totals", "-"))
    add("")
    add("The following table gives every recovery, removal and clock-gating check of the flat design. "
        "A clock-gating check is the setup or hold of a clock gate's enable against its clock.")
    add("")
    rows = []
    for mode in MODES:
        for role, _ in CORNERS:
            session = flat[(mode, role)]
            cells, status = row_cells(session, "all", ("recovery", "removal", "gating_setup", "gating_hold"),
                                      "%s %s all" % (mode, role))
            rows.append([mode, role] + cells + [status])
    add(table(rows, ["Mode", "Corner", "Recovery", "Removal", "Gating setup", "Gating hold", "Result"]))
    add("")

    add(heading("2.2 Clock gates", "-"))
    add("")
    add("The tile clock gates at the root and the gates inferred inside each tile are given in the "
        "following table, gating setup and then gating hold at each corner.")
    add("")
    rows = []
    session = flat[("func", "slow")]
    for prefix, place in (("root_gate", "root"), ("tile_gate", "tile")):
        for gate in items_of(session, prefix):
            for mode in MODES:
                row = ["``%s``" % short(gate), place, mode]
                status = "pass"
                for role, _ in CORNERS:
                    other = flat[(mode, role)]
                    if (gate, "gating_setup") not in other["checks"]:
                        raise InputError("%s: missing section CHECK %s gating_setup" % (other["path"], gate))
                    cells, result = row_cells(other, gate, ("gating_setup", "gating_hold"),
                                              "%s %s %s" % (mode, role, short(gate)))
                    row += cells
                    status = "FAIL" if result == "FAIL" else status
                rows.append(row + [status])
    add(table(rows, ["Gate", "Place", "Mode", "Slow setup", "Slow hold", "Fast setup", "Fast hold", "Result"]))
    add("")

    add(heading("2.3 clk_cfg gate", "-"))
    add("")
    add("``clk_cfg`` is gated by its divider register, and the buffer after it has no enable. The "
        "divider's own checks therefore stand for the gate's and are given in the following table.")
    add("")
    rows = []
    for generator in items_of(session, "clock_generator"):
        for mode in MODES:
            for role, _ in CORNERS:
                other = flat[(mode, role)]
                cells, status = row_cells(other, generator, ("setup", "hold", "recovery", "removal"),
                                          "%s %s %s" % (mode, role, short(generator)))
                rows.append(["``%s``" % short(generator), mode, role] + cells + [status])
    add(table(rows, ["Register", "Mode", "Corner", "Setup", "Hold", "Recovery", "Removal", "Result"]))
    add("")
    add("Every data path from the divider's output (``cfg_phase``) is given in the following table.")
    add("")
    rows = []
    for generator in items_of(session, "clock_generator"):
        data = "generator_data/" + short(generator)
        for mode in MODES:
            for role, _ in CORNERS:
                cells, status = row_cells(flat[(mode, role)], data, ("setup", "hold"),
                                          "%s %s data from %s" % (mode, role, short(generator)))
                rows.append(["``%s``" % short(generator), mode, role] + cells + [status])
    add(table(rows, ["Register", "Mode", "Corner", "Setup", "Hold", "Result"]))
    add("")

    add(heading("2.4 Tile resets", "-"))
    add("")
    add("Each tile's reset crosses the tile boundary at its ``rst_n`` pin. In func mode it comes from "
        "the tile's synchronizer, and in shift mode from ``rst_n`` through the scan bypass. The "
        "recovery and removal checks of the tile registers behind each pin are given in the "
        "following table.")
    add("")
    rows = []
    for instance in TILES:
        for mode in MODES:
            for role, _ in CORNERS:
                other = flat[(mode, role)]
                cells, status = row_cells(other, "tile_reset/" + instance, ("recovery", "removal"),
                                          "%s %s %s reset" % (mode, role, instance))
                source = [note.split(" released from ", 1)[1] for note in other["notes"]
                          if note.startswith(instance + "/rst_n released from ")]
                rows.append(["``%s``" % instance, mode, role, "``%s``" % source[0] if source else "not given"]
                            + cells + [status])
    add(table(rows, ["Tile", "Mode", "Corner", "Released from", "Recovery", "Removal", "Result"]))
    add("")

    add(heading("2.5 rst_n in shift mode", "-"))
    add("")
    add("In shift mode ``rst_n`` reaches every register through the scan bypass. The checks that the "
        "constraints give it are listed in the following table.")
    add("")
    rows = []
    for role, _ in CORNERS:
        cells, status = row_cells(flat[("shift", role)], "rst_n", ("recovery", "removal"),
                                  "shift %s rst_n" % role)
        rows.append(["shift", role] + cells + [status])
    add(table(rows, ["Mode", "Corner", "Recovery", "Removal", "Result"]))
    add("")

    add(heading("2.6 Clock skew", "-"))
    add("")
    add("Skew is taken over every register and SRAM clock pin on ``clk_sample``, the four tile branches "
        "and ``clk_cfg``. Registers whose output drives a clock are left out, and their own clock "
        "arrival is given beside the skew in the following table (ns).")
    add("")
    rows = []
    for role, _ in CORNERS:
        figures = flat[("func", role)]["figures"]
        skew = figures["clock_skew_%s_ns" % role]
        insertion = figures["clock_insertion_%s_ns" % role]
        generator = figures["clock_generator_arrival_%s_ns" % role]
        status = "pass"
        if skew > SKEW_BOUND:
            failures.append("func %s clock skew: %.3f ns" % (role, skew))
            status = "FAIL"
        if insertion > INSERTION_BOUND:
            failures.append("func %s clock insertion: %.3f ns" % (role, insertion))
            status = "FAIL"
        rows.append([role, "%.3f" % skew, "%.1f" % SKEW_BOUND, "%.3f" % insertion, "%.1f" % INSERTION_BOUND,
                     "%.3f" % generator, status])
    add(table(rows, ["Corner", "Skew", "Bound", "Insertion", "Bound", "Left-out arrival", "Result"]))
    add("")

    # Sign-off
    add(heading("3 Sign-off runs", "="))
    add("")
    add("The sign-off runs time the top with the tiles by their Liberty views and give, for each mode "
        "and corner, the worst slack of each check and its own verdict. They give the number of "
        "endpoints only where some miss. Their figures are given in the following table (ns), with "
        "\"not given\" where the run reports no figure. These verdicts are sign-off's and are not "
        "counted again in Section 4.")
    add("")
    rows = []
    gating_listed = 0
    for level, report, paths in (("top", top, timing[0]), ("tile", tile, timing[1])):
        for mode in MODES:
            for role, corner in CORNERS:
                row = [level, mode, role]
                for kind in ("recovery", "removal"):
                    item = report["slack_items"].get("%s/%s/%s" % (kind, mode, corner))
                    if item is None:
                        row += ["not given", "not given"]
                        continue
                    row.append("%.3f %s" % (item["slack"], item["status"]))
                    row.append(str(item["endpoints"]) if item["endpoints"] is not None else "not given")
                gating = [report["slack_items"].get("%s/%s/%s" % (kind, mode, corner))
                          for kind in ("gating_setup", "gating_hold")]
                listed = [path for path in paths[(mode, role)] if path["check"] in ("gating_setup", "gating_hold")]
                gating_listed += len(listed)
                if any(gating):
                    row.append(" / ".join("%.3f" % item["slack"] if item else "not given" for item in gating))
                else:
                    row.append("not given")
                rows.append(row)
    add(table(rows, ["Level", "Mode", "Corner", "Recovery", "Endpoints", "Removal", "Endpoints", "Gating"]))
    add("")
    if gating_listed == 0:
        add("Neither run has a clock-gating item, and their timing reports list no clock-gating check, so "
            "the gating figures come from flat timing alone (Section 2).")
        add("")

    # Failures
    add(heading("4 Failures", "="))
    add("")
    if failures:
        add("The following checks fail.")
        add("")
        for failure in failures:
            add("- %s" % failure)
    else:
        add("No check fails.")
    add("")

    text = "\n".join(out)
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Gating, recovery and removal timing report")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/covey_dbf"))
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/dbf_tile"))
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/checks/flat_timing"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/timing_checks.rst"))
    args = parser.parse_args()

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                                capture_output=True, text=True).stdout.strip()
        if not commit:
            raise InputError("git rev-parse gave no commit")
        top = read_report(args.top)
        tile = read_report(args.tile)
        timing = (read_timing(args.top), read_timing(args.tile))
        flat = read_flat(args.flat)
        write_document(args, commit, top, tile, timing, flat)
    except (InputError, OSError, subprocess.CalledProcessError) as error:
        print("timing_checks_report: %s" % error)
        print("TIMING CHECKS REPORT FAIL: no document written")
        return 1

    for failure in failures:
        print("timing_checks_report: FAIL %s" % failure)
    print("timing_checks_report: wrote %s" % args.out)
    if failures:
        print("TIMING CHECKS REPORT FAIL: %d checks fail" % len(failures))
        return 1
    print("TIMING CHECKS REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

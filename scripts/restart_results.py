#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restart_results.py : stop and restart runs into doc/restart_results.rst
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

RESTART_LIMIT = 320
TEST = "stops"
SITUATIONS = [
    ("switch", "stop or restart request from two cycles before an apply to the end of its prefetch"),
    ("loads-at-apply", "restart whose loads meet an apply (apply in R + 4 to R + 9)"),
    ("access", "window access to the same tile on the bus with the request, or judged before the restart's loads are done"),
    ("refill", "request while another tile refills after its own restart"),
    ("two-stopped", "two tiles stopped at once"),
    ("three-stopped", "three tiles stopped at once, the fourth running"),
    ("cascade-stop", "``clk_casc`` stops while the tile restarts"),
    ("cascade-reset", "``CTRL.CASC_RESET`` while the tile is stopped"),
    ("short", "tile stop of 32 cycles or less (a tile reset stops the tile for 4)"),
    ("long", "stop of 200 cycles or more"),
    ("in-tile-restart", "``clk_casc`` event while a tile restarts"),
    ("in-stop", "``CTRL.CASC_RESET`` while a tile or ``clk_casc`` is stopped"),
    ("one-cycle", "one ``clk_casc`` edge left out"),
]
SITUATION_NAMES = [name for name, _ in SITUATIONS]
RESULTS = ("pass", "loose", "miss")


class ResultsError(Exception):
    pass


# ============================================================================
# Runs named in the design
# ============================================================================

def stop_runs(design_path):
    if not os.path.isfile(design_path):
        raise ResultsError(f"cannot read {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    runs = []
    for plusargs in design.get("bench", {}).get("plusargs", []):
        words = plusargs.split()
        if f"+test={TEST}" not in words:
            continue
        seeds = [word.split("=", 1)[1] for word in words if word.startswith("+seed=")]
        if len(seeds) != 1 or not seeds[0].isdigit():
            raise ResultsError(f"{design_path}: run \"{plusargs}\" names no single seed")
        name = ",".join(word.lstrip("+") for word in words)
        runs.append({"plusargs": plusargs, "name": name, "seed": int(seeds[0])})
    if not runs:
        raise ResultsError(f"{design_path} lists no +test={TEST} run")
    return runs


# ============================================================================
# Log reader
# ============================================================================

BEGIN = re.compile(r"STOPS begin seed (\d+) phase ([\d.]+) switch_delay (\d+) period (\d+) "
                   r"states (\d+) set (\d+) scale (\d+),(\d+),(\d+),(\d+)$")
HEADER = "STOPS row unit kind start length restart result situations"
ROW = re.compile(r"STOPS row (\d+) (tile[0-3]|clk_casc) (stop|reset|skip) (\d+) (\d+|-) (\d+|-) "
                 r"(pass|loose|miss) (\S+)$")
SEEN = re.compile(r"STOPS seen((?: [a-z-]+=\d+)+)$")
END = re.compile(r"STOPS end rows (\d+) misses (\d+) largest (-?\d+)$")
FIGURE = re.compile(r"FIGURE (\w+) (-?[\d.]+)$")
FAIL = re.compile(r"BENCH FAIL \[(\w+)\] (?:cycle (\d+): (.*)|(\d+) errors)$")
FINISH = re.compile(r"- Verilator: \$finish at (\S+); walltime ([\d.]+) s")
IGNORED = (re.compile(r"- "), re.compile(r"SIGNOFF "))


def read_log(path, run):
    if not os.path.isfile(path):
        raise ResultsError(f"missing log {path} for run {run['name']}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    log = {"begin": None, "header": False, "rows": [], "seen": None, "end": None,
           "figures": {}, "fails": [], "errors": None, "passed": False,
           "finished": False, "simulated": None, "walltime": None}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.rstrip()
        if not text:
            continue
        match = FINISH.match(text)
        if match:
            log["finished"] = True
            log["simulated"] = match.group(1)
            log["walltime"] = float(match.group(2))
            continue
        if text == "BENCH PASS":
            log["passed"] = True
            continue
        match = FAIL.match(text)
        if match:
            if match.group(4) is not None:
                log["errors"] = int(match.group(4))
            else:
                log["fails"].append((int(match.group(2)), match.group(3)))
            continue
        match = FIGURE.match(text)
        if match:
            log["figures"][match.group(1)] = float(match.group(2))
            continue
        if text.startswith("STOPS "):
            read_stops_line(log, text, where)
            continue
        if any(pattern.match(text) for pattern in IGNORED):
            continue
        raise ResultsError(f"unparsed line {where}: {text}")

    check_log(log, path, run)
    return log


def read_stops_line(log, text, where):
    match = BEGIN.match(text)
    if match:
        if log["begin"] is not None:
            raise ResultsError(f"second begin line at {where}")
        values = match.groups()
        log["begin"] = {"seed": int(values[0]), "phase": values[1], "switch_delay": int(values[2]),
                        "period": int(values[3]), "states": int(values[4]), "set": int(values[5]),
                        "scale": [int(value) for value in values[6:10]]}
        return
    if text == HEADER:
        log["header"] = True
        return
    match = ROW.match(text)
    if match:
        if not log["header"]:
            raise ResultsError(f"table row before its header at {where}")
        number, unit, kind, start, length, restart, result, seen = match.groups()
        situations = [] if seen == "-" else seen.split(",")
        for name in situations:
            if name not in SITUATION_NAMES:
                raise ResultsError(f"unknown situation {name} at {where}")
        log["rows"].append({"number": int(number), "unit": unit, "kind": kind, "start": int(start),
                            "length": length, "restart": restart, "result": result,
                            "situations": situations})
        return
    match = SEEN.match(text)
    if match:
        counts = {}
        for item in match.group(1).split():
            name, count = item.split("=")
            counts[name] = int(count)
        if sorted(counts) != sorted(SITUATION_NAMES):
            raise ResultsError(f"situation counts at {where} do not name every situation")
        log["seen"] = counts
        return
    match = END.match(text)
    if match:
        log["end"] = {"rows": int(match.group(1)), "misses": int(match.group(2)),
                      "largest": int(match.group(3))}
        return
    raise ResultsError(f"unparsed line {where}: {text}")


def check_log(log, path, run):
    if not log["finished"]:
        raise ResultsError(f"run {run['name']} did not finish: {path} has no $finish line")
    if not log["passed"] and log["errors"] is None:
        raise ResultsError(f"run {run['name']} did not finish: {path} has no BENCH PASS or BENCH FAIL total")
    if log["begin"] is None:
        raise ResultsError(f"{path} has no STOPS begin line")
    if log["begin"]["seed"] != run["seed"]:
        raise ResultsError(f"{path} ran seed {log['begin']['seed']}, the design names {run['seed']}")
    if not log["header"] or not log["rows"]:
        raise ResultsError(f"{path} has no table of stops and restarts")
    if log["seen"] is None:
        raise ResultsError(f"{path} has no STOPS seen line")
    if log["end"] is None:
        raise ResultsError(f"run {run['name']} did not finish its table: {path} has no STOPS end line")

    numbers = [row["number"] for row in log["rows"]]
    if numbers != list(range(1, len(numbers) + 1)):
        raise ResultsError(f"{path}: table rows are not numbered 1 to {len(numbers)}")
    end = log["end"]
    misses = sum(1 for row in log["rows"] if row["result"] == "miss")
    restarts = [int(row["restart"]) for row in log["rows"] if row["restart"] != "-"]
    largest = max(restarts) if restarts else -1
    if end["rows"] != len(log["rows"]) or end["misses"] != misses or end["largest"] != largest:
        raise ResultsError(f"{path}: STOPS end line disagrees with the table")
    if "restart_cycles" not in log["figures"]:
        raise ResultsError(f"{path} has no FIGURE restart_cycles line")
    if log["passed"] and (log["fails"] or log["errors"]):
        raise ResultsError(f"{path} has both BENCH PASS and BENCH FAIL lines")


# ============================================================================
# Gate-level report
# ============================================================================

def read_gatesim(path, runs):
    if not os.path.isfile(path):
        raise ResultsError(f"cannot read sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ResultsError(f"{path} is not JSON: {error}")
    if "gatesim" in report.get("not_run", []):
        raise ResultsError(f"{path}: gatesim was not run")
    section = report.get("checks", {}).get("gatesim")
    if not isinstance(section, dict) or "items" not in section:
        raise ResultsError(f"{path} has no gatesim section")

    listed = []
    for run in runs:
        items = [item for item in section["items"]
                 if item.get("name", "").split("/", 1)[-1] == run["name"]]
        if not items:
            raise ResultsError(f"{path}: gatesim lists no run {run['name']}")
        for item in items:
            netlist = item["name"].split("/", 1)[0] if "/" in item["name"] else "-"
            listed.append((run["seed"], netlist, item.get("status", "-"), item.get("text", "")))
    return {"path": path, "name": report.get("name", "-"), "verdict": report.get("verdict", "-"),
            "status": section.get("status", "-"), "items": listed}


# ============================================================================
# Document
# ============================================================================

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def commit_name():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ResultsError(f"cannot name the commit: {error}")
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], env=environment).returncode
    return commit, changed != 0


def document(runs, logs, gatesim, commit, changed):
    seeds = ", ".join(str(run["seed"]) for run in runs)
    state = " with changes not yet committed" if changed else ""
    parts = []
    title = "Covey-DBF Tile Stop and Restart Results"
    parts.append("=" * len(title) + "\n" + title + "\n" + "=" * len(title))
    parts.append(
        "This document is generated by ``scripts/restart_results.py`` from the testbench logs of "
        "the sign-off bench run and is not edited by hand. The logs were read at commit "
        f"{commit}{state}, for seeds {seeds}.")

    # 1 Runs
    parts.append(heading("1 Runs", "="))
    parts.append(
        "The testbench run ``+test=stops`` brings up the four tiles and the cascade, switches the "
        "beam state with a local strobe about every 600 cycles, and then stops and restarts the "
        "tiles and ``clk_casc`` at points drawn from the run's seed. The draws use the testbench's "
        "own generator, so a seed gives the same plan in every simulator and at gate level. The "
        "tiles that are not stopped keep running, and in every cycle the beam is compared bit-exact "
        "with the reference model, in which a stopped or refilling tile adds 0 to the sum "
        "(specification, Sections 3.4 and 6).")
    parts.append("The runs read are listed in the following table. Wall time is that of the "
                 "RTL simulation alone.")
    rows = []
    for run, log in zip(runs, logs):
        rows.append([run["seed"], "``" + run["plusargs"] + "``", len(log["rows"]),
                     log["simulated"], f"{log['walltime']:.2f} s",
                     "pass" if log["passed"] else "fail"])
    parts.append(table(["Seed", "Plusargs", "Events", "Simulated", "Wall time", "Result"], rows))
    total = sum(log["walltime"] for log in logs)
    parts.append(f"The {len(runs)} runs take {total:.2f} s together.")
    units = ["tile0", "tile1", "tile2", "tile3", "clk_casc"]
    rows = []
    for unit in units:
        rows.append([f"``{unit}``"] + [sum(1 for row in log["rows"] if row["unit"] == unit)
                                        for log in logs])
    parts.append("The events of each unit are counted in the following table.")
    parts.append(table(["Unit"] + [f"Seed {run['seed']}" for run in runs], rows))
    rows = []
    for run, log in zip(runs, logs):
        begin = log["begin"]
        rows.append([run["seed"], begin["phase"] + " ns", begin["switch_delay"], begin["period"],
                     f"{begin['states']} from {begin['set']}",
                     ", ".join(str(value) for value in begin["scale"])])
    parts.append("Each seed also draws the settings in the following table.")
    parts.append(table(["Seed", "``clk_casc`` phase", "``SWITCH_DELAY``", "Strobe period",
                        "States (set)", "``TILE_SCALE``"], rows))

    # 2 Restart count
    parts.append(heading("2 Restart count", "="))
    parts.append(
        "A restart is counted from the cycle R in which the ``TILE_RUN`` or ``TILE_RESET`` write "
        "takes effect to the first beam sample that carries the tile's term. For a tile reset "
        "the count includes the 4 cycles before its restart starts. The count is recorded as "
        "pinned, and its row as pass, when the tile's first sample changes the beam and a sample "
        "one cycle early would also have changed it, so that the bit-exact check fixes the cycle. "
        "A row marked loose passed the check without that proof. The largest count of each seed "
        f"is compared with the limit of {RESTART_LIMIT} cycles in the following table.")
    rows = []
    overall = -1
    for run, log in zip(runs, logs):
        counts = [int(row["restart"]) for row in log["rows"] if row["restart"] != "-"]
        largest = max(counts) if counts else -1
        overall = max(overall, largest)
        loose = sum(1 for row in log["rows"] if row["result"] == "loose")
        rows.append([run["seed"], len(counts), largest if counts else "-", RESTART_LIMIT,
                     RESTART_LIMIT - largest if counts else "-", loose,
                     "met" if counts and largest <= RESTART_LIMIT else "missed"])
    parts.append(table(["Seed", "Restarts", "Largest", "Limit", "Margin", "Loose", "Result"], rows))
    parts.append(f"The largest count over all seeds is {overall} cycles. Each run prints its "
                 "largest as ``FIGURE restart_cycles``.")

    # 3 Situations
    parts.append(heading("3 Situations reached", "="))
    parts.append(
        "Each run fails when a situation of the following table is not reached, except "
        "cascade-stop and cascade-reset, which the tile rows repeat from the ``clk_casc`` side. "
        "The counts are rows of the event tables.")
    rows = []
    for name, meaning in SITUATIONS:
        rows.append([name] + [log["seen"][name] for log in logs] + [meaning])
    parts.append(table(["Situation"] + [f"Seed {run['seed']}" for run in runs] + ["Meaning"], rows))

    # 4 Events
    parts.append(heading("4 Events", "="))
    parts.append(
        "Events are numbered in the order of the run's plan. "
        "Start is the cycle in which a tile stop, a tile reset or ``CTRL.CASC_RESET`` takes effect, "
        "or the first cycle without a ``clk_casc`` edge. Length runs to the restart request, or to "
        "the first edge again. A row is a miss when a check failed from its start to its rejoin "
        "(tiles) or to the link-up (``clk_casc``), or when its restart count exceeds the limit.")
    for index, (run, log) in enumerate(zip(runs, logs), 1):
        parts.append(heading(f"4.{index} Seed {run['seed']}", "-"))
        parts.append(f"The events of seed {run['seed']} are listed in the following table.")
        rows = []
        for row in log["rows"]:
            rows.append([row["number"], row["unit"], row["kind"], row["start"], row["length"],
                         row["restart"], row["result"],
                         ", ".join(row["situations"]) if row["situations"] else "-"])
        parts.append(table(["Event", "Unit", "Kind", "Start", "Length", "Restart", "Result",
                            "Situations"], rows))

    # 5 Misses
    parts.append(heading("5 Misses", "="))
    rows = []
    for run, log in zip(runs, logs):
        for row in log["rows"]:
            if row["result"] == "miss":
                rows.append([run["seed"], row["start"], f"event {row['number']}, {row['unit']} {row['kind']}"])
        for cycle, message in log["fails"]:
            rows.append([run["seed"], cycle, message])
        if not log["passed"] and not log["fails"]:
            rows.append([run["seed"], "-", f"BENCH FAIL with {log['errors']} errors, none printed"])
    if rows:
        parts.append("The misses and failures of the runs are listed in the following table, with "
                     "the cycle and the message of the testbench.")
        parts.append(table(["Seed", "Cycle", "Miss"], rows))
    else:
        parts.append("No event missed and every run ended with BENCH PASS.")

    # 6 Gate level
    parts.append(heading("6 Gate-level repeat", "="))
    if gatesim is None:
        parts.append("The gate-level repeat of these runs was not read. The sign-off report of a "
                     "whole run is read with ``--gatesim``.")
    else:
        parts.append(
            f"The gate-level repeat is taken from the gatesim check of the sign-off report "
            f"``{gatesim['path']}`` (design {gatesim['name']}, verdict {gatesim['verdict']}, "
            f"gatesim {gatesim['status']}), as that report lists it for these seeds in the "
            "following table.")
        rows = [[seed, netlist, status, text] for seed, netlist, status, text in gatesim["items"]]
        parts.append(table(["Seed", "Netlist", "Status", "Report text"], rows))
    return "\n\n".join(parts) + "\n"


# ============================================================================
# Main
# ============================================================================

def find_bench(out):
    for folder in (os.path.join(out, "bench"), os.path.join(out, "covey_dbf", "bench")):
        if os.path.isdir(folder):
            return folder
    raise ResultsError(f"no bench folder under {out}")


def main():
    parser = argparse.ArgumentParser(description="stop and restart results document")
    parser.add_argument("--out", default="build/restart/so",
                        help="--out folder of the sign-off bench run")
    parser.add_argument("--design", default="designs/covey_dbf.json")
    parser.add_argument("--gatesim", help="report.json of a whole sign-off run")
    parser.add_argument("--output", default="doc/restart_results.rst")
    args = parser.parse_args()

    try:
        runs = stop_runs(args.design)
        bench = find_bench(args.out)
        logs = [read_log(os.path.join(bench, f"run.{run['name']}.log"), run) for run in runs]
        gatesim = read_gatesim(args.gatesim, runs) if args.gatesim else None
        commit, changed = commit_name()
        text = document(runs, logs, gatesim, commit, changed)
    except ResultsError as error:
        print(f"restart_results: error: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"restart_results: wrote {args.output} from {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

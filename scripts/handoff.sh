#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff.sh : hand-off folder of both levels with its manifest
# ----------------------------------------------------------------------------
#
# Usage: scripts/handoff.sh [--flow DIR] [--signoff DIR] [--project DIR]
#                           [--out DIR]
# --flow holds LEVEL/results/ihp-sg13g2/LEVEL/base, --signoff the whole
# sign-off runs' folders and --project the doc/ and flow/sdc/ files.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "handoff: FAIL $*" >&2
    exit 1
}

flow=$root/build/flow
signoff=$root/build/signoff
project=$root
out=$root/build/handoff

while [ $# -gt 0 ]; do
    case $1 in
        --flow)    [ $# -ge 2 ] || fail "--flow needs a folder";    flow=$2; shift 2 ;;
        --signoff) [ $# -ge 2 ] || fail "--signoff needs a folder"; signoff=$2; shift 2 ;;
        --project) [ $# -ge 2 ] || fail "--project needs a folder"; project=$2; shift 2 ;;
        --out)     [ $# -ge 2 ] || fail "--out needs a folder";     out=$2; shift 2 ;;
        *)         fail "unknown argument $1" ;;
    esac
done

command -v python3 > /dev/null || fail "python3 not found"
command -v sha256sum > /dev/null || fail "sha256sum not found"

platform=ihp-sg13g2
levels="dbf_tile covey_dbf"
modes="func shift"
corners="slow typ fast"
spef_corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# Each corner's effective SDC names its own reference pins for the port
# delays, so one corner's copy, the slow one, is handed off for each mode
sdc_corner=slow_1p08V_125C

# ============================================================================
# Inputs
# ============================================================================

# One row a file: name in the hand-off, source, contents, maker, kind, level
entries=$(mktemp)
trap 'rm -f "$entries"' EXIT

add() {
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$4" "$5" "${6:--}" >> "$entries"
}

for level in $levels; do
    results=$flow/$level/results/$platform/$level/base
    run=$signoff/$level
    if [ "$level" = covey_dbf ]; then
        gds_what="GDS of the routed top, tiles and SRAMs merged"
    else
        gds_what="GDS of the routed tile, SRAMs merged"
    fi

    # Layout and netlists
    add "$level.gds"       "$results/6_final.gds" "$gds_what"                     "ORFS $level, 6_final" flow
    add "${level}_synth.v" "$results/1_2_yosys.v" "synthesized netlist"            "ORFS $level, 1_2_yosys" flow
    add "${level}_final.v" "$results/6_final.v"   "final netlist, routed and ECO"  "ORFS $level, 6_final" flow

    # Constraints
    add "$level.sdc" "$project/flow/sdc/$level.sdc" \
        "committed SDC, mode from SIGNOFF_MODE" "flow/sdc, committed" project
    for mode in $modes; do
        add "${level}_${mode}_$sdc_corner.sdc" "$run/timing/$mode/$sdc_corner/effective.sdc" \
            "effective SDC, mode $mode, as sign-off read it at $sdc_corner" "signoff run $level, timing" signoff "$level"
    done

    # Abstract and timing views
    add "$level.lef" "$results/$level.lef" "abstract (LEF)" "write_views.tcl, $level" flow
    for corner in $corners; do
        add "${level}_$corner.lib" "$results/${level}_$corner.lib" \
            "Liberty view, $corner corner" "write_views.tcl, $level" flow
    done

    # Parasitics
    for corner in $spef_corners; do
        add "${level}_$corner.spef" "$run/parasitics/$corner.spef" \
            "extracted parasitics, $corner" "signoff run $level, parasitics" signoff "$level"
    done

    add "${level}_report.json" "$run/report.json" "sign-off report" "signoff run $level" signoff "$level"
done

add restart_results.rst "$project/doc/restart_results.rst" \
    "tile stop and restart results" "scripts/restart_results.py" project
add timing_checks.rst "$project/doc/timing_checks.rst" \
    "gating, recovery and removal timing" "scripts/timing_checks_report.py" project

# Every input is checked before anything is written
missing=0
while IFS=$'\t' read -r name source what maker kind level; do
    if [ ! -e "$source" ]; then
        echo "handoff: missing $source (for $name)" >&2
        missing=$((missing + 1))
    elif [ ! -f "$source" ]; then
        echo "handoff: not a file $source (for $name)" >&2
        missing=$((missing + 1))
    elif [ ! -s "$source" ]; then
        echo "handoff: empty $source (for $name)" >&2
        missing=$((missing + 1))
    fi
done < "$entries"
[ $missing -eq 0 ] || fail "$missing inputs missing or empty, nothing written to $out"

# ============================================================================
# Copy
# ============================================================================

parent=$(dirname "$out")
mkdir -p "$parent" || fail "cannot make $parent"
work=$(mktemp -d "$parent/.$(basename "$out").XXXXXX") || fail "cannot make a folder in $parent"
trap 'rm -f "$entries"; rm -rf "$work"' EXIT

while IFS=$'\t' read -r name source what maker kind level; do
    cp --preserve=timestamps "$source" "$work/$name" || fail "cannot copy $source"
    [ -s "$work/$name" ] || fail "copy of $source is empty"
done < "$entries"

# ============================================================================
# Verdicts and manifest
# ============================================================================

python3 - "$entries" "$work" "$flow" "$signoff" "$project" "$root" "$levels" <<'EOF' || fail "verdicts or manifest not written"
import datetime
import hashlib
import json
import os
import sys

entries_file, work, flow, signoff, project, root, levels = sys.argv[1:]
levels = levels.split()


def stop(text):
    sys.stderr.write(f"handoff: FAIL {text}\n")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def shown(path):
    relative = os.path.relpath(path, root)
    return path if relative.startswith("..") else relative


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return str(value)
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# Reports
reports = {}
for level in levels:
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"{path} cannot be read: {error}")
    for key in ("verdict", "checks", "figures", "inputs", "version", "not_run"):
        if key not in report:
            stop(f"{path} has no {key} section")
    if not isinstance(report["checks"], dict) or not report["checks"]:
        stop(f"{path} lists no checks")
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or "status" not in check or "items" not in check:
            stop(f"{path}: check {name} has no status or items")
    if not isinstance(report["figures"], dict):
        stop(f"{path}: figures are not a table")
    reports[level] = (path, report)

# Verdict and figures of each level
for level, (path, report) in reports.items():
    lines = [f"SIGNOFF {report['verdict']}", ""]
    lines.append(f"Design       {report.get('name', level)}")
    lines.append(f"Sign-off     {report['version']}, release bars {'on' if report.get('release') else 'off'}")
    lines.append(f"Report       {shown(path)}, written {stamp(path)}")
    lines.append(f"Not run      {', '.join(report['not_run']) or 'none'}")
    lines.append("")

    lines.append("Checks")
    width = max(len(name) for name in report["checks"])
    lines.append(f"  {'Check':<{width}}  {'Status':<7} Items")
    for name, check in report["checks"].items():
        counts = {}
        for item in check["items"]:
            if "status" not in item:
                stop(f"{path}: an item of check {name} has no status")
            counts[item["status"]] = counts.get(item["status"], 0) + 1
        tally = ", ".join(f"{count} {status}" for status, count in sorted(counts.items())) or "none"
        lines.append(f"  {name:<{width}}  {check['status']:<7} {tally}")
        if check["status"] not in ("pass", "n/a"):
            for item in check["items"]:
                if item["status"] not in ("pass", "n/a"):
                    lines.append(f"  {'':<{width}}  {'':<7} {item['status']}: {item.get('name', '?')}")
    lines.append("")

    lines.append("Figures")
    width = max([len(name) for name in report["figures"]] + [6])
    for name, value in report["figures"].items():
        lines.append(f"  {name:<{width}}  {number(value)}")

    with open(os.path.join(work, f"{level}_signoff.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

# Files that a sign-off run read, by path below the project's root
judged = {}
for level, (path, report) in reports.items():
    for key, digest in report["inputs"].items():
        judged.setdefault(key, []).append((level, digest))


def signoff_state(source, kind, digest):
    if kind == "flow":
        relative = "build/flow/" + os.path.relpath(source, flow)
    elif kind == "project":
        relative = os.path.relpath(source, project)
    else:
        return "-"
    if relative not in judged:
        return "-"
    same = [level for level, known in judged[relative] if known == digest]
    other = [level for level, known in judged[relative] if known != digest]
    states = []
    if same:
        states.append("read by " + " and ".join(same))
    if other:
        states.append("differs from " + " and ".join(other))
    return ", ".join(states)


rows = []
with open(entries_file) as handle:
    for line in handle:
        name, source, what, maker, kind, level = line.rstrip("\n").split("\t")
        if kind == "signoff":
            maker = maker.replace("signoff run", f"signoff {reports[level][1]['version']} run")
        copy = os.path.join(work, name)
        digest = sha256(copy)
        if digest != sha256(source):
            stop(f"{source} changed while it was copied")
        rows.append((name, os.path.getsize(copy), what, f"{maker}, {stamp(source)}",
                     signoff_state(source, kind, digest), shown(source)))
for level, (path, report) in reports.items():
    name = f"{level}_signoff.txt"
    rows.append((name, os.path.getsize(os.path.join(work, name)),
                 "sign-off verdict, checks and figures", "scripts/handoff.sh", "-", shown(path)))
rows.sort()
rows.append(("MANIFEST.txt", "-", "this table", "scripts/handoff.sh", "-", "-"))
rows.append(("MANIFEST.sha256", "-", "sha256 of every other file", "scripts/handoff.sh", "-", "-"))

on_disk = sorted(os.listdir(work))
if on_disk != sorted(row[0] for row in rows if not row[0].startswith("MANIFEST")):
    stop("the folder holds files that the manifest does not list")

header = ("File", "Bytes", "Contents", "Made by, source date", "Sign-off input", "Source")
table = [header] + [(row[0], str(row[1])) + row[2:] for row in rows]
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(os.path.join(work, "MANIFEST.txt"), "w") as handle:
    handle.write("Covey-DBF hand-off\n\n")
    handle.write("Sign-off input tells whether a sign-off run's report.json lists the file\n")
    handle.write("among its inputs with the same sha256.\n\n")
    handle.write(rule + "\n")
    for index, row in enumerate(table):
        cells = [row[column].ljust(widths[column]) for column in range(len(header))]
        cells[1] = row[1].rjust(widths[1])
        handle.write("  ".join(cells).rstrip() + "\n")
        if index == 0:
            handle.write(rule + "\n")
    handle.write(rule + "\n")

with open(os.path.join(work, "MANIFEST.sha256"), "w") as handle:
    for name in sorted(os.listdir(work)):
        if name != "MANIFEST.sha256":
            handle.write(f"{sha256(os.path.join(work, name))}  {name}\n")
EOF

(cd "$work" && sha256sum --quiet -c MANIFEST.sha256) || fail "MANIFEST.sha256 does not check in $work"

# ============================================================================
# Move into place
# ============================================================================

# The earlier folder is kept aside until the new one is in place
chmod 755 "$work"
old=""
if [ -e "$out" ]; then
    old=$(mktemp -d "$parent/.$(basename "$out").old.XXXXXX") || fail "cannot make a folder in $parent"
    mv "$out" "$old/" || fail "cannot move the earlier $out aside"
fi
if ! mv "$work" "$out"; then
    [ -n "$old" ] && mv "$old/$(basename "$out")" "$out"
    fail "cannot move the new folder to $out"
fi
[ -n "$old" ] && rm -rf "$old"

count=$(ls "$out" | wc -l)
echo "handoff: $count files in $out"
for level in $levels; do
    echo "handoff: $level $(head -n 1 "$out/${level}_signoff.txt")"
done
grep -h "differs from" "$out/MANIFEST.txt" | awk '{print "handoff: note: " $1 " is not the file that sign-off read"}'
exit 0

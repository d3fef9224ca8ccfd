#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh : kit antenna deck without credit for late diodes
# ----------------------------------------------------------------------------
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL [--out DIR] [--threads N]
#                                  [--report LYRDB]
# --report judges the report of an earlier run and runs nothing.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: antenna_strict.sh GDS TOPCELL [--out DIR] [--threads N] [--report LYRDB]"
gds=$1
topcell=$2
shift 2
out=$root/build/checks/antenna_strict/$topcell
threads=4
earlier_report=""
while [ $# -gt 0 ]; do
    case $1 in
        --out)     [ $# -ge 2 ] || fail "--out needs a folder";      out=$2; shift 2 ;;
        --threads) [ $# -ge 2 ] || fail "--threads needs a count";   threads=$2; shift 2 ;;
        --report)  [ $# -ge 2 ] || fail "--report needs a report";   earlier_report=$2; shift 2 ;;
        *)         fail "unknown argument $1" ;;
    esac
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count $threads is not a positive number"
mkdir -p "$out" && out=$(cd "$out" && pwd) || fail "cannot make $out"
if [ -z "$earlier_report" ]; then
    [ -f "$gds" ] && [ -r "$gds" ] && [ -s "$gds" ] || fail "cannot read $gds"
fi

# ============================================================================
# Strict deck
# ============================================================================

rule_decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$rule_decks/antenna.drc
deck=$out/antenna_strict.drc

# The stock deck gives a net the diode allowance when any diffusion joins it
# on any layer, so a driver reached only through a higher metal hides the
# charge collected below. These edits zero a layer's ratio only where a
# diode is already joined at that layer, and judge every net by Ant.b/d.
# Every edit must change exactly one line of the kit's deck, because a kit
# update that moves the text would otherwise leave the plain deck running.
edits=(
    's/area(d) > 0.16 ? 1 : 0/0/'
    's/{ var =>/{ "d" => diode, var =>/'
    's/area(#{var})/area(d) > 0.16 ? 0 : &/'
)

# The copy lives outside the kit, so its rule values are read from the kit
case $rule_decks in
    *"'"*) fail "PDK path $rule_decks holds a quote" ;;
esac
edits+=("s|^ *script_dir = .*|script_dir = '$(printf '%s' "$rule_decks" | sed 's/[\\|&]/\\&/g')'|")

if [ -z "$earlier_report" ]; then
    [ -f "$kit_deck" ] && [ -r "$kit_deck" ] || fail "cannot read the kit's antenna deck $kit_deck"
    cp "$kit_deck" "$deck.0" || fail "cannot copy $kit_deck"
    step=0
    for edit in "${edits[@]}"; do
        sed -e "$edit" "$deck.$step" > "$deck.$((step + 1))" || fail "sed stopped on $edit"
        changed=$(diff "$deck.$step" "$deck.$((step + 1))" | grep -c '^<')
        [ "$changed" -eq 1 ] || fail "$kit_deck has changed: $edit alters $changed lines, not 1"
        rm -f "$deck.$step"
        step=$((step + 1))
    done
    mv -f "$deck.$step" "$deck" || fail "cannot write $deck"
fi

# ============================================================================
# KLayout run
# ============================================================================

report=$out/antenna_strict.lyrdb
log=$out/klayout.log
limit=4h

if [ -n "$earlier_report" ]; then
    report=$earlier_report
else
    command -v klayout > /dev/null || fail "klayout is not on PATH"

    # A report left by an earlier run must not stand in for this one
    rm -f "$report"

    # KLayout resolves a relative report path against the layout's folder
    gds_path=$(realpath "$gds")

    start=$(date +%s)
    timeout --kill-after=1m "$limit" klayout -b -r "$deck" \
        -rd input="$gds_path" -rd topcell="$topcell" -rd report="$report" \
        -rd log=/dev/null -rd run_mode=deep -rd threads="$threads" \
        > "$log" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - start ))
    [ $status -ne 124 ] && [ $status -ne 137 ] || fail "klayout timed out after $limit on $gds, see $log"
    [ $status -eq 0 ] || fail "klayout stopped with status $status on $gds, see $log"
    printf 'klayout ran %d:%02d:%02d with %s threads, log %s\n' \
        $((elapsed / 3600)) $((elapsed / 60 % 60)) $((elapsed % 60)) "$threads" "$log"

    # An error while the deck writes its report still leaves status 0
    error=$(grep -m 1 '^ERROR' "$log")
    [ -z "$error" ] || fail "klayout reported an error on $gds, see $log: $error"
fi

# ============================================================================
# Report
# ============================================================================

[ -f "$report" ] && [ -r "$report" ] || fail "cannot read report $report"

# An item names its category by a path of dot-joined names, in which a
# name that holds a dot (Ant.a) is quoted
counts=$(python3 - "$report" "$topcell" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree

path, topcell = sys.argv[1:3]


def split_path(text):
    names, name, quoted = [], "", False
    for char in text.strip():
        if char == "'":
            quoted = not quoted
        elif char == "." and not quoted:
            names.append(name)
            name = ""
        else:
            name += char
    if quoted:
        raise ValueError(f"unbalanced quote in category {text!r}")
    return tuple(names + [name])


def walk(parent, prefix, found):
    for category in parent.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise ValueError("category without a name")
        names = prefix + (name,)
        found.append(names)
        children = category.find("categories")
        if children is not None:
            walk(children, names, found)


try:
    database = ElementTree.parse(path).getroot()
    if database.tag != "report-database":
        raise ValueError(f"root element is {database.tag}, not report-database")
    report_top = database.findtext("top-cell")
    if report_top != topcell:
        raise ValueError(f"report is of top cell {report_top}, not {topcell}")
    categories = []
    listed = database.find("categories")
    if listed is not None:
        walk(listed, (), categories)
    if not categories:
        raise ValueError("no rule category")
    items = database.find("items")
    if items is None:
        raise ValueError("no item list")
    counts = {names: 0 for names in categories}
    gates = set()
    for item in items:
        if item.tag != "item":
            raise ValueError(f"unexpected element {item.tag} among the items")
        names = split_path(item.findtext("category") or "")
        if names not in counts:
            raise ValueError(f"item of unknown category {'.'.join(names)}")
        counts[names] += 1
        shapes = [value.text for value in item.iter("value") if (value.text or "").startswith("polygon")]
        gates.add((item.findtext("cell"), shapes[0] if shapes else None))
except (ElementTree.ParseError, ValueError, OSError) as error:
    print(f"cannot parse report {path}: {error}")
    sys.exit(1)

for names in categories:
    print(f"{'.'.join(names):24s} {counts[names]}")
print(f"total {sum(counts.values())} items on {len(gates)} gates")
EOF
) || fail "${counts:-cannot parse report $report}"

echo "$counts"
total=$(awk '/^total / { print $2 }' <<< "$counts")

# Every rule step sums the layers below it, so a gate over the limit at
# Metal1 is reported again at each metal above
[ "$total" -eq 0 ] || fail "strict antenna check of $gds: $total violations, see $report"
echo "PASS strict antenna check of $gds"

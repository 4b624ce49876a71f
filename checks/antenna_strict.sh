#!/bin/bash
# Strict antenna check
# Exit 0 with no marker, 1 with markers, 2 when the check could not run.
set -u
if [ $# -ne 3 ]; then
  echo "usage: antenna_strict.sh GDS TOPCELL WORK_DIR" >&2
  exit 2
fi
mkdir -p "$3"
gds=$(realpath "$1")
top=$2
work=$(realpath "$3")
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Derive the deck from the kit's antenna deck
# The kit's deck judges a net by all of its diffusion, the driver's too, so a gate that only a higher metal
# joins to its driver passes. This copy takes a net as protected at a layer only where the metal up to
# that layer already joins more than 0.16 um2 of diode, and holds the plain limit of 200 everywhere else.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/antenna_strict.drc"
changes=$(diff "$decks/antenna.drc" "$work/antenna_strict.drc" | grep -c '^>')
if [ "$changes" -ne 4 ]; then
  echo "antenna_strict: expected 4 changed deck lines, found $changes" >&2
  exit 2
fi

# Run the deck
echo "antenna_strict: $gds, top cell $top, started $(date -u +%H:%M:%S)"
report=$work/antenna_strict.lyrdb
rm -f "$report"
if ! klayout -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    > "$work/antenna_strict.log" 2>&1; then
  tail -20 "$work/antenna_strict.log"
  echo "antenna_strict: the deck stopped"
  exit 2
fi
if [ ! -s "$report" ]; then
  tail -20 "$work/antenna_strict.log"
  echo "antenna_strict: the deck wrote no report"
  exit 2
fi
echo "antenna_strict: done $(date -u +%H:%M:%S)"

# Count the markers in each rule
exec python3 - "$report" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as ElementTree

root = ElementTree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.find("categories")]
if not rules:
    print("antenna_strict: the report lists no rule")
    sys.exit(2)
counts = collections.Counter(item.findtext("category").strip("'") for item in root.find("items"))
for rule in rules:
    if counts[rule]:
        print(f"antenna_strict: {rule} {counts[rule]} markers")
total = sum(counts.values())
print(f"antenna_strict: {len(rules)} rules, {total} markers")
sys.exit(1 if total else 0)
PYTHON

#!/usr/bin/env bash
# ------------------------------------------------------------------
# antenna_strict.sh    Antenna rules on the merged top layout
# ------------------------------------------------------------------

# The kit's antenna deck counts a net as protected by any diffusion that
# joins it, even through a metal above the one being judged, and sign-off
# reads each partition as its abstract. A copy of the deck that counts
# drawn diodes only is run on the top's GDS, partitions included, so a
# wire that a jumper cuts off from its driver is judged as it is etched.
# Any marker fails. The copy is written into the work folder at run time.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL WORK

set -euo pipefail

# KLayout takes a relative report path from the layout's folder
gds=$(realpath -m "$1")
topcell=$2
work=$(realpath -m "$3")

fail() {
  echo "antenna_strict: FAIL $*"
  exit 1
}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -s "$gds" ] || fail "no layout $gds"
command -v klayout >/dev/null || fail "no klayout"

rm -rf "$work"
mkdir -p "$work"

# Diodes count only where drawn, and no net is protected by its driver
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$work/strict.drc"

# The deck must have taken every change
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$work/strict.drc" || fail "the deck no longer matches: '$pattern' not made"
done

threads=${ANTENNA_THREADS:-4}
start=$(date +%s)
if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
       -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/antenna.log" 2>&1; then
  tail -5 "$work/antenna.log"
  fail "klayout stopped, see $work/antenna.log"
fi
grep -q "Executing rule Ant.i" "$work/antenna.log" || fail "the deck did not reach its last rule"
[ -s "$work/antenna.lyrdb" ] || fail "no report $work/antenna.lyrdb"
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s"

python3 - "$work/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree

root = ElementTree.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    print("antenna_strict: FAIL the report has no item list")
    sys.exit(1)
markers = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    where = ""
    ratio = 0.0
    values = item.find("values")
    for value in list(values) if values is not None else []:
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            where = text.split(":", 1)[1].strip()
        elif text.startswith("[#sum_") and "float:" in text:
            ratio = max(ratio, float(text.split("float:")[1]))
    markers.setdefault(rule, []).append((ratio, where))
count = sum(len(found) for found in markers.values())
for rule, found in sorted(markers.items()):
    for ratio, where in sorted(found, reverse=True):
        print(f"antenna_strict: MARKER {rule} cumulative ratio {ratio:.1f} at {where}")
print(f"FIGURE antenna_strict_markers {count}")
if count:
    print(f"antenna_strict: FAIL {count} markers")
    sys.exit(1)
print("antenna_strict: PASS no marker")
EOF

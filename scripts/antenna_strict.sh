#!/usr/bin/env bash
# Strict antenna check of a GDS: the kit's antenna rule deck, changed at run
# time so that a driver or diode counts only from the metal that joins it.
# The kit's own deck counts a gate as protected on every layer once any
# diffusion of over 0.16 um2 joins its net in any metal, which passes a macro
# input whose driver only a higher metal reaches; it also reads the metal
# inside the SRAM macros, which check_antennas does not. The changed copy is
# written into the output folder, never into the repository.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUT_DIR
#
# Each marker is a gate whose cumulative ratio reaches the rule's 200. The
# changed deck reads some standard-cell nets a little above what the flow's
# antenna repair computed; a ratio up to 220 may stand ('signoff help
# closing', ihp-sg13g2). Fails when the deck cannot be changed as intended,
# when KLayout fails or writes no report, when a marker's ratio cannot be
# read, and when any ratio passes 220. Prints every marker with its place
# and ratio, and the count of each category.
set -euo pipefail
gds=$1
top=$2
out=$3
threads=${ANTENNA_THREADS:-8}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc

[ -f "$gds" ] || { echo "antenna-strict: no layout $gds"; exit 1; }
[ -f "$deck" ] || { echo "antenna-strict: no rule deck $deck"; exit 1; }
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log"

# Each of the three edits must match the kit's deck exactly once.
for pattern in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})"; do
  n=$(grep -cF "$pattern" "$deck" || true)
  if [ "$n" != 1 ]; then
    echo "antenna-strict: '$pattern' appears $n times in the kit's deck, not once"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
grep -qF "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || { echo "antenna-strict: the deck was not changed"; exit 1; }
grep -qF "script_dir = '$deck_dir'" "$out/strict.drc" || { echo "antenna-strict: the rule values were not found"; exit 1; }

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  tail -20 "$out/antenna.log"
  echo "antenna-strict: KLayout failed on $gds"
  exit 1
fi
echo "antenna-strict: $gds read in $(( $(date +%s) - start )) s"
[ -s "$out/antenna.lyrdb" ] || { echo "antenna-strict: no report written"; exit 1; }

python3 - "$out/antenna.lyrdb" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

# the cumulative ratio that each metal's rule reads
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

root = ET.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print("antenna-strict: the report has no categories or items")
    sys.exit(1)
names = [c.findtext("name") for c in categories.iter("category")]
counts = {}
over = 0
unread = 0
standing = 0
for item in items.iter("item"):
    cat = (item.findtext("category") or "").strip("'")
    counts[cat] = counts.get(cat, 0) + 1
    text = " ".join(v.text or "" for v in item.iter("value"))
    shape = re.search(r"polygon: \(([-0-9.]+),([-0-9.]+);", text)
    where = f"gate at ({shape.group(1)}, {shape.group(2)}) um" if shape else "gate at an unread place"
    layer = cat.split("_", 1)[1] if "_" in cat else ""
    ratio = re.search(r"\[#%s\] float: ([-0-9.e+]+)" % RATIO.get(layer, "none"), text)
    if not ratio:
        unread += 1
        print(f"marker {cat}: {where}, ratio not given")
        continue
    value = float(ratio.group(1))
    if value > 220.0:
        over += 1
        verdict = "over 220"
    else:
        standing += 1
        verdict = "may stand"
    print(f"marker {cat}: {where}, ratio {value:.1f}, {verdict}")
print(f"antenna-strict: {len(names)} rule categories read, {sum(counts.values())} markers: "
      f"{over} over 220, {standing} from 200 to 220, which may stand, {unread} without a ratio")
for cat, n in sorted(counts.items()):
    print(f"  {cat}: {n}")
sys.exit(1 if over or unread else 0)
PY

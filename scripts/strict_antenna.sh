#!/usr/bin/env bash
# ======================================================================
# strict_antenna.sh  Antenna check not crediting drivers joined above
# ======================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LAYOUT.gds TOP_CELL REPORT.lyrdb" >&2
  exit 2
fi
gds=$1
top_cell=$2
report=$3
deck_dir=${DECK_DIR:-build/decks}
threads=${THREADS:-4}
ratio_allowed=${RATIO_ALLOWED:-220}

# Strict deck
# A diffusion now protects a gate only on the layers at and above the one
# that joins it, so a driver reached over a higher metal no longer lifts
# the net to the diode limit.
mkdir -p "$deck_dir"
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > "$deck_dir/strict.drc"

# Edits applied
# The edits are plain text substitutions, so a new release of the kit's
# deck could leave it unchanged without a word.
if ! grep -q "put('has_diode', 0)" "$deck_dir/strict.drc" ||
  ! grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$deck_dir/strict.drc" ||
  ! grep -q "^script_dir = '$D'" "$deck_dir/strict.drc"; then
  echo "strict_antenna: the kit's antenna deck no longer takes the edits" >&2
  exit 1
fi

# Run
rm -f "$report"
klayout -b -r "$deck_dir/strict.drc" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads="$threads"

if [ ! -s "$report" ]; then
  echo "strict_antenna: no report at $report" >&2
  exit 1
fi

# Markers
"${PYTHON_EXE:-python3}" - "$report" "$ratio_allowed" <<'EOF'
import sys
import klayout.rdb as rdb

report = rdb.ReportDatabase("strict")
report.load(sys.argv[1])
ratio_allowed = float(sys.argv[2])

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
ratio_tag = {f"Ant.b_{name}": tag for name, tag in zip(metals, metal_sums)}
ratio_tag.update({f"Ant.d_{name}": tag for name, tag in zip(vias, via_sums)})

failed = 0
for category in report.each_category():
    if category.num_items() == 0:
        continue
    over = 0
    worst = 0.0
    for item in report.each_item_per_category(category.rdb_id()):
        ratio = None
        for value in item.each_value():
            if value.tag_id and report.tag_name(value.tag_id) == ratio_tag.get(category.name()):
                ratio = value.float()
        if ratio is not None:
            worst = max(worst, ratio)
        # Metal ratios within the allowance stand; every other marker counts.
        if category.name().startswith("Ant.b_") and ratio is not None and ratio <= ratio_allowed:
            continue
        over += 1
    failed += over
    print(f"{category.name():18s} {category.num_items():6d} markers  {over:6d} over  worst {worst:.1f}")

print(f"strict_antenna: {failed} markers over a ratio of {ratio_allowed:g} or of another rule")
sys.exit(1 if failed else 0)
EOF

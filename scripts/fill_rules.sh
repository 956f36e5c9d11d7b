#!/usr/bin/env bash
# ======================================================================
# fill_rules.sh  Kit's fill rules on a filled GDS
# ======================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LAYOUT.gds TOP_CELL REPORT_DIR" >&2
  exit 2
fi
# KLayout takes a relative report path from the GDS's folder.
gds=$(realpath "$1")
top_cell=$2
mkdir -p "$3"
out=$(realpath "$3")
threads=${THREADS:-4}
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

# Main deck
# Only the tables that read fill layers. The grid and angle tables read
# every layer and take most of a 14 minute run on the partition, so they
# are left to FILL_TABLES, and fill.py keeps fill on the grid itself.
rm -f "$out/main_fill.lyrdb"
klayout -b -r "$D/ihp-sg13g2.drc" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$out/main_fill.lyrdb" -rd threads="$threads" \
  -rd tables="${FILL_TABLES:-activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler}" \
  -rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true \
  > "$out/main_fill.log" 2>&1 ||
  { tail -20 "$out/main_fill.log" >&2; echo "fill_rules: the main deck failed" >&2; exit 1; }

# Extra deck
# Its layer definitions and its filler blocks, without the derived layers
# and other rules, which take an hour on the top.
awk '
  /^\$start_time = Time.now/ { body = 1; print; next }
  !body { print; next }
  /= source\.(polygons|labels)\(/ { print; next }
  /^if \$fillerRules/ { block = 1 }
  block { print; if (/^end$/) block = 0; next }
  /^puts\("Number of DRC errors/ { tail = 1 }
  tail { print }
' "$D/rule_decks/sg13g2_maximal.drc" > "$out/extra_fill.drc"

rules=$(grep -c '\.output("[A-Z0-9]*Fil\.' "$out/extra_fill.drc" || true)
if [ "$rules" -lt 30 ]; then
  echo "fill_rules: the extra deck gave $rules filler rules, not 30" >&2
  exit 1
fi

rm -f "$out/extra_fill.lyrdb"
klayout -b -r "$out/extra_fill.drc" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$out/extra_fill.lyrdb" -rd threads="$threads" -rd run_mode=deep \
  > "$out/extra_fill.log" 2>&1 ||
  { tail -20 "$out/extra_fill.log" >&2; echo "fill_rules: the extra deck failed" >&2; exit 1; }

# Markers
"${PYTHON_EXE:-python3}" - "$out/main_fill.lyrdb" "$out/extra_fill.lyrdb" <<'EOF'
import os
import sys
import klayout.rdb as rdb

failed = 0
for path in sys.argv[1:]:
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        print(f"fill_rules: no report at {path}")
        sys.exit(1)
    report = rdb.ReportDatabase("fill")
    report.load(path)
    rules = 0
    for category in report.each_category():
        rules += 1
        if category.num_items():
            failed += category.num_items()
            print(f"FAIL  {category.name():14s} {category.num_items():4d} markers")
    print(f"{os.path.basename(path)}: {rules} rules")

print(f"fill_rules: {failed} markers")
sys.exit(1 if failed else 0)
EOF

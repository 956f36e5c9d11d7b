#!/usr/bin/env bash
# ======================================================================
# density.sh  Kit's density rules on a GDS
# ======================================================================
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LAYOUT.gds TOP_CELL REPORT.lyrdb [RULE ...]" >&2
  exit 2
fi
# KLayout takes a relative report path from the GDS's folder.
gds=$(realpath "$1")
top_cell=$2
report=$(realpath "$3")
shift 3
left_above="$*"
threads=${THREADS:-4}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

# Run
# The log holds the deck's table of densities, which the report lacks.
rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads="$threads" > "${report%.lyrdb}.log" 2>&1 ||
  { tail -20 "${report%.lyrdb}.log" >&2; echo "density: the deck failed" >&2; exit 1; }

if [ ! -s "$report" ]; then
  echo "density: no report at $report" >&2
  exit 1
fi
grep -E 'Total Area|Density %' "${report%.lyrdb}.log" | sed 's/.*: //'

# Markers
# Rules named on the command line belong to the level above, such as
# Metal5 and the top metals over a partition, and are listed only.
"${PYTHON_EXE:-python3}" - "$report" "$left_above" <<'EOF'
import sys
import klayout.rdb as rdb

report = rdb.ReportDatabase("density")
report.load(sys.argv[1])
left_above = set(sys.argv[2].split())

failed = 0
for category in report.each_category():
    if category.num_items() == 0:
        continue
    if category.name() in left_above:
        print(f"ABOVE {category.name():12s} {category.num_items():4d} markers, left to the level above")
    else:
        print(f"FAIL  {category.name():12s} {category.num_items():4d} markers")
        failed += category.num_items()

print(f"density: {failed} markers")
sys.exit(1 if failed else 0)
EOF

#!/usr/bin/env bash
# ======================================================================
# equiv.sh  Equivalence of a layout netlist against the RTL
# ======================================================================
#
# equiv.sh TOP "RTL_FILES" NETLIST STAGES_DIR WORK_DIR "CLOCKS" "SCAN_OUTPUTS" ["BLACK_BOXES"]
set -euo pipefail

top=$1
rtl=$2
netlist=$3
stages=$4
work=$5
clocks=$6
scan_outputs=$7
black_boxes=${8:-}
threads=${THREADS:-4}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------
# Reference and netlist without scan outputs
# ----------------------------------------------------------------------
remove=()
for port in $scan_outputs; do
  remove+=(--remove-port "$port")
done
for box in $black_boxes; do
  remove+=(--blackbox "$box")
done
gatesyn ref --top "$top" --lib "$liberty" "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/net.v" $scan_outputs <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: {port} is no port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------
clock_list=$(printf "'%s', " $clocks)

# With several clocks the control rule is turned off, so glitches and
# crossings are left to sign-off's crossing check.
control_rule=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1200
$control_rule
JOB

# Only 0 is a proof. 2 (no answer) can hide a real difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv: not proved (exit $status), see $work/run.log"
  exit 1
fi
echo "equiv: $netlist is equal to the RTL"

#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
# the simulator is reached through a wrapper in tools/ that takes a file list, the top, a seed and plusargs
simulate=${SIMULATE:-tools/simulate.sh}
seed=${SEED:-1}
work=build/tb/xcheck
mkdir -p "$work"

if [ ! -x "$simulate" ]; then
  echo "xcheck: FAIL, no simulator wrapper at $simulate"
  exit 1
fi

# rtl and bench files as the design description lists them
python3 - "$work/files.f" <<'PYTHON'
import json
import sys

design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
with open(sys.argv[1], "w") as listing:
    for folder in design["inc"] + design["bench"]["inc"]:
        listing.write(f"+incdir+{folder}\n")
    for name in files:
        listing.write(name + "\n")
PYTHON

# the clock gate cell comes from the kit's own models
echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/files.f"

status=0
"$simulate" "$work/files.f" atsss_tb "$seed" +test=xcheck +period_ns=0.70922 > "$work/run.log" 2>&1 || status=$?
grep -E "^(BENCH|summary)" "$work/run.log" || true
if [ "$status" -ne 0 ] || ! grep -v "^- " "$work/run.log" | tail -1 | grep -q "^BENCH PASS" ||
    grep -q "BENCH FAIL" "$work/run.log"; then
  echo "xcheck: FAIL (see $work/run.log)"
  exit 1
fi
echo "xcheck: PASS"

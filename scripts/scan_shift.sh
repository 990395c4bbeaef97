#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
flow_dir=${1:-}
if [ -z "$flow_dir" ]; then
  echo "usage: scripts/scan_shift.sh FLOW_DIR"
  exit 2
fi
netlist=$flow_dir/3_place.v
report=$flow_dir/reports/3_scan_chains.rpt
work=${SCAN_WORK:-build/scan/run}
threads=${THREADS:-3}
seed=${SEED:-1}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# inputs
[ -s "$netlist" ] || fail "no placed netlist $netlist"
[ -s "$report" ] || fail "no chain report $report"
for name in AO INVBUF OA SIMPLE; do
  [ -s "$cells/asap7sc7p5t_${name}_RVT_TT_201020.v" ] || fail "no cell models in $cells"
done
[ -s "$cells/dff.v" ] || fail "no cell models in $cells"
mkdir -p "$work"

# chain count from the scan_in port
width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$width" ] || fail "no scan_in bus in $netlist"
chains=$((width + 1))

# One line per chain: index, clock, length. Every index must appear exactly once,
# the clk chains first and the hclk chain last.
awk -v chains="$chains" '
  NR == 1 { next }
  NF == 0 { next }
  $1 ~ /^[0-9]+$/ && ($2 == "clk" || $2 == "hclk") && $3 ~ /^[0-9]+$/ && $3 > 0 {
    if ($1 in seen) { bad = bad " duplicate chain " $1; next }
    seen[$1] = 1
    print $1, $2, $3
    next
  }
  { bad = bad " line " NR }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in seen)) { bad = bad " chain " chain " missing" }
    }
    if (bad != "") { print "unparsed:" bad > "/dev/stderr"; exit 1 }
  }
' "$report" > "$work/chains.unsorted" 2> "$work/parse.log" || true
sort -n "$work/chains.unsorted" > "$work/chains.txt"
if [ -s "$work/parse.log" ] || [ "$(wc -l < "$work/chains.txt")" -ne "$chains" ]; then
  fail "chain report $report not understood:$(cut -c10- "$work/parse.log")"
fi
awk -v last=$((chains - 1)) '($1 < last && $2 != "clk") || ($1 == last && $2 != "hclk") { exit 1 }' "$work/chains.txt" ||
  fail "chain report $report puts a chain on the wrong clock"

# every scan flop of the netlist in some chain
flops=$(grep -c '^ *SDFH' "$netlist" || true)
listed=$(awk '{ sum += $3 } END { print sum }' "$work/chains.txt")
echo "scan flops: $flops in the netlist, $listed in $chains chains"
[ "$flops" -eq "$listed" ] || fail "the chain lengths do not add up to the scan flops of the netlist"

# The kit publishes models for the RVT cells only, and the other thresholds
# share their function, so the copy of the netlist names every cell by its RVT
# twin. The kit's flop models race in a zero-delay simulation without timing
# checks (a stage can pass data straight through), so every scan flop size
# becomes SDFHx1 and takes the model in tb/.
sed -E -e 's/^( [A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' \
  -e 's/^ SDFHx[0-9]+_ASAP7_75t_R / SDFHx1_ASAP7_75t_R /' "$netlist" > "$work/netlist.v.new"
if cmp -s "$work/netlist.v.new" "$work/netlist.v"; then
  rm "$work/netlist.v.new"
else
  mv "$work/netlist.v.new" "$work/netlist.v"
fi

cat > "$work/files.f" <<EOF
$work/netlist.v
rtl/macros/fakeram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_OA_RVT_TT_201020.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/dff.v
tb/scan_flop_model.v
tb/clock_gate_model.v
tb/scan_shift_tb.sv
EOF

# build, skipped when no input changed
{ sha256sum "$work/netlist.v" rtl/macros/*.v tb/scan_flop_model.v tb/clock_gate_model.v tb/scan_shift_tb.sv; echo "$cells $chains"; } > "$work/build.stamp.new"
if ! cmp -s "$work/build.stamp.new" "$work/build.stamp" || [ ! -x "$work/obj/scan_shift_tb" ]; then
  rm -f "$work/build.stamp"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-initial unique --x-assign unique --top-module scan_shift_tb -GCHAINS="$chains" \
      -Mdir "$work/obj" -o scan_shift_tb -f "$work/files.f" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the scan shift bench did not build (see $work/build.log)"
  fi
fi
mv "$work/build.stamp.new" "$work/build.stamp"

# run
plusargs=$(awk '{ printf " +length%d=%d +clock%d=%s", $1, $3, $1, $2 }' "$work/chains.txt")
status=0
"$work/obj/scan_shift_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 $plusargs > "$work/run.log" 2>&1 || status=$?
grep -E '^chain ' "$work/run.log" || true
if [ "$status" -ne 0 ] || ! tail -n 20 "$work/run.log" | grep -q "^$chains passed, 0 failed$"; then
  if ! grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log"; then
    fail "the bench ended without a result (see $work/run.log)"
  fi
  exit 1
fi
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log"

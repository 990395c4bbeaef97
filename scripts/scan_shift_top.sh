#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
if [ $# -ne 4 ]; then
  echo "usage: scripts/scan_shift_top.sh TOP_NETLIST TOP_CHAIN_REPORT BANK_NETLIST BANK_CHAIN_REPORT"
  exit 2
fi
top_netlist=$1
top_report=$2
bank_netlist=$3
bank_report=$4
work=${SCAN_WORK:-build/scan/top}
threads=${THREADS:-3}
seed=${SEED:-1}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

fail() {
  echo "scan_shift_top: FAIL, $1"
  exit 1
}

# inputs
for file in "$top_netlist" "$top_report" "$bank_netlist" "$bank_report"; do
  [ -s "$file" ] || fail "no $file"
done
for name in AO INVBUF OA SIMPLE; do
  [ -s "$cells/asap7sc7p5t_${name}_RVT_TT_201020.v" ] || fail "no cell models in $cells"
done
[ -s "$cells/dff.v" ] || fail "no cell models in $cells"
grep -q '^module atsss_8_banks' "$top_netlist" || fail "$top_netlist holds no atsss_8_banks"
grep -q '^module atsss_bank' "$bank_netlist" || fail "$bank_netlist holds no atsss_bank"
mkdir -p "$work"

# chain count from the top's scan_in port
width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$top_netlist")
[ -n "$width" ] || fail "no scan_in bus in $top_netlist"
chains=$((width + 1))

# The bank's report: one line per chain, index, clock, length.
awk '
  NR == 1 { next }
  NF == 0 { next }
  $1 ~ /^[0-9]+$/ && $2 == "clk" && $3 ~ /^[0-9]+$/ && $3 > 0 { print $1, $3; next }
  { print "unparsed line " NR > "/dev/stderr"; exit 1 }
' "$bank_report" > "$work/bank_chains.txt" 2> "$work/parse.log" || fail "bank chain report $bank_report not understood"
[ "$(wc -l < "$work/bank_chains.txt")" -eq 2 ] || fail "the bank's report lists $(wc -l < "$work/bank_chains.txt") chains, expected 2"

# The top's report: index, clock, the top's flops, and for a clk chain the bank
# and its chain that it passes. A chain's length is its top flops plus that
# chain of the bank; every index must appear once, the hclk chain last.
awk -v chains="$chains" -v bank_file="$work/bank_chains.txt" '
  BEGIN { while ((getline line < bank_file) > 0) { split(line, part, " "); bank[part[1]] = part[2] } }
  NR == 1 { next }
  NF == 0 { next }
  $1 ~ /^[0-9]+$/ && $2 == "clk" && $3 ~ /^[0-9]+$/ && $5 == "chain" {
    sub(/,$/, "", $6)
    if (!($6 in bank)) { bad = bad " line " NR; next }
    if ($1 in seen) { bad = bad " duplicate chain " $1; next }
    seen[$1] = 1
    print $1, $2, $3 + bank[$6], $3
    next
  }
  $1 ~ /^[0-9]+$/ && $2 == "hclk" && $3 ~ /^[0-9]+$/ && $3 > 0 && $4 == "none" {
    if ($1 in seen) { bad = bad " duplicate chain " $1; next }
    seen[$1] = 1
    print $1, $2, $3, $3
    next
  }
  { bad = bad " line " NR }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in seen)) { bad = bad " chain " chain " missing" }
    }
    if (bad != "") { print "unparsed:" bad > "/dev/stderr"; exit 1 }
  }
' "$top_report" > "$work/chains.unsorted" 2> "$work/parse.log" || true
sort -n "$work/chains.unsorted" > "$work/chains.txt"
if [ -s "$work/parse.log" ] || [ "$(wc -l < "$work/chains.txt")" -ne "$chains" ]; then
  fail "chain report $top_report not understood:$(cut -c10- "$work/parse.log")"
fi
awk -v last=$((chains - 1)) '($1 < last && $2 != "clk") || ($1 == last && $2 != "hclk") { exit 1 }' "$work/chains.txt" ||
  fail "chain report $top_report puts a chain on the wrong clock"

# every scan flop of each netlist in some chain: the top's once, the bank's in
# both of its chains, each bank passed by two of the top's chains
top_flops=$(grep -c '^ *SDFH' "$top_netlist" || true)
bank_flops=$(grep -c '^ *SDFH' "$bank_netlist" || true)
listed_top=$(awk '{ sum += $4 } END { print sum }' "$work/chains.txt")
listed_bank=$(awk '{ sum += $2 } END { print sum }' "$work/bank_chains.txt")
banks=$(grep -c '^ *atsss_bank ' "$top_netlist" || true)
echo "scan flops: $top_flops in the top's netlist, $listed_top in its chains; $bank_flops in the bank's, $listed_bank in its chains; $banks banks"
[ "$top_flops" -eq "$listed_top" ] || fail "the top's chain lengths do not add up to its scan flops"
[ "$bank_flops" -eq "$listed_bank" ] || fail "the bank's chain lengths do not add up to its scan flops"
[ $((2 * banks)) -eq $((chains - 1)) ] || fail "$banks banks for $((chains - 1)) clk chains"

# Cells by their RVT twins and every scan flop as SDFHx1 with the bench's model,
# as in the block's shift check.
for part in top bank; do
  eval source=\$${part}_netlist
  sed -E -e 's/^( [A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' \
    -e 's/^ SDFHx[0-9]+_ASAP7_75t_R / SDFHx1_ASAP7_75t_R /' "$source" > "$work/$part.v.new"
  if cmp -s "$work/$part.v.new" "$work/$part.v"; then
    rm "$work/$part.v.new"
  else
    mv "$work/$part.v.new" "$work/$part.v"
  fi
done

cat > "$work/files.f" <<EOF
$work/top.v
$work/bank.v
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
{ sha256sum "$work/top.v" "$work/bank.v" rtl/macros/*.v tb/scan_flop_model.v tb/clock_gate_model.v tb/scan_shift_tb.sv; echo "$cells $chains"; } > "$work/build.stamp.new"
if ! cmp -s "$work/build.stamp.new" "$work/build.stamp" || [ ! -x "$work/obj/scan_shift_tb" ]; then
  rm -f "$work/build.stamp"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-initial unique --x-assign unique --top-module scan_shift_tb -GCHAINS="$chains" +define+SCAN_DUT=atsss_8_banks \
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

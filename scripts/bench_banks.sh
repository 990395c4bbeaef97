#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
# the sustained workload at another bank count than the RTL's default: 3.5 at 8 banks, 3.2 at 4
banks=${1:-8}
if [ "$banks" -ge 8 ]; then
  target=3.5
else
  target=3.2
fi
work=${WORK:-build/tb/banks$banks}
threads=${THREADS:-3}

rm -rf "$work"
mkdir -p "$work"

# A count with a top of its own is built from its design file. Any other count is a
# trial on a copy of the RTL with the default of NUM_BANKS changed.
design=designs/atsss_${banks}_banks.json
copy=
if [ ! -f "$design" ]; then
  design=design.json
  copy=$work
  cp -r rtl "$work/rtl"
  sed -i "s/^\( *parameter NUM_BANKS *= *\)[0-9][0-9]*/\1$banks/" "$work/rtl/atsss.v"
  if ! grep -q "^ *parameter NUM_BANKS *= *$banks\b" "$work/rtl/atsss.v"; then
    echo "bench_banks: FAIL, NUM_BANKS default not found in rtl/atsss.v"
    exit 1
  fi
fi

# Verilator does not take the kit's clock gate model (primitives and timing checks),
# so a behavioural latch and AND stands in for it.
cat > "$work/clock_gate_cell.v" <<'VERILOG'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

python3 - "$design" "$work" "$copy" > "$work/files.f" <<'PYTHON'
import json
import sys

path, work, copy = sys.argv[1:]
design = json.load(open(path))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print(f"-I{folder}")
defines = bench.get("defines") or {}
for name, value in defines.items() if isinstance(defines, dict) else ((entry, None) for entry in defines):
    print(f"-D{name}" if value is None else f"-D{name}={value}")
for name in design["files"]:
    print(f"{copy}/{name}" if copy and name.startswith("rtl/") else name)
print(f"{work}/clock_gate_cell.v")
for name in bench["files"]:
    print(name)
PYTHON

# The compiler spends minutes optimizing the bench's long test processes, for little gain in a
# single run, so the model is built without optimization.
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module atsss_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" -f "$work/files.f" -o atsss_tb > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "bench_banks: FAIL, the bench did not build"
  exit 1
fi

# The checks of one workload run. A failure prints its reason and returns non-zero.
judge() {
  log=$1
  figure=$(sed -n 's/^FIGURE descriptors_per_cycle \([0-9.]*\)$/\1/p' "$log")
  if [ -z "$figure" ]; then
    echo "no throughput figure (see $log)"
    return 1
  fi
  # the simulator's own report lines start with a dash and follow the bench's last line
  if ! grep -v "^- " "$log" | tail -1 | grep -q "^BENCH PASS" || grep -q "BENCH FAIL" "$log"; then
    cause=$(sed -n 's/^BENCH FAIL at cycle [0-9]*: //p' "$log" | head -1)
    echo "the workload run failed at $banks banks${cause:+, $cause} (see $log)"
    return 1
  fi
  built=$(sed -n 's/^workload window: .*, \([0-9]*\) banks, .*/\1/p' "$log")
  if [ "$built" != "$banks" ]; then
    echo "the workload ran at ${built:-an unknown number of} banks from $design, not $banks"
    return 1
  fi
  if awk -v value="$figure" -v target="$target" 'BEGIN { exit !(value < target) }'; then
    echo "$figure descriptors per cycle at $banks banks, below $target"
    return 1
  fi
}

if [ "$banks" -lt 8 ]; then
  "$work/obj/atsss_tb" +test=workload +period_ns=0.70922 > "$work/run.log" 2>&1 || true
  grep -E "^(FIGURE|workload)" "$work/run.log" || true
  if ! reason=$(judge "$work/run.log"); then
    echo "bench_banks: FAIL, $reason"
    exit 1
  fi
  figure=$(sed -n 's/^FIGURE descriptors_per_cycle \([0-9.]*\)$/\1/p' "$work/run.log")
  echo "bench_banks: PASS, $figure descriptors per cycle at $banks banks, from $design"
  exit 0
fi

# From 8 banks the figure moves by about 0.02 with the seed, close to the target, so the
# workload runs with seeds 1 to 8, four runs at a time. +test=counterexamples runs beside
# them, since CI runs the bench at this count only here.
seeds="1 2 3 4 5 6 7 8"
count=0
for run in $seeds counterexamples; do
  if [ "$run" = counterexamples ]; then
    "$work/obj/atsss_tb" +test=counterexamples +period_ns=0.70922 > "$work/counterexamples.log" 2>&1 &
  else
    "$work/obj/atsss_tb" +test=workload +period_ns=0.70922 +seed="$run" > "$work/run_seed$run.log" 2>&1 &
  fi
  count=$((count + 1))
  if [ $((count % 4)) -eq 0 ]; then
    wait
  fi
done
wait

failed=
lowest=
for seed in $seeds; do
  log=$work/run_seed$seed.log
  figure=$(sed -n 's/^FIGURE descriptors_per_cycle \([0-9.]*\)$/\1/p' "$log")
  held=$(sed -n 's/^FIGURE uplink_held_fraction \([0-9.]*\)$/\1/p' "$log")
  echo "bench_banks: seed $seed, ${figure:-no} descriptors per cycle, held fraction ${held:-unknown}"
  if ! reason=$(judge "$log"); then
    echo "bench_banks: seed $seed FAIL, $reason"
    failed="$failed $seed"
  fi
  if [ -n "$figure" ] && { [ -z "$lowest" ] || awk -v value="$figure" -v low="$lowest" 'BEGIN { exit !(value < low) }'; }; then
    lowest=$figure
  fi
done

status=0
if [ -n "$failed" ]; then
  echo "bench_banks: FAIL, the workload failed or fell below $target at $banks banks with seeds$failed"
  status=1
fi
if ! grep -v "^- " "$work/counterexamples.log" | tail -1 | grep -q "^BENCH PASS" ||
    grep -q "BENCH FAIL" "$work/counterexamples.log"; then
  grep "BENCH FAIL" "$work/counterexamples.log" | head -5 || true
  echo "bench_banks: FAIL, +test=counterexamples failed at $banks banks (see $work/counterexamples.log)"
  status=1
fi
if [ "$status" -ne 0 ]; then
  exit 1
fi
echo "bench_banks: PASS, seeds 1 to 8 at $banks banks, lowest $lowest descriptors per cycle, and +test=counterexamples, from $design"

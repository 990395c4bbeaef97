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

"$work/obj/atsss_tb" +test=workload +period_ns=0.70922 > "$work/run.log" 2>&1 || true
grep -E "^(FIGURE|workload)" "$work/run.log" || true
figure=$(sed -n 's/^FIGURE descriptors_per_cycle \([0-9.]*\)$/\1/p' "$work/run.log")
if [ -z "$figure" ]; then
  echo "bench_banks: FAIL, no throughput figure (see $work/run.log)"
  exit 1
fi
# the simulator's own report lines start with a dash and follow the bench's last line
if ! grep -v "^- " "$work/run.log" | tail -1 | grep -q "^BENCH PASS" || grep -q "BENCH FAIL" "$work/run.log"; then
  echo "bench_banks: FAIL, the workload run failed at $banks banks (see $work/run.log)"
  exit 1
fi
built=$(sed -n 's/^workload window: .*, \([0-9]*\) banks, .*/\1/p' "$work/run.log")
if [ "$built" != "$banks" ]; then
  echo "bench_banks: FAIL, the workload ran at ${built:-an unknown number of} banks from $design, not $banks"
  exit 1
fi
if awk -v value="$figure" -v target="$target" 'BEGIN { exit !(value < target) }'; then
  echo "bench_banks: FAIL, $figure descriptors per cycle at $banks banks, below $target"
  exit 1
fi
echo "bench_banks: PASS, $figure descriptors per cycle at $banks banks, from $design"

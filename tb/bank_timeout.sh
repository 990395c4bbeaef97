#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
# the uplink bank alone in the simulator, with SEQUENCER in place of the sequencer when it is given
simulate=${SIMULATE:-tools/simulate.sh}
seed=${SEED:-1}
sequencer=${SEQUENCER:-rtl/atsss_ul_sequencer.v}
work=${WORK:-build/tb/bank_timeout}
mkdir -p "$work"

if [ ! -x "$simulate" ]; then
  echo "bank_timeout: FAIL, no simulator wrapper at $simulate"
  exit 1
fi
if [ ! -f "$sequencer" ]; then
  echo "bank_timeout: FAIL, no sequencer at $sequencer"
  exit 1
fi

cat > "$work/files.f" <<FILES
rtl/atsss_bank_ul.v
rtl/atsss_ul_contexts.v
rtl/atsss_ul_release_queue.v
$sequencer
rtl/atsss_ul_gated_register.v
rtl/atsss_clock_gate.v
rtl/ram_2p_128x64.v
rtl/ram_1p_256x128.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeram_256x128.v
tb/clock_gate_model.v
tb/atsss_bank_timeout_tb.sv
FILES

status=0
"$simulate" "$work/files.f" atsss_bank_timeout_tb "$seed" "+seed=$seed" ${PLUSARGS:-} > "$work/run.log" 2>&1 || status=$?
grep -E "^(bank timeout|phase random|BENCH)" "$work/run.log" || true
# the simulator's own report lines start with a dash and follow the bench's last line
if [ "$status" -ne 0 ] || ! grep -v "^- " "$work/run.log" | tail -1 | grep -q "^BENCH PASS" ||
    grep -q "BENCH FAIL" "$work/run.log"; then
  echo "bank_timeout: FAIL with $sequencer (see $work/run.log)"
  exit 1
fi
echo "bank_timeout: PASS with $sequencer"

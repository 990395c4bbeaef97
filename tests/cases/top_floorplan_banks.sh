#!/bin/sh
# The 8-bank top's floorplan on bad bank abstracts, where it must stop: pins
# on M5, pins half a track off the top's M4 grid, and a bank shorter than the
# core. Each case edits a copy of a good abstract (the bank's own, or
# TOP_CASE_LEF) and runs the floorplan on the top's synthesized netlist.
PNR=${PNR:-laypnr -threads 4}
GOOD_LEF=${TOP_CASE_LEF:-build/top/bank/atsss_bank.lef}
NETLIST=${TOP_CASE_NETLIST:-build/top/1_synth.v}
WORK=build/top/checks/floorplan_cases
passed=0
failed=0

for file in $GOOD_LEF $NETLIST; do
  test -s $file || { echo "FAIL floorplan cases: cannot run, no $file"; echo "0 passed, 1 failed"; exit 1; }
done

expect_failure() {
  label=$1
  message=$2
  edit=$3
  mkdir -p $WORK/$label
  cp $NETLIST $WORK/$label/1_synth.v
  awk "$edit" $GOOD_LEF > $WORK/$label/atsss_bank.lef
  if cmp -s $GOOD_LEF $WORK/$label/atsss_bank.lef; then
    echo "FAIL $label: the edit left the abstract unchanged"
    failed=$((failed + 1))
    return
  fi
  if FLOW_DIR=$WORK/$label FLOW_DESIGN=atsss_8_banks TOP_BANK_LEF=$WORK/$label/atsss_bank.lef TOP_PIN_MAP=$WORK/none.csv \
    $PNR -exit flow/floorplan_8_banks.tcl > $WORK/$label.log 2>&1; then
    echo "FAIL $label: the floorplan passed on a bad bank"
    failed=$((failed + 1))
  elif grep -q "$message" $WORK/$label.log; then
    echo "PASS $label: $(grep -m1 -o "$message.*" $WORK/$label.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $label: the floorplan stopped for another reason"
    tail -5 $WORK/$label.log
    failed=$((failed + 1))
  fi
}

# signal pins are the PIN blocks other than VDD and VSS
expect_failure pins_on_m5 "expected all on M4 along its east edge" \
  '/^  PIN /{signal = $2 != "VDD" && $2 != "VSS"} signal && /LAYER M4 ;/{sub(/M4/, "M5")} {print}'
expect_failure pins_off_track "miss the top's M4 tracks" \
  '/^  PIN /{signal = $2 != "VDD" && $2 != "VSS"} signal && $1 == "RECT" {$3 = sprintf("%.3f", $3 + 0.024); $5 = sprintf("%.3f", $5 + 0.024)} {print}'
expect_failure bank_short "a bank column spans the core" \
  '$1 == "SIZE" {$4 = "180.000"} {print}'

echo "$passed passed, $failed failed"
test $failed -eq 0

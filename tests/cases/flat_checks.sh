#!/bin/sh
# The flat timing and flat clock checks on bad inputs, where each must fail:
# a parasitics file that is missing, and one that names no net of the design.
# They run on a flat single-level netlist, the 4-bank block's by default, or
# the bank's in the derivative's release run (FLAT_CASE_TOP, _NETLIST, _SPEF,
# and _MEMORY_PINS, the level's memory clock pins; the wrong count that must
# fail is 24 more).
PNR=${PNR:-laypnr -threads 4}
TOP=${FLAT_CASE_TOP:-atsss}
NETLIST=${FLAT_CASE_NETLIST:-build/flow/6_final.v}
SPEF=${FLAT_CASE_SPEF:-build/flow/6_final.spef}
MEMORY_PINS=${FLAT_CASE_MEMORY_PINS:-32}
WRONG_PINS=$((MEMORY_PINS + 24))
WORK=build/top/checks/flat_cases
mkdir -p $WORK
passed=0
failed=0

expect_failure() {
  label=$1
  script=$2
  shift 2
  if env "$@" FLAT_TOP=$TOP BANK_FLAT_NETLIST= FLAT_SDC=constraints/${TOP}_func.sdc FLAT_WORK=$WORK \
    $PNR -exit $script > $WORK/$label.log 2>&1; then
    echo "FAIL $label: $script passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL' $WORK/$label.log; then
    echo "PASS $label: $(grep -m1 '^FAIL' $WORK/$label.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $label: $script stopped without a verdict"
    tail -5 $WORK/$label.log
    failed=$((failed + 1))
  fi
}

for file in $NETLIST $SPEF; do
  test -s $file || { echo "FAIL flat cases: cannot run, no $file"; echo "0 passed, 1 failed"; exit 1; }
done

expect_failure timing_missing_spef scripts/flat_timing.tcl TOP_FLAT_NETLIST=$NETLIST TOP_FLAT_SPEF=$WORK/missing.spef
expect_failure timing_unmatched_spef scripts/flat_timing.tcl TOP_FLAT_NETLIST=$NETLIST TOP_FLAT_SPEF=tests/cases/flat_unmatched.spef
expect_failure clock_missing_netlist scripts/check_clock_flat.tcl TOP_FLAT_NETLIST=$WORK/missing.v TOP_FLAT_SPEF=$SPEF FLAT_MEMORY_PINS=$MEMORY_PINS
expect_failure clock_unmatched_spef scripts/check_clock_flat.tcl TOP_FLAT_NETLIST=$NETLIST TOP_FLAT_SPEF=tests/cases/flat_unmatched.spef FLAT_MEMORY_PINS=$MEMORY_PINS
expect_failure clock_memory_pins scripts/check_clock_flat.tcl TOP_FLAT_NETLIST=$NETLIST TOP_FLAT_SPEF=$SPEF FLAT_MEMORY_PINS=$WRONG_PINS

echo "$passed passed, $failed failed"
test $failed -eq 0

#!/bin/sh
# The top's equivalence on bad inputs, where it must fail: the banks' scan inputs
# left as the layout drives them, a bank index tied low on every bank, and a tie
# of a pin that no bank has. The first two must end in a counterexample, the last
# must stop before the proof. It runs on the top's placed netlist, the first with
# the chains stitched.
TOP_DIR=${TOP_DIR:-build/top}
THREADS=${THREADS:-4}
WORK=$TOP_DIR/checks/equiv_cases
passed=0
failed=0
rm -rf $WORK
mkdir -p $WORK
NETLIST=$TOP_DIR/3_place.v
test -s $NETLIST || { echo "FAIL equivalence cases: cannot run, no $NETLIST"; echo "0 passed, 1 failed"; exit 1; }

run_case() {
  label=$1
  pins=$2
  make -s top_equiv_case THREADS=$THREADS TOP_DIR=$TOP_DIR TOP_EQUIV_CASE_NETLIST=$NETLIST TOP_EQUIV_CASE_DIR=$WORK/$label "TOP_EQUIV_CASE_PINS=$pins" > $WORK/$label.log 2>&1
}

# a counterexample is a verdict with exit 1, never a run without an answer
for label in untied index; do
  case $label in
    untied) pins= ;;
    index) pins="atsss_bank:scan_in atsss_bank:bank_index" ;;
  esac
  if run_case $label "$pins"; then
    echo "FAIL equiv_$label: the proof passed on a bad input"
    failed=$((failed + 1))
  elif grep -q 'Verdict: .*(exit 1)' $WORK/$label/run.log 2>/dev/null; then
    printf 'PASS equiv_%s: %s\n' $label "$(grep -o 'Verdict: [A-Z-]* (exit 1)' $WORK/$label/run.log | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL equiv_$label: the proof ended without a counterexample"
    tail -5 $WORK/$label.log
    failed=$((failed + 1))
  fi
done

if run_case pin "atsss_bank:scan_input"; then
  echo "FAIL equiv_pin: the tie of a missing pin passed"
  failed=$((failed + 1))
elif grep -q 'does not connect scan_input' $WORK/pin.log; then
  printf 'PASS equiv_pin: %s\n' "$(grep -m1 -o 'tie_block_pins: .*' $WORK/pin.log)"
  passed=$((passed + 1))
else
  echo "FAIL equiv_pin: the run stopped for another reason"
  tail -5 $WORK/pin.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test $failed -eq 0

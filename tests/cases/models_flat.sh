#!/bin/sh
# The port-slack script's flat read of a top with hardened blocks on bad
# inputs, where it must fail: a block netlist that is missing, and a block
# master that the top's netlist does not instantiate. It runs on the top's
# hand-off views.
PNR=${PNR:-laypnr -threads 4}
TOP_DIR=${TOP_DIR:-build/top}
BANK_HANDOFF=${BANK_HANDOFF:-build/bank/handoff}
WORK=$TOP_DIR/checks/model_cases
mkdir -p $WORK
passed=0
failed=0
test -s $TOP_DIR/handoff/atsss_8_banks.v || { echo "FAIL model cases: cannot run, no $TOP_DIR/handoff/atsss_8_banks.v"; echo "0 passed, 1 failed"; exit 1; }

expect_failure() {
  label=$1
  shift
  if env "$@" FLOW_DESIGN=atsss_8_banks FLOW_DIR=$TOP_DIR SLACK_VIEW=block SLACK_CORNER=ss SLACK_HANDOFF=$TOP_DIR/handoff \
    SLACK_SDC=constraints/atsss_8_banks_func.sdc SLACK_TABLE=$WORK/$label.tsv SLACK_BLOCK_SPEF=$BANK_HANDOFF/atsss_bank_ss.spef \
    $PNR -exit scripts/port_slacks.tcl > $WORK/$label.log 2>&1; then
    echo "FAIL $label: the port-slack script passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL' $WORK/$label.log; then
    echo "PASS $label: $(grep -m1 '^FAIL' $WORK/$label.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $label: the port-slack script stopped without a verdict"
    tail -5 $WORK/$label.log
    failed=$((failed + 1))
  fi
}

expect_failure block_netlist_missing SLACK_BLOCK_MASTER=atsss_bank SLACK_BLOCK_NETLIST=$WORK/missing.v
expect_failure block_master_unknown SLACK_BLOCK_MASTER=atsss_bank_copy SLACK_BLOCK_NETLIST=$BANK_HANDOFF/atsss_bank.v
echo "$passed passed, $failed failed"
test $failed -eq 0

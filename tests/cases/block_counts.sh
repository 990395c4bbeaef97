#!/bin/sh
# The cells check's flat count through hardened blocks on bad inputs, where it
# must fail: a counts line that does not parse, and a counts file that names no
# block of the top's layout. It runs on the top's routed database.
PNR=${PNR:-laypnr -threads 4}
TOP_DIR=${TOP_DIR:-build/top}
WORK=$TOP_DIR/checks/count_cases
mkdir -p $WORK
passed=0
failed=0
test -s $TOP_DIR/5_1_eco.odb || { echo "FAIL count cases: cannot run, no $TOP_DIR/5_1_eco.odb"; echo "0 passed, 1 failed"; exit 1; }

for label in unparsed unknown; do
  if env FLOW_DESIGN=atsss_8_banks FLOW_DIR=$TOP_DIR CHECK_INPUT=$TOP_DIR/5_1_eco.odb CHECK_BLOCK_COUNTS=tests/cases/block_counts_$label.txt \
    $PNR -exit scripts/check_cells.tcl > $WORK/$label.log 2>&1; then
    echo "FAIL cells_$label: the cells check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL' $WORK/$label.log; then
    echo "PASS cells_$label: $(grep -m1 '^FAIL' $WORK/$label.log)"
    passed=$((passed + 1))
  else
    echo "FAIL cells_$label: the cells check stopped without a verdict"
    tail -5 $WORK/$label.log
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0

#!/bin/sh
set -u

cd "$(dirname "$0")/.."
flow_dir=${1:-}
if [ -z "$flow_dir" ] || [ -z "${PNR:-}" ]; then
  echo "usage: PNR='LAYOUT COMMAND' scripts/self_test.sh FLOW_DIR"
  exit 2
fi
work=${SELF_TEST_WORK:-build/checks/self_test}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# bad inputs must fail the checks whatever the open-items list holds
: > "$work/pending_empty"
export CHECK_PENDING="$work/pending_empty"
export CHECK_WORK="$work"

passed=0
failed=0

# run a check on a bad input: it must exit non-zero and print the expected line
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  status=0
  "$@" > "$work/$name.log" 2>&1 || status=$?
  line=$(grep -m 1 -E "$pattern" "$work/$name.log" || true)
  if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "self_test $name: fails as it must: $line"
    passed=$((passed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "self_test $name: FAIL, the check passed a bad input (see $work/$name.log)"
    failed=$((failed + 1))
  else
    echo "self_test $name: FAIL, the check failed for another reason (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# a generator step that must work for its cases to run
generate() {
  name=$1
  shift
  if ! "$@" > "$work/$name.generate.log" 2>&1; then
    echo "self_test $name: FAIL, its bad input could not be made (see $work/$name.generate.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# the bench's verdict is its last line of its own, not its exit status
bench_run() {
  log=$1
  shift
  "$@" > "$log" 2>&1 || true
  cat "$log"
  grep -v '^- ' "$log" | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"
}

bad_layout() {
  env BAD_KIND="$1" BAD_SOURCE="$2" BAD_TARGET="$work/$1.odb" $PNR -exit tests/cases/bad_layout.tcl
}

# floorplan
if generate floorplan_macro_moved bad_layout macro_moved "$flow_dir/3_place.odb"; then
  expect_failure floorplan_macro_moved '^FAIL bank_columns .*not against the north edge' \
    env FLOORPLAN_DATABASE="$work/macro_moved.odb" $PNR -exit scripts/check_floorplan.tcl
fi
if generate floorplan_pin_moved bad_layout pin_moved "$flow_dir/3_place.odb"; then
  expect_failure floorplan_pin_moved '^FAIL pins .*cls_0_valid on the east edge' \
    env FLOORPLAN_DATABASE="$work/pin_moved.odb" $PNR -exit scripts/check_floorplan.tcl
fi

# pin maps, each run in a flow folder of its own beside the flow's netlist or
# finished database
pin_map_floorplan() {
  folder=$work/floorplan_$1
  mkdir -p "$folder"
  ln -sfn "$(realpath "$flow_dir/1_synth.v")" "$folder/1_synth.v"
  env FLOW_DIR="$folder" PIN_MAP_A="$work/pins_$1.csv" $PNR -exit flow/floorplan.tcl
}
pin_map_revision_b() {
  folder=$work/revision_b_$1
  mkdir -p "$folder"
  ln -sfn "$(realpath "$flow_dir/6_final.odb")" "$folder/6_final.odb"
  env FLOW_DIR="$folder" PIN_MAP_A=doc/pins_revision_a.csv PIN_MAP_B="$work/pins_$1.csv" $PNR -exit flow/revision_b.tcl
}
if generate pins_missing_port sh tests/cases/bad_pins.sh missing_port "$work"; then
  expect_failure pins_missing_port '^port cls_0_valid is missing from the table' pin_map_floorplan missing_port
fi
if generate pins_no_port sh tests/cases/bad_pins.sh no_port "$work"; then
  expect_failure pins_no_port '^row cls_2_valid has no port' pin_map_floorplan no_port
fi
if generate pins_off_track sh tests/cases/bad_pins.sh off_track "$work"; then
  expect_failure pins_off_track '^pin cls_0_valid at y = 57.5400 um is off the M4 tracks' pin_map_floorplan off_track
fi
if generate pins_off_edge sh tests/cases/bad_pins.sh off_edge "$work"; then
  expect_failure pins_off_edge '^pin tun_0_valid at x = 282.3935 um is off the east edge' pin_map_floorplan off_edge
fi
if generate pins_revision_b_differs sh tests/cases/bad_pins.sh revision_b_differs "$work"; then
  expect_failure pins_revision_b_differs 'differs from doc/pins_revision_a.csv outside acc_1_\*, in 1 of its rows: tun_0_valid$' \
    pin_map_revision_b revision_b_differs
fi

# clock tree
expect_failure clock_tree_missing '^FAIL clock: no clock tree' \
  env CHECK_INPUT="$flow_dir/3_place.odb" $PNR -exit scripts/check_clock.tcl
if generate clock_skew bad_layout slow_leaf "$flow_dir/4_cts.odb"; then
  expect_failure clock_skew '^FAIL clock skew clk at SS' \
    env CHECK_INPUT="$work/slow_leaf.odb" $PNR -exit scripts/check_clock.tcl
fi

# threshold voltages
if generate cells_slvt bad_layout slvt "$flow_dir/5_route.odb"; then
  expect_failure cells_slvt '^FAIL cells SLVT share: 30' \
    env CHECK_INPUT="$work/slvt.odb" $PNR -exit scripts/check_cells.tcl
fi

# slack reports
expect_failure slack_negative '^FAIL slack place_setup_slack WNS -12.5' \
  tclsh scripts/check_slack.tcl tests/cases/negative_slack.rpt place_setup_slack
expect_failure slack_unparsed "^FAIL slack, cannot run: no 'wns max' line" \
  tclsh scripts/check_slack.tcl tests/cases/unparsed_slack.rpt place_setup_slack
expect_failure route_slack_hold '^FAIL slack route_hold_fast -4.2' \
  tclsh scripts/check_slack.tcl -corners tests/cases/route_hold_negative.rpt route
expect_failure route_slack_unparsed '^FAIL slack, cannot run: line 17 ' \
  tclsh scripts/check_slack.tcl -corners tests/cases/route_unparsed.rpt route

# routing
expect_failure route_drc '^FAIL route drc +2 router violations' \
  env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_DRC=tests/cases/route_drc_violation.rpt \
  $PNR -exit scripts/check_route.tcl
expect_failure route_drc_missing '^FAIL route drc +cannot run, no report' \
  env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_DRC="$work/absent.rpt" \
  $PNR -exit scripts/check_route.tcl
expect_failure route_antennas '^FAIL route antennas +1 nets over the antenna rules' \
  env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_ANTENNAS=tests/cases/route_antennas.rpt \
  $PNR -exit scripts/check_route.tcl
if generate route_unrouted bad_layout unrouted "$flow_dir/5_route.odb"; then
  expect_failure route_unrouted '^FAIL route wires +1 nets with pins but no routed wire' \
    env CHECK_INPUT="$work/unrouted.odb" $PNR -exit scripts/check_route.tcl
fi

# revision-B budgets, on the routed database
if generate budget_revision_a sh tests/cases/bad_budgets.sh 285 "$work"; then
  expect_failure budget_revision_a '^FAIL budget cls_delays +260 of 260 ports not at 370' \
    env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_SDC="$work/func_285.sdc" $PNR -exit scripts/check_budgets.tcl
fi
if generate budget_slack sh tests/cases/bad_budgets.sh 600 "$work"; then
  expect_failure budget_slack '^FAIL budget cls_inputs +worst slack -' \
    env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_SDC="$work/func_600.sdc" $PNR -exit scripts/check_budgets.tcl
fi

# Outputs at 500 ps miss against the mean arrival by about 10 ps, though counted
# from the reference register's late arrival, as sign-off does, they would keep
# some 15 ps. The figure follows the layout: the N6 egress strip gave the
# outputs 20 ps, and 480 ps then passed.
if generate budget_outputs sh tests/cases/bad_output_budgets.sh 500 "$work"; then
  expect_failure budget_outputs '^FAIL budget n6_outputs +worst slack -' \
    env CHECK_INPUT="$flow_dir/5_route.odb" CHECK_SDC="$work/func_outputs_500.sdc" $PNR -exit scripts/check_budgets.tcl
fi

# timing model written from the routed database without its parasitics
handoff=$flow_dir/handoff/revision_a
models=$work/models
mkdir -p "$models"
port_slacks() {
  env SLACK_VIEW="$1" SLACK_CORNER=ss SLACK_HANDOFF="$2" SLACK_SDC=constraints/atsss_func.sdc \
    SLACK_TABLE="$models/revision_a_ss_$1.tsv" $PNR -exit scripts/port_slacks.tcl
}
if generate models_unextracted env BAD_HANDOFF="$handoff" BAD_TARGET="$work/unextracted" $PNR -exit tests/cases/model_unextracted.tcl \
  && generate models_block port_slacks block "$handoff" \
  && generate models_model port_slacks model "$work/unextracted"; then
  expect_failure models_unextracted '^FAIL models revision_a_ss cls setup: model [-0-9.]+ ps against the block' \
    tclsh scripts/check_models.tcl "$models" revision_a_ss
fi
expect_failure models_missing '^FAIL models revision_a_tt: cannot run, no ' \
  tclsh scripts/check_models.tcl "$models" revision_a_tt

# revision B against revision A: the placed design is far from the final one
expect_failure revision_b_cells '^FAIL changed cells: [0-9.]+ % ' \
  tclsh scripts/check_changed_cells.tcl "$flow_dir/6_final.def" "$flow_dir/3_place.def"

# revision B's pins judged by revision A's sides
if [ -s "$flow_dir/revision_b/6_final.odb" ]; then
  expect_failure floorplan_revision_a_sides '^FAIL pins +130 pins: acc_1_' \
    env FLOORPLAN_DATABASE="$flow_dir/revision_b/6_final.odb" $PNR -exit scripts/check_floorplan.tcl
else
  echo "self_test floorplan_revision_a_sides: FAIL, no revision-B database in $flow_dir/revision_b"
  failed=$((failed + 1))
fi

# Both bench cases run in a copy of the sources under the work folder, in
# which rtl/atsss.v is a faulty wrapper around the real top, renamed.
tree=$work/tree
mkdir -p "$tree/scripts"
cp -r rtl "$tree/rtl"
sed 's/^module atsss #($/module atsss_core #(/' rtl/atsss.v > "$tree/rtl/atsss_core.v"
cp tests/cases/atsss_faulty.v "$tree/rtl/atsss.v"
cp scripts/bench_banks.sh "$tree/scripts/bench_banks.sh"
ln -s "$PWD/tb" "$tree/tb"
python3 - "$tree/design.json" <<'PYTHON'
import json
import sys

design = json.load(open("design.json"))
design["files"].append("rtl/atsss_core.v")
json.dump(design, open(sys.argv[1], "w"), indent=2)
PYTHON
bench=$tree/build/tb/banks4

# the sustained workload must miss 3.2 at 4 banks with the classifier at half rate
throughput() {
  status=0
  env THREADS="$threads" sh "$tree/scripts/bench_banks.sh" 4 || status=$?
  grep -h 'throughput' "$bench/run.log" || true
  return $status
}
if grep -q '^module atsss_core #($' "$tree/rtl/atsss_core.v"; then
  expect_failure bench_throughput '^BENCH FAIL at cycle [0-9]+: throughput [0-9.]+ descriptors per cycle below 3.2 at 4 banks' \
    throughput
else
  echo "self_test bench_throughput: FAIL, no 'module atsss #(' line in rtl/atsss.v to rename"
  failed=$((failed + 1))
fi

# the downlink latency, with the tunnel outputs a cycle late
if [ -x "$bench/obj/atsss_tb" ]; then
  expect_failure downlink_latency '^BENCH FAIL at cycle [0-9]+: downlink latency 9 cycles, above 8' \
    bench_run "$bench/late_tunnel.log" "$bench/obj/atsss_tb" +test=workload +late_tunnel +window=400 +period_ns=0.70922
else
  echo "self_test downlink_latency: FAIL, the faulty bench was not built (see $work/bench_throughput.log)"
  failed=$((failed + 1))
fi

echo "self_test: $passed failed as they must, $failed did not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

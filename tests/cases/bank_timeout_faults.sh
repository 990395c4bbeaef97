#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
# the three sequencer faults that the timeout fix removed, and one that the bank's mutant check
# left alive, each in a copy of the sequencer built under build/, on which the bank bench must fail
source=rtl/atsss_ul_sequencer.v
work=build/tb/bank_timeout_faults
rm -rf "$work"
mkdir -p "$work"

# name, the number of lines the edit must change, then the sed expressions
fault() {
  name=$1
  lines=$2
  shift 2
  sed "$@" "$source" > "$work/$name.v"
  changed=$(diff "$source" "$work/$name.v" | grep -c '^<' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "bank_timeout_faults: FAIL, the $name edit changed $changed lines of $source, not $lines"
    exit 1
  fi
}

# back to idle after a flush, a replay or an empty evaluation, so an arrival enters ahead of a flagged timeout
fault idle 3 \
  -e 's/state_next = flush_parked ? REPLAY : (expired_any ? TIMEOUT_WAIT : IDLE);/state_next = flush_parked ? REPLAY : IDLE;/' \
  -e 's/state_next = expired_any ? TIMEOUT_WAIT : IDLE;/state_next = IDLE;/' \
  -e 's/state_next = stage_any ? FLUSH : (others_any ? TIMEOUT_WAIT : IDLE);/state_next = stage_any ? FLUSH : IDLE;/'

# the scan count moves on while the scanner is lent out
fault skip 1 -e "s/if (!scan_borrowed) begin/if (1'b1) begin/"

# a context is flagged again from a row read before its last flush step was applied
fault reflag 1 -e 's/ || ((|flush_recent) \&\& stage_context == flushed_context);/;/'

# the scan count moves on while the scanner reads a parked context
fault park_skip 1 -e 's/wire scan_borrowed = (state_next == PARK_LOAD) || (state_next == TIMEOUT_WAIT);/wire scan_borrowed = (state_next == TIMEOUT_WAIT);/'

status=0
for name in idle skip reflag park_skip; do
  if SEQUENCER="$work/$name.v" WORK="$work/$name" PLUSARGS=+random_cycles=200000 \
      sh tb/bank_timeout.sh > "$work/$name.log" 2>&1; then
    echo "bank_timeout_faults: FAIL, the bench passed with the $name fault (see $work/$name.log)"
    status=1
  else
    echo "bank_timeout_faults: the bench fails with the $name fault, as it must:"
    grep -m 2 "^BENCH FAIL at" "$work/$name.log" || true
  fi
done
exit $status

#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
work=${WORK:-build/mutants/flush_owner}
# MUTATION=other_flow gives flush steps the flow that owns the next context, a change that U4 does see
mutation=${MUTATION:-none}
rm -rf "$work"
mkdir -p "$work/src"

cp rtl/atsss_ul_release_queue.v rtl/ram_2p_128x64.v rtl/ram_1p_256x128.v "$work/src/"

# The bank with its own context table, and a check at the decide stage: a flush step that
# finds e not held, while the engine's target slot is held, carries a flow that owns the
# engine's context. Only then does target_alive read the owner match, so no single bit of
# that match can change a decision.
python3 - "$work/src" "$mutation" <<'PYTHON'
import sys

folder, mutation = sys.argv[1], sys.argv[2]
bank = open("rtl/atsss_bank_ul.v").read()
contexts = open("rtl/atsss_ul_contexts.v").read()
sequencer = open("rtl/atsss_ul_sequencer.v").read()

alive = "  wire        target_alive = engine_valid && |(match_now & engine_context) && target_held;\n"
age = "      assign scan_expired[scan_slot] = (slot_age >= EXPIRED_AGE);\n"
flow = "      inject_flow = engine_flow;\n"
if bank.count(alive) != 1 or contexts.count(age) != 1 or sequencer.count(flow) != 1:
    sys.exit("flush_owner: FAIL, target_alive, the slot age or the flush step's flow was not found")

checks = """
  // a flush step that gives up a number while its target is held belongs to the engine's context
  always @(*) if ($initstate) assume (rst);
  always @(*) assume (!scan_en);
  always @(*) if (!$initstate && decide && is_flush && has_context && !held_expected && engine_valid && target_held)
    assert (|(match_now & engine_context));
"""
bank = bank.replace("\nendmodule", checks + "\nendmodule")
# any held slot may read as expired in any cycle
contexts = contexts.replace(age, "      assign scan_expired[scan_slot] = $anyseq;\n")
if mutation == "other_flow":
    sequencer = sequencer.replace(flow, "      inject_flow = context_owner[(engine_context_index + 4'd1)*8 +: 8];\n")
open(f"{folder}/atsss_bank_ul.v", "w").write(bank)
open(f"{folder}/atsss_ul_contexts.v", "w").write(contexts)
open(f"{folder}/atsss_ul_sequencer.v", "w").write(sequencer)
PYTHON

# the clock gates as enables, and the macros' read data free
cat > "$work/src/models.v" <<'VERILOG'
module atsss_ul_gated_register #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             enable,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);
  always @(posedge clk)
    if (enable || scan_en)
      q <= d;
endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire [63:0] wdata_in
);
  assign rdata_out = $anyseq;
endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
  assign rd_out = $anyseq;
endmodule
VERILOG

cat > "$work/flush_owner.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal models.v
read_verilog -formal atsss_ul_contexts.v atsss_ul_sequencer.v atsss_ul_release_queue.v
read_verilog -formal ram_2p_128x64.v ram_1p_256x128.v atsss_bank_ul.v
prep -top atsss_bank_ul
flatten
techmap
opt -fast
# reads past the end of a vector give x, taken here as any value
setundef -anyseq

[files]
src/models.v
src/atsss_ul_contexts.v
src/atsss_ul_sequencer.v
src/atsss_ul_release_queue.v
src/ram_2p_128x64.v
src/ram_1p_256x128.v
src/atsss_bank_ul.v
SBY

cd "$work"
timeout "${PROOF_SECONDS:-1800}" sby -f flush_owner.sby > sby.log 2>&1 || true
grep -E "summary|DONE|Assert|failed" sby.log | tail -6
if grep -q "DONE (PASS" sby.log; then
  echo "flush_owner: PASS, every flush step that reads target_alive carries the flow of the engine's context (change $mutation)"
else
  echo "flush_owner: FAIL, see $work/sby.log (change $mutation)"
  exit 1
fi

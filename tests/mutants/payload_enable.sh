#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
work=${WORK:-build/mutants/payload_enable}
scan=${SCAN:-held}
# MUTATION=always loads U2 on every cycle, a change that U3 does see
mutation=${MUTATION:-kind}
rm -rf "$work"
mkdir -p "$work/src"

cp rtl/atsss_ul_sequencer.v rtl/atsss_ul_release_queue.v \
   rtl/ram_2p_128x64.v rtl/ram_1p_256x128.v "$work/src/"

# The bank with the U2 payload enable and its wider form side by side. Both
# machines share every other register, and a flag marks the states in which
# their U2 payloads can differ: set where only the wider enable loads, cleared
# where both load. U3, the only reader of U2's payload, must never read it
# while the flag is set.
python3 - "$work/src/atsss_bank_ul.v" "$scan" "$mutation" <<'PYTHON'
import re
import sys

target, scan, mutation = sys.argv[1], sys.argv[2], sys.argv[3]
text = open("rtl/atsss_bank_ul.v").read()

u2 = re.search(r"atsss_ul_gated_register #\(\s*\.WIDTH \(100\)\s*\) u2_payload_register \((.*?)\n  \);", text, re.S)
u3 = re.search(r"\) u3_payload_register \(.*?\.enable\s*\((.*?)\),\n", text, re.S)
if not u2 or not u3:
    sys.exit("payload_enable: FAIL, the U2 or U3 payload register was not found")
enable = re.search(r"\.enable\s*\((.*?)\),\n", u2.group(1)).group(1)
wide = enable.replace("u1_kind == KIND_ARRIVAL", "1'b1")
if wide == enable:
    sys.exit("payload_enable: FAIL, the kind term of the U2 enable was not found")
if mutation == "always":
    wide = "1'b1"
read = u3.group(1)
if len(re.findall(r"\bu2_payload\b", text)) != 3:
    sys.exit("payload_enable: FAIL, U2's payload has another reader than U3")
held = "  always @(*) assume (!scan_en);\n" if scan == "held" else ""
checks = f"""

  // the two machines can differ only after a load that the wider enable alone makes
  wire payload_load = scan_en || ({enable});
  wire payload_load_wide = scan_en || ({wide});
  reg  payloads_differ;
  always @(posedge clk) begin
    if (payload_load) begin
      payloads_differ <= 1'b0;
    end
    else if (payload_load_wide) begin
      payloads_differ <= 1'b1;
    end
  end

  // both leave the same reset alike, and U3 never reads a payload that may differ
  always @(*) if ($initstate) assume (rst && !payloads_differ);
{held}  always @(*) if (!$initstate && (scan_en || ({read}))) assert (!payloads_differ);
"""
text = text[:u2.end()] + checks + text[u2.end():]
open(target, "w").write(text)
PYTHON

# the clock gates as enables, and the macros and the context table as free outputs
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

module atsss_ul_contexts (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         clear,
  input  wire [4:0]   epoch,
  input  wire         hold,
  input  wire         hold_allocate,
  input  wire [15:0]  hold_context,
  input  wire [15:0]  hold_slot,
  input  wire [7:0]   hold_owner,
  input  wire         take,
  input  wire [15:0]  take_context,
  input  wire [3:0]   take_slot,
  input  wire         free,
  input  wire [15:0]  free_context,
  input  wire         expected_write,
  input  wire [15:0]  expected_context,
  input  wire [3:0]   expected_low,
  input  wire [15:0]  lookup_context,
  output wire [15:0]  lookup_held,
  output wire [3:0]   lookup_expected,
  output wire [15:0]  context_valid,
  output wire [127:0] context_owner,
  input  wire [3:0]   scan_context,
  input  wire         scan_every,
  output wire [15:0]  scan_mask,
  output wire [3:0]   scan_expected,
  output wire [7:0]   scan_owner,
  input  wire [3:0]   target_context,
  input  wire [3:0]   target_slot,
  output wire         target_held
);
  assign lookup_held = $anyseq;
  assign lookup_expected = $anyseq;
  assign context_valid = $anyseq;
  assign context_owner = $anyseq;
  assign scan_mask = $anyseq;
  assign scan_expected = $anyseq;
  assign scan_owner = $anyseq;
  assign target_held = $anyseq;
endmodule
VERILOG

cat > "$work/payload_enable.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal models.v
read_verilog -formal atsss_ul_sequencer.v atsss_ul_release_queue.v
read_verilog -formal ram_2p_128x64.v ram_1p_256x128.v atsss_bank_ul.v
prep -top atsss_bank_ul
flatten
techmap
opt -fast
# reads past the end of a vector give x, taken here as any value
setundef -anyseq

[files]
src/models.v
src/atsss_ul_sequencer.v
src/atsss_ul_release_queue.v
src/ram_2p_128x64.v
src/ram_1p_256x128.v
src/atsss_bank_ul.v
SBY

cd "$work"
timeout 1200 sby -f payload_enable.sby > sby.log 2>&1 || true
grep -E "summary|DONE|Assert|failed" sby.log | tail -6
if grep -q "DONE (PASS" sby.log; then
  echo "payload_enable: PASS, U3 reads no payload that the two machines may hold differently (scan_en $scan, change $mutation)"
else
  echo "payload_enable: FAIL, see $work/sby.log (scan_en $scan, change $mutation)"
  exit 1
fi

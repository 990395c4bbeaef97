#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
work=${WORK:-build/mutants/request_data}
# MUTATION=late loads the request data one cycle after the request is seen, a change
# that the decode stage does see. RULES=short lets hresetn last a single hclk edge,
# below the specification's minimum.
mutation=${MUTATION:-inverted}
rules=${RULES:-stated}
parts=${PARTS:-crossing module}
if [ "$rules" = "stated" ]; then
  parameters=""
else
  parameters="chparam -set BUS_RESET_HCLK 1 request_data_crossing"
fi
rm -rf "$work"
mkdir -p "$work/src"

cp rtl/atsss_reset.v "$work/src/"

# The core's half of the crossing with its request_new brought out, and its
# request synchronizer's metastable choice taken from an input, so that two
# copies can stand for one circuit. The second copy, under a name of its own,
# carries the change.
python3 - "$work/src" "$mutation" <<'PYTHON'
import re
import sys

folder, mutation = sys.argv[1], sys.argv[2]
text = open("rtl/atsss_regs.v").read()

port = "  input  wire                    init_done,\n"
instance = "  atsss_sync #(.WIDTH(1)) request_sync (\n    .clk      (clk),\n"
decision = "  wire request_new = "
if text.count(port) != 1 or text.count(instance) != 1 or text.count(decision) != 1:
    sys.exit("request_data: FAIL, the request synchronizer, request_new or the ports were not found")
text = text.replace(port, port + "  input  wire                    request_sync_late,\n"
                    "  output wire                    request_new_seen,\n"
                    "  output wire [3:0]              request_pipeline,\n")
text = text.replace(instance, instance + "    .late     (request_sync_late),\n    .first    (request_first),\n")
text = text.replace("  assign response_toggle = ",
                    "  assign request_new_seen = request_new;\n"
                    "  assign request_pipeline = {request_seen, request_level, request_synced, request_first};\n"
                    "  assign response_toggle = ", 1)
text = text.replace("  wire request_synced;\n", "  wire request_synced;\n  wire request_first;\n", 1)
open(f"{folder}/atsss_regs.v", "w").write(text)

load = re.search(r"  always @\(posedge clk\) begin\n    if \(request_new\) begin\n"
                 r"      address <= request_address;\n      write <= request_write;\n"
                 r"      data <= request_data;\n    end\n  end\n", text)
if not load:
    sys.exit("request_data: FAIL, the load of the request fields was not found")
condition = "~request_new" if mutation == "inverted" else "state == STATE_DECODE"
fields = f"""  always @(posedge clk) begin
    if (request_new) begin
      address <= request_address;
      write <= request_write;
    end
  end

  always @(posedge clk) begin
    if ({condition}) begin
      data <= request_data;
    end
  end
"""
text = text[:load.start()] + fields + text[load.end():]
text = text.replace("module atsss_regs #(", "module atsss_regs_mutated #(", 1)
open(f"{folder}/atsss_regs_mutated.v", "w").write(text)

# the AHB slave with the enable of its request data register brought out
text = open("rtl/atsss_ahb_slave.v").read()
enable = re.findall(r"    if \((.*)\) begin\n      data_reg <= hwdata;\n", text)
port = "  output wire [31:0] request_data,\n"
if len(enable) != 1 or text.count(port) != 1 or len(re.findall(r"\bdata_reg <=", text)) != 1:
    sys.exit("request_data: FAIL, the load of the AHB slave's request data was not found")
text = text.replace(port, port + "  output wire        request_data_load,\n  output wire [1:0]  request_state,\n")
text = text.replace("  assign request_data = data_reg;\n",
                    f"  assign request_data = data_reg;\n  assign request_data_load = {enable[0]};\n"
                    "  assign request_state = state;\n")
open(f"{folder}/atsss_ahb_slave.v", "w").write(text)
PYTHON

# The synchronizer's first stage may take a change one edge late, as a real one
# may when the change comes close to the edge, and an instance that leaves late
# open makes that choice freely. The clock gate is the kit cell's latch and AND.
cat > "$work/src/models.v" <<'VERILOG'
module atsss_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  input  wire [WIDTH-1:0] late,
  output wire [WIDTH-1:0] first,
  output wire [WIDTH-1:0] data_out
);
  reg [WIDTH-1:0] stage_first;
  reg [WIDTH-1:0] stage_second;
  reg [WIDTH-1:0] was_late;

  wire [WIDTH-1:0] hold = late & ~was_late & (data_in ^ stage_first);

  always @(posedge clk) begin
    was_late <= hold;
    stage_first <= (hold & stage_first) | (~hold & data_in);
    stage_second <= stage_first;
  end

  assign first = stage_first;
  assign data_out = stage_second;
endmodule

module atsss_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);
  reg enable_latched;
  always @(*)
    if (!clk)
      enable_latched = enable | test_enable;
  assign gated_clk = clk & enable_latched;
endmodule
VERILOG

# First the crossing: the AHB slave, the reset unit and the core's half, with the
# banks' side free. The clocks are free apart from their ratio, three or four clk
# edges in every hclk period. Each reset meets its minimum length, counted in edges
# that sample it low, and both start asserted. Whenever the core's half sees a new
# request, the AHB slave must not have loaded its request data since the clk edge
# before, so the data equals that edge's sample, which the mutated copy holds.
cat > "$work/src/request_data_crossing.v" <<'VERILOG'
module request_data_crossing #(
  parameter NUM_BANKS = 4,
  parameter SWEEP_MINIMUM = 16,
  parameter CORE_RESET_CLK = 16,
  parameter BUS_RESET_HCLK = 5
) (
  input  wire                    clk,
  input  wire                    hclk,
  input  wire                    rst_n,
  input  wire                    hresetn,
  input  wire                    hsel,
  input  wire [31:0]             haddr,
  input  wire [1:0]              htrans,
  input  wire                    hwrite,
  input  wire [2:0]              hsize,
  input  wire [31:0]             hwdata,
  input  wire                    hready,
  input  wire                    request_sync_late,
  input  wire                    init_done,
  input  wire [NUM_BANKS-1:0]    bank_op_done,
  input  wire [NUM_BANKS*64-1:0] bank_op_read_data,
  input  wire                    metrics_op_done,
  input  wire [63:0]             metrics_op_read_data
);

  // clocks
  reg       clk_last;
  reg       hclk_last;
  reg       hclk_seen;
  reg [2:0] clk_edges;

  wire       clk_rise = clk & ~clk_last;
  wire       hclk_rise = hclk & ~hclk_last;
  wire [2:0] clk_edges_now = clk_edges + {2'd0, clk_rise};

  always @($global_clock) begin
    clk_last <= clk;
    hclk_last <= hclk;
    if (hclk_rise) begin
      hclk_seen <= 1'b1;
      clk_edges <= 3'd0;
    end else begin
      clk_edges <= clk_edges_now;
    end
  end

  always @(*) begin
    assume (clk_edges_now <= 3'd4);
    if (hclk_rise & hclk_seen)
      assume (clk_edges_now >= 3'd3);
  end

  // resets, both asserted at the start. Each is held to the figure in its own
  // clock, which with the ratio above also gives the other.
  reg       rst_n_last;
  reg       hresetn_last;
  reg [4:0] rst_n_edges;
  reg [2:0] hresetn_edges;

  wire [4:0] rst_n_edges_now = rst_n_edges + {4'd0, clk_rise & ~rst_n_last & (rst_n_edges != 5'd31)};
  wire [2:0] hresetn_edges_now = hresetn_edges + {2'd0, hclk_rise & ~hresetn_last & (hresetn_edges != 3'd7)};

  always @($global_clock) begin
    rst_n_last <= rst_n;
    hresetn_last <= hresetn;
    rst_n_edges <= rst_n ? 5'd0 : rst_n_edges_now;
    hresetn_edges <= hresetn ? 3'd0 : hresetn_edges_now;
  end

  always @(*) begin
    if ($initstate)
      assume (~rst_n & ~hresetn);
    if (rst_n & ~rst_n_last)
      assume (rst_n_edges_now >= CORE_RESET_CLK);
    if (hresetn & ~hresetn_last)
      assume (hresetn_edges_now >= BUS_RESET_HCLK);
  end

  // the block's reset unit, AHB slave and the core's half
  wire       core_reset;
  wire       core_bus_reset;
  wire       bus_core_reset;
  wire       sweep_active;
  wire [7:0] sweep_address;
  wire       sweep_done;
  wire       port_enable;
  wire       port_reset;

  atsss_reset reset_unit (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .core_reset     (core_reset),
    .core_bus_reset (core_bus_reset),
    .bus_core_reset (bus_core_reset),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .init_done      (sweep_done),
    .port_enable    (port_enable),
    .port_reset     (port_reset)
  );

  // The sweep is taken as any length from SWEEP_MINIMUM cycles: the end that the
  // core's half sees is free once that many clk edges have passed without the
  // core reset. The sweep's own 256 cycles are one such length.
  reg [7:0] since_reset;
  always @(posedge clk)
    since_reset <= core_reset ? 8'd0 : since_reset + {7'd0, since_reset < SWEEP_MINIMUM};

  always @(*)
    if (since_reset < SWEEP_MINIMUM)
      assume (~init_done);

  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        request_toggle;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_data;
  wire        request_data_load;
  wire [1:0]  ahb_state;
  wire        response_toggle;
  wire [31:0] response_data;
  wire        response_error;

  atsss_ahb_slave ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_reset      (bus_core_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_data_load (request_data_load),
    .request_state   (ahb_state),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  wire                    request_new;
  wire [3:0]              request_pipeline;
  wire                    op_issue;
  wire [1:0]              op_table;
  wire [3:0]              op_bank;
  wire [7:0]              op_index;
  wire                    op_write;
  wire [63:0]             op_data;

  // the counters reach only the read data, so they are held at zero here
  atsss_regs #(.NUM_BANKS(NUM_BANKS)) regs (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (1'b0),
    .bus_reset            (core_bus_reset),
    .init_done            (init_done),
    .request_sync_late    (request_sync_late),
    .request_new_seen     (request_new),
    .request_pipeline     (request_pipeline),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .response_toggle      (response_toggle),
    .response_data        (response_data),
    .response_error       (response_error),
    .op_issue             (op_issue),
    .op_table             (op_table),
    .op_bank              (op_bank),
    .op_index             (op_index),
    .op_write             (op_write),
    .op_data              (op_data),
    .bank_op_done         (bank_op_done),
    .bank_op_read_data    (bank_op_read_data),
    .metrics_op_done      (metrics_op_done),
    .metrics_op_read_data (metrics_op_read_data),
    .count_steered        ({NUM_BANKS{32'd0}}),
    .count_released       ({NUM_BANKS{32'd0}}),
    .count_dropped        ({NUM_BANKS{32'd0}}),
    .count_skipped        ({NUM_BANKS{32'd0}}),
    .dl_unbuilt_0         (1'b0),
    .dl_unbuilt_1         (1'b0),
    .ul_unbuilt_0         (1'b0),
    .ul_unbuilt_1         (1'b0)
  );

  // a load of the request data at an hclk edge since the last clk edge; a load at
  // the same step as a clk edge comes after the core's sample
  reg  load_last;
  reg  loaded_last;
  wire loaded = (hclk_rise & load_last) | (loaded_last & ~clk_rise);

  always @($global_clock) begin
    load_last <= request_data_load;
    loaded_last <= loaded;
  end

  // while the slave is in its data phase, the core has taken every request up to
  // the toggle, unless a reset holds the core
  wire request_seen = request_pipeline[3];
  wire request_level = request_pipeline[2];
  wire request_synced = request_pipeline[1];
  wire request_first = request_pipeline[0];
  wire settled = (request_seen == request_level) & (request_level == request_synced) &
                 (request_synced == request_first) & (request_first == request_toggle);

  always @(*) begin
    if (request_new)
      assert (~loaded);
    if (ahb_state == 2'd1)
      assert (core_reset | core_bus_reset | settled);
  end

endmodule
VERILOG

# Then the core's half alone, both copies side by side from the same start, with
# every input free but the request data, which holds still over the edge before
# a new request as the first proof shows. Every output must be alike.
cat > "$work/src/request_data_module.v" <<'VERILOG'
module request_data_module #(
  parameter NUM_BANKS = 4
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    bus_reset,
  input  wire                    init_done,
  input  wire                    request_sync_late,
  input  wire                    request_toggle,
  input  wire [9:0]              request_address,
  input  wire                    request_write,
  input  wire [31:0]             request_data,
  input  wire [NUM_BANKS-1:0]    bank_op_done,
  input  wire [NUM_BANKS*64-1:0] bank_op_read_data,
  input  wire                    metrics_op_done,
  input  wire [63:0]             metrics_op_read_data,
  input  wire [NUM_BANKS*32-1:0] count_steered,
  input  wire [NUM_BANKS*32-1:0] count_released,
  input  wire [NUM_BANKS*32-1:0] count_dropped,
  input  wire [NUM_BANKS*32-1:0] count_skipped,
  input  wire                    dl_unbuilt_0,
  input  wire                    dl_unbuilt_1,
  input  wire                    ul_unbuilt_0,
  input  wire                    ul_unbuilt_1
);

  wire        original_request_new;
  wire        original_response_toggle;
  wire [31:0] original_response_data;
  wire        original_response_error;
  wire        original_op_issue;
  wire [1:0]  original_op_table;
  wire [3:0]  original_op_bank;
  wire [7:0]  original_op_index;
  wire        original_op_write;
  wire [63:0] original_op_data;

  wire        mutated_request_new;
  wire        mutated_response_toggle;
  wire [31:0] mutated_response_data;
  wire        mutated_response_error;
  wire        mutated_op_issue;
  wire [1:0]  mutated_op_table;
  wire [3:0]  mutated_op_bank;
  wire [7:0]  mutated_op_index;
  wire        mutated_op_write;
  wire [63:0] mutated_op_data;

  atsss_regs #(.NUM_BANKS(NUM_BANKS)) original (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .bus_reset            (bus_reset),
    .init_done            (init_done),
    .request_sync_late    (request_sync_late),
    .request_new_seen     (original_request_new),
    .request_pipeline     (),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .response_toggle      (original_response_toggle),
    .response_data        (original_response_data),
    .response_error       (original_response_error),
    .op_issue             (original_op_issue),
    .op_table             (original_op_table),
    .op_bank              (original_op_bank),
    .op_index             (original_op_index),
    .op_write             (original_op_write),
    .op_data              (original_op_data),
    .bank_op_done         (bank_op_done),
    .bank_op_read_data    (bank_op_read_data),
    .metrics_op_done      (metrics_op_done),
    .metrics_op_read_data (metrics_op_read_data),
    .count_steered        (count_steered),
    .count_released       (count_released),
    .count_dropped        (count_dropped),
    .count_skipped        (count_skipped),
    .dl_unbuilt_0         (dl_unbuilt_0),
    .dl_unbuilt_1         (dl_unbuilt_1),
    .ul_unbuilt_0         (ul_unbuilt_0),
    .ul_unbuilt_1         (ul_unbuilt_1)
  );

  atsss_regs_mutated #(.NUM_BANKS(NUM_BANKS)) mutated (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .bus_reset            (bus_reset),
    .init_done            (init_done),
    .request_sync_late    (request_sync_late),
    .request_new_seen     (mutated_request_new),
    .request_pipeline     (),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .response_toggle      (mutated_response_toggle),
    .response_data        (mutated_response_data),
    .response_error       (mutated_response_error),
    .op_issue             (mutated_op_issue),
    .op_table             (mutated_op_table),
    .op_bank              (mutated_op_bank),
    .op_index             (mutated_op_index),
    .op_write             (mutated_op_write),
    .op_data              (mutated_op_data),
    .bank_op_done         (bank_op_done),
    .bank_op_read_data    (bank_op_read_data),
    .metrics_op_done      (metrics_op_done),
    .metrics_op_read_data (metrics_op_read_data),
    .count_steered        (count_steered),
    .count_released       (count_released),
    .count_dropped        (count_dropped),
    .count_skipped        (count_skipped),
    .dl_unbuilt_0         (dl_unbuilt_0),
    .dl_unbuilt_1         (dl_unbuilt_1),
    .ul_unbuilt_0         (ul_unbuilt_0),
    .ul_unbuilt_1         (ul_unbuilt_1)
  );

  // the guarantee of the first proof
  reg [31:0] data_before;
  always @(posedge clk)
    data_before <= request_data;

  always @(*) begin
    if (original_request_new)
      assume (request_data == data_before);
    assert (original_request_new == mutated_request_new);
    assert (original_response_toggle == mutated_response_toggle);
    assert (original_response_data == mutated_response_data);
    assert (original_response_error == mutated_response_error);
    assert (original_op_issue == mutated_op_issue);
    assert (original_op_table == mutated_op_table);
    assert (original_op_bank == mutated_op_bank);
    assert (original_op_index == mutated_op_index);
    assert (original_op_write == mutated_op_write);
    assert (original_op_data == mutated_op_data);
  end

endmodule
VERILOG

# every register starts at zero, as in the sign-off command's own proofs, and a
# read past the end of a vector gives zero
for part in crossing module; do
  cat > "$work/request_data_$part.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal models.v atsss_reset.v atsss_ahb_slave.v
read_verilog -formal atsss_regs.v atsss_regs_mutated.v
read_verilog -formal request_data_$part.v
$parameters
prep -top request_data_$part
flatten
techmap
opt -fast
setundef -zero -init

[files]
src/models.v
src/atsss_reset.v
src/atsss_ahb_slave.v
src/atsss_regs.v
src/atsss_regs_mutated.v
src/request_data_$part.v
SBY
done

# Both parts run side by side. A counterexample exits 1, and a run that ends
# without a verdict exits 2, so a variant that must fail is not passed by a crash.
cd "$work"
for part in $parts; do
  timeout ${PROOF_SECONDS:-3600} sby -f request_data_$part.sby > $part.log 2>&1 &
done
wait || true

status=0
for part in $parts; do
  grep -E "summary|DONE" $part.log | tail -3
  if grep -q "DONE (PASS" $part.log; then
    echo "request_data: $part PASS (change $mutation, reset rules $rules)"
  elif grep -q "DONE (FAIL" $part.log; then
    echo "request_data: $part FAIL, counterexample in $work/$part.log (change $mutation, reset rules $rules)"
    [ $status -eq 2 ] || status=1
  else
    echo "request_data: $part FAIL, no verdict, see $work/$part.log (change $mutation, reset rules $rules)"
    status=2
  fi
done
if [ $status -eq 0 ]; then
  echo "request_data: PASS, the request data loaded on every other cycle changes no output of the core's half"
else
  echo "request_data: FAIL (change $mutation, reset rules $rules)"
fi
exit $status

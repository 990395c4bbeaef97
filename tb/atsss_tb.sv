`timescale 1ns/1ps

module atsss_tb;
  import atsss_model_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h41545353;
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_PARAMS = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_ROW_LO = 12'h010;
  localparam bit [11:0] ADDRESS_ROW_HI = 12'h014;
  localparam bit [11:0] ADDRESS_TABLE_CMD = 12'h018;
  localparam bit [11:0] ADDRESS_SNAPSHOT = 12'h020;
  localparam bit [11:0] ADDRESS_DL_UNBUILT = 12'h0C0;
  localparam bit [11:0] ADDRESS_UL_UNBUILT = 12'h0C4;
  localparam int TABLE_CONFIG = 0;
  localparam int TABLE_DL_STATE = 1;
  localparam int TABLE_UL_STATE = 2;
  localparam int TABLE_METRICS = 3;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 5;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY = 8;

  // clocks and resets

  real period_ns = 0.70922;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.913;
    forever #1.25 hclk = ~hclk;
  end

  // ports

  logic [1:0] cls_valid = '0;
  wire [1:0] cls_ready;
  logic [127:0] cls_desc [2];
  wire [1:0] tun_valid;
  logic [1:0] tun_ready = '0;
  wire [159:0] tun_desc [2];
  logic [1:0] acc_valid = '0;
  wire [1:0] acc_ready;
  logic [127:0] acc_desc [2];
  wire [1:0] n6_valid;
  logic [1:0] n6_ready = '0;
  wire [127:0] n6_desc [2];
  logic prb_valid = 1'b0;
  wire prb_ready;
  logic [63:0] prb_data = '0;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic [31:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [16:0] scan_out;

  // design under test, the 4-bank block by default; a top of its own names
  // its module
`ifdef DUT_MODULE
`define ATSSS_TB_OWN_TOP
`endif
`ifndef DUT_MODULE
`define DUT_MODULE atsss
`endif

  `DUT_MODULE dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .cls_0_valid(cls_valid[0]),
    .cls_0_ready(cls_ready[0]),
    .cls_0_desc(cls_desc[0]),
    .cls_1_valid(cls_valid[1]),
    .cls_1_ready(cls_ready[1]),
    .cls_1_desc(cls_desc[1]),
    .tun_0_valid(tun_valid[0]),
    .tun_0_ready(tun_ready[0]),
    .tun_0_desc(tun_desc[0]),
    .tun_1_valid(tun_valid[1]),
    .tun_1_ready(tun_ready[1]),
    .tun_1_desc(tun_desc[1]),
    .acc_0_valid(acc_valid[0]),
    .acc_0_ready(acc_ready[0]),
    .acc_0_desc(acc_desc[0]),
    .acc_1_valid(acc_valid[1]),
    .acc_1_ready(acc_ready[1]),
    .acc_1_desc(acc_desc[1]),
    .n6_0_valid(n6_valid[0]),
    .n6_0_ready(n6_ready[0]),
    .n6_0_desc(n6_desc[0]),
    .n6_1_valid(n6_valid[1]),
    .n6_1_ready(n6_ready[1]),
    .n6_1_desc(n6_desc[1]),
    .prb_valid(prb_valid),
    .prb_ready(prb_ready),
    .prb_data(prb_data),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hreadyout),
    .haddr(haddr),
    .hwdata(hwdata),
    .htrans(htrans),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // bench state

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  int num_banks = 8;
  downlink_model downlink;
  uplink_model uplink;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (errors == 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // stimulus queues and policies
  descriptor_t cls_queue [2][$];
  descriptor_t acc_queue [2][$];
  bit [63:0] prb_queue [$];
  int cls_rate [2] = '{100, 100};
  int acc_rate [2] = '{100, 100};
  int prb_rate = 100;
  int tun_ready_rate [2] = '{100, 100};
  int n6_ready_rate [2] = '{100, 100};
  int tun_hold_low [2] = '{0, 0};
  int n6_hold_low [2] = '{0, 0};

  // expectations
  typedef struct {
    descriptor_t descriptor;
    longint accepted;
  } accepted_t;

  accepted_t downlink_expect [2][$];
  tunnel_descriptor_t tunnel_pending [longint];
  longint tunnel_pending_accepted [longint];

  // judging state
  bit core_judge = 0;
  int core_reset_cycles = 0;
  // Edges of rst_n low after which the tunnel and N6 valids are judged: four
  // at 4 banks, and one more above four banks, where the output stages take
  // the core reset through one more register of their zone (the
  // specification's 8-bank derivative, reset); the readies are judged from
  // the fourth edge at both counts. Gate-level runs from a random start state
  // showed tun_0_valid still high after the fourth edge at 8 banks. Until the
  // bank count is read at power-on, a top of its own (the 8-bank top, which
  // names its module) counts as above four banks and the block as four.
`ifdef ATSSS_TB_OWN_TOP
  int reset_extra = 1;
`else
  int reset_extra = 0;
`endif
  bit valid_settling = 0;
  longint quiet_until = 0;
  bit check_idle_ready = 1;
  int cls_idle [2] = '{0, 0};
  int acc_idle [2] = '{0, 0};
  int prb_idle = 0;
  bit tun_stalled [2] = '{0, 0};
  bit [159:0] tun_last [2];
  bit n6_stalled [2] = '{0, 0};
  bit [127:0] n6_last [2];
  longint tun_appeared [2] = '{0, 0};
  int latency_min = 1000;
  int latency_last = 0;
  int latency_lane [2] = '{0, 0};
  longint tunnel_count [2] = '{0, 0};
  longint n6_count [2] = '{0, 0};
  longint cls_accepted [2] = '{0, 0};
  longint acc_accepted [2] = '{0, 0};
  // beyond the timeout window, the access wait bound of the built size and the release path
  int access_wait_limit = ACCESS_WAIT_ABOVE_4_BANKS;
  int timeout_slack = ACCESS_WAIT_ABOVE_4_BANKS + RELEASE_PATH;
  int access_wait_worst = 0;
  longint access_wait_checked = 0;
  longint n6_stall_last = 0;
  bit [11:0] n6_flows [$];
  longint idle_offer [4] = '{0, 0, 0, 0};

  // a tunnel descriptor that is next for its flow goes through the model
  function automatic void settle_flow(bit [11:0] flow);
    longint key;
    string text;
    key = {flow, downlink.next_sequence[flow]};
    while (tunnel_pending.exists(key)) begin
      text = downlink.take(tunnel_pending[key], tunnel_pending_accepted[key]);
      if (text != "")
        fail(text);
      tunnel_pending.delete(key);
      tunnel_pending_accepted.delete(key);
      key = {flow, downlink.next_sequence[flow]};
    end
  endfunction

  function automatic void take_tunnel(int lane, tunnel_descriptor_t tunnel);
    accepted_t head;
    longint key;
    bit [11:0] flow;
    if (downlink_expect[lane].size() == 0) begin
      fail($sformatf("tun_%0d carries %h with nothing due", lane, tunnel));
      return;
    end
    head = downlink_expect[lane].pop_front();
    if (tunnel[127:0] != head.descriptor) begin
      fail($sformatf("tun_%0d carries %h, expected %h", lane, tunnel[127:0], head.descriptor));
      return;
    end
    latency_last = int'(tun_appeared[lane] - head.accepted - 1);
    latency_lane[lane] = latency_last;
    if (latency_last < latency_min)
      latency_min = latency_last;
    if (latency_last < LATENCY)
      fail($sformatf("tun_%0d latency %0d below %0d", lane, latency_last, LATENCY));
    flow = flow_of(tunnel[127:0]);
    key = {flow, tunnel[143:128]};
    if (tunnel_pending.exists(key) || sequence_before(tunnel[143:128], downlink.next_sequence[flow])) begin
      fail($sformatf("flow %0h sequence_number %0h used twice", flow, tunnel[143:128]));
      return;
    end
    tunnel_pending[key] = tunnel;
    tunnel_pending_accepted[key] = head.accepted;
    settle_flow(flow);
    if (tunnel_pending.num() > 512)
      fail("tunnel sequence_number numbers skipped");
  endfunction

  // Flows judged by rounds: their releases are kept as they leave and compared with the
  // model's at the end of the round, so that a descriptor the design loses fails its round
  // once and the next round starts from a model that agrees again. A flow may be allowed
  // to release more than the model, never less.
  bit round_flow [FLOWS];
  bit round_more_allowed [FLOWS];
  bit [15:0] round_released [FLOWS][$];
  descriptor_t round_released_descriptor [FLOWS][$];
  int round_arrivals [FLOWS];
  descriptor_t round_sent [bit [27:0]];
  longint round_taken [bit [27:0]];
  int round_spare [2] = '{0, 0};
  longint n6_last_release = 0;
  longint acc_last_taken = 0;
  // The turn decides a pair of one flow with equal numbers taken in one cycle, and the bench
  // does not follow the turn, so the model judges lane 0's copy first unless a case that knows
  // the turn names the other lane.
  int equal_pair_first = 0;

  function automatic void take_round_release(int lane, descriptor_t descriptor);
    bit [11:0] flow;
    bit [15:0] number;
    flow = flow_of(descriptor);
    number = uplink_sequence_of(descriptor);
    round_spare[lane]--;
    if (round_released[flow].size() != 0 && !sequence_before(round_released[flow][$], number))
      fail($sformatf("n6_%0d flow %0h releases sequence_number %0h after %0h", lane, flow, number,
                     round_released[flow][$]));
    round_released[flow].push_back(number);
    round_released_descriptor[flow].push_back(descriptor);
  endfunction

  function automatic void take_release(int lane, descriptor_t descriptor);
    bit [11:0] flow;
    release_t item;
    flow = flow_of(descriptor);
    if (bank_of(flow) % 2 != lane) begin
      fail($sformatf("n6_%0d carries flow %0h of bank %0d", lane, flow, bank_of(flow)));
      return;
    end
    n6_last_release = cycle;
    if (round_flow[flow]) begin
      if (n6_flows.size() < 1024)
        n6_flows.push_back(flow);
      take_round_release(lane, descriptor);
      return;
    end
    if (uplink.releases[flow].size() == 0) begin
      fail($sformatf("n6_%0d releases flow %0h sequence_number %0h, nothing due", lane, flow, uplink_sequence_of(descriptor)));
      return;
    end
    if (n6_flows.size() < 1024)
      n6_flows.push_back(flow);
    item = uplink.releases[flow].pop_front();
    uplink.lane_pending[lane]--;
    if (item.descriptor != descriptor) begin
      fail($sformatf("n6_%0d flow %0h releases sequence_number %0h (%h), expected %0h (%h)", lane, flow,
                     uplink_sequence_of(descriptor), descriptor, uplink_sequence_of(item.descriptor), item.descriptor));
      return;
    end
    if (item.not_before != 0 && cycle < item.not_before)
      fail($sformatf("flow %0h sequence_number %0h released before its timeout", flow, uplink_sequence_of(descriptor)));
    if (item.not_after != 0 && cycle > item.not_after + timeout_slack)
      fail($sformatf("flow %0h sequence_number %0h released %0d cycles after its window", flow,
                     uplink_sequence_of(descriptor), cycle - item.not_after));
    // a release at its own decision shows the access wait at the ports, while both N6 lanes stay ready
    if (item.accepted != 0 && n6_stall_last < item.accepted) begin
      int latency;
      latency = int'(cycle - item.accepted);
      access_wait_checked++;
      if (latency > access_wait_worst)
        access_wait_worst = latency;
      if (latency > access_wait_limit + RELEASE_PATH)
        fail($sformatf("flow %0h sequence_number %0h released %0d cycles after acceptance, above %0d (access wait %0d, release path %0d)",
                       flow, uplink_sequence_of(descriptor), latency, access_wait_limit + RELEASE_PATH,
                       access_wait_limit, RELEASE_PATH));
    end
  endfunction

  function automatic void arrive_uplink(descriptor_t descriptor);
    bit [11:0] flow;
    flow = flow_of(descriptor);
    acc_last_taken = cycle;
    if (round_flow[flow] && uplink.built(flow)) begin
      round_spare[bank_of(flow) % 2]++;
      round_arrivals[flow]++;
      round_sent[{flow, uplink_sequence_of(descriptor)}] = descriptor;
      round_taken[{flow, uplink_sequence_of(descriptor)}] = cycle;
    end
    uplink.arrive(descriptor);
  endfunction

  // A flow's round ends. What the model released and the design did not is lost. A flow
  // without the allowance must release exactly the model's numbers in the model's order.
  function automatic void end_round_flow(bit [11:0] flow, output int lost_count, output bit differs,
                                         output string lost, output string extra);
    bit [15:0] expected [$];
    descriptor_t expected_descriptor [$];
    bit [15:0] released [$];
    descriptor_t released_descriptor [$];
    bit found;
    int lane;
    lane = bank_of(flow) % 2;
    lost_count = 0;
    lost = "";
    extra = "";
    for (int index = 0; index < uplink.releases[flow].size(); index++) begin
      expected.push_back(uplink_sequence_of(uplink.releases[flow][index].descriptor));
      expected_descriptor.push_back(uplink.releases[flow][index].descriptor);
    end
    released = round_released[flow];
    released_descriptor = round_released_descriptor[flow];

    foreach (expected[index]) begin
      found = 0;
      foreach (released[position])
        if (released[position] == expected[index]) begin
          found = 1;
          if (released_descriptor[position] != expected_descriptor[index])
            fail($sformatf("flow %0h sequence_number %0h released as %h, expected %h", flow, expected[index],
                           released_descriptor[position], expected_descriptor[index]));
        end
      if (!found) begin
        lost_count++;
        lost = {lost, $sformatf(" %0h", expected[index])};
      end
    end
    foreach (released[position]) begin
      found = 0;
      foreach (expected[index])
        if (expected[index] == released[position])
          found = 1;
      if (!found) begin
        extra = {extra, $sformatf(" %0h", released[position])};
        if (!round_sent.exists({flow, released[position]}) || round_sent[{flow, released[position]}] != released_descriptor[position])
          fail($sformatf("flow %0h sequence_number %0h released as %h, which was never sent", flow, released[position],
                         released_descriptor[position]));
      end
    end
    differs = lost_count != 0 || (!round_more_allowed[flow] && expected != released);

    // the flow leaves the counts of due releases
    uplink.lane_pending[lane] -= expected.size();
    round_spare[lane] -= round_arrivals[flow] - released.size();
    uplink.releases[flow].delete();
    round_released[flow].delete();
    round_released_descriptor[flow].delete();
    round_arrivals[flow] = 0;
    round_flow[flow] = 0;
    round_more_allowed[flow] = 0;
  endfunction

  function automatic void flush_models();
    for (int lane = 0; lane < 2; lane++)
      downlink_expect[lane].delete();
    tunnel_pending.delete();
    tunnel_pending_accepted.delete();
    downlink.reset();
    uplink.reset();
    for (int flow = 0; flow < FLOWS; flow++) begin
      round_flow[flow] = 0;
      round_more_allowed[flow] = 0;
      round_released[flow].delete();
      round_released_descriptor[flow].delete();
      round_arrivals[flow] = 0;
    end
    round_sent.delete();
    round_taken.delete();
    round_spare = '{0, 0};
  endfunction

  // core clock: judge outputs, record transfers, drive inputs

  always @(posedge clk) begin
    bit [1:0] acc_taken;
    cycle = cycle + 1;

    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles >= 4) begin
      core_judge = 1;
      quiet_until = cycle + SWEEP_CYCLES;
    end
    if (core_reset_cycles == 6)
      flush_models();

    // above four banks the output stages take the reset one edge later
    valid_settling = core_reset_cycles >= 4 && core_reset_cycles < 4 + reset_extra;

    uplink.tick(cycle);
    if (n6_ready != 2'b11 || !rst_n)
      n6_stall_last = cycle;

    if (core_judge) begin
      if ($isunknown({cls_ready, acc_ready, prb_ready}) || (!valid_settling && $isunknown({tun_valid, n6_valid})))
        fail($sformatf("control output unknown: cls_ready %b acc_ready %b prb_ready %b tun_valid %b n6_valid %b",
                       cls_ready, acc_ready, prb_ready, tun_valid, n6_valid));
      if (core_reset_cycles >= 4 || cycle <= quiet_until) begin
        if (cls_ready !== 2'b00 || acc_ready !== 2'b00 || prb_ready !== 1'b0)
          fail($sformatf("ready high in reset or sweep: cls %b acc %b prb %b", cls_ready, acc_ready, prb_ready));
        if (core_reset_cycles >= 6 && (tun_valid !== 2'b00 || n6_valid !== 2'b00))
          fail($sformatf("valid high in reset: tun %b n6 %b", tun_valid, n6_valid));
      end

      for (int lane = 0; lane < 2; lane++) begin
        // tunnel egress
        if (tun_valid[lane] && $isunknown(tun_desc[lane]))
          fail($sformatf("tun_%0d_desc unknown while valid", lane));
        if (tun_stalled[lane] && core_reset_cycles == 0) begin
          if (!tun_valid[lane])
            fail($sformatf("tun_%0d_valid fell before the transfer", lane));
          else if (tun_desc[lane] != tun_last[lane])
            fail($sformatf("tun_%0d_desc changed while stalled", lane));
        end
        if (tun_valid[lane] && !tun_stalled[lane])
          tun_appeared[lane] = cycle;
        if (tun_valid[lane] && downlink_expect[lane].size() == 0 && core_reset_cycles < 6 && !valid_settling)
          fail($sformatf("tun_%0d_valid high with nothing due", lane));
        if (tun_valid[lane] && tun_ready[lane] && !valid_settling) begin
          tunnel_count[lane]++;
          take_tunnel(lane, tun_desc[lane]);
        end
        tun_stalled[lane] = tun_valid[lane] && !tun_ready[lane];
        tun_last[lane] = tun_desc[lane];

        // N6 egress
        if (n6_valid[lane] && $isunknown(n6_desc[lane]))
          fail($sformatf("n6_%0d_desc unknown while valid", lane));
        if (n6_stalled[lane] && core_reset_cycles == 0) begin
          if (!n6_valid[lane])
            fail($sformatf("n6_%0d_valid fell before the transfer", lane));
          else if (n6_desc[lane] != n6_last[lane])
            fail($sformatf("n6_%0d_desc changed while stalled", lane));
        end
        if (n6_valid[lane] && uplink.lane_pending[lane] == 0 && round_spare[lane] == 0 && core_reset_cycles < 6
            && !valid_settling)
          fail($sformatf("n6_%0d_valid high with nothing due", lane));
        if (n6_valid[lane] && n6_ready[lane] && !valid_settling) begin
          n6_count[lane]++;
          take_release(lane, n6_desc[lane]);
        end
        n6_stalled[lane] = n6_valid[lane] && !n6_ready[lane];
        n6_last[lane] = n6_desc[lane];

        // ready levels at rest
        if (!cls_valid[lane] && downlink_expect[lane].size() == 0 && tun_ready[lane])
          cls_idle[lane]++;
        else
          cls_idle[lane] = 0;
        if (check_idle_ready && cycle > quiet_until + 24 && cls_idle[lane] > 24 && cls_ready[lane] !== 1'b1)
          fail($sformatf("cls_%0d_ready low at rest", lane));
        if (!acc_valid[lane] && n6_ready == 2'b11)
          acc_idle[lane]++;
        else
          acc_idle[lane] = 0;
        if (check_idle_ready && cycle > quiet_until + 24 && acc_idle[lane] > 64 && acc_ready[lane] !== 1'b1)
          fail($sformatf("acc_%0d_ready low at rest", lane));
      end
      if (!prb_valid)
        prb_idle++;
      else
        prb_idle = 0;
      if (check_idle_ready && cycle > quiet_until + 24 && prb_idle > 24 && prb_ready !== 1'b1)
        fail("prb_ready low at rest");
    end

    // cycles in which the bench offered nothing on an input lane
    idle_offer[0] += !cls_valid[0];
    idle_offer[1] += !cls_valid[1];
    idle_offer[2] += !acc_valid[0];
    idle_offer[3] += !acc_valid[1];

    // transfers into the block
    for (int lane = 0; lane < 2; lane++) begin
      if (cls_valid[lane] && cls_ready[lane] === 1'b1) begin
        cls_accepted[lane]++;
        if (downlink.built(flow_of(cls_desc[lane]))) begin
          accepted_t item;
          item.descriptor = cls_desc[lane];
          item.accepted = cycle;
          downlink_expect[lane].push_back(item);
        end else begin
          downlink.unbuilt++;
        end
      end
    end
    acc_taken[0] = acc_valid[0] && acc_ready[0] === 1'b1;
    acc_taken[1] = acc_valid[1] && acc_ready[1] === 1'b1;
    acc_accepted[0] += acc_taken[0];
    acc_accepted[1] += acc_taken[1];
    // one flow on both lanes in one cycle: the lower number first, and at equal numbers the
    // lane that a case names
    if (acc_taken == 2'b11 && flow_of(acc_desc[0]) == flow_of(acc_desc[1])
        && (sequence_before(uplink_sequence_of(acc_desc[1]), uplink_sequence_of(acc_desc[0]))
            || (uplink_sequence_of(acc_desc[1]) == uplink_sequence_of(acc_desc[0]) && equal_pair_first == 1))) begin
      arrive_uplink(acc_desc[1]);
      arrive_uplink(acc_desc[0]);
    end else begin
      if (acc_taken[0])
        arrive_uplink(acc_desc[0]);
      if (acc_taken[1])
        arrive_uplink(acc_desc[1]);
    end
    if (prb_valid && prb_ready === 1'b1) begin
      if (prb_data[8])
        downlink.metrics[prb_data[7:0]][63:32] = {8'd0, prb_data[39:32], prb_data[31:16]};
      else
        downlink.metrics[prb_data[7:0]][31:0] = {8'd0, prb_data[39:32], prb_data[31:16]};
    end

    // drive the next cycle
    for (int lane = 0; lane < 2; lane++) begin
      if (cls_valid[lane] && cls_ready[lane] === 1'b1)
        void'(cls_queue[lane].pop_front());
      if (!(cls_valid[lane] && cls_ready[lane] !== 1'b1)) begin
        if (cls_queue[lane].size() != 0 && chance(cls_rate[lane])) begin
          cls_valid[lane] <= 1'b1;
          cls_desc[lane] <= cls_queue[lane][0];
        end else begin
          cls_valid[lane] <= 1'b0;
          cls_desc[lane] <= random128();
        end
      end
      if (acc_valid[lane] && acc_ready[lane] === 1'b1)
        void'(acc_queue[lane].pop_front());
      if (!(acc_valid[lane] && acc_ready[lane] !== 1'b1)) begin
        if (acc_queue[lane].size() != 0 && chance(acc_rate[lane])) begin
          acc_valid[lane] <= 1'b1;
          acc_desc[lane] <= acc_queue[lane][0];
        end else begin
          acc_valid[lane] <= 1'b0;
          acc_desc[lane] <= random128();
        end
      end
      if (tun_hold_low[lane] > 0) begin
        tun_hold_low[lane]--;
        tun_ready[lane] <= 1'b0;
      end else begin
        tun_ready[lane] <= chance(tun_ready_rate[lane]);
      end
      if (n6_hold_low[lane] > 0) begin
        n6_hold_low[lane]--;
        n6_ready[lane] <= 1'b0;
      end else begin
        n6_ready[lane] <= chance(n6_ready_rate[lane]);
      end
    end
    if (prb_valid && prb_ready === 1'b1)
      void'(prb_queue.pop_front());
    if (!(prb_valid && prb_ready !== 1'b1)) begin
      if (prb_queue.size() != 0 && chance(prb_rate)) begin
        prb_valid <= 1'b1;
        prb_data <= prb_queue[0];
      end else begin
        prb_valid <= 1'b0;
        prb_data <= {$urandom, $urandom};
      end
    end
  end

  // AHB bus monitor

  bit bus_judge = 0;
  bit bus_data_phase = 0;
  bit bus_error_first = 0;
  longint bus_wait = 0;

  bit bus_trace = 0;
  always @(posedge hclk) begin
    if (bus_trace)
      $display("hclk %0t rst_n %b hresetn %b hsel %b htrans %b haddr %h hwrite %b hreadyout %b hresp %b hrdata %h phase %b",
               $realtime, rst_n, hresetn, hsel, htrans, haddr, hwrite, hreadyout, hresp, hrdata, bus_data_phase);
    if (bus_judge) begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      else if (!bus_data_phase) begin
        if (!hreadyout || hresp)
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end else if (hresp && !hreadyout) begin
        if (bus_error_first)
          fail("ERROR response longer than two cycles");
      end else if (hresp && hreadyout) begin
        if (!bus_error_first)
          fail("ERROR response without its first cycle");
      end else if (bus_error_first) begin
        fail("ERROR response not completed");
      end
      if (bus_data_phase && !hreadyout) begin
        bus_wait++;
        if (bus_wait > 4000)
          fail("AHB transfer not answered");
      end
    end

    if (!hresetn) begin
      bus_judge = 1;
      bus_data_phase = 0;
      bus_error_first = 0;
    end else begin
      bus_error_first = bus_data_phase && hresp && !hreadyout;
      if (bus_data_phase && hreadyout)
        bus_data_phase = 0;
      if (hsel && hreadyout && htrans[1]) begin
        bus_data_phase = 1;
        bus_wait = 0;
      end
    end
  end

  // AHB master

  typedef struct {
    bit error;
    bit aborted;
    bit [31:0] data;
    longint done_cycle;
  } bus_result_t;

  // the master drives at the falling edge of hclk, so every input is stable at the rising edge
  // at_once: the caller is already at a falling edge, and the address phase goes out at once
  task automatic bus_transfer_from(input bit at_once, input bit write, input bit [31:0] address, input bit [31:0] data,
                                   input bit [2:0] size, output bus_result_t result);
    result.error = 0;
    result.aborted = 0;
    result.data = 0;
    result.done_cycle = 0;
    if (!at_once)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = {4'($urandom), 16'd0, address[11:0]};
    hwrite = write;
    hsize = size;
    htrans = 2'b10;
    hburst = 3'($urandom);
    hprot = 4'($urandom);

    // address phase, taken at the next rising edge with hreadyout high
    while (hreadyout !== 1'b1 || !hresetn) begin
      @(negedge hclk);
      if (!hresetn) begin
        result.aborted = 1;
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end
    @(negedge hclk);
    if (!hresetn) begin
      result.aborted = 1;
      hsel = 1'b0;
      htrans = 2'b00;
      return;
    end

    // data phase
    hsel = chance(50);
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (!hresetn) begin
        result.aborted = 1;
        hsel = 1'b0;
        return;
      end
    end
    result.error = hresp;
    result.data = hrdata;
    result.done_cycle = cycle;
    hsel = 1'b0;
    @(negedge hclk);
    hwdata = $urandom;
  endtask

  task automatic bus_transfer(input bit write, input bit [31:0] address, input bit [31:0] data, input bit [2:0] size,
                              output bus_result_t result);
    bus_transfer_from(1'b0, write, address, data, size, result);
  endtask

  // register model of the staged row and command
  bit [31:0] row_lo_model = 0;
  bit [31:0] row_hi_model = 0;
  bit [31:0] table_cmd_model = 0;

  task automatic bus_write(input bit [11:0] address, input bit [31:0] data);
    bus_result_t result;
    bus_transfer(1'b1, {20'd0, address}, data, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("write of %03h answered error %0d aborted %0d", address, result.error, result.aborted));
    if (address == ADDRESS_ROW_LO)
      row_lo_model = data;
    if (address == ADDRESS_ROW_HI)
      row_hi_model = data;
  endtask

  task automatic bus_read(input bit [11:0] address, output bit [31:0] data);
    bus_result_t result;
    bus_transfer(1'b0, {20'd0, address}, $urandom, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("read of %03h answered error %0d aborted %0d", address, result.error, result.aborted));
    data = result.data;
  endtask

  task automatic bus_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    bus_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %03h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic bus_expect_error(input bit write, input bit [11:0] address, input bit [2:0] size);
    bus_result_t result;
    bus_transfer(write, {20'd0, address}, $urandom, size, result);
    if (!result.error)
      fail($sformatf("%s of %03h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // table operations; the model takes each at its completion
  task automatic table_write(input int table_number, input bit [11:0] index, input bit [63:0] row);
    bus_result_t result;
    bit [31:0] command;
    bus_write(ADDRESS_ROW_LO, row[31:0]);
    bus_write(ADDRESS_ROW_HI, row[63:32]);
    command = {16'd0, 1'b1, 3'(table_number), index};
    if (table_number == TABLE_CONFIG)
      downlink.write_config(index, row, 0);
    bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD}, command, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("table %0d write of %03h answered error %0d aborted %0d", table_number, index, result.error,
                     result.aborted));
    table_cmd_model = command;
    case (table_number)
      TABLE_CONFIG: downlink.complete_config(index, result.done_cycle);
      TABLE_DL_STATE: downlink.set_state(index, row[31:0]);
      TABLE_UL_STATE: uplink.setup(index, row[31:0]);
      default: downlink.metrics[index[7:0]] = row;
    endcase
  endtask

  task automatic table_read(input int table_number, input bit [11:0] index, output bit [63:0] row);
    bus_result_t result;
    bit [31:0] command;
    command = {16'd0, 1'b0, 3'(table_number), index};
    bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD}, command, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("table %0d read of %03h answered error %0d aborted %0d", table_number, index, result.error,
                     result.aborted));
    table_cmd_model = command;
    bus_read(ADDRESS_ROW_LO, row[31:0]);
    bus_read(ADDRESS_ROW_HI, row[63:32]);
    row_lo_model = row[31:0];
    row_hi_model = row[63:32];
  endtask

  // read a row of a quiet flow and compare it with the model
  task automatic table_check(input int table_number, input bit [11:0] index);
    bit [63:0] row;
    bit [63:0] expected;
    bit [63:0] mask;
    mask = '1;
    case (table_number)
      TABLE_CONFIG: expected = downlink.config_of(index);
      TABLE_DL_STATE: expected = {32'd0, downlink.state_of(index)};
      TABLE_UL_STATE: begin
        expected = {32'd0, uplink.state_of(index)};
        mask[21:18] = 4'h0;
      end
      default: expected = downlink.metrics[index[7:0]];
    endcase
    table_read(table_number, index, row);
    if ((row & mask) != (expected & mask))
      fail($sformatf("table %0d row %03h reads %h, expected %h", table_number, index, row, expected));
  endtask

  task automatic check_counters();
    bit [31:0] data;
    bus_write(ADDRESS_SNAPSHOT, $urandom);
    bus_expect(ADDRESS_DL_UNBUILT, downlink.unbuilt[31:0], '1);
    bus_expect(ADDRESS_UL_UNBUILT, uplink.unbuilt[31:0], '1);
    for (int bank = 0; bank < num_banks; bank++) begin
      bus_expect(12'h100 + 12'(bank * 16), downlink.steered[bank][31:0], '1);
      bus_expect(12'h104 + 12'(bank * 16), uplink.released[bank][31:0], '1);
      bus_expect(12'h108 + 12'(bank * 16), uplink.dropped[bank][31:0], '1);
      bus_expect(12'h10C + 12'(bank * 16), uplink.skipped[bank][31:0], '1);
    end
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_quiet();
    return cls_queue[0].size() == 0 && cls_queue[1].size() == 0 && acc_queue[0].size() == 0
           && acc_queue[1].size() == 0 && prb_queue.size() == 0 && cls_valid == 0 && acc_valid == 0 && !prb_valid
           && downlink_expect[0].size() == 0 && downlink_expect[1].size() == 0 && tunnel_pending.num() == 0
           && uplink.lane_pending[0] == 0 && uplink.lane_pending[1] == 0;
  endfunction

  task automatic wait_quiet(input int limit, input string where);
    int waited;
    waited = 0;
    while (!traffic_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles (dl %0d %0d, pending %0d, n6 due %0d %0d)", where,
                       limit, downlink_expect[0].size(), downlink_expect[1].size(), tunnel_pending.num(),
                       uplink.lane_pending[0], uplink.lane_pending[1]));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // resets

  task automatic core_reset(input int length);
    @(negedge clk);
    #(period_ns * 0.31);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
  endtask

  // returns at the falling edge at which hresetn rises
  task automatic bus_reset(input int length);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_ready(input string where);
    int waited;
    waited = 0;
    while (cls_ready !== 2'b11 || acc_ready !== 2'b11 || prb_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("%s: ports not ready after the sweep", where));
        return;
      end
    end
  endtask

  task automatic power_on(input int clk_cycles, input int hclk_cycles);
    bit [31:0] data;
    fork
      begin
        rst_n = 1'b0;
        repeat (clk_cycles) @(posedge clk);
        #(period_ns * 0.27);
        rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (hclk_cycles) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (4) @(negedge hclk);
    bus_read(ADDRESS_PARAMS, data);
    num_banks = data[7:0];
    if (num_banks < 4 || num_banks > 10 || data[31:8] != 0) begin
      fail($sformatf("PARAMS reads %h", data));
      num_banks = 8;
    end
    downlink.num_banks = num_banks;
    uplink.num_banks = num_banks;
    reset_extra = num_banks > 4 ? 1 : 0;
    access_wait_limit = num_banks > 4 ? ACCESS_WAIT_ABOVE_4_BANKS : ACCESS_WAIT_4_BANKS;
    timeout_slack = access_wait_limit + RELEASE_PATH;
    bus_expect(ADDRESS_STATUS, 32'd1, '1);
    wait_ready("power on");
  endtask

  // flows and traffic

  // rst_n sampled high at edge 1: core reset ends at edge 3, the sweep runs from edge 4, readies high at edge 261;
  // above four banks the core reset passes one more register in every region, so each edge comes one later
  function automatic int ready_after_reset();
    return SWEEP_CYCLES + 5 + (num_banks > 4 ? 1 : 0);
  endfunction

  function automatic bit [11:0] flow_in(int bank, int index);
    return {4'(bank % num_banks), 8'(index)};
  endfunction

  function automatic bit [99:0] opaque100();
    return {$urandom, $urandom, $urandom, 4'($urandom)};
  endfunction

  function automatic bit [93:0] opaque94();
    return {$urandom, $urandom, 30'($urandom)};
  endfunction

  task automatic send_uplink(input int lane, input bit [11:0] flow, input bit [15:0] sequence_number);
    acc_queue[lane].push_back(make_uplink(flow, sequence_number, opaque100()));
  endtask

  task automatic send_downlink(input int lane, input bit [11:0] flow, input bit [7:0] session, input bit [13:0] length);
    cls_queue[lane].push_back(make_downlink(flow, session, length, opaque94()));
  endtask

  task automatic send_probe(input bit [7:0] session, input bit access, input bit [15:0] rtt, input bit [7:0] loss);
    bit [63:0] data;
    data = {$urandom, $urandom};
    data[7:0] = session;
    data[8] = access;
    data[31:16] = rtt;
    data[39:32] = loss;
    prb_queue.push_back(data);
  endtask

  task automatic wait_probes();
    while (prb_queue.size() != 0 || prb_valid)
      @(negedge clk);
    wait_cycles(3);
  endtask

  // generated traffic
  bit generate_downlink = 0;
  bit generate_uplink = 0;
  bit uplink_both_lanes = 1;
  bit [11:0] downlink_flows [$];
  bit [11:0] uplink_flows [$];
  int session_count = 32;
  int swap_percent = 30;
  bit [15:0] uplink_counter [FLOWS];
  bit uplink_deferred_valid [FLOWS];
  bit [15:0] uplink_deferred [FLOWS];

  function automatic bit [13:0] random_length();
    case ($urandom_range(3, 0))
      0: return 14'($urandom_range(16383, 0));
      1: return 14'($urandom_range(128, 0));
      default: return 14'($urandom_range(1500, 40));
    endcase
  endfunction

  function automatic bit uplink_eligible(bit [11:0] flow, int lane);
    bit [15:0] ahead;
    if (!uplink_both_lanes)
      return (flow[0] ^ flow[8]) == lane[0];
    if (uplink_deferred_valid[flow])
      return 1;
    ahead = uplink_counter[flow] - uplink.expected[flow];
    return uplink.unsynchronized[flow] || ahead < 10;
  endfunction

  function automatic bit [15:0] uplink_next(bit [11:0] flow);
    bit [15:0] sequence_number;
    if (uplink_deferred_valid[flow]) begin
      uplink_deferred_valid[flow] = 0;
      return uplink_deferred[flow];
    end
    sequence_number = uplink_counter[flow];
    if (chance(swap_percent)) begin
      uplink_deferred[flow] = sequence_number;
      uplink_deferred_valid[flow] = 1;
      uplink_counter[flow] = sequence_number + 16'd2;
      return sequence_number + 16'd1;
    end
    uplink_counter[flow] = sequence_number + 16'd1;
    return sequence_number;
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (generate_downlink && downlink_flows.size() != 0)
        while (cls_queue[lane].size() < 3)
          send_downlink(lane, downlink_flows[$urandom_range(downlink_flows.size() - 1, 0)],
                        8'($urandom_range(session_count - 1, 0)), random_length());
      if (generate_uplink && uplink_flows.size() != 0 && acc_queue[lane].size() < 2) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          bit [11:0] flow;
          flow = uplink_flows[$urandom_range(uplink_flows.size() - 1, 0)];
          if (uplink_eligible(flow, lane)) begin
            send_uplink(lane, flow, uplink_next(flow));
            break;
          end
        end
      end
    end
  end

  // flows that start unsynchronized: the ninth number first, then the eight before it
  task automatic synchronize_uplink_flows();
    foreach (uplink_flows[index]) begin
      bit [11:0] flow;
      bit [15:0] start;
      int lane;
      flow = uplink_flows[index];
      start = $urandom;
      lane = flow[0] ^ flow[8];
      send_uplink(lane, flow, start + 16'd8);
      for (int step = 0; step < 8; step++)
        send_uplink(lane, flow, start + 16'(step));
      uplink_counter[flow] = start + 16'd9;
      uplink_deferred_valid[flow] = 0;
    end
  endtask

  task automatic set_random_metrics(input int sessions);
    for (int session = 0; session < sessions; session++) begin
      send_probe(8'(session), 1'b0, 16'($urandom_range(4000, 0)), 8'($urandom));
      send_probe(8'(session), 1'b1, 16'($urandom_range(4000, 0)), 8'($urandom));
    end
    wait_probes();
  endtask

  function automatic bit [63:0] random_config(bit [1:0] mode);
    return make_config(mode, 1'($urandom), 15'($urandom), 15'($urandom), 7'($urandom_range(127, 1)),
                       7'($urandom_range(127, 1)), 8'($urandom), 9'($urandom_range(31, 0)));
  endfunction

  // downlink latency without contention
  task automatic measure_latency(output int latency);
    wait_quiet(2000, "latency");
    send_downlink(0, flow_in(1, 77), 8'd3, 14'd200);
    wait_quiet(200, "latency");
    latency = latency_last;
    send_downlink(1, flow_in(2, 78), 8'd4, 14'd9000);
    wait_quiet(200, "latency");
    if (latency_last != latency)
      fail($sformatf("downlink latency %0d on lane 1, %0d on lane 0", latency_last, latency));
    if (latency > LATENCY)
      fail($sformatf("downlink latency %0d cycles, above %0d", latency, LATENCY));
  endtask

  `include "atsss_tb_tests.svh"

  // watchdog
  initial begin
    longint limit;
    limit = 100000;
    void'($value$plusargs("cycles=%d", limit));
    while (cycle <= limit)
      @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bus_trace = $test$plusargs("bus_trace");
    void'($urandom(seed));
    downlink = new(8);
    uplink = new(8);
    for (int lane = 0; lane < 2; lane++) begin
      cls_desc[lane] = '0;
      acc_desc[lane] = '0;
    end
    $display("run %s seed %0d period %0.5f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "steering": test_steering();
      "reorder": test_reorder();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "xcheck": test_xcheck();
      "back_to_back": test_back_to_back();
      "counterexamples": test_counterexamples();
      "drain_beside_park": test_drain_beside_park();
      "pair_beside_drain": test_pair_beside_drain();
      "timeout_burst": test_timeout_burst();
      "lanes_one_flow": test_lanes_one_flow();
      "lane_turns": test_lane_turns();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("summary: %0d cycles, classifier %0d %0d, tunnel %0d %0d, access %0d %0d, N6 %0d %0d", cycle,
             cls_accepted[0], cls_accepted[1], tunnel_count[0], tunnel_count[1], acc_accepted[0], acc_accepted[1],
             n6_count[0], n6_count[1]);
    $display("access wait: worst release %0d cycles after acceptance over %0d releases at their decision, limit %0d",
             access_wait_worst, access_wait_checked, access_wait_limit + RELEASE_PATH);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

  // common steps of the runs

  task automatic uplink_setup(input bit [11:0] flow, input bit [15:0] expected, input bit unsynchronized);
    table_write(TABLE_UL_STATE, flow, {47'd0, unsynchronized, expected});
  endtask

  task automatic configure_flow(input bit [11:0] flow, input bit [63:0] row);
    table_write(TABLE_CONFIG, flow, row);
  endtask

  // send the numbers that generated flows still owe, so that nothing waits for a timeout
  task automatic finish_uplink_flows();
    generate_uplink = 0;
    wait_cycles(2);
    foreach (uplink_flows[index]) begin
      bit [11:0] flow;
      flow = uplink_flows[index];
      if (uplink_deferred_valid[flow]) begin
        send_uplink(uplink_both_lanes ? 0 : (flow[0] ^ flow[8]), flow, uplink_deferred[flow]);
        uplink_deferred_valid[flow] = 0;
      end
    end
  endtask

  task automatic stop_traffic(input int limit, input string where);
    generate_downlink = 0;
    finish_uplink_flows();
    wait_quiet(limit, where);
  endtask

  task automatic choose_flows(input int downlink_per_bank, input int uplink_per_bank);
    downlink_flows.delete();
    uplink_flows.delete();
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int index = 0; index < downlink_per_bank; index++)
        downlink_flows.push_back(flow_in(bank, index));
      for (int index = 0; index < uplink_per_bank; index++)
        uplink_flows.push_back(flow_in(bank, 128 + index * 5));
    end
  endtask

  // every port takes a transfer in the first cycle its ready is high
  task automatic offer_every_port(input string where);
    longint first_ready;
    longint previous_cls [2];
    longint previous_acc [2];
    for (int lane = 0; lane < 2; lane++) begin
      send_downlink(lane, flow_in(lane, 200), 8'd1, 14'd100);
      send_uplink(lane, flow_in(lane + 2, 201), 16'($urandom));
      previous_cls[lane] = cls_accepted[lane];
      previous_acc[lane] = acc_accepted[lane];
    end
    send_probe(8'd250, 1'b0, 16'd5, 8'd6);
    @(negedge clk);
    while (cls_ready !== 2'b11 || acc_ready !== 2'b11 || prb_ready !== 1'b1)
      @(negedge clk);
    first_ready = cycle;
    @(negedge clk);
    for (int lane = 0; lane < 2; lane++)
      if (cls_accepted[lane] != previous_cls[lane] + 1 || acc_accepted[lane] != previous_acc[lane] + 1)
        fail($sformatf("%s: lane %0d did not take a transfer in the first ready cycle %0d", where, lane, first_ready));
    if (prb_queue.size() != 0)
      fail($sformatf("%s: probe not taken in the first ready cycle", where));
  endtask

  // after a core reset the ready outputs rise once the sweep has run
  task automatic check_sweep_length(input longint release_cycle, input string where);
    while (cls_ready !== 2'b11 || acc_ready !== 2'b11 || prb_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > release_cycle + SWEEP_CYCLES + 40) begin
        fail($sformatf("%s: ready not high %0d cycles after rst_n rose", where, cycle - release_cycle));
        return;
      end
    end
    if (cycle != release_cycle + ready_after_reset())
      fail($sformatf("%s: ready high %0d cycles after rst_n rose, expected %0d", where, cycle - release_cycle,
                     ready_after_reset()));
  endtask

  // sustained workload

  task automatic test_workload();
    int latency;
    int window;
    longint start_cycle;
    longint start_count;
    longint end_count;
    longint start_arrivals;
    longint start_held;
    longint start_idle [4];
    longint start_directions [2];
    real figure;
    real held_fraction;
    real target;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(32);
    for (int bank = 0; bank < num_banks; bank++)
      for (int index = 0; index < 4; index++)
        configure_flow(flow_in(bank, index), random_config(2'(index)));

    measure_latency(latency);
    $display("FIGURE downlink_latency_cycles %0d", latency);

    choose_flows(32, 8);
    uplink_both_lanes = 1;
    swap_percent = 30;
    synchronize_uplink_flows();
    wait_quiet(4000, "workload warm-up");

    window = 12000;
    void'($value$plusargs("window=%d", window));
    generate_downlink = 1;
    generate_uplink = 1;
    wait_cycles(400);
    start_cycle = cycle;
    start_count = tunnel_count[0] + tunnel_count[1] + n6_count[0] + n6_count[1];
    start_arrivals = uplink.arrivals;
    start_held = uplink.held_arrivals;
    for (int port = 0; port < 4; port++)
      start_idle[port] = idle_offer[port];
    start_directions[0] = tunnel_count[0] + tunnel_count[1];
    start_directions[1] = n6_count[0] + n6_count[1];
    wait_cycles(window);
    $display("workload: downlink %0.3f and uplink %0.3f per cycle, cycles not offered %0d %0d %0d %0d",
             real'(tunnel_count[0] + tunnel_count[1] - start_directions[0]) / real'(cycle - start_cycle),
             real'(n6_count[0] + n6_count[1] - start_directions[1]) / real'(cycle - start_cycle),
             idle_offer[0] - start_idle[0], idle_offer[1] - start_idle[1], idle_offer[2] - start_idle[2],
             idle_offer[3] - start_idle[3]);
    end_count = tunnel_count[0] + tunnel_count[1] + n6_count[0] + n6_count[1];
    figure = real'(end_count - start_count) / real'(cycle - start_cycle);
    held_fraction = real'(uplink.held_arrivals - start_held) / real'(uplink.arrivals - start_arrivals);
    $display("workload window: cycles %0d to %0d, %0d banks, tunnel %0d and N6 %0d descriptors in all", start_cycle,
             cycle, num_banks, tunnel_count[0] + tunnel_count[1], n6_count[0] + n6_count[1]);
    $display("FIGURE descriptors_per_cycle %0.3f", figure);
    $display("FIGURE uplink_held_fraction %0.3f", held_fraction);

    stop_traffic(6000, "workload");
    target = num_banks >= 8 ? 3.5 : 3.2;
    if (figure < target)
      fail($sformatf("throughput %0.3f descriptors per cycle below %0.1f at %0d banks", figure, target, num_banks));
    if (access_wait_checked == 0)
      fail("workload: no release at its decision was checked against the access wait bound");
    check_counters();
    for (int bank = 0; bank < num_banks; bank++) begin
      table_check(TABLE_CONFIG, flow_in(bank, 2));
      table_check(TABLE_DL_STATE, flow_in(bank, 2));
      table_check(TABLE_UL_STATE, uplink_flows[bank * 8]);
    end
  endtask

  // crossbar order on the downlink

  // each lane alone reaches every bank in the fixed latency, whatever the turn
  task automatic downlink_alone();
    for (int bank = 0; bank < num_banks; bank++)
      for (int lane = 0; lane < 2; lane++) begin
        send_downlink(lane, flow_in(bank, 120 + lane), 8'd1, 14'd64);
        wait_quiet(200, "lane alone");
        if (latency_lane[lane] != LATENCY)
          fail($sformatf("lane %0d alone to bank %0d: latency %0d", lane, bank, latency_lane[lane]));
      end
  endtask

  // both lanes want each bank in one cycle, and the turns start again at lane 0 after a core reset
  task automatic downlink_conflicts(input int rounds);
    int winner;
    for (int bank = 0; bank < num_banks; bank++)
      for (int round = 0; round < rounds; round++) begin
        winner = round % 2;
        send_downlink(0, flow_in(bank, 122), 8'd1, 14'd64);
        send_downlink(1, flow_in(bank, 123), 8'd1, 14'd64);
        wait_quiet(200, "conflict after a reset");
        if (latency_lane[winner] != LATENCY || latency_lane[1 - winner] != LATENCY + 1)
          fail($sformatf("conflict %0d for bank %0d after a core reset: latency %0d on lane 0 and %0d on lane 1, lane %0d should win",
                         round + 1, bank, latency_lane[0], latency_lane[1], winner));
      end
  endtask

  // every bit of the length from each lane into each bank, counted in 64-byte units rounded up
  task automatic downlink_lengths();
    for (int bank = 0; bank < num_banks; bank++)
      for (int lane = 0; lane < 2; lane++)
        configure_flow(flow_in(bank, 124 + lane), make_config(2'd2, 1'(lane), 15'($urandom), 15'($urandom), 7'd3, 7'd5,
                                                              8'd0, 9'd0));
    for (int size = 0; size <= 14; size++)
      for (int bank = 0; bank < num_banks; bank++)
        for (int lane = 0; lane < 2; lane++)
          send_downlink(lane, flow_in(bank, 124 + lane), 8'd1, size == 14 ? 14'd0 : 14'd1 << size);
    wait_quiet(4000, "lengths");
    for (int bank = 0; bank < num_banks; bank++)
      for (int lane = 0; lane < 2; lane++)
        table_check(TABLE_DL_STATE, flow_in(bank, 124 + lane));
  endtask

  // steering

  task automatic test_steering();
    bit [11:0] flows [$];
    bit [11:0] flow;
    bit [11:0] balanced;
    bit [63:0] row;
    longint units_before [2];
    longint weighted [2];
    bit signed [15:0] start_credit;
    int loser;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);

    // metrics at the thresholds: RTT threshold 10 is 1280 to 1407, loss threshold 20
    send_probe(8'd0, 1'b0, 16'd1407, 8'd20);
    send_probe(8'd0, 1'b1, 16'd1408, 8'd21);
    send_probe(8'd1, 1'b0, 16'd1408, 8'd21);
    send_probe(8'd1, 1'b1, 16'd1407, 8'd20);
    send_probe(8'd2, 1'b0, 16'd500, 8'd0);
    send_probe(8'd2, 1'b1, 16'd500, 8'd0);
    send_probe(8'd3, 1'b0, 16'd0, 8'd255);
    send_probe(8'd3, 1'b1, 16'hffff, 8'd0);
    send_probe(8'd4, 1'b0, 16'hffff, 8'd0);
    send_probe(8'd4, 1'b1, 16'd0, 8'd255);
    send_probe(8'd5, 1'b0, 16'd1279, 8'd19);
    send_probe(8'd5, 1'b1, 16'd1280, 8'd20);
    for (int session = 6; session < 16; session++) begin
      send_probe(8'(session), 1'b0, 16'($urandom_range(3000, 0)), 8'($urandom_range(40, 0)));
      send_probe(8'(session), 1'b1, 16'($urandom_range(3000, 0)), 8'($urandom_range(40, 0)));
    end
    send_probe(8'd255, 1'b1, 16'd77, 8'd7);
    wait_probes();

    // every mode and both primaries
    for (int mode = 0; mode < 4; mode++)
      for (int primary = 0; primary < 2; primary++) begin
        flow = flow_in(mode * 2 + primary, 16 + mode * 2 + primary);
        row = make_config(2'(mode), 1'(primary), 15'($urandom), 15'($urandom), 7'($urandom_range(9, 1)),
                          7'($urandom_range(9, 1)), 8'd20, 9'd10);
        configure_flow(flow, row);
        flows.push_back(flow);
      end
    for (int round = 0; round < 48; round++)
      foreach (flows[index])
        send_downlink($urandom_range(1, 0), flows[index], 8'($urandom_range(15, 0)), random_length());
    send_downlink(0, flows[0], 8'd255, 14'd64);
    wait_quiet(3000, "modes");
    foreach (flows[index])
      table_check(TABLE_CONFIG, flows[index]);

    // the metrics change and later descriptors see it
    send_probe(8'd2, 1'b0, 16'd499, 8'd1);
    send_probe(8'd3, 1'b1, 16'd0, 8'd0);
    wait_probes();
    for (int round = 0; round < 8; round++)
      foreach (flows[index])
        send_downlink(round % 2, flows[index], 8'($urandom_range(3, 2)), random_length());
    wait_quiet(2000, "metrics change");

    // metrics through the table port
    row = make_metrics(16'd3000, 8'd9, 16'd100, 8'd30);
    table_write(TABLE_METRICS, 12'h014, row);
    table_check(TABLE_METRICS, 12'h014);
    table_check(TABLE_METRICS, 12'h002);
    table_check(TABLE_METRICS, 12'h0ff);
    foreach (flows[index])
      send_downlink(index % 2, flows[index], 8'd20, random_length());
    wait_quiet(1000, "metrics write");

    // a burst of probes around each metrics write, so that some wait in the skid buffer
    for (int round = 0; round < 4; round++) begin
      fork
        table_write(TABLE_METRICS, 12'h0f0, make_metrics(16'($urandom), 8'($urandom), 16'($urandom), 8'($urandom)));
        begin
          @(posedge hclk);
          while (!(hsel && htrans == 2'b10 && haddr[11:0] == ADDRESS_TABLE_CMD))
            @(posedge hclk);
          for (int index = 0; index < 24; index++) begin
            int bit_index;
            bit_index = $urandom_range(15, 0);
            if (round % 2 == 0)
              send_probe(8'(round * 24 + index), 1'($urandom), ~(16'd1 << bit_index), ~(8'd1 << bit_index[2:0]));
            else
              send_probe(8'(round * 24 + index), 1'($urandom), 16'd1 << bit_index, 8'd1 << bit_index[2:0]);
          end
        end
      join
      wait_probes();
      for (int index = 0; index < 24; index++)
        table_check(TABLE_METRICS, 12'(round * 24 + index));
    end

    // weighted load balancing over a long sequence_number, both lanes at full rate
    balanced = flow_in(3, 99);
    configure_flow(balanced, make_config(2'd2, 1'b0, 15'h1111, 15'h2222, 7'd3, 7'd1, 8'd0, 9'd0));
    start_credit = downlink.credit[balanced];
    units_before[0] = downlink.access_units[0];
    units_before[1] = downlink.access_units[1];
    for (int count = 0; count < 400; count++)
      send_downlink(count % 2, balanced, 8'($urandom_range(15, 0)), random_length());
    wait_quiet(3000, "weighted balancing");
    weighted[0] = (downlink.access_units[0] - units_before[0]) * 3;
    weighted[1] = (downlink.access_units[1] - units_before[1]) * 1;
    $display("weighted balancing: units %0d on access 0 (cost 3), %0d on access 1 (cost 1)",
             downlink.access_units[0] - units_before[0], downlink.access_units[1] - units_before[1]);
    if (weighted[0] - weighted[1] > 32512 + 32768 || weighted[1] - weighted[0] > 32512 + 32768
        || weighted[0] == 0 || weighted[1] == 0)
      fail("weighted balancing split outside its bound");
    table_check(TABLE_DL_STATE, balanced);

    // one flow on consecutive cycles on both lanes, and the two flows of one row
    flow = flow_in(4, 50);
    configure_flow(flow, make_config(2'd2, 1'b1, 15'h0abc, 15'h0def, 7'd5, 7'd3, 8'd0, 9'd0));
    configure_flow(flow_in(4, 51), make_config(2'd2, 1'b0, 15'h0123, 15'h0456, 7'd2, 7'd7, 8'd0, 9'd0));
    for (int count = 0; count < 80; count++) begin
      send_downlink(0, flow, 8'($urandom_range(15, 0)), random_length());
      send_downlink(1, count % 3 == 0 ? flow_in(4, 51) : flow, 8'($urandom_range(15, 0)), random_length());
    end
    for (int count = 0; count < 40; count++)
      send_downlink(0, flow_in(4, 50 + count % 2), 8'd7, random_length());
    wait_quiet(2000, "bypass");
    table_check(TABLE_DL_STATE, flow);
    table_check(TABLE_DL_STATE, flow_in(4, 51));

    // live state written: sequence_number wrap and a software credit
    table_write(TABLE_DL_STATE, flow, {32'd0, 16'sd30000, 16'hfffd});
    table_write(TABLE_DL_STATE, flow_in(4, 51), {32'd0, -16'sd32768, 16'h8000});
    table_check(TABLE_DL_STATE, flow);
    table_check(TABLE_DL_STATE, flow_in(4, 51));
    for (int count = 0; count < 8; count++) begin
      send_downlink(count % 2, flow, 8'd9, 14'd16383);
      send_downlink(1 - count % 2, flow_in(4, 51), 8'd9, 14'd16383);
    end
    wait_quiet(1000, "live state write");
    table_check(TABLE_DL_STATE, flow);
    table_check(TABLE_DL_STATE, flow_in(4, 51));

    // many flows and banks at once with random configurations
    for (int bank = 0; bank < num_banks; bank++)
      configure_flow(flow_in(bank, 60), random_config(2'(bank)));
    for (int count = 0; count < 300; count++)
      send_downlink(count % 2, flow_in($urandom_range(num_banks - 1, 0), $urandom_range(61, 58)),
                    8'($urandom_range(15, 0)), random_length());

    // both lanes want one bank in one cycle: the second leaves a cycle later, and the lane
    // that lost goes first at the next conflict for that bank
    wait_quiet(3000, "mixed");
    loser = -1;
    for (int round = 0; round < 4; round++) begin
      send_downlink(0, flow_in(2, 90), 8'd1, 14'd64);
      send_downlink(1, flow_in(2, 91 + round % 2), 8'd1, 14'd64);
      wait_quiet(200, "bank conflict");
      if (!((latency_lane[0] == LATENCY && latency_lane[1] == LATENCY + 1)
            || (latency_lane[1] == LATENCY && latency_lane[0] == LATENCY + 1)))
        fail($sformatf("bank conflict: latencies %0d and %0d", latency_lane[0], latency_lane[1]));
      else if (loser >= 0 && latency_lane[loser] != LATENCY)
        fail($sformatf("bank conflict: lane %0d lost twice in a row", loser));
      loser = latency_lane[0] == LATENCY ? 1 : 0;
    end

    // banks that are not built
    for (int count = 0; count < 6; count++)
      send_downlink(count % 2, {4'(num_banks + count % (16 - num_banks)), 8'(count)}, 8'd1, 14'd100);
    wait_quiet(3000, "mixed");
    check_counters();

    // every bank and lane again after core resets, one conflict before the second reset
    core_reset(RESET_CLK_CYCLES);
    wait_ready("steering reset");
    downlink_alone();
    downlink_conflicts(1);
    core_reset(RESET_CLK_CYCLES);
    wait_ready("steering reset");
    downlink_conflicts(2);
    downlink_lengths();
    check_counters();
  endtask

  // uplink reorder

  // both access lanes offer a descriptor in one cycle, once neither holds another one, because
  // a background sender may queue an arrival in the same time step
  task automatic send_uplink_together(input bit [11:0] flow_0, input bit [15:0] number_0, input bit [11:0] flow_1,
                                      input bit [15:0] number_1);
    while (acc_queue[0].size() != 0 || acc_queue[1].size() != 0 || acc_valid !== 2'b00 || acc_ready !== 2'b11)
      @(negedge clk);
    send_uplink(0, flow_0, number_0);
    send_uplink(1, flow_1, number_1);
  endtask

  task automatic send_gap(input int lane, input bit [11:0] flow, input bit [15:0] sequence_number);
    send_uplink(lane, flow, sequence_number);
    wait_cycles(25);
  endtask

  task automatic steady_skew(input bit [11:0] flow, input int count);
    // odd numbers arrive 100 cycles behind the even ones
    fork
      for (int index = 0; index < count; index++) begin
        send_uplink(0, flow, 16'(2 * index));
        wait_cycles(40);
      end
      begin
        wait_cycles(120);
        for (int index = 0; index < count; index++) begin
          send_uplink(1, flow, 16'(2 * index + 1));
          wait_cycles(40);
        end
      end
    join
  endtask

  // crossbar order on the uplink

  // next number of each flow set up since the last core reset
  bit [15:0] in_order_next [bit [11:0]];
  // epochs of 82 cycles count from the end of the last core reset
  longint epoch_base;
  // arrivals that bank 0 releases while its N6 lane is stalled, egress included
  int release_capacity;

  typedef struct {
    bit [11:0] flows [2];
    int winner;
    string where;
  } conflict_t;

  conflict_t conflicts [$];

  task automatic start_in_order(input bit [11:0] flow, input bit [15:0] number);
    uplink_setup(flow, number, 1'b0);
    in_order_next[flow] = number;
  endtask

  task automatic send_in_order(input int lane, input bit [11:0] flow, input int count);
    repeat (count) begin
      send_uplink(lane, flow, in_order_next[flow]);
      in_order_next[flow]++;
    end
  endtask

  task automatic uplink_reset();
    core_reset(RESET_CLK_CYCLES);
    wait_ready("uplink reset");
    epoch_base = cycle - (ready_after_reset() - 3);
    in_order_next.delete();
    n6_flows.delete();
  endtask

  task automatic wait_epoch_phase(input int phase);
    while ((cycle - epoch_base) % 82 != phase)
      @(negedge clk);
  endtask

  // Two flows of one bank are offered on both lanes in one cycle. The lane that must lose
  // carries the flow whose number is lower, which would decide only for one flow.
  task automatic offer_conflict(input int bank, input int winner, input string where);
    conflict_t item;
    bit [15:0] number;
    if (!in_order_next.exists(flow_in(bank, 140))) begin
      number = $urandom;
      start_in_order(flow_in(bank, 140), number);
      start_in_order(flow_in(bank, 141), number + 16'd1000);
    end
    item.flows[1 - winner] = flow_in(bank, 140);
    item.flows[winner] = flow_in(bank, 141);
    item.winner = winner;
    item.where = where;
    send_uplink_together(item.flows[0], in_order_next[item.flows[0]], item.flows[1], in_order_next[item.flows[1]]);
    in_order_next[item.flows[0]]++;
    in_order_next[item.flows[1]]++;
    conflicts.push_back(item);
  endtask

  // the winner of each conflict leaves first on the N6 lane of its bank
  task automatic check_conflicts();
    int first;
    wait_quiet(3000, "conflicts");
    foreach (conflicts[index]) begin
      first = -1;
      foreach (n6_flows[position])
        if (first < 0 && (n6_flows[position] == conflicts[index].flows[0] || n6_flows[position] == conflicts[index].flows[1]))
          first = n6_flows[position] == conflicts[index].flows[0] ? 0 : 1;
      if (first != conflicts[index].winner)
        fail($sformatf("%s: flows %0h and %0h of bank %0d, lane %0d went first, lane %0d should win", conflicts[index].where,
                       conflicts[index].flows[0], conflicts[index].flows[1], bank_of(conflicts[index].flows[0]), first,
                       conflicts[index].winner));
    end
    conflicts.delete();
    n6_flows.delete();
  endtask

  // with every release queue full, each N6 lane grants its banks in turn
  task automatic n6_turns();
    int members;
    int lane_order [$];
    bit [15:0] seen;
    for (int bank = 0; bank < num_banks; bank++)
      start_in_order(flow_in(bank, 200), 16'($urandom));
    n6_ready_rate = '{0, 0};
    wait_cycles(4);
    for (int round = 0; round < 6; round++)
      for (int bank = 0; bank < num_banks; bank++)
        send_in_order(bank % 2, flow_in(bank, 200), 1);
    wait_cycles(400);
    n6_flows.delete();
    n6_ready_rate = '{100, 100};
    wait_quiet(3000, "N6 turns");
    for (int lane = 0; lane < 2; lane++) begin
      members = (num_banks + 1 - lane) / 2;
      lane_order.delete();
      foreach (n6_flows[position])
        if (bank_of(n6_flows[position]) % 2 == lane)
          lane_order.push_back(bank_of(n6_flows[position]));
      // the egress took its first grants while the queues were still filling
      for (int start = 4; start <= 4 + members && start + members <= lane_order.size(); start++) begin
        seen = '0;
        for (int position = start; position < start + members; position++)
          seen[lane_order[position]] = 1'b1;
        if ($countones(seen) != members)
          fail($sformatf("N6 lane %0d: grants %0d to %0d serve banks %b, not each of its %0d banks once", lane, start,
                         start + members - 1, seen, members));
      end
      if (lane_order.size() < 4 + 2 * members)
        fail($sformatf("N6 lane %0d: %0d releases, expected %0d", lane, lane_order.size(), 6 * members));
    end
    n6_flows.delete();
  endtask

  // Both lanes offer one bank two flows from every pair of slots. The slots below are taken
  // by arrivals that wait for another bank, whose release queue and N6 lane are full.
  task automatic slot_conflicts(input int full_bank, input int bank);
    int stalled;
    int capacity;
    int winner;
    longint accepted_before;
    stalled = full_bank % 2;
    start_in_order(flow_in(full_bank, 210), 16'($urandom));
    start_in_order(flow_in(full_bank, 211), 16'($urandom));

    // arrivals that the full bank and its stalled N6 lane take, less those that then wait at
    // the port: the three slots, and above four banks the two registers of the request stage
    // (the specification, section Register stages above four banks)
    n6_ready_rate[stalled] = 0;
    wait_cycles(4);
    accepted_before = acc_accepted[0];
    send_in_order(0, flow_in(full_bank, 210), 16);
    wait_cycles(200);
    if (acc_ready[0] !== 1'b0)
      fail("slot conflicts: acc_0_ready high with 16 arrivals for a bank behind a stalled N6 lane");
    capacity = int'(acc_accepted[0] - accepted_before) - 3 - (num_banks > 4 ? 2 : 0);
    if (full_bank == 0)
      release_capacity = capacity;
    n6_ready_rate[stalled] = 100;
    wait_quiet(2000, "slot conflicts");

    winner = 0;
    for (int pair = 0; pair < 10; pair++) begin
      n6_ready_rate[stalled] = 0;
      wait_cycles(4);
      for (int count = 0; count < capacity; count++)
        send_in_order(count % 2, flow_in(full_bank, 210 + count % 2), 1);
      wait_cycles(150);
      send_in_order(0, flow_in(full_bank, 210), (pair % 9) / 3);
      send_in_order(1, flow_in(full_bank, 211), pair % 3);
      wait_cycles(10);
      if (acc_ready !== 2'b11)
        fail($sformatf("slot conflicts: acc_ready %b before the pair in slots %0d and %0d", acc_ready, (pair % 9) / 3,
                       pair % 3));
      offer_conflict(bank, winner, $sformatf("slots %0d and %0d", (pair % 9) / 3, pair % 3));
      winner = 1 - winner;
      wait_cycles(30);
      n6_ready_rate[stalled] = 100;
      check_conflicts();
    end
  endtask

  // One flow has two arrivals on one lane and, in the cycle of the second, one on the other
  // lane whose number lies between them: the lower number goes first, also right behind the
  // grant of the first arrival. The higher number is 17 ahead of the first, so the wrong order
  // would give up the gap below it and drop the lower one as late.
  task automatic lower_first_behind();
    bit [11:0] flow;
    bit [15:0] number;
    for (int bank = 0; bank < num_banks; bank++)
      for (int lane = 0; lane < 2; lane++) begin
        flow = flow_in(bank, 150 + lane);
        number = $urandom;
        start_in_order(flow, number);
        while (acc_queue[0].size() != 0 || acc_queue[1].size() != 0 || acc_valid !== 2'b00 || acc_ready !== 2'b11)
          @(negedge clk);
        send_uplink(lane, flow, number);
        send_uplink(lane, flow, number + 16'd17);
        @(negedge clk);
        send_uplink(1 - lane, flow, number + 16'd1);
        wait_cycles(20);
        for (int step = 2; step <= 16; step++)
          send_uplink(lane, flow, number + 16'(step));
        wait_quiet(1000, "lower number first behind a grant");
      end
  endtask

  // One flow arrives on both lanes in one cycle, the pair in each pair of slots, for a bank that is
  // busy, with the slots below taken by arrivals for a second busy bank. Each lane then takes an
  // arrival for a third bank with the same flow index, whose number orders it the other way
  // against the slot of the other lane. The pair must still go lower number first when its bank
  // frees. The higher number is 20 ahead, so the wrong order would drop the lower one as late.
  // Both busy banks flush a parked context behind a stalled N6 lane, which keeps them busy
  // without leaving arrivals of theirs in the slots.
  task automatic pair_order_held();
    int bank;
    int blocked_bank;
    int lower_lane;
    int slot [2];
    int others [$];
    int busy_bank [2];
    bit [11:0] flow;
    bit [11:0] parking;
    bit [11:0] stray [2];
    bit [15:0] lower;
    bit [15:0] stray_number [2];
    for (int index = 0; index < num_banks; index++)
      for (int offset = 0; offset < 4; offset++)
        start_in_order(flow_in(index, 160 + offset), 16'($urandom));

    for (int pair = 0; pair < 9; pair++) begin
      bank = pair % num_banks;
      blocked_bank = bank % 2 == 0 && bank + 1 < num_banks ? bank + 1 : bank - 1;
      busy_bank[0] = bank;
      busy_bank[1] = blocked_bank;
      lower_lane = pair % 2;
      slot[0] = pair / 3;
      slot[1] = pair % 3;
      others.delete();
      for (int index = 0; index < num_banks; index++)
        if (index != bank && index != blocked_bank)
          others.push_back(index);
      flow = flow_in(bank, 160);
      lower = in_order_next[flow];
      // the lane of the higher number takes one below the lower, the other one above the higher
      stray_number[1 - lower_lane] = lower - 16'd100;
      stray_number[lower_lane] = lower + 16'd120;
      for (int lane = 0; lane < 2; lane++) begin
        stray[lane] = flow_in(others[(pair + lane) % others.size()], 160);
        start_in_order(stray[lane], stray_number[lane]);
      end

      // fifteen held in each busy bank, then an arrival beyond the window that flushes them
      n6_ready_rate = '{0, 0};
      wait_cycles(4);
      for (int lane = 0; lane < 2; lane++) begin
        parking = flow_in(busy_bank[lane], 161);
        for (int step = 1; step < 16; step++)
          send_uplink(lane, parking, in_order_next[parking] + 16'(step));
      end
      wait_cycles(30);
      for (int lane = 0; lane < 2; lane++) begin
        parking = flow_in(busy_bank[lane], 161);
        send_uplink(lane, parking, in_order_next[parking] + 16'd40);
        in_order_next[parking] += 16'd41;
      end
      wait_cycles(30);

      for (int lane = 0; lane < 2; lane++)
        send_in_order(lane, flow_in(blocked_bank, 162 + lane), slot[lane]);
      wait_cycles(10);
      if (acc_ready !== 2'b11)
        fail($sformatf("pair order held: acc_ready %b before the pair in slots %0d and %0d", acc_ready, slot[0], slot[1]));
      send_uplink_together(flow, lower_lane == 0 ? lower : lower + 16'd20, flow,
                           lower_lane == 1 ? lower : lower + 16'd20);
      in_order_next[flow] = lower + 16'd21;
      wait_cycles(10);
      for (int lane = 0; lane < 2; lane++) begin
        send_in_order(lane, stray[lane], 1);
        wait_cycles(3);
      end
      wait_cycles(20);
      n6_ready_rate[bank % 2] = 100;
      wait_cycles(100);
      n6_ready_rate[blocked_bank % 2] = 100;
      wait_quiet(2000, $sformatf("pair order held in slots %0d and %0d", slot[0], slot[1]));
    end
  endtask

  // Every context of one bank holds a chain of descriptors eight epochs apart, each behind a
  // gap that its own timeout gives up, so a later hold in the context must not renew the age
  // of an earlier slot. Eight epochs keep every hold clear of the timeout services.
  task automatic hold_chains(input int bank);
    bit [11:0] flows [16];
    bit [15:0] start [16];
    for (int index = 0; index < 16; index++) begin
      flows[index] = flow_in(bank, 220 + index);
      start[index] = $urandom;
      uplink_setup(flows[index], start[index], 1'b0);
    end
    wait_quiet(500, "hold chains setup");
    for (int link = 0; link <= 16; link++) begin
      wait_epoch_phase(20);
      for (int index = 0; index < 16; index++)
        send_uplink(index % 2, flows[index], start[index] + 16'(2 + 3 * link));
      if (link < 16)
        wait_cycles(8 * 82 - 40);
    end
    wait_cycles(TIMEOUT_LIMIT);
    wait_quiet(3000, "hold chains");
    if (uplink.held_total() != 0)
      fail($sformatf("hold chains: the model still holds %0d descriptors", uplink.held_total()));
  endtask

  // The N6 lane stalls with one release credit left, which the drain step of one filled gap
  // takes, so the drain step of a second filled gap waits while its context expires and is
  // flagged. That drain runs ahead of the flush under way once the lane moves, the context's
  // evaluation then finds nothing expired, and the contexts flagged after it must follow.
  task automatic empty_evaluation();
    bit [11:0] blocking;
    bit [11:0] waiting;
    bit [11:0] filling;
    bit [11:0] early [3];
    bit [11:0] late [2];
    longint expiry;
    blocking = flow_in(0, 240);
    waiting = flow_in(0, 241);
    filling = flow_in(0, 242);
    for (int index = 0; index < 3; index++)
      early[index] = flow_in(0, 243 + index);
    for (int index = 0; index < 2; index++)
      late[index] = flow_in(0, 246 + index);
    start_in_order(blocking, 16'($urandom));
    start_in_order(waiting, 16'($urandom));
    start_in_order(filling, 16'($urandom));
    wait_quiet(500, "empty evaluation setup");

    // unsynchronized flows hold their first arrival
    wait_epoch_phase(20);
    expiry = cycle - 20 + 26 * 82;
    foreach (early[index])
      send_uplink(0, early[index], 16'($urandom));
    wait_cycles(1);
    wait_epoch_phase(20);
    send_uplink(0, blocking, in_order_next[blocking] + 16'd1);
    send_uplink(0, waiting, in_order_next[waiting] + 16'd1);
    foreach (late[index])
      send_uplink(0, late[index], 16'($urandom));

    while (cycle < expiry - 100)
      @(negedge clk);
    n6_ready_rate[0] = 0;
    wait_cycles(5);
    send_in_order(1, filling, release_capacity - 2);
    wait_cycles(40);
    send_in_order(0, blocking, 1);
    send_in_order(0, waiting, 1);
    while (cycle < expiry + 82 + 48)
      @(negedge clk);
    n6_ready_rate[0] = 100;
    wait_quiet(3000, "empty evaluation");
    if (uplink.held_total() != 0)
      fail($sformatf("empty evaluation: the model still holds %0d descriptors", uplink.held_total()));
  endtask

  // Contexts 0, 14 and 15 of a bank expire in one epoch, the others being free by then. The
  // gaps of 14 and 15 are filled before the timeout, with the N6 lane stalled one credit short,
  // so the drain step of 15 waits until the lane moves again at the expiry. When the scanner reads
  // 15 just before that step, the evaluation of 15 finds nothing expired, and context 0, flagged
  // after 15 was chosen, must be served next. The scanner's phase at an expiry moves by two
  // cycles with every epoch of 82 cycles, so the banks expire three epochs apart and between them
  // meet eight phases, one of which falls in the three cycles that the case needs.
  task automatic expiry_phases();
    bit [11:0] flows [8][16];
    bit [15:0] first [8][16];
    bit [11:0] filler [8];
    longint expiry [8];
    int lane;
    uplink_reset();

    // an unsynchronized flow holds its first arrival, and the eight numbers below it let it go
    for (int bank = 0; bank < num_banks; bank++) begin
      filler[bank] = flow_in(bank, 176);
      for (int index = 0; index < 16; index++) begin
        flows[bank][index] = flow_in(bank, 160 + index);
        first[bank][index] = 16'($urandom);
      end
      in_order_next[filler[bank]] = 16'($urandom);
      send_uplink(bank % 2, filler[bank], in_order_next[filler[bank]] + 16'd8);
      send_in_order(bank % 2, filler[bank], 8);
      in_order_next[filler[bank]]++;
    end
    wait_quiet(500, "expiry phases setup");

    // every context of a bank in one epoch, then contexts 1 to 13 freed
    for (int bank = 0; bank < num_banks; bank++) begin
      wait_epoch_phase(10);
      wait_cycles((bank == 0 ? 1 : 2) * 82);
      expiry[bank] = cycle - 10 + 26 * 82;
      for (int index = 0; index < 16; index++)
        send_uplink(0, flows[bank][index], first[bank][index]);
      wait_cycles(30);
      for (int index = 1; index < 16; index++)
        for (int offset = 8; offset > (index >= 14 ? 1 : 0); offset--)
          send_uplink(1, flows[bank][index], first[bank][index] - 16'(offset));
    end

    for (int bank = 0; bank < num_banks; bank++) begin
      lane = bank % 2;
      while (cycle < expiry[bank] - 130)
        @(negedge clk);
      n6_ready_rate[lane] = 0;
      wait_cycles(4);
      send_in_order(lane, filler[bank], release_capacity - 3);
      wait_cycles(30);
      send_uplink(lane, flows[bank][14], first[bank][14] - 16'd1);
      send_uplink(lane, flows[bank][15], first[bank][15] - 16'd1);
      while (cycle < expiry[bank])
        @(negedge clk);
      n6_ready_rate[lane] = 100;
    end
    wait_cycles(TIMEOUT_LIMIT - 26 * 82 + 100);
    wait_quiet(3000, "expiry phases");
    if (uplink.held_total() != 0)
      fail($sformatf("expiry phases: the model still holds %0d descriptors", uplink.held_total()));
  endtask

  bit skew_done;

  task automatic test_reorder();
    bit [11:0] lost;
    bit [11:0] together;
    bit [11:0] skew;
    bit [11:0] fresh;
    bit [11:0] flow;
    bit [11:0] crowd [$];
    longint skipped_before;
    longint dropped_before;
    int winner;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);

    // timeouts first, since they take 2,048 cycles
    lost = flow_in(1, 1);
    together = flow_in(2, 2);
    skew = flow_in(3, 3);
    fresh = flow_in(4, 4);
    uplink_setup(lost, 16'd100, 1'b0);
    uplink_setup(together, 16'd1, 1'b0);
    uplink_setup(skew, 16'd0, 1'b0);
    for (int sequence_number = 101; sequence_number <= 105; sequence_number++) begin
      send_uplink(0, lost, 16'(sequence_number));
      wait_cycles(3);
    end
    for (int sequence_number = 2; sequence_number <= 14; sequence_number += 4) begin
      send_uplink(0, together, 16'(sequence_number));
      if (sequence_number + 2 <= 14)
        send_uplink(1, together, 16'(sequence_number + 2));
    end
    send_uplink(1, fresh, 16'd5000);

    // twelve more unsynchronized flows of one bank hold a descriptor in slot 0, so the
    // bank's contexts up to 12 each see a timeout
    fork
      for (int index = 0; index < 12; index++) begin
        send_uplink(index % 2, flow_in(0, 100 + index), 16'($urandom_range(4095, 1) * 16));
        wait_cycles(30);
      end
    join_none
    skew_done = 0;
    fork
      begin
        steady_skew(skew, 90);
        skew_done = 1;
      end
    join_none

    // in order across the wrap
    flow = flow_in(0, 10);
    uplink_setup(flow, 16'hfffa, 1'b0);
    for (int step = 0; step < 10; step++)
      send_gap(step % 2, flow, 16'hfffa + 16'(step));

    // early
    flow = flow_in(0, 11);
    uplink_setup(flow, 16'd50, 1'b0);
    send_gap(0, flow, 16'd52);
    send_gap(1, flow, 16'd51);
    send_gap(0, flow, 16'd50);

    // duplicate of a held one
    flow = flow_in(0, 12);
    uplink_setup(flow, 16'd60, 1'b0);
    send_gap(0, flow, 16'd62);
    send_gap(1, flow, 16'd62);
    send_gap(0, flow, 16'd60);
    send_gap(1, flow, 16'd61);

    // late, and a duplicate of a released one
    flow = flow_in(0, 13);
    uplink_setup(flow, 16'd70, 1'b0);
    send_gap(0, flow, 16'd70);
    send_gap(1, flow, 16'd71);
    send_gap(0, flow, 16'd69);
    send_gap(1, flow, 16'd70);
    send_gap(0, flow, 16'd72);

    // beyond the window with nothing held
    flow = flow_in(5, 14);
    uplink_setup(flow, 16'd80, 1'b0);
    send_gap(0, flow, 16'd100);
    send_gap(1, flow, 16'd101);

    // beyond the window with held ones: drained, then released
    flow = flow_in(5, 15);
    uplink_setup(flow, 16'd200, 1'b0);
    send_gap(0, flow, 16'd202);
    send_gap(1, flow, 16'd203);
    send_gap(0, flow, 16'd230);
    send_gap(1, flow, 16'd231);

    // beyond the window with held ones: drained, then held again
    flow = flow_in(6, 16);
    uplink_setup(flow, 16'd300, 1'b0);
    send_gap(0, flow, 16'd302);
    send_gap(1, flow, 16'd310);
    send_gap(0, flow, 16'd317);
    for (int sequence_number = 311; sequence_number <= 316; sequence_number++)
      send_gap(sequence_number % 2, flow, 16'(sequence_number));

    // an arrival 16 ahead of the expected one during its drain
    flow = flow_in(6, 17);
    uplink_setup(flow, 16'd400, 1'b0);
    for (int sequence_number = 401; sequence_number <= 405; sequence_number++)
      send_gap(1, flow, 16'(sequence_number));
    send_uplink(0, flow, 16'd400);
    wait_cycles(1);
    send_uplink(1, flow, 16'd417);
    wait_cycles(30);
    for (int sequence_number = 406; sequence_number <= 416; sequence_number++)
      send_gap(sequence_number % 2, flow, 16'(sequence_number));

    // one access lagging the flow by more than 16
    flow = flow_in(7, 18);
    uplink_setup(flow, 16'd500, 1'b0);
    for (int index = 0; index < 30; index++) begin
      send_gap(0, flow, 16'(500 + 2 * index));
      if (index >= 10)
        send_gap(1, flow, 16'(501 + 2 * (index - 10)));
    end
    for (int index = 20; index < 30; index++)
      send_gap(1, flow, 16'(501 + 2 * index));

    // one flow on both lanes in one cycle: the lower number goes first
    flow = flow_in(0, 19);
    uplink_setup(flow, 16'd600, 1'b0);
    wait_cycles(5);
    send_uplink_together(flow, 16'd616, flow, 16'd600);
    wait_cycles(30);
    for (int sequence_number = 601; sequence_number <= 615; sequence_number++)
      send_gap(sequence_number % 2, flow, 16'(sequence_number));
    flow = flow_in(5, 20);
    uplink_setup(flow, 16'd700, 1'b0);
    wait_cycles(5);
    send_uplink_together(flow, 16'd700, flow, 16'd716);
    wait_cycles(30);
    for (int sequence_number = 701; sequence_number <= 715; sequence_number++)
      send_gap(sequence_number % 2, flow, 16'(sequence_number));

    // two flows of one bank on both lanes in one cycle: the lanes take turns
    flow = flow_in(2, 30);
    uplink_setup(flow, 16'd0, 1'b0);
    uplink_setup(flow + 12'd1, 16'd0, 1'b0);
    winner = -1;
    for (int round = 0; round < 8; round++) begin
      int first;
      n6_flows.delete();
      send_uplink_together(flow, 16'(round), flow + 12'd1, 16'(round));
      wait_cycles(60 + $urandom_range(7, 0));
      first = -1;
      foreach (n6_flows[index])
        if (first < 0 && (n6_flows[index] == flow || n6_flows[index] == flow + 12'd1))
          first = n6_flows[index] == flow ? 0 : 1;
      if (first < 0)
        fail("lane turns: neither flow released");
      else if (first == winner)
        fail($sformatf("lane turns: lane %0d won two conflicts in a row", first));
      winner = first;
    end

    // flow setup while descriptors are held
    flow = flow_in(6, 21);
    uplink_setup(flow, 16'd800, 1'b0);
    send_gap(0, flow, 16'd802);
    send_gap(1, flow, 16'd803);
    table_check(TABLE_UL_STATE, flow);
    uplink_setup(flow, 16'd900, 1'b0);
    table_check(TABLE_UL_STATE, flow);
    send_gap(0, flow, 16'd900);
    send_gap(1, flow, 16'd802);
    send_gap(0, flow, 16'd901);

    // a starting number whose first descriptors arrive out of order
    flow = flow_in(7, 22);
    uplink_setup(flow, 16'd1000, 1'b0);
    send_gap(1, flow, 16'd1002);
    send_gap(0, flow, 16'd1001);
    send_gap(1, flow, 16'd1000);
    send_gap(0, flow, 16'd1003);

    // a setup that leaves the flow unsynchronized
    flow = flow_in(7, 23);
    uplink_setup(flow, 16'd0, 1'b1);
    send_gap(0, flow, 16'd2000);
    for (int sequence_number = 1992; sequence_number < 2000; sequence_number++)
      send_gap(sequence_number % 2, flow, 16'(sequence_number));
    send_gap(1, flow, 16'd2001);

    // the edges of late and beyond the window
    flow = flow_in(1, 24);
    uplink_setup(flow, 16'd3000, 1'b0);
    send_gap(0, flow, 16'd3000 + 16'd32768);
    send_gap(1, flow, 16'd3000 + 16'd32767);
    send_gap(0, flow, 16'd3000 + 16'd32768);

    // context exhaustion in one bank: 16 unsynchronized flows hold, the seventeenth cannot
    for (int index = 0; index < 17; index++) begin
      crowd.push_back(flow_in(num_banks - 1, 64 + index));
      send_uplink(index % 2, crowd[index], 16'd8);
      wait_cycles(8);
    end
    wait_cycles(20);
    for (int index = 0; index < 17; index++)
      for (int sequence_number = 0; sequence_number < 8; sequence_number++)
        send_uplink(index % 2, crowd[index], 16'(sequence_number));
    wait_cycles(200);
    table_check(TABLE_UL_STATE, crowd[0]);
    table_check(TABLE_UL_STATE, crowd[16]);

    // banks that are not built
    for (int count = 0; count < 6; count++)
      send_uplink(count % 2, {4'(num_banks + count % (16 - num_banks)), 8'(count)}, 16'(count));

    // the timeouts and the skew run out
    while (!skew_done)
      @(negedge clk);
    wait_quiet(3000, "reorder");
    wait_cycles(2300);
    wait_quiet(3000, "reorder timeouts");
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    table_check(TABLE_UL_STATE, lost);
    table_check(TABLE_UL_STATE, together);
    table_check(TABLE_UL_STATE, skew);
    table_check(TABLE_UL_STATE, fresh);
    check_counters();
    skipped_before = 0;
    dropped_before = 0;
    for (int bank = 0; bank < num_banks; bank++) begin
      skipped_before += uplink.skipped[bank];
      dropped_before += uplink.dropped[bank];
    end
    $display("reorder: %0d released, %0d dropped, %0d skipped in the model", uplink_released_total(), dropped_before,
             skipped_before);

    // the lanes take turns for every bank, lane 0 first after a core reset, with one conflict
    // before the second reset; then the N6 turns and every pair of slots
    uplink_reset();
    for (int bank = 0; bank < num_banks; bank++) begin
      offer_conflict(bank, 0, "first conflict");
      wait_cycles(6);
    end
    check_conflicts();
    uplink_reset();
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < num_banks; bank++) begin
        offer_conflict(bank, round, "conflict after a reset");
        wait_cycles(6);
      end
      check_conflicts();
    end
    n6_turns();
    slot_conflicts(0, num_banks - 1);
    lower_first_behind();
    pair_order_held();
    check_counters();

    // timeouts of every context of bank 0, then an evaluation that finds nothing expired
    uplink_reset();
    hold_chains(0);
    empty_evaluation();
    check_counters();

    // the same evaluation at eight phases of the scanner, one expiry in each bank
    expiry_phases();
    check_counters();
  endtask

  function automatic longint uplink_released_total();
    longint total;
    total = 0;
    foreach (uplink.released[bank])
      total += uplink.released[bank];
    return total;
  endfunction

  // AHB register map and table port

  task automatic bus_pair(input bit [11:0] first_address, input bit [31:0] first_data, input bit [11:0] second_address,
                          output bit [31:0] second_data);
    // a write and a read back to back, the read's address phase in the write's data phase
    @(negedge hclk);
    hsel = 1'b1;
    haddr = {20'd0, first_address};
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b10;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    haddr = {20'd0, second_address};
    hwrite = 1'b0;
    htrans = 2'b10;
    hwdata = first_data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    if (hresp)
      fail("pipelined write answered ERROR");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = $urandom;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    if (hresp)
      fail("pipelined read answered ERROR");
    second_data = hrdata;
    @(negedge hclk);
  endtask

  task automatic bus_idle_and_busy();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = {20'd0, ADDRESS_ROW_LO};
    hwrite = 1'b1;
    @(negedge hclk);
    htrans = 2'b00;
    @(negedge hclk);
    htrans = 2'b01;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    htrans = 2'b00;
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] value;
    bit [63:0] row;
    bit [11:0] flow;
    bit [11:0] flows [$];
    bit [11:0] unmapped [$];
    bit [31:0] snapshot;
    int rounds;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);

    // identity and reset values
    bus_expect(ADDRESS_ID, ID_VALUE, '1);
    bus_expect(ADDRESS_PARAMS, 32'(num_banks), '1);
    bus_expect(ADDRESS_STATUS, 32'd1, '1);
    bus_expect(ADDRESS_ROW_LO, 32'd0, '1);
    bus_expect(ADDRESS_ROW_HI, 32'd0, '1);
    bus_expect(ADDRESS_TABLE_CMD, 32'd0, '1);
    bus_expect(ADDRESS_SNAPSHOT, 32'd0, '1);

    // staged row
    for (int count = 0; count < 4; count++) begin
      value = $urandom;
      bus_write(ADDRESS_ROW_LO, value);
      bus_write(ADDRESS_ROW_HI, ~value);
      bus_expect(ADDRESS_ROW_LO, value, '1);
      bus_expect(ADDRESS_ROW_HI, ~value, '1);
    end
    value = $urandom;
    bus_pair(ADDRESS_ROW_HI, value, ADDRESS_ROW_HI, data);
    if (data != value)
      fail($sformatf("pipelined read back %h, written %h", data, value));
    row_hi_model = value;
    bus_idle_and_busy();

    // read-only registers ignore writes
    bus_write(ADDRESS_ID, 32'h0);
    bus_write(ADDRESS_PARAMS, 32'hff);
    bus_write(ADDRESS_STATUS, 32'h0);
    bus_write(ADDRESS_DL_UNBUILT, 32'h1234);
    bus_write(12'h100, 32'h55);
    bus_write(12'h10c, 32'h55);
    bus_expect(ADDRESS_ID, ID_VALUE, '1);
    bus_expect(ADDRESS_PARAMS, 32'(num_banks), '1);
    bus_expect(ADDRESS_STATUS, 32'd1, '1);

    // errors
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_expect_error(1'b1, ADDRESS_ROW_LO, 3'(size));
        bus_expect_error(1'b0, ADDRESS_ID, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      bus_expect_error(1'b0, ADDRESS_ROW_LO + 12'(offset), 3'd2);
      bus_expect_error(1'b1, ADDRESS_ROW_LO + 12'(offset), 3'd2);
    end
    unmapped = '{12'h00c, 12'h01c, 12'h024, 12'h040, 12'h0bc, 12'h0c8, 12'h0fc, 12'h200, 12'h3f0, 12'hffc};
    unmapped.push_back(12'h100 + 12'(num_banks * 16));
    unmapped.push_back(12'h10c + 12'(num_banks * 16));
    unmapped.push_back(12'h1fc);
    foreach (unmapped[index]) begin
      bus_expect_error(1'b0, unmapped[index], 3'd2);
      bus_expect_error(1'b1, unmapped[index], 3'd2);
    end
    bus_expect(ADDRESS_ROW_LO, row_lo_model, '1);
    bus_expect(ADDRESS_ROW_HI, row_hi_model, '1);
    table_check(TABLE_CONFIG, flow_in(0, 3));
    for (int table_number = 4; table_number < 8; table_number++) begin
      bus_result_t result;
      bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD}, {16'd0, 1'($urandom), 3'(table_number), 12'($urandom)}, 3'd2,
                   result);
      if (!result.error)
        fail($sformatf("TABLE_CMD with table %0d answered OKAY", table_number));
    end
    for (int table_number = 0; table_number < 3; table_number++) begin
      bus_result_t result;
      bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD},
                   {16'hffff, 1'($urandom), 3'(table_number), 4'($urandom_range(15, num_banks)), 8'($urandom)}, 3'd2,
                   result);
      if (!result.error)
        fail($sformatf("TABLE_CMD of table %0d for a bank that is not built answered OKAY", table_number));
    end
    bus_expect(ADDRESS_TABLE_CMD, table_cmd_model, '1);

    // table rows written and read back in every bank, with the other flow of the row untouched
    for (int bank = 0; bank < num_banks; bank++) begin
      flow = flow_in(bank, $urandom_range(255, 0));
      configure_flow(flow, {$urandom, $urandom});
      bus_expect(ADDRESS_TABLE_CMD, table_cmd_model, '1);
      table_check(TABLE_CONFIG, flow);
      table_check(TABLE_CONFIG, flow ^ 12'd1);
      table_write(TABLE_DL_STATE, flow, {$urandom, $urandom});
      table_check(TABLE_DL_STATE, flow);
      table_check(TABLE_DL_STATE, flow ^ 12'd1);
      table_write(TABLE_UL_STATE, flow, {$urandom, $urandom});
      table_check(TABLE_UL_STATE, flow);
      table_check(TABLE_UL_STATE, flow ^ 12'd1);
      bus_expect(ADDRESS_TABLE_CMD, table_cmd_model, '1);
    end
    for (int count = 0; count < 6; count++) begin
      bit [11:0] session;
      session = 12'($urandom);
      table_write(TABLE_METRICS, session, {$urandom, $urandom});
      table_check(TABLE_METRICS, session & 12'h0ff);
      table_check(TABLE_METRICS, (session ^ 12'h080) & 12'h0ff);
    end

    // configuration rewritten under full traffic
    set_random_metrics(16);
    for (int bank = 0; bank < num_banks; bank++)
      for (int index = 0; index < 2; index++) begin
        flows.push_back(flow_in(bank, 40 + index));
        configure_flow(flow_in(bank, 40 + index), random_config(2'($urandom)));
      end
    downlink_flows = flows;
    session_count = 16;
    generate_downlink = 1;
    wait_cycles(50);
    for (int round = 0; round < 2; round++)
      foreach (flows[index])
        configure_flow(flows[index], random_config(2'($urandom)));
    generate_downlink = 0;
    wait_quiet(3000, "configuration under traffic");
    foreach (flows[index]) begin
      if (downlink.config_version[flows[index]].size() != 1) begin
        send_downlink(0, flows[index], 8'd1, 14'd1);
        wait_quiet(100, "configuration settle");
      end
      table_check(TABLE_CONFIG, flows[index]);
      table_check(TABLE_DL_STATE, flows[index]);
    end

    // counters and snapshot
    check_counters();
    for (int count = 0; count < 10; count++)
      send_downlink(count % 2, flow_in(0, 7), 8'd1, 14'd64);
    wait_quiet(500, "snapshot");
    bus_expect(12'h100, downlink.steered[0][31:0] - 32'd10, '1);
    check_counters();
    bus_expect(ADDRESS_SNAPSHOT, 32'd0, '1);
  endtask

  // core reset alone

  task automatic test_reset_core();
    longint release_cycle;
    bus_result_t result;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(16);
    choose_flows(8, 4);
    session_count = 16;
    uplink_both_lanes = 0;
    foreach (uplink_flows[index])
      uplink_counter[uplink_flows[index]] = $urandom;
    generate_downlink = 1;
    generate_uplink = 1;

    // mid-traffic, peers at arbitrary numbers, each time at another length
    for (int round = 0; round < 3; round++) begin
      wait_cycles(1500 + $urandom_range(200, 0));
      // both egress ports stalled with a descriptor on offer as the reset arrives
      tun_hold_low = '{60, 60};
      n6_hold_low = '{60, 60};
      wait_cycles(12);
      if (tun_valid !== 2'b11)
        fail($sformatf("tun_valid %b before the reset, not both lanes stalled", tun_valid));
      core_reset(RESET_CLK_CYCLES + round * 7);
      release_cycle = cycle;
      check_sweep_length(release_cycle, "rst_n in traffic");
    end
    wait_cycles(2000);
    stop_traffic(6000, "after rst_n");
    wait_cycles(2300);
    wait_quiet(3000, "after rst_n timeouts");
    check_counters();

    // an access on every port in the first cycle after the sweep
    fork
      core_reset(RESET_CLK_CYCLES);
      begin
        wait_cycles(8);
        offer_every_port("rst_n");
      end
    join
    wait_quiet(1000, "first cycle after rst_n");
    wait_cycles(2300);
    wait_quiet(1000, "first cycle after rst_n");

    // every transfer answered ERROR while the core is in reset, and none of them written
    fork
      core_reset(120);
      begin
        wait_cycles(12);
        bus_expect_error(1'b0, ADDRESS_ID, 3'd2);
        bus_expect_error(1'b1, ADDRESS_ROW_LO, 3'd2);
        bus_expect_error(1'b1, ADDRESS_SNAPSHOT, 3'd2);
        bus_expect_error(1'b1, ADDRESS_TABLE_CMD, 3'd2);
        bus_expect_error(1'b0, ADDRESS_ROW_LO, 3'd2);
      end
    join
    wait_ready("long rst_n");
    bus_expect(ADDRESS_ROW_LO, 32'd0, '1);
    bus_expect(ADDRESS_TABLE_CMD, 32'd0, '1);
    for (int bank = 0; bank < num_banks; bank++)
      bus_expect(12'h104 + 12'(bank * 16), 32'd0, '1);

    // rst_n in each cycle of an AHB transfer
    for (int offset = 0; offset < 26; offset++) begin
      previous = $urandom;
      value = $urandom;
      bus_write(ADDRESS_ROW_LO, previous);
      fork
        bus_transfer(1'b1, {20'd0, ADDRESS_ROW_LO}, value, 3'd2, result);
        begin
          @(negedge hclk);
          repeat (offset) @(negedge clk);
          core_reset(RESET_CLK_CYCLES);
        end
      join
      wait_ready("rst_n in an AHB transfer");
      bus_read(ADDRESS_ROW_LO, data);
      if (!(data == 0 || (data == value && !result.error)))
        fail($sformatf("rst_n %0d cycles into a write: ROW_LO reads %h, written %h, answered error %0d", offset,
                       data, value, result.error));
      bus_write(ADDRESS_ROW_LO, ~value);
      bus_expect(ADDRESS_ROW_LO, ~value, '1);
      bus_expect(ADDRESS_ID, ID_VALUE, '1);
      bus_expect(ADDRESS_TABLE_CMD, 32'd0, '1);
    end
  endtask

  // bus reset alone

  task automatic bus_reset_then_transfer(input int length, input bit [31:0] value);
    bus_result_t result;
    bus_reset(length);
    bus_transfer_from(1'b1, 1'b1, {20'd0, ADDRESS_ROW_LO}, value, 3'd2, result);
    if (result.error || result.aborted)
      fail("write in the first cycle after hresetn not taken");
    row_lo_model = value;
    bus_expect(ADDRESS_ROW_LO, value, '1);
  endtask

  task automatic test_reset_bus();
    bit [11:0] flow;
    bus_result_t result;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;
    bit [63:0] row;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(16);
    choose_flows(8, 4);
    session_count = 16;
    uplink_both_lanes = 1;
    synchronize_uplink_flows();
    wait_quiet(3000, "warm-up");
    generate_downlink = 1;
    generate_uplink = 1;

    // in mid-traffic, with and without a transfer in flight
    for (int round = 0; round < 4; round++) begin
      wait_cycles(300);
      if (round % 2 == 0) begin
        fork
          bus_transfer(1'b0, {20'd0, ADDRESS_ID}, 32'd0, 3'd2, result);
          begin
            repeat (1 + round) @(negedge hclk);
            bus_reset_then_transfer(RESET_HCLK_CYCLES + round, $urandom);
          end
        join
      end else begin
        bus_reset_then_transfer(RESET_HCLK_CYCLES, $urandom);
      end
    end
    stop_traffic(6000, "hresetn in traffic");
    check_counters();

    // a transfer offered while hresetn is low is not sampled
    bus_write(ADDRESS_ROW_LO, 32'h600d600d);
    fork
      bus_reset(8);
      begin
        @(negedge hclk);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = {20'd0, ADDRESS_ROW_LO};
        hwrite = 1'b1;
        htrans = 2'b10;
        hsize = 3'd2;
        @(negedge hclk);
        hwdata = 32'hbad0bad0;
        htrans = 2'b00;
        @(negedge hclk);
        hsel = 1'b0;
      end
    join
    bus_expect(ADDRESS_ROW_LO, 32'h600d600d, '1);

    // hresetn in each cycle of a write
    for (int offset = 0; offset < 14; offset++) begin
      previous = $urandom;
      value = $urandom;
      bus_write(ADDRESS_ROW_HI, previous);
      fork
        bus_transfer(1'b1, {20'd0, ADDRESS_ROW_HI}, value, 3'd2, result);
        begin
          repeat (offset) @(negedge hclk);
          bus_reset_then_transfer(RESET_HCLK_CYCLES, $urandom);
        end
      join
      bus_read(ADDRESS_ROW_HI, data);
      if (result.aborted ? (data != previous && data != value) : data != value)
        fail($sformatf("hresetn %0d cycles into a write: ROW_HI reads %h, previous %h, written %h", offset, data, previous,
                       value));
      bus_expect(ADDRESS_ID, ID_VALUE, '1);
    end

    // a table operation in flight when hresetn pulses answers no later request
    for (int offset = 0; offset < 10; offset++) begin
      flow = flow_in(offset, 9);
      configure_flow(flow, {$urandom, $urandom});
      bus_write(ADDRESS_ROW_LO, 32'h5a5a0000 + offset);
      fork
        bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD}, {16'd0, 1'b0, 3'(TABLE_CONFIG), flow}, 3'd2, result);
        begin
          repeat (offset + 1) @(negedge hclk);
          bus_reset(RESET_HCLK_CYCLES);
          bus_transfer_from(1'b1, 1'b0, {20'd0, ADDRESS_ID}, 32'd0, 3'd2, result);
          if (result.error || result.data != ID_VALUE)
            fail($sformatf("read of ID after hresetn during a table read returns %h error %0d", result.data,
                           result.error));
        end
      join
      bus_read(ADDRESS_ROW_LO, data);
      if (data != 32'h5a5a0000 + offset && data != downlink.config_of(flow)[31:0])
        fail($sformatf("ROW_LO reads %h after an interrupted table read", data));
      bus_expect(ADDRESS_ID, ID_VALUE, '1);
    end
    table_check(TABLE_CONFIG, flow);
    check_counters();

    // after an odd number of requests the toggles differ from their reset value, and
    // hresetn must clear both sides without the core taking the last request again
    bus_reset_then_transfer(RESET_HCLK_CYCLES, $urandom);
    bus_write(ADDRESS_SNAPSHOT, $urandom);
    for (int count = 0; count < 10; count++)
      send_downlink(count % 2, flow_in(0, 7), 8'd1, 14'd64);
    wait_quiet(500, "hresetn after a snapshot");
    bus_reset(RESET_HCLK_CYCLES);
    wait_cycles(40);
    bus_expect(12'h100, downlink.steered[0][31:0] - 32'd10, '1);
    check_counters();
  endtask

  // both resets

  task automatic test_reset_both();
    int skew;
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(16);
    choose_flows(8, 4);
    session_count = 16;
    uplink_both_lanes = 0;
    foreach (uplink_flows[index])
      uplink_counter[uplink_flows[index]] = $urandom;
    generate_downlink = 1;
    generate_uplink = 1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(600);
      skew = $urandom_range(6, 0);
      fork
        core_reset(RESET_CLK_CYCLES);
        begin
          repeat (skew) @(negedge hclk);
          bus_reset(RESET_HCLK_CYCLES);
        end
      join
      repeat (4) @(negedge hclk);
      bus_expect(ADDRESS_ID, ID_VALUE, '1);
      bus_expect(ADDRESS_ROW_LO, 32'd0, '1);
    end
    stop_traffic(6000, "both resets");
    wait_cycles(2300);
    wait_quiet(3000, "both resets");
    check_counters();

    // each alone at its minimum length, then an access on every port
    fork
      core_reset(RESET_CLK_CYCLES);
      begin
        wait_cycles(8);
        offer_every_port("rst_n at its minimum");
      end
    join
    bus_reset_then_transfer(RESET_HCLK_CYCLES, $urandom);
    fork
      begin
        core_reset(RESET_CLK_CYCLES);
      end
      bus_reset(RESET_HCLK_CYCLES);
      begin
        wait_cycles(8);
        offer_every_port("both at their minimum");
      end
    join
    wait_cycles(2300);
    wait_quiet(2000, "resets at their minimum");
    check_counters();
  endtask

  // back-pressure

  task automatic test_backpressure();
    longint previous;
    longint most;
    most = 0;

    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(32);
    for (int bank = 0; bank < num_banks; bank++)
      for (int index = 0; index < 4; index++)
        configure_flow(flow_in(bank, index), random_config(2'(index)));
    choose_flows(16, 8);
    uplink_both_lanes = 1;
    synchronize_uplink_flows();
    wait_quiet(4000, "warm-up");
    check_idle_ready = 0;
    generate_downlink = 1;
    generate_uplink = 1;
    for (int phase = 0; phase < 8; phase++) begin
      for (int lane = 0; lane < 2; lane++) begin
        cls_rate[lane] = $urandom_range(100, 40);
        acc_rate[lane] = $urandom_range(100, 40);
        tun_ready_rate[lane] = $urandom_range(100, 20);
        n6_ready_rate[lane] = $urandom_range(100, 20);
      end
      wait_cycles(600);
      // a long stall of one tunnel lane: the classifier lane stops within its credits
      tun_hold_low[phase % 2] = 300;
      previous = cls_accepted[phase % 2];
      wait_cycles(290);
      if (cls_accepted[phase % 2] - previous > most)
        most = cls_accepted[phase % 2] - previous;
      if (cls_ready[phase % 2] !== 1'b0)
        fail($sformatf("cls_%0d_ready high after a stall of tun_%0d_ready", phase % 2, phase % 2));
      n6_hold_low[phase % 2] = 300;
      wait_cycles(400);
    end
    $display("back-pressure: at most %0d descriptors taken by a classifier lane while its tunnel lane stalled", most);
    if (most > 24)
      fail("a classifier lane took more descriptors than its credits allow in a stall");
    for (int lane = 0; lane < 2; lane++) begin
      tun_ready_rate[lane] = 100;
      n6_ready_rate[lane] = 100;
    end
    stop_traffic(8000, "back-pressure");
    check_idle_ready = 1;
    wait_cycles(2300);
    wait_quiet(3000, "back-pressure");
    check_counters();
  endtask

  // control outputs known after reset, for a four-state run

  task automatic test_xcheck();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    set_random_metrics(4);
    choose_flows(4, 2);
    session_count = 4;
    uplink_both_lanes = 0;
    generate_downlink = 1;
    generate_uplink = 1;
    wait_cycles(300);
    stop_traffic(3000, "xcheck");
    bus_expect(ADDRESS_ID, ID_VALUE, '1);
  endtask

  // uplink operations back to back at a bank

  int flow_index_used [16];

  // a flow of the bank that no earlier case has touched
  function automatic bit [11:0] unused_flow(int bank);
    int index;
    index = flow_index_used[bank % num_banks];
    flow_index_used[bank % num_banks]++;
    if (index > 255)
      fail($sformatf("bank %0d has no unused flow left", bank));
    return flow_in(bank, index);
  endfunction

  // numbers relative to a base, queued at once on one lane, so that they leave the lane one a cycle
  task automatic send_run(input int lane, input bit [11:0] flow, input bit [15:0] base, input int offsets [$]);
    foreach (offsets[index])
      send_uplink(lane, flow, base + 16'(offsets[index]));
  endtask

  // every copy of a number carries the same payload, so a copy on the other lane is a true duplicate
  function automatic descriptor_t uplink_copy(bit [11:0] flow, bit [15:0] sequence_number);
    return make_uplink(flow, sequence_number, {flow, sequence_number, 72'h5a5a_0f0f_3c3c_a5a5_96});
  endfunction

  // fill the gaps of flows that still hold, until none does
  task automatic complete_flows(input bit [11:0] flows [$], input string where);
    bit pending;
    int rounds;
    rounds = 0;
    do begin
      wait_quiet(3000, where);
      pending = 0;
      foreach (flows[index])
        if (uplink.held_count[flows[index]] != 0) begin
          send_uplink(index % 2, flows[index], uplink.expected[flows[index]]);
          pending = 1;
        end
      rounds++;
    end while (pending && rounds < 20);
    if (pending)
      fail($sformatf("%s: flows still hold after %0d rounds", where, rounds));
  endtask

  task automatic check_flows(input bit [11:0] flows [$]);
    foreach (flows[index])
      table_check(TABLE_UL_STATE, flows[index]);
  endtask

  // one flow on one lane: each run reaches the bank on consecutive cycles in this order
  task automatic one_flow_runs(input int bank, input int lane);
    bit [11:0] flows [$];
    bit [11:0] flow;
    int runs [$][$];
    runs.push_back('{2, 3, 1, 0, 4});
    runs.push_back('{1, 0, 3, 2});
    runs.push_back('{2, 2, 1, 1, 0, 2, 3});
    runs.push_back('{1, 0, 1, 2});
    runs.push_back('{3, 1, 0, 17, 2});
    runs.push_back('{1, 0, 16, 2});
    runs.push_back('{15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 16, 17});
    runs.push_back('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 16, 18, 17});
    runs.push_back('{1, 0, 2, 4, 3, 5, 7, 6, 9, 8});
    runs.push_back('{5, 0, 1, 2, 3, 4, 6});
    runs.push_back('{2, 1, 0, -1, 3, 0, 4});
    runs.push_back('{1, 0, 20, 21, 3, 23, 22});
    foreach (runs[index]) begin
      flow = unused_flow(bank);
      flows.push_back(flow);
      uplink_setup(flow, 16'(1000 * index + 65530), 1'b0);
      send_run(lane, flow, 16'(1000 * index + 65530), runs[index]);
      wait_cycles(2);
    end
    complete_flows(flows, "one flow back to back");
    check_flows(flows);

    // an unsynchronized flow whose first nine arrive back to back
    flow = unused_flow(bank);
    uplink_setup(flow, 16'd0, 1'b1);
    send_run(lane, flow, 16'd4000, '{8, 0, 1, 2, 3, 4, 5, 6, 7, 9});
    flows.delete();
    flows.push_back(flow);
    complete_flows(flows, "unsynchronized back to back");
    check_flows(flows);
  endtask

  // one flow on both lanes: the same cycle, or the second lane one cycle behind
  task automatic one_flow_both_lanes(input int bank);
    bit [11:0] flows [$];
    bit [11:0] flow;

    // lower number first in one cycle: expected and 16 ahead with one held
    flow = unused_flow(bank);
    flows.push_back(flow);
    uplink_setup(flow, 16'd100, 1'b0);
    send_uplink(0, flow, 16'd101);
    wait_quiet(500, "both lanes");
    send_uplink(0, flow, 16'd116);
    send_uplink(1, flow, 16'd100);
    wait_quiet(500, "both lanes");
    send_uplink(1, flow, 16'd116);
    send_uplink(0, flow, 16'd117);

    // pairs in one cycle, the higher on either lane
    flow = unused_flow(bank);
    flows.push_back(flow);
    uplink_setup(flow, 16'd200, 1'b0);
    for (int pair = 0; pair < 8; pair++) begin
      send_uplink(pair % 2, flow, 16'(201 + 2 * pair));
      send_uplink(1 - pair % 2, flow, 16'(200 + 2 * pair));
    end

    // a duplicate on the other lane in the same cycle and one cycle later
    flow = unused_flow(bank);
    flows.push_back(flow);
    uplink_setup(flow, 16'd300, 1'b0);
    acc_queue[0].push_back(uplink_copy(flow, 16'd302));
    acc_queue[1].push_back(uplink_copy(flow, 16'd302));
    acc_queue[0].push_back(uplink_copy(flow, 16'd301));
    wait_cycles(1);
    acc_queue[1].push_back(uplink_copy(flow, 16'd301));
    acc_queue[1].push_back(uplink_copy(flow, 16'd300));
    acc_queue[0].push_back(uplink_copy(flow, 16'd302));
    acc_queue[0].push_back(uplink_copy(flow, 16'd303));
    complete_flows(flows, "one flow on both lanes");
    check_flows(flows);
  endtask

  // windows of 16 numbers in any order over both lanes, with copies: every order gives the same releases
  task automatic shuffled_windows(input int rounds, input int flow_count);
    bit [11:0] flows [$];
    bit [15:0] base [$];
    descriptor_t lanes [2][$];
    int stagger;
    for (int index = 0; index < flow_count; index++) begin
      flows.push_back(unused_flow(index % 2 == 0 ? 1 : 2));
      base.push_back(16'($urandom));
      uplink_setup(flows[index], base[index], 1'b0);
    end
    for (int round = 0; round < rounds; round++) begin
      lanes[0].delete();
      lanes[1].delete();
      foreach (flows[index]) begin
        int order [$];
        for (int offset = 0; offset < 16; offset++)
          order.push_back(offset);
        order.shuffle();
        for (int copy = 0; copy < 3; copy++)
          order.insert($urandom_range(order.size(), 0), $urandom_range(15, 0));
        foreach (order[position])
          lanes[$urandom_range(1, 0)].push_back(uplink_copy(flows[index], base[index] + 16'(order[position])));
        base[index] += 16'd16;
      end
      // interleave the flows on each lane
      for (int lane = 0; lane < 2; lane++)
        lanes[lane].shuffle();
      stagger = $urandom_range(1, 0);
      foreach (lanes[0][position])
        acc_queue[0].push_back(lanes[0][position]);
      wait_cycles(stagger);
      foreach (lanes[1][position])
        acc_queue[1].push_back(lanes[1][position]);
      complete_flows(flows, "shuffled windows");
    end
    check_flows(flows);
  endtask

  // two flows of one bank, cycle by cycle, while both hold
  task automatic two_flows_interleaved(input int bank);
    bit [11:0] flows [$];
    bit [11:0] first;
    bit [11:0] second;
    bit [11:0] third;
    first = unused_flow(bank);
    second = unused_flow(bank);
    third = unused_flow(bank);
    flows = '{first, second, third};
    foreach (flows[index])
      uplink_setup(flows[index], 16'd200, 1'b0);

    // on one lane: allocate, hold, drain and free next to each other, then take the freed contexts
    send_uplink(0, first, 16'd202);
    send_uplink(0, second, 16'd202);
    send_uplink(0, first, 16'd203);
    send_uplink(0, second, 16'd203);
    send_uplink(0, first, 16'd201);
    send_uplink(0, second, 16'd201);
    send_uplink(0, first, 16'd200);
    send_uplink(0, third, 16'd201);
    send_uplink(0, second, 16'd200);
    send_uplink(0, first, 16'd205);
    send_uplink(0, second, 16'd205);
    send_uplink(0, third, 16'd200);
    send_uplink(0, first, 16'd204);
    send_uplink(0, second, 16'd204);
    send_uplink(0, third, 16'd203);
    send_uplink(0, third, 16'd202);
    complete_flows(flows, "two flows on one lane");
    check_flows(flows);

    // the same pattern with each flow on its own lane, so the bank interleaves them
    for (int round = 0; round < 4; round++) begin
      bit [15:0] base;
      base = 16'(300 + round * 20);
      uplink_setup(first, base, 1'b0);
      uplink_setup(second, base, 1'b0);
      send_run(round % 2, first, base, '{2, 3, 1, 0, 5, 4, 7, 6});
      send_run(1 - round % 2, second, base, '{2, 1, 3, 0, 5, 6, 4, 8, 7});
      complete_flows(flows, "two flows on two lanes");
    end
    check_flows(flows);
  endtask

  // every context of one bank in use, then more flows that find none, and contexts freed and taken back to back
  task automatic contexts_exhausted(input int bank);
    bit [11:0] crowd [$];
    bit [11:0] filler;
    bit [63:0] row;
    bit [15:0] seen;
    if (uplink.contexts_used[bank] != 0)
      fail($sformatf("contexts: bank %0d already has %0d contexts in use", bank, uplink.contexts_used[bank]));
    for (int index = 0; index < 18; index++) begin
      crowd.push_back(unused_flow(bank));
      uplink_setup(crowd[index], 16'd100, index == 16);
    end
    filler = unused_flow(bank);
    uplink_setup(filler, 16'd0, 1'b0);

    // lane 1 carries in-order numbers of another flow of the bank throughout
    for (int count = 0; count < 48; count++)
      send_uplink(1, filler, 16'(count));
    for (int index = 0; index < 16; index++)
      send_uplink(0, crowd[index], 16'd102);
    send_uplink(0, crowd[16], 16'd300);
    send_uplink(0, crowd[17], 16'd101);
    wait_quiet(1000, "contexts in use");
    if (uplink.contexts_used[bank] != 16)
      fail($sformatf("contexts: the model has %0d in use, expected 16", uplink.contexts_used[bank]));

    // sixteen flows hold, each in a context of its own. The reads take most of the 2,048 cycles
    // before the held ones time out, so no other row is read here.
    seen = 0;
    for (int index = 0; index < 16; index++) begin
      table_read(TABLE_UL_STATE, crowd[index], row);
      if (row[63:22] != {37'd0, 5'd1} || row[17:0] != {2'b10, 16'd100})
        fail($sformatf("contexts: flow %03h reads %h, expected one held in a context", crowd[index], row));
      else if (seen[row[21:18]])
        fail($sformatf("contexts: flow %03h has context %0d, which another flow holds", crowd[index], row[21:18]));
      seen[row[21:18]] = 1;
    end

    // free one and take it back, find none again, and free two more. A context emptied by a
    // drain step is free only after that step, which arrivals already in the bank may precede,
    // so the bench waits after each such step.
    send_uplink(0, crowd[0], 16'd100);
    send_uplink(0, crowd[0], 16'd101);
    wait_quiet(1000, "context freed");
    send_uplink(0, crowd[17], 16'd104);
    send_uplink(0, crowd[16], 16'd303);
    send_uplink(0, crowd[1], 16'd101);
    send_uplink(0, crowd[1], 16'd100);
    wait_quiet(1000, "context freed");
    send_uplink(0, crowd[16], 16'd305);
    send_uplink(0, crowd[17], 16'd102);
    send_uplink(0, crowd[17], 16'd103);
    send_uplink(0, crowd[16], 16'd304);
    send_uplink(0, crowd[2], 16'd103);
    for (int count = 48; count < 80; count++)
      send_uplink(1, filler, 16'(count));
    crowd.push_back(filler);
    complete_flows(crowd, "contexts exhausted");
    check_flows(crowd);

    // the state read back is the one the next arrival is judged by
    foreach (crowd[index])
      send_uplink(index % 2, crowd[index], uplink.expected[crowd[index]]);
    wait_quiet(1000, "contexts exhausted");
    check_flows(crowd);
  endtask

  // an uplink table operation with an arrival of its flow queued a number of cycles after the
  // command's address phase, so that over a range of offsets the arrival lands just ahead of it
  task automatic table_with_arrival(input bit write, input bit [11:0] flow, input bit [31:0] row, input int offset,
                                    input int lane, input bit [15:0] sequence_number, output bit [63:0] read_row);
    bit [63:0] data;
    data = 0;
    fork
      if (write)
        table_write(TABLE_UL_STATE, flow, {32'd0, row});
      else
        table_read(TABLE_UL_STATE, flow, data);
      begin
        @(posedge hclk);
        while (!(hsel && htrans == 2'b10 && haddr[11:0] == ADDRESS_TABLE_CMD))
          @(posedge hclk);
        repeat (offset) @(negedge clk);
        send_uplink(lane, flow, sequence_number);
      end
    join
    read_row = data;
  endtask

  // flow setup and flow-state read against a hold just ahead of them
  task automatic table_behind_hold(input int bank, input int offsets);
    bit [11:0] flows [$];
    bit [11:0] flow;
    bit [63:0] row;
    bit [63:0] mask;
    bit [31:0] state_before;
    bit [31:0] state_after;
    mask = '1;
    mask[21:18] = 4'h0;
    for (int offset = 0; offset < offsets; offset++) begin
      // setup: the arrival is held and then discarded, or judged late after it, dropped either way
      flow = unused_flow(bank);
      flows.push_back(flow);
      uplink_setup(flow, 16'd500, 1'b0);
      send_uplink(offset % 2, flow, 16'd502);
      wait_quiet(500, "setup behind a hold");
      table_with_arrival(1'b1, flow, 32'd504, offset, offset % 2, 16'd503, row);
      wait_quiet(500, "setup behind a hold");
      send_run(offset % 2, flow, 16'd504, '{1, 0, 2});

      // read: the state before or after an arrival that allocates a context
      flow = unused_flow(bank);
      flows.push_back(flow);
      uplink_setup(flow, 16'd600, 1'b0);
      state_before = uplink.state_of(flow);
      table_with_arrival(1'b0, flow, 32'd0, offset, offset % 2, 16'd602, row);
      wait_quiet(500, "read behind a hold");
      state_after = uplink.state_of(flow);
      if ((row & mask) != ({32'd0, state_before} & mask) && (row & mask) != ({32'd0, state_after} & mask))
        fail($sformatf("read behind a hold, offset %0d: flow %03h reads %h, expected %h or %h", offset, flow, row,
                       state_before, state_after));
      send_run(offset % 2, flow, 16'd600, '{0, 1});

      // read: the state before an arrival that drains, or after its drain, never in between
      flow = unused_flow(bank);
      flows.push_back(flow);
      uplink_setup(flow, 16'd700, 1'b0);
      send_run(offset % 2, flow, 16'd700, '{1, 2});
      wait_quiet(500, "read behind a drain");
      state_before = uplink.state_of(flow);
      table_with_arrival(1'b0, flow, 32'd0, offset, offset % 2, 16'd700, row);
      wait_quiet(500, "read behind a drain");
      state_after = uplink.state_of(flow);
      if ((row & mask) != ({32'd0, state_before} & mask) && (row & mask) != ({32'd0, state_after} & mask))
        fail($sformatf("read behind a drain, offset %0d: flow %03h reads %h, expected %h or %h", offset, flow, row,
                       state_before, state_after));
    end
    complete_flows(flows, "table operations behind holds");
    check_flows(flows);
  endtask

  // One flow's numbers 20 apart, back to back on one lane: each gives up the gap before it and
  // leaves at once, so an arrival that overtakes an older one of its lane leaves that one late
  // and dropped. The bank's release credit runs out within each run, and an uplink table read of
  // another flow of the bank lands among the arrivals over a range of offsets, so that issues
  // are rejected beside it and the lane's next issue to the bank follows the rejected one.
  task automatic leaps_beside_table(input int bank, input int lane, input int offsets);
    bit [11:0] flow;
    bit [11:0] quiet;
    bit [15:0] number;
    int leaps [$];
    bus_result_t result;
    bit [31:0] command;
    flow = unused_flow(bank);
    quiet = unused_flow(bank);
    number = 16'($urandom);
    uplink_setup(flow, number, 1'b0);
    uplink_setup(quiet, 16'($urandom), 1'b0);
    for (int leap = 0; leap < 8; leap++)
      leaps.push_back(20 * leap);
    for (int offset = 0; offset < offsets; offset++) begin
      fork
        begin
          command = {16'd0, 1'b0, 3'(TABLE_UL_STATE), quiet};
          bus_transfer(1'b1, {20'd0, ADDRESS_TABLE_CMD}, command, 3'd2, result);
          if (result.error || result.aborted)
            fail($sformatf("table read of %03h answered error %0d aborted %0d", quiet, result.error, result.aborted));
          table_cmd_model = command;
        end
        begin
          @(posedge hclk);
          while (!(hsel && htrans == 2'b10 && haddr[11:0] == ADDRESS_TABLE_CMD))
            @(posedge hclk);
          repeat (offset) @(negedge clk);
          send_run(lane, flow, number, leaps);
          number += 16'd160;
        end
      join
      wait_quiet(500, $sformatf("leaps on lane %0d of bank %0d beside a table read", lane, bank));
    end
    table_check(TABLE_UL_STATE, flow);
  endtask

  // Bank b drains 12 held of h from edge t, and a drain step rejects an issue that meets it.
  // Lane near takes g:0 for bank c at t + start and f:E for b at the next edge, so f:E is
  // written to slot 1 while g still holds slot 0, and the other lane takes f:E+16 one edge
  // after f:E. When a drain step rejects f:E, f:E+16 must still be judged after it.
  task automatic behind_second_slot(input int round, input int start, input int near, output bit lost);
    bit [11:0] f;
    bit [11:0] g;
    bit [11:0] h;
    bit [15:0] e;
    int bank;
    int far;
    int lost_count;
    int expected_count;
    longint t;
    string where;
    far = 1 - near;
    bank = (2 * round) % num_banks;
    f = unused_flow(bank);
    h = unused_flow(bank);
    g = unused_flow(bank + 1);
    e = $urandom;
    where = $sformatf("f behind slot 1 of lane %0d, round %0d, g:0 at t+%0d (f %0h E %0h, g %0h, h %0h)", near, round,
                      start, f, e, g, h);
    uplink_setup(f, e, 1'b0);
    uplink_setup(g, 16'd0, 1'b0);
    uplink_setup(h, 16'd0, 1'b0);
    watch_round(f, 1'b0);
    watch_round(g, 1'b0);
    watch_round(h, 1'b0);

    for (int number = 1; number <= 12; number++)
      send_uplink(far, h, 16'(number));
    wait_cycles(42);
    send_uplink(far, h, 16'd0);
    wait_cycles(start);
    send_uplink(near, g, 16'd0);
    send_uplink(near, f, e);
    wait_cycles(2);
    send_uplink(far, f, e + 16'd16);
    wait_cycles(60);
    for (int number = 1; number < 16; number++)
      send_uplink(near, f, e + 16'(number));
    wait_cycles(20);

    t = taken_at(h, 16'd0);
    check_edge(where, g, 16'd0, t + start);
    check_edge(where, f, e, t + start + 1);
    check_edge(where, f, e + 16'd16, t + start + 2);
    end_round('{f, g, h}, where, lost_count, expected_count, lost);
  endtask

  task automatic test_back_to_back();
    int failed;
    bit lost;
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    one_flow_runs(0, 0);
    one_flow_runs(1, 1);
    one_flow_both_lanes(2);
    two_flows_interleaved(3);
    two_flows_interleaved(0);
    contexts_exhausted(num_banks - 1);
    shuffled_windows(12, 6);
    table_behind_hold(1, 24);
    for (int bank = 0; bank < num_banks; bank++)
      for (int lane = 0; lane < 2; lane++)
        leaps_beside_table(bank, lane, 8);

    // above four banks f:E meets a drain step at every third start, with f:E in either lane
    failed = 0;
    for (int near = 0; near < 2; near++)
      for (int start = 4; start <= 9; start++) begin
        behind_second_slot(6 * near + start - 4, start, near, lost);
        failed += lost;
      end
    $display("back to back, f behind slot 1 of the other lane: %0d of 12 rounds lost or misordered a release", failed);
    if (failed != 0)
      fail($sformatf("f:E+16 behind f:E in slot 1 of the other lane, %0d of 12 rounds lost or misordered a release", failed));
    wait_quiet(3000, "back to back");
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    check_counters();
    $display("back to back: %0d released, %0d arrivals, %0d held in the model", uplink_released_total(),
             uplink.arrivals, uplink.held_arrivals);
  endtask

  // the counterexamples of the models of the protocol

  // replay: the flow holds, and an arrival beyond the window has operations right behind it
  task automatic replay_runs(input int bank, input int lane);
    bit [11:0] flows [$];
    bit [11:0] flow;
    bit [11:0] other;
    int held [$][$];
    int runs [$][$];
    held.push_back('{1});
    runs.push_back('{20, 0, 2, 3});
    held.push_back('{1});
    runs.push_back('{20, 21, 22, 23});
    held.push_back('{1, 3});
    runs.push_back('{20, 22, 45, 21});
    held.push_back('{2, 3, 5});
    runs.push_back('{0, 30, 1, 31, 33, 32});
    held.push_back('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    runs.push_back('{16, 0, 17, 40, 41});
    held.push_back('{4});
    runs.push_back('{100, 3, 101, 4, 102});
    foreach (runs[index]) begin
      flow = unused_flow(bank);
      flows.push_back(flow);
      uplink_setup(flow, 16'(2000 * index + 65000), 1'b0);
      send_run(lane, flow, 16'(2000 * index + 65000), held[index]);
      wait_quiet(500, "replay");
      send_run(lane, flow, 16'(2000 * index + 65000), runs[index]);
      complete_flows(flows, "replay");
    end

    // the operations behind the parked arrival belong to other flows of the bank, on both lanes
    flow = unused_flow(bank);
    other = unused_flow(bank);
    flows.push_back(flow);
    flows.push_back(other);
    uplink_setup(flow, 16'd10, 1'b0);
    uplink_setup(other, 16'd50, 1'b0);
    send_run(lane, flow, 16'd10, '{1, 2});
    wait_quiet(500, "replay of other flows");
    send_run(lane, flow, 16'd10, '{30, 0, 31});
    send_run(1 - lane, other, 16'd50, '{1, 0, 2, 3, 5, 4});
    complete_flows(flows, "replay of other flows");
    check_flows(flows);
  endtask

  // the flow holds e+2, its timeout gives up e and e+1, and copies of e+2 arrive around the
  // timeout; every copy is dropped, and e+3 afterwards is released, not dropped as late. Another
  // flow of each bank parks an arrival beyond the window now and then, also while the timeout waits.
  task automatic duplicate_at_timeout(input int round);
    bit [11:0] flows [$];
    bit [11:0] parking [$];
    bit [15:0] parking_base;
    longint held_cycle;
    longint next_park;
    int spacing;
    for (int bank = 0; bank < num_banks; bank++) begin
      flows.push_back(unused_flow(bank));
      uplink_setup(flows[bank], 16'(round * 100 + 7), 1'b0);
      parking.push_back(unused_flow(bank));
      uplink_setup(parking[bank], 16'd0, 1'b0);
    end
    parking_base = 0;
    foreach (flows[bank])
      acc_queue[bank % 2].push_back(uplink_copy(flows[bank], 16'(round * 100 + 9)));
    wait_quiet(500, "duplicate at the timeout");
    held_cycle = cycle;
    wait_cycles(TIMEOUT_CYCLES - 30);
    // copies in bursts of one to four back to back, with gaps that let the timeout start
    next_park = cycle;
    while (cycle < held_cycle + TIMEOUT_CYCLES + 200) begin
      spacing = (round + int'(cycle)) % 4;
      foreach (flows[bank])
        for (int copy = 0; copy <= spacing; copy++)
          acc_queue[(bank + round) % 2].push_back(uplink_copy(flows[bank], 16'(round * 100 + 9)));
      if (cycle >= next_park) begin
        foreach (parking[bank])
          send_run((bank + round + 1) % 2, parking[bank], parking_base, '{1, 20});
        parking_base += 16'd21;
        next_park = cycle + 9 + 4 * (round % 3);
      end
      wait_cycles(spacing + 2 + round % 3);
    end
    wait_quiet(1000, "duplicate at the timeout");
    foreach (flows[bank])
      send_run(bank % 2, flows[bank], 16'(round * 100 + 7), '{3, 4});
    wait_quiet(500, "duplicate at the timeout");
    check_flows(flows);
    check_flows(parking);
  endtask

  // A drain step that waits for a release credit is not lost when an arrival of another flow
  // parks, and the held descriptor leaves soon after its gap is filled, not at its timeout. The
  // stalled N6 lane leaves a different number of releases in the bank each round, so that in one
  // of them the credit returns in the cycle of the park.
  task automatic drain_beside_park(input int bank, input int rounds);
    bit [11:0] filler;
    bit [11:0] draining;
    bit [11:0] parking;
    bit [11:0] flows [$];
    int lane;
    lane = bank % 2;
    filler = unused_flow(bank);
    start_in_order(filler, 16'($urandom));
    for (int count = 0; count < rounds; count++) begin
      draining = unused_flow(bank);
      parking = unused_flow(bank);
      flows.push_back(draining);
      flows.push_back(parking);
      uplink_setup(draining, 16'd100, 1'b0);
      uplink_setup(parking, 16'd200, 1'b0);
      send_uplink(0, draining, 16'd101);
      send_uplink(0, parking, 16'd201);
      wait_quiet(500, "drain beside a park setup");
      wait_cycles(20);

      n6_ready_rate[lane] = 0;
      wait_cycles(4);
      send_in_order(1, filler, count);
      wait_cycles(100);
      send_uplink(0, draining, 16'd100);
      send_uplink(0, parking, 16'd230);
      wait_cycles(60);
      n6_ready_rate[lane] = 100;
      wait_quiet(600, $sformatf("drain beside a park with %0d releases queued", count));
    end
    check_flows(flows);
  endtask

  task automatic test_counterexamples();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    replay_runs(0, 0);
    replay_runs(1, 1);
    for (int round = 0; round < 6; round++)
      duplicate_at_timeout(round);
    drain_beside_park(0, 14);
    pair_beside_drain();
    wait_quiet(3000, "counterexamples");
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    check_counters();
    $display("counterexamples: %0d released, %0d arrivals in the model", uplink_released_total(), uplink.arrivals);
    // one flow on both access lanes, against the ports' order
    lanes_one_flow();
    // the turn of the access lanes after an equal pair of one flow and behind a kept slot
    equal_pair_turn();
    turn_behind_kept_slot();
  endtask

  task automatic test_drain_beside_park();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    drain_beside_park(0, 14);
    drain_beside_park(1, 14);
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    check_counters();
  endtask

  // One flow arrives on both lanes in one cycle for a bank whose drain waits behind a stalled N6
  // lane. Once the lane moves, the drain steps leave the bank free only in some cycles, so the
  // issue of the lower number can meet a busy cycle and be rejected while the other lane's issue
  // of the higher number meets a free one. The higher number is 20 ahead, so the wrong order
  // drops the lower one as late (runs/mutant_survivors_top.rst).
  task automatic test_pair_beside_drain();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    pair_beside_drain();
  endtask

  task automatic pair_beside_drain();
    bit [11:0] flow;
    bit [11:0] draining;
    bit [15:0] lower;
    for (int round = 0; round < 2 * num_banks; round++) begin
      flow = flow_in(round % num_banks, 170);
      draining = flow_in(round % num_banks, 171);
      if (round < num_banks) begin
        start_in_order(flow, 16'($urandom));
        start_in_order(draining, 16'($urandom));
      end
      for (int step = 1; step < 16; step++)
        send_uplink(0, draining, in_order_next[draining] + 16'(step));
      wait_quiet(500, "pair beside a drain setup");

      n6_ready_rate[round % num_banks % 2] = 0;
      wait_cycles(4);
      send_in_order(0, draining, 1);
      in_order_next[draining] += 16'd15;
      wait_cycles(30);
      lower = in_order_next[flow];
      send_uplink_together(flow, round < num_banks ? lower : lower + 16'd20, flow,
                           round < num_banks ? lower + 16'd20 : lower);
      in_order_next[flow] = lower + 16'd21;
      wait_cycles(20);
      n6_ready_rate[round % num_banks % 2] = 100;
      wait_quiet(600, $sformatf("pair beside a drain in bank %0d", round % num_banks));
    end
    check_counters();
  endtask

  // timeouts of every context of one bank in one epoch

  longint burst_accepted [longint];
  int burst_timeouts = 0;
  int burst_worst = 0;
  bit burst_watch = 0;
  longint burst_phase_base = 0;
  bit [11:0] burst_order [$];
  bit [3:0] burst_context [4096];

  function automatic bit flow_listed(bit [11:0] flow, bit [11:0] flows [$]);
    foreach (flows[index])
      if (flows[index] == flow)
        return 1;
    return 0;
  endfunction

  // latency of each held number's release, from its acceptance at the access port
  task automatic watch_timeouts(input bit [11:0] flows [$], input bit [15:0] top);
    longint key;
    int latency;
    while (burst_watch) begin
      @(posedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        if (acc_valid[lane] && acc_ready[lane] === 1'b1 && flow_listed(flow_of(acc_desc[lane]), flows))
          burst_accepted[{flow_of(acc_desc[lane]), uplink_sequence_of(acc_desc[lane])}] = cycle;
        if (n6_valid[lane] && n6_ready[lane]) begin
          key = {flow_of(n6_desc[lane]), uplink_sequence_of(n6_desc[lane])};
          if (uplink_sequence_of(n6_desc[lane]) == top && burst_accepted.exists(key)) begin
            latency = int'(cycle - burst_accepted[key]);
            burst_timeouts++;
            burst_order.push_back(flow_of(n6_desc[lane]));
            if (latency > burst_worst)
              burst_worst = latency;
            if (latency < TIMEOUT_CYCLES || latency > TIMEOUT_LIMIT + timeout_slack)
              fail($sformatf("flow %0h sequence_number %0d released %0d cycles after acceptance, outside %0d to %0d",
                             flow_of(n6_desc[lane]), top, latency, TIMEOUT_CYCLES, TIMEOUT_LIMIT + timeout_slack));
            burst_accepted.delete(key);
          end
        end
      end
    end
  endtask

  // Sixteen flows take every context of the bank: the top slot of each first, back to back on
  // both lanes and within one epoch, then the 14 numbers below it, so each context flushes 16
  // steps at its timeout. In-order flows of the same bank keep both lanes offering until the
  // last timeout has left.
  task automatic timeout_burst_bank(input int bank, input int phase, input int parks);
    bit [11:0] flows [$];
    bit [11:0] parked [$];
    bit [11:0] steady [$];
    bit [15:0] steady_next [$];
    longint start;
    longint expiry;
    int turn;
    for (int index = 0; index < 16; index++) begin
      flows.push_back(unused_flow(bank));
      uplink_setup(flows[index], 16'd0, 1'b0);
    end
    for (int index = 0; index < 4; index++) begin
      steady.push_back(unused_flow(bank));
      uplink_setup(steady[index], 16'd0, 1'b0);
      steady_next.push_back(16'd0);
    end
    wait_quiet(500, "timeout burst setup");
    while ((cycle - burst_phase_base) % 82 != phase)
      @(negedge clk);
    expiry = cycle - phase + 26 * 82;

    burst_watch = 1;
    fork
      watch_timeouts(flows, 16'd15);
    join_none
    foreach (flows[index])
      send_uplink(index % 2, flows[index], 16'd15);
    for (int number = 1; number < 15; number++)
      foreach (flows[index])
        send_uplink(index % 2, flows[index], 16'(number));
    wait_cycles(300);
    if (uplink.contexts_used[bank] != 16)
      fail($sformatf("timeout burst: bank %0d holds %0d contexts, expected 16", bank, uplink.contexts_used[bank]));
    foreach (flows[index]) begin
      bit [63:0] row;
      table_read(TABLE_UL_STATE, flows[index], row);
      burst_context[flows[index]] = row[21:18];
    end
    burst_order.delete();

    // flows 0 and 1 of the steady set on lane 0, 2 and 3 on lane 1; arrivals beyond the
    // window of the first flows are offered just before the expiry
    start = cycle;
    turn = 0;
    while (cycle < start + TIMEOUT_LIMIT + 100) begin
      if (cycle == expiry - 8)
        for (int index = 0; index < parks; index++) begin
          send_uplink(index % 2, flows[index], 16'd20);
          parked.push_back(flows[index]);
        end
      for (int lane = 0; lane < 2; lane++)
        if (acc_queue[lane].size() < 2) begin
          send_uplink(lane, steady[2 * lane + turn], steady_next[2 * lane + turn]);
          steady_next[2 * lane + turn]++;
        end
      turn = 1 - turn;
      @(negedge clk);
    end
    wait_quiet(3000, "timeout burst");
    burst_watch = 0;
    wait_cycles(2);
    if (parks != 0)
      complete_flows(parked, "timeout burst with parks");

    // all are flagged while the first is flushed, so the rest leave in context order
    for (int index = 2; index < burst_order.size() && parks == 0; index++)
      if (burst_context[burst_order[index]] < burst_context[burst_order[index - 1]])
        fail($sformatf("timeout burst: bank %0d served context %0d after context %0d", bank,
                       burst_context[burst_order[index]], burst_context[burst_order[index - 1]]));
    check_flows(flows);
    check_flows(steady);
  endtask

  // One flow parks every arrival: each is 16 ahead of the last and of the number it holds.
  // The timeout of another flow of the bank must still be served within its bound.
  task automatic timeout_behind_parks(input int bank);
    bit [11:0] waiting;
    bit [11:0] parking;
    bit [11:0] flows [$];
    longint start;
    int number;
    waiting = unused_flow(bank);
    parking = unused_flow(bank);
    flows.push_back(waiting);
    uplink_setup(waiting, 16'd0, 1'b0);
    uplink_setup(parking, 16'd0, 1'b0);
    wait_quiet(500, "timeout behind parks setup");
    burst_watch = 1;
    fork
      watch_timeouts(flows, 16'd1);
    join_none
    send_uplink(0, waiting, 16'd1);
    send_uplink(1, parking, 16'd1);
    start = cycle;
    number = 17;
    while (cycle < start + TIMEOUT_LIMIT + 600) begin
      if (acc_queue[1].size() < 2) begin
        send_uplink(1, parking, 16'(number));
        number += 16;
      end
      @(negedge clk);
    end
    wait_quiet(3000, "timeout behind parks");
    burst_watch = 0;
    wait_cycles(2);
    if (burst_timeouts != 1)
      fail($sformatf("timeout behind parks: %0d timeouts seen, expected 1", burst_timeouts));
    flows.push_back(parking);
    complete_flows(flows, "timeout behind parks");
    check_flows(flows);
  endtask

  task automatic test_timeout_burst();
    int rounds;
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    // epochs start at the end of the core reset, which is 258 cycles before the ports are ready
    burst_phase_base = cycle - (ready_after_reset() - 3);
    // a fifth round offers three arrivals beyond the window just before the expiry
    rounds = 5;
    for (int round = 0; round < rounds; round++)
      timeout_burst_bank(round % num_banks, 4 + 16 * (round % 4), (round == 4) ? 3 : 0);
    if (burst_timeouts != 16 * rounds)
      fail($sformatf("timeout burst: %0d timeouts seen, expected %0d", burst_timeouts, 16 * rounds));
    burst_timeouts = 0;
    timeout_behind_parks(0);
    $display("timeout burst: worst release %0d cycles after acceptance, limit %0d", burst_worst,
             TIMEOUT_LIMIT + timeout_slack);
    if (access_wait_checked == 0)
      fail("timeout burst: no release at its decision was checked against the access wait bound");
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    check_counters();
  endtask

  // one flow on both access lanes

  bit [11:0] turn_flows [16][2];
  bit turn_flows_set [16];

  // The lane that lost the last conflict of two flows for a bank goes first at the next one.
  // Two other flows of the bank meet on both lanes until the other lane has won, as seen from
  // which of them leaves first.
  task automatic give_turn(input int bank, input int lane);
    int first;
    if (!turn_flows_set[bank]) begin
      turn_flows[bank][0] = unused_flow(bank);
      turn_flows[bank][1] = unused_flow(bank);
      start_in_order(turn_flows[bank][0], 16'($urandom));
      start_in_order(turn_flows[bank][1], 16'($urandom));
      turn_flows_set[bank] = 1;
    end
    for (int attempt = 0; attempt < 2; attempt++) begin
      n6_flows.delete();
      send_uplink_together(turn_flows[bank][0], in_order_next[turn_flows[bank][0]], turn_flows[bank][1],
                           in_order_next[turn_flows[bank][1]]);
      in_order_next[turn_flows[bank][0]]++;
      in_order_next[turn_flows[bank][1]]++;
      wait_quiet(500, "turn of the access lanes");
      first = -1;
      foreach (n6_flows[position])
        if (first < 0 && (n6_flows[position] == turn_flows[bank][0] || n6_flows[position] == turn_flows[bank][1]))
          first = n6_flows[position] == turn_flows[bank][0] ? 0 : 1;
      if (first == 1 - lane)
        return;
    end
    fail($sformatf("bank %0d: two conflicts left the turn with lane %0d", bank, 1 - lane));
  endtask

  function automatic void watch_round(bit [11:0] flow, bit more_allowed);
    round_flow[flow] = 1;
    round_more_allowed[flow] = more_allowed;
  endfunction

  // every release the model made for the flows has left the design
  function automatic bit round_complete(bit [11:0] flows [$]);
    bit [15:0] released [$];
    bit found;
    foreach (flows[index]) begin
      released = round_released[flows[index]];
      for (int position = 0; position < uplink.releases[flows[index]].size(); position++) begin
        found = 0;
        foreach (released[step])
          if (released[step] == uplink_sequence_of(uplink.releases[flows[index]][position].descriptor))
            found = 1;
        if (!found)
          return 0;
      end
    end
    return 1;
  endfunction

  // The round ends once its arrivals have left the ports and either every release that the
  // model made has left the design or neither port has moved for 150 cycles. Returns whether
  // a flow lost a release or, without the allowance, left the model's order.
  task automatic end_round(input bit [11:0] flows [$], input string where, output int lost_total, output int expected_total,
                           output bit differs);
    int lost_count;
    bit flow_differs;
    string lost;
    string extra;
    string released;
    string text;
    bit more_allowed;
    int waited;
    waited = 0;
    while (acc_queue[0].size() != 0 || acc_queue[1].size() != 0 || acc_valid != 2'b00
           || (!round_complete(flows) && (cycle < acc_last_taken + 150 || cycle < n6_last_release + 150))) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: arrivals still waiting at the ports after %0d cycles", where, waited));
        break;
      end
    end
    wait_cycles(30);
    lost_total = 0;
    expected_total = 0;
    differs = 0;
    foreach (flows[index]) begin
      expected_total += uplink.releases[flows[index]].size();
      released = "";
      for (int position = 0; position < round_released[flows[index]].size(); position++)
        released = {released, $sformatf(" %0h", round_released[flows[index]][position])};
      if (released == "")
        released = " nothing";
      more_allowed = round_more_allowed[flows[index]];
      end_round_flow(flows[index], lost_count, flow_differs, lost, extra);
      lost_total += lost_count;
      differs |= flow_differs;
      if (flow_differs) begin
        text = $sformatf("%s: flow %0h", where, flows[index]);
        if (lost != "")
          text = {text, " lost", lost};
        if (extra != "")
          text = {text, ", released beyond the model", extra};
        if (!more_allowed)
          text = {text, ", released", released};
        $display("%s", text);
      end
    end
  endtask

  function automatic longint taken_at(bit [11:0] flow, bit [15:0] number);
    return round_taken.exists({flow, number}) ? round_taken[{flow, number}] : -1;
  endfunction

  // the arrivals land on the edges the case names, else the case tests nothing
  function automatic void check_edge(string where, bit [11:0] flow, bit [15:0] number, longint expected);
    if (taken_at(flow, number) != expected)
      fail($sformatf("%s: flow %0h sequence_number %0h taken at edge %0d, not %0d", where, flow, number,
                     taken_at(flow, number), expected));
  endfunction

  // Flow h holds 1 to 12 on lane 1, and h:0 about 30 cycles later, at edge t, starts a drain of
  // 12 that keeps the bank busy. Lane 0 then takes g:0 at t + start and f:E one edge later, in
  // the edge in which lane 1 takes f:E+16. When the bank frees, lane 0's oldest slot for it is
  // g:0, and the turn is lane 1's, yet f:E must be judged ahead of f:E+16 and released, and
  // f:E+16 held at distance 15 until the gap is filled.
  task automatic turn_behind_drain(input int round, input int start, input int turn, output bit lost);
    bit [11:0] f;
    bit [11:0] g;
    bit [11:0] h;
    bit [15:0] e;
    int bank;
    int lost_count;
    int expected_count;
    longint t;
    string where;
    bank = round % num_banks;
    f = unused_flow(bank);
    g = unused_flow(bank);
    h = unused_flow(bank);
    e = $urandom;
    where = $sformatf("case 1 round %0d, turn %0d, g:0 at t+%0d (f %0h E %0h, g %0h, h %0h)", round, turn, start, f, e,
                      g, h);
    uplink_setup(f, e, 1'b0);
    uplink_setup(g, 16'd0, 1'b0);
    uplink_setup(h, 16'd0, 1'b0);
    give_turn(bank, turn);
    watch_round(f, 1'b0);
    watch_round(g, 1'b0);
    watch_round(h, 1'b0);

    for (int number = 1; number <= 12; number++)
      send_uplink(1, h, 16'(number));
    wait_cycles(42);
    send_uplink(1, h, 16'd0);
    wait_cycles(start);
    send_uplink(0, g, 16'd0);
    send_uplink(0, f, e);
    wait_cycles(1);
    send_uplink(1, f, e + 16'd16);
    wait_cycles(60);
    for (int number = 1; number < 16; number++)
      send_uplink(0, f, e + 16'(number));
    wait_cycles(20);

    t = taken_at(h, 16'd0);
    check_edge(where, g, 16'd0, t + start);
    check_edge(where, f, e, t + start + 1);
    check_edge(where, f, e + 16'd16, t + start + 1);
    end_round('{f, g, h}, where, lost_count, expected_count, lost);
  endtask

  // Bank idle: lane 0 takes g:0 at edge t and f:E at t+1, lane 1 takes f:E+16 at t+1.
  task automatic pair_behind_other_flow(input int round, input int turn, output bit lost);
    bit [11:0] f;
    bit [11:0] g;
    bit [15:0] e;
    int bank;
    int lost_count;
    int expected_count;
    longint t;
    string where;
    bank = round % num_banks;
    f = unused_flow(bank);
    g = unused_flow(bank);
    e = $urandom;
    where = $sformatf("case 2 round %0d, turn %0d (f %0h E %0h, g %0h)", round, turn, f, e, g);
    uplink_setup(f, e, 1'b0);
    uplink_setup(g, 16'd0, 1'b0);
    give_turn(bank, turn);
    watch_round(f, 1'b0);
    watch_round(g, 1'b0);

    send_uplink(0, g, 16'd0);
    send_uplink(0, f, e);
    wait_cycles(1);
    send_uplink(1, f, e + 16'd16);
    wait_cycles(60);
    for (int number = 1; number < 16; number++)
      send_uplink(0, f, e + 16'(number));
    wait_cycles(20);

    t = taken_at(g, 16'd0);
    check_edge(where, f, e, t + 1);
    check_edge(where, f, e + 16'd16, t + 1);
    end_round('{f, g}, where, lost_count, expected_count, lost);
  endtask

  // As the first case without g: lane 0 takes f:E at t + start while h drains, and lane 1
  // takes f:E+16 at t + start + behind.
  task automatic pair_across_drain(input int round, input int start, input int behind, output bit lost);
    bit [11:0] f;
    bit [11:0] h;
    bit [15:0] e;
    int bank;
    int lost_count;
    int expected_count;
    longint t;
    string where;
    bank = round % num_banks;
    f = unused_flow(bank);
    h = unused_flow(bank);
    e = $urandom;
    where = $sformatf("case 3 round %0d, f:E at t+%0d, f:E+16 at t+%0d (f %0h E %0h, h %0h)", round, start,
                      start + behind, f, e, h);
    uplink_setup(f, e, 1'b0);
    uplink_setup(h, 16'd0, 1'b0);
    watch_round(f, 1'b0);
    watch_round(h, 1'b0);

    for (int number = 1; number <= 12; number++)
      send_uplink(1, h, 16'(number));
    wait_cycles(42);
    send_uplink(1, h, 16'd0);
    wait_cycles(start);
    send_uplink(0, f, e);
    wait_cycles(behind);
    send_uplink(1, f, e + 16'd16);
    wait_cycles(60);
    for (int number = 1; number < 16; number++)
      send_uplink(0, f, e + 16'(number));
    wait_cycles(20);

    t = taken_at(h, 16'd0);
    check_edge(where, f, e, t + start);
    check_edge(where, f, e + 16'd16, t + start + behind);
    end_round('{f, h}, where, lost_count, expected_count, lost);
  endtask

  // One flow, 64 numbers in four blocks of 16, each block permuted, every number on a lane
  // chosen at random and both lanes offering one a cycle. Whatever the model releases from
  // the arrivals in the ports' order the design must release too.
  task automatic shuffled_lanes(input int index, output int lost_count, output int released_count);
    bit [11:0] flow;
    bit [15:0] base;
    int order [$];
    bit lost;
    bit [11:0] flows [$];
    flow = unused_flow(index % num_banks);
    base = $urandom;
    uplink_setup(flow, base, 1'b0);
    wait_quiet(500, "shuffled lanes setup");
    watch_round(flow, 1'b1);
    for (int block = 0; block < 4; block++) begin
      order.delete();
      for (int offset = 0; offset < 16; offset++)
        order.push_back(16 * block + offset);
      order.shuffle();
      foreach (order[position])
        send_uplink($urandom_range(1, 0), flow, base + 16'(order[position]));
    end
    flows.push_back(flow);
    end_round(flows, $sformatf("case 4 flow %0h from %0h", flow, base), lost_count, released_count, lost);
  endtask

  task automatic test_lanes_one_flow();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    lanes_one_flow();
  endtask

  task automatic lanes_one_flow();
    int rounds;
    int failed;
    int lost_count;
    int lost_total;
    int released_count;
    int released_total;
    bit lost;

    // the turn is lane 1's, then lane 0's
    rounds = 0;
    failed = 0;
    for (int turn = 1; turn >= 0; turn--)
      for (int start = 4; start <= 11; start++) begin
        turn_behind_drain(rounds, start, turn, lost);
        failed += lost;
        rounds++;
      end
    $display("lanes one flow, case 1: %0d of %0d rounds lost or misordered a release", failed, rounds);
    if (failed != 0)
      fail($sformatf("case 1: f:E behind g:0 on lane 0 and f:E+16 on lane 1, %0d of %0d rounds lost or misordered a release",
                     failed, rounds));

    rounds = 0;
    failed = 0;
    for (int round = 0; round < 8; round++) begin
      pair_behind_other_flow(round, round % 2, lost);
      failed += lost;
      rounds++;
    end
    $display("lanes one flow, case 2: %0d of %0d rounds lost or misordered a release", failed, rounds);
    if (failed != 0)
      fail($sformatf("case 2: f:E behind g:0 on lane 0 and f:E+16 on lane 1 at an idle bank, %0d of %0d rounds lost or misordered a release",
                     failed, rounds));

    rounds = 0;
    failed = 0;
    for (int start = 2; start <= 7; start++)
      for (int behind = 1; behind <= 7; behind++) begin
        pair_across_drain(rounds, start, behind, lost);
        failed += lost;
        rounds++;
      end
    $display("lanes one flow, case 3: %0d of %0d rounds lost or misordered a release", failed, rounds);
    if (failed != 0)
      fail($sformatf("case 3: f:E on lane 0 during a drain and f:E+16 on lane 1 after it, %0d of %0d rounds lost or misordered a release",
                     failed, rounds));

    // the counters agree with the model only when every round did
    wait_quiet(3000, "lanes one flow");
    if (errors == 0)
      check_counters();

    // The design may release more than the ports' order here, so the counters are not compared.
    // A flow that parks and flushes behind both full lanes keeps its bank busy for longer than
    // the ready check at rest allows, so that check is off meanwhile.
    lost_total = 0;
    released_total = 0;
    check_idle_ready = 0;
    for (int index = 0; index < 6; index++) begin
      shuffled_lanes(index, lost_count, released_count);
      lost_total += lost_count;
      released_total += released_count;
    end
    check_idle_ready = 1;
    $display("lanes one flow, case 4: %0d of %0d descriptors that the ports' order releases were lost, %0d sent",
             lost_total, released_total, 6 * 64);
    if (lost_total != 0)
      fail($sformatf("case 4: one flow shuffled over both lanes, %0d of %0d descriptors that the ports' order releases were lost",
                     lost_total, released_total));
    wait_quiet(3000, "lanes one flow");
    if (uplink.held_total() != 0)
      fail($sformatf("the model still holds %0d descriptors", uplink.held_total()));
    $display("lanes one flow: %0d cycles", cycle);
  endtask

  // both access lanes take a descriptor at one edge, once neither holds another one
  task automatic offer_pair(input descriptor_t lane_0, input descriptor_t lane_1, input string where);
    longint accepted_before [2];
    int waited;
    while (acc_queue[0].size() != 0 || acc_queue[1].size() != 0 || acc_valid !== 2'b00 || acc_ready !== 2'b11)
      @(negedge clk);
    accepted_before = acc_accepted;
    acc_queue[0].push_back(lane_0);
    acc_queue[1].push_back(lane_1);
    waited = 0;
    while (acc_accepted[0] == accepted_before[0] && acc_accepted[1] == accepted_before[1] && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (acc_accepted[0] != accepted_before[0] + 1 || acc_accepted[1] != accepted_before[1] + 1)
      fail($sformatf("%s: the pair was not taken at one edge", where));
  endtask

  // After a core reset the first and the last bank each take, a step at a time and idle
  // between the steps: f:E on both lanes at one edge, three pairs of g on lane 0 and h on
  // lane 1 at one edge, f on both lanes twice, and g and h once more. The turn settles every
  // pair and flips, so the winners alternate from lane 0. An equal pair's winner is the lane
  // whose copy of f is released. Only two banks take part, so that +test=counterexamples
  // stays inside its watchdog at 10 banks.
  task automatic equal_pair_turn();
    int banks [2];
    bit [11:0] f [2];
    bit [11:0] g [2];
    bit [11:0] h [2];
    bit [11:0] watched [$];
    descriptor_t copies [2][2];
    descriptor_t released;
    bit equal;
    string kind;
    int first;
    int waited;
    int wrong;
    int pairs;
    int lost_total;
    int expected_total;
    bit differs;
    string where;

    uplink_reset();
    banks = '{0, num_banks - 1};
    foreach (banks[index]) begin
      f[index] = unused_flow(banks[index]);
      g[index] = unused_flow(banks[index]);
      h[index] = unused_flow(banks[index]);
      start_in_order(f[index], 16'($urandom));
      start_in_order(g[index], 16'($urandom));
      start_in_order(h[index], 16'($urandom));
    end

    wrong = 0;
    pairs = 0;
    for (int step = 0; step < 7; step++) begin
      equal = step == 0 || step == 4 || step == 5;
      equal_pair_first = step % 2;
      n6_flows.delete();
      watched.delete();
      foreach (banks[index]) begin
        where = $sformatf("turn after an equal pair, step %0d, bank %0d", step, banks[index]);
        if (equal) begin
          watch_round(f[index], 1'b0);
          watched.push_back(f[index]);
          copies[index][0] = make_uplink(f[index], in_order_next[f[index]], opaque100());
          copies[index][1] = make_uplink(f[index], in_order_next[f[index]], opaque100());
          offer_pair(copies[index][0], copies[index][1], where);
          in_order_next[f[index]]++;
        end else begin
          offer_pair(make_uplink(g[index], in_order_next[g[index]], opaque100()),
                     make_uplink(h[index], in_order_next[h[index]], opaque100()), where);
          in_order_next[g[index]]++;
          in_order_next[h[index]]++;
        end
        wait_cycles(4);
      end

      if (equal) begin
        waited = 0;
        while (!round_complete(watched) && waited < 500) begin
          @(negedge clk);
          waited++;
        end
      end else begin
        wait_quiet(500, $sformatf("turn after an equal pair, step %0d", step));
      end

      foreach (banks[index]) begin
        first = -1;
        if (equal) begin
          if (round_released_descriptor[f[index]].size() != 0) begin
            released = round_released_descriptor[f[index]][0];
            if (released == copies[index][0])
              first = 0;
            else if (released == copies[index][1])
              first = 1;
          end
        end else begin
          foreach (n6_flows[position])
            if (first < 0 && (n6_flows[position] == g[index] || n6_flows[position] == h[index]))
              first = n6_flows[position] == g[index] ? 0 : 1;
        end
        pairs++;
        if (first != step % 2) begin
          wrong++;
          kind = equal ? "f on both lanes" : "g and h";
          $display("turn after an equal pair, step %0d, bank %0d: %s (f %0h, g %0h, h %0h), lane %0d went first, lane %0d should win",
                   step, banks[index], kind, f[index], g[index], h[index], first, step % 2);
        end
      end
      if (equal)
        end_round(watched, $sformatf("turn after an equal pair, step %0d", step), lost_total, expected_total, differs);
      wait_cycles(40);
    end
    equal_pair_first = 0;

    $display("turn after an equal pair: %0d of %0d pairs went against the turn", wrong, pairs);
    if (wrong != 0)
      fail($sformatf("turn after an equal pair: %0d of %0d pairs went against the turn", wrong, pairs));
    wait_quiet(1000, "turn after an equal pair");
    check_counters();
  endtask

  task automatic test_lane_turns();
    power_on(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    foreach (flow_index_used[bank])
      flow_index_used[bank] = 0;
    equal_pair_turn();
    turn_behind_kept_slot();
  endtask

  // Lane L loses bank c at edge t - 1 (x on lane 0, y on lane 1), and at edge t g (lane 0)
  // and h (lane 1) for bank b are written. Above four banks lane L then issues its slot ahead
  // of its arrival, so the other lane's arrival goes first; at 4 banks the two meet at bank b.
  // Either way the next pair of g and h at bank b must be won by the lane that went second.
  task automatic turn_behind_kept_slot();
    int bank;
    int other;
    bit [11:0] x;
    bit [11:0] y;
    bit [11:0] g;
    bit [11:0] h;
    int first [2];
    int wrong;

    // the flows that give_turn kept were set up before the last core reset
    foreach (turn_flows_set[index])
      turn_flows_set[index] = 0;
    bank = 0;
    other = num_banks - 1;
    x = unused_flow(other);
    y = unused_flow(other);
    g = unused_flow(bank);
    h = unused_flow(bank);
    start_in_order(x, 16'($urandom));
    start_in_order(y, 16'($urandom));
    start_in_order(g, 16'($urandom));
    start_in_order(h, 16'($urandom));
    wrong = 0;
    for (int lane = 0; lane < 2; lane++) begin
      give_turn(bank, lane);
      give_turn(other, 1 - lane);
      wait_cycles(40);
      for (int pair = 0; pair < 2; pair++) begin
        n6_flows.delete();
        while (acc_queue[0].size() != 0 || acc_queue[1].size() != 0 || acc_valid !== 2'b00 || acc_ready !== 2'b11)
          @(negedge clk);
        if (pair == 0) begin
          send_in_order(0, x, 1);
          send_in_order(1, y, 1);
        end
        send_in_order(0, g, 1);
        send_in_order(1, h, 1);
        wait_quiet(500, "turn behind a kept slot");
        first[pair] = -1;
        foreach (n6_flows[position])
          if (first[pair] < 0 && (n6_flows[position] == g || n6_flows[position] == h))
            first[pair] = n6_flows[position] == g ? 0 : 1;
        wait_cycles(40);
      end
      $display("turn behind a kept slot, lane %0d behind x: g and h went lane %0d first, then lane %0d first",
               lane, first[0], first[1]);
      if (first[0] < 0 || first[1] != 1 - first[0])
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("turn behind a kept slot: %0d of 2 pairs at bank %0d were not won by the lane that went second before",
                     wrong, bank));
  endtask

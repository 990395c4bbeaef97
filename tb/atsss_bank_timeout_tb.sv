`timescale 1ns/1ps

module atsss_bank_timeout_tb;

  // terms of the latest timeout release, specification section Timeout, in cycles
  localparam int EPOCH = 82;
  localparam int EXPIRED_AGE = 26;
  localparam int HOLD_TO_EXPIRY = EXPIRED_AGE * EPOCH;
  localparam int FLAG_AND_WAIT = 5;
  localparam int PARKS = 6;
  localparam int PARK_CYCLES = 9;
  localparam int CONTEXTS = 16;
  localparam int CONTEXT_CYCLES = 23;
  localparam int STEP_TO_HEAD = 5;
  localparam int EXPIRY_TO_RELEASE = FLAG_AND_WAIT + PARKS * PARK_CYCLES + CONTEXTS * CONTEXT_CYCLES + STEP_TO_HEAD;
  localparam int RELEASE_BOUND = HOLD_TO_EXPIRY + EXPIRY_TO_RELEASE;
  localparam int EARLIEST_RELEASE = 2048;

  localparam int BANK = 3;
  localparam int SWEEP_CYCLES = 256;
  localparam int CALENDAR = 4096;

  // encodings of the sequencer's states and of a flush step
  localparam bit [2:0] PARK_LOAD = 3'd1;
  localparam bit [2:0] TIMEOUT_WAIT = 3'd5;
  localparam bit [2:0] TIMEOUT_EVALUATE = 3'd6;
  localparam bit [2:0] KIND_FLUSH = 3'd4;

  // clock, reset and sweep

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst = 1'b1;
  logic sweep_active = 1'b0;
  logic [7:0] sweep_address = 8'd0;

  // bank ports

  wire ul_busy;
  logic ul_valid = 1'b0;
  logic [127:0] ul_descriptor = '0;
  logic ul_op = 1'b0;
  logic ul_op_write = 1'b0;
  logic [7:0] ul_op_flow = '0;
  logic [63:0] ul_op_data = '0;
  wire release_valid;
  wire [127:0] release_descriptor;
  wire op_done;
  wire [63:0] op_read_data;
  wire [31:0] count_released;
  wire [31:0] count_dropped;
  wire [31:0] count_skipped;

  // the N6 lane takes a descriptor in every cycle
  wire release_pop = release_valid;

  atsss_bank_ul dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .bank_index         (4'(BANK)),
    .ul_busy            (ul_busy),
    .ul_valid           (ul_valid),
    .ul_descriptor      (ul_descriptor),
    .ul_op              (ul_op),
    .ul_op_write        (ul_op_write),
    .ul_op_flow         (ul_op_flow),
    .ul_op_data         (ul_op_data),
    .release_valid      (release_valid),
    .release_descriptor (release_descriptor),
    .release_pop        (release_pop),
    .op_done            (op_done),
    .op_read_data       (op_read_data),
    .count_released     (count_released),
    .count_dropped      (count_dropped),
    .count_skipped      (count_skipped)
  );

  // bench state

  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  string phase = "reset";

  always @(posedge clk)
    cycle <= cycle + 1;

  // +error_limit lets a run on a faulty sequencer go on to its figures
  int error_limit = 30;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL at cycle %0d (%s): %s", cycle, phase, text);
    if (errors == error_limit) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic bit per_mille(int rate);
    return $urandom_range(999, 0) < rate;
  endfunction

  function automatic int key_of(bit [7:0] flow, bit [15:0] number);
    return {8'd0, flow, number};
  endfunction

  // one record for every descriptor sent and not yet released or dropped
  typedef struct {
    bit [127:0] descriptor;
    bit landed;
    bit held;
    longint hold_cycle;
    int hold_prescale;
    bit timed_out;
    bit taken;
    longint take_cycle;
  } record_t;

  record_t records [int];

  // the bank's contexts as the decisions left them: the record key in each slot, or -1
  int slot_key [16][16];
  int hold_order [$];

  // offers: a calendar of arrivals still on their way, the arrivals at the bank, table writes
  bit [127:0] calendar [CALENDAR][$];
  bit [127:0] offered [$];
  bit [24:0] setups [$];
  longint arrivals = 0;

  // per-flow release order
  bit released_any [256];
  bit [15:0] released_last [256];

  // counts and figures
  typedef struct {
    longint arrivals;
    longint holds;
    longint releases;
    longint timeouts;
    longint evaluations;
    longint empty_evaluations;
    longint empty_to_next;
    longint left_targets;
    longint timeout_skips;
    longint parks;
    longint full_cycles;
    int held_worst;
    int held_worst_flow;
    int held_worst_sequence;
    int timed_out_earliest;
    int timed_out_worst;
    int hold_to_expiry_least;
    int hold_to_expiry_most;
    int expiry_to_flag_worst;
    int flag_to_evaluation_worst;
    int contexts_ahead_worst;
    int turn_worst;
    int period_parks_worst;
    int step_to_head_worst;
    int expiry_to_release_worst;
  } figures_t;

  figures_t figures;
  figures_t totals;
  longint phase_start = 0;

  // timeout service as the sequencer shows it
  longint flag_cycle [16];
  longint flag_evaluations [16];
  longint evaluations_total = 0;
  longint last_evaluation = -1;
  bit flagged_period = 0;
  int period_parks = 0;
  longint last_clear [16];
  longint last_masked [16];
  longint free_before [CALENDAR];
  longint free_total = 0;
  bit [2:0] previous_state_next = 3'd0;
  bit [1:0] previous_flush_valid = 2'b00;
  bit [7:0] previous_flush_flow [2];
  longint target_flag_cycle [int];
  longint target_ahead [int];
  longint target_evaluation [int];

  function automatic void clear_figures();
    figures = '{default: 0};
    figures.timed_out_earliest = 1 << 30;
    figures.hold_to_expiry_least = 1 << 30;
    figures.held_worst_flow = -1;
    phase_start = cycle;
  endfunction

  // arrivals and table writes to the bank
  function automatic bit [127:0] descriptor_of(bit [7:0] flow, bit [15:0] number);
    return {$urandom, $urandom, $urandom, $urandom[3:0], number, 4'(BANK), flow};
  endfunction

  function automatic void send(bit [7:0] flow, bit [15:0] number, int delay, bit first = 1'b0);
    bit [127:0] descriptor;
    int key;
    key = key_of(flow, number);
    if (records.exists(key) && !records[key].landed)
      fail($sformatf("bench sent flow %02x number %0d twice", flow, number));
    descriptor = descriptor_of(flow, number);
    records[key] = '{descriptor: descriptor, default: 0};
    if (first)
      offered.push_front(descriptor);
    else if (delay <= 0)
      offered.push_back(descriptor);
    else
      calendar[(cycle + delay) % CALENDAR].push_back(descriptor);
  endfunction

  function automatic void setup(bit [7:0] flow, bit [15:0] expected, bit unsynchronized);
    setups.push_back({flow, unsynchronized, expected});
    released_any[flow] = 0;
  endfunction

  // driven for the next edge, from the registered busy flag of this cycle
  function automatic void drive();
    int index;
    ul_valid = 1'b0;
    ul_op = 1'b0;
    ul_op_write = 1'b0;
    index = cycle % CALENDAR;
    while (calendar[index].size() != 0)
      offered.push_back(calendar[index].pop_front());
    if (ul_busy)
      return;
    if (setups.size() != 0) begin
      bit [24:0] request;
      request = setups.pop_front();
      ul_valid = 1'b1;
      ul_op = 1'b1;
      ul_op_write = 1'b1;
      ul_op_flow = request[24:17];
      ul_op_data = {47'd0, request[16:0]};
    end
    else if (offered.size() != 0) begin
      bit [127:0] descriptor;
      int key;
      descriptor = offered.pop_front();
      key = key_of(descriptor[7:0], descriptor[27:12]);
      records[key].landed = 1'b1;
      ul_valid = 1'b1;
      ul_descriptor = descriptor;
      figures.arrivals++;
      arrivals++;
    end
  endfunction

  // decisions at U4, seen in the cycle they are made
  function automatic void watch_decide();
    bit [7:0] flow;
    bit [15:0] number;
    int key;
    if (dut.context_valid == 16'hffff)
      figures.full_cycles++;
    if (!dut.decide)
      return;
    flow = dut.u3_flow;
    number = dut.u3_value[15:0];
    key = key_of(flow, number);

    if (dut.is_arrival && dut.act_hold) begin
      if (!records.exists(key) || records[key].held)
        fail($sformatf("flow %02x number %0d held but not sent, or held twice", flow, number));
      else begin
        records[key].held = 1'b1;
        records[key].hold_cycle = cycle;
        records[key].hold_prescale = dut.epoch_prescale;
        if (slot_key[dut.hold_index][number[3:0]] >= 0)
          fail($sformatf("flow %02x number %0d held in context %0d slot %0d, which holds another", flow, number,
                         dut.hold_index, number[3:0]));
        slot_key[dut.hold_index][number[3:0]] = key;
        hold_order.push_back(key);
        figures.holds++;
      end
    end

    if (dut.is_arrival && dut.act_drop)
      records.delete(key);

    if (dut.act_take) begin
      int taken;
      taken = slot_key[dut.match_index][dut.lookup_expected];
      if (taken < 0 || taken != key_of(flow, dut.current_expected))
        fail($sformatf("flow %02x takes number %0d from context %0d slot %0d, which the bench has not seen held",
                       flow, dut.current_expected, dut.match_index, dut.lookup_expected));
      else begin
        records[taken].taken = 1'b1;
        records[taken].take_cycle = cycle;
      end
      slot_key[dut.match_index][dut.lookup_expected] = -1;
    end

    // a timeout gives up a gap only below a descriptor that has waited its time
    if (dut.act_step_skip && !dut.sequencer.flush_parked) begin
      int target;
      target = slot_key[dut.target_context][dut.target_slot];
      figures.timeout_skips++;
      if (target < 0)
        fail($sformatf("timeout of context %0d gives up a gap below slot %0d, which the bench has not seen held",
                       dut.target_context, dut.target_slot));
      else if (cycle - records[target].hold_cycle < EARLIEST_RELEASE)
        fail($sformatf("timeout gives up a gap of flow %02x below number %0d, %0d cycles after its hold", flow,
                       target[15:0], cycle - records[target].hold_cycle));
    end

    if (dut.act_park)
      figures.parks++;
    if (dut.act_park && flagged_period) begin
      period_parks++;
      if (period_parks > figures.period_parks_worst)
        figures.period_parks_worst = period_parks;
      if (period_parks == PARKS + 1)
        fail($sformatf("%0d parks while timeouts are flagged, the derivation allows %0d", period_parks, PARKS));
    end
  endfunction

  // the earliest expiry among the slots of a context, as the bench saw them held
  function automatic longint context_expiry(bit [3:0] context_index);
    longint earliest;
    earliest = -1;
    for (int slot = 0; slot < 16; slot++)
      if (slot_key[context_index][slot] >= 0) begin
        longint expiry;
        expiry = records[slot_key[context_index][slot]].hold_cycle
               - records[slot_key[context_index][slot]].hold_prescale + HOLD_TO_EXPIRY;
        if (earliest < 0 || expiry < earliest)
          earliest = expiry;
      end
    return earliest;
  endfunction

  // The scanner's flags and the evaluations of flagged contexts. The scanner reads the
  // context of this cycle's stage registers one cycle earlier, and that read is its own
  // unless the cycle before it went to a park load or a timeout wait.
  function automatic void watch_sequencer();
    bit [3:0] context_index;
    free_before[cycle % CALENDAR] = free_total;
    if (previous_state_next != PARK_LOAD && previous_state_next != TIMEOUT_WAIT)
      free_total++;

    if (dut.sequencer.stage_any && !dut.sequencer.stage_every && !dut.sequencer.stage_expired
        && dut.sequencer.state != TIMEOUT_EVALUATE)
      last_masked[dut.sequencer.stage_context] = cycle - 1;

    if (dut.sequencer.stage_expired && dut.sequencer.state != TIMEOUT_EVALUATE
        && !dut.sequencer.expired_flags[dut.sequencer.stage_context]) begin
      longint start;
      int steps;
      bit [3:0] highest;
      context_index = dut.sequencer.stage_context;
      flag_cycle[context_index] = cycle;
      flag_evaluations[context_index] = evaluations_total;
      if (!flagged_period) begin
        flagged_period = 1'b1;
        period_parks = 0;
        last_evaluation = -1;
      end

      // Every context is read once in every 16 cycles that the scanner has to itself. The
      // bench's view already holds the decisions of this cycle and the last, so a context
      // that they emptied is not judged.
      start = context_expiry(context_index);
      if (start >= 0 && last_clear[context_index] + 1 > start)
        start = last_clear[context_index] + 1;
      if (start >= 0 && last_masked[context_index] + 1 > start)
        start = last_masked[context_index] + 1;
      if (start >= 0 && start < cycle - 1 && cycle - start < CALENDAR
          && free_before[cycle % CALENDAR] - free_before[start % CALENDAR] > CONTEXTS)
        fail($sformatf("context %0d flagged %0d scanner cycles after its slot expired", context_index,
                       free_before[cycle % CALENDAR] - free_before[start % CALENDAR]));

      // nor is a context flagged by a read that its own flush steps, still in U2 and U3, overtake
      steps = 0;
      for (int stage = 0; stage < 2; stage++)
        if (previous_flush_valid[stage] && previous_flush_flow[stage] == dut.sequencer.stage_owner)
          steps++;
      highest = 4'd0;
      for (int offset = 0; offset < 16; offset++)
        if (dut.sequencer.stage_mask[4'(dut.sequencer.stage_expected + offset)])
          highest = 4'(offset);
      if (steps != 0 && highest < steps)
        fail($sformatf("context %0d flagged while its own flush steps release every expired slot", context_index));
    end

    if (dut.sequencer.state == TIMEOUT_EVALUATE)
      last_clear[dut.sequencer.request_context] = cycle;

    if (dut.sequencer.state == TIMEOUT_EVALUATE && !dut.sequencer.park_now) begin
      context_index = dut.sequencer.stage_context;
      figures.evaluations++;
      if (last_evaluation >= 0 && cycle - last_evaluation > figures.turn_worst)
        figures.turn_worst = cycle - last_evaluation;
      last_evaluation = cycle;
      if (!dut.sequencer.stage_any) begin
        // a flagged context found with nothing expired
        figures.empty_evaluations++;
        if ((dut.sequencer.expired_flags & ~(16'd1 << context_index)) != 16'd0)
          figures.empty_to_next++;
      end
      else begin
        int target;
        evaluations_total++;
        figures.timeouts++;
        target = slot_key[context_index][dut.sequencer.stage_target];
        if (target < 0)
          figures.left_targets++;
        else begin
          records[target].timed_out = 1'b1;
          target_flag_cycle[target] = flag_cycle[context_index];
          target_ahead[target] = evaluations_total - 1 - flag_evaluations[context_index];
          target_evaluation[target] = cycle;
        end
      end
    end

    if (flagged_period && dut.sequencer.expired_flags == 16'd0 && !dut.sequencer.stage_expired
        && dut.sequencer.state != TIMEOUT_EVALUATE)
      flagged_period = 1'b0;

    previous_state_next = dut.sequencer.state_next;
    previous_flush_valid = {dut.u3_valid && dut.u3_kind == KIND_FLUSH, dut.u2_valid && dut.u2_kind == KIND_FLUSH};
    previous_flush_flow[0] = dut.u2_flow;
    previous_flush_flow[1] = dut.u3_flow;
  endfunction

  // the head of the release queue, popped in the same cycle
  function automatic void watch_release();
    bit [127:0] descriptor;
    bit [7:0] flow;
    bit [15:0] number;
    bit [15:0] distance;
    int key;
    record_t record;
    int waited;
    if (!release_valid)
      return;
    descriptor = release_descriptor;
    flow = descriptor[7:0];
    number = descriptor[27:12];
    key = key_of(flow, number);
    figures.releases++;
    if (!records.exists(key)) begin
      fail($sformatf("released flow %02x number %0d, which is not waiting to be released", flow, number));
      return;
    end
    record = records[key];
    records.delete(key);
    if (descriptor !== record.descriptor)
      fail($sformatf("flow %02x number %0d released as %032x, sent as %032x", flow, number, descriptor,
                     record.descriptor));

    distance = number - released_last[flow];
    if (released_any[flow] && (distance == 16'd0 || distance[15]))
      fail($sformatf("flow %02x released number %0d after %0d", flow, number, released_last[flow]));
    released_any[flow] = 1'b1;
    released_last[flow] = number;

    if (!record.held)
      return;
    waited = cycle - record.hold_cycle;
    if (waited > RELEASE_BOUND)
      fail($sformatf("flow %02x number %0d released %0d cycles after its hold, bound %0d", flow, number, waited,
                     RELEASE_BOUND));
    if (waited > figures.held_worst) begin
      figures.held_worst = waited;
      figures.held_worst_flow = flow;
      figures.held_worst_sequence = number;
    end
    if (record.taken && cycle - record.take_cycle + 2 > figures.step_to_head_worst)
      figures.step_to_head_worst = cycle - record.take_cycle + 2;
    if (record.taken && cycle - record.take_cycle + 2 > STEP_TO_HEAD)
      fail($sformatf("flow %02x number %0d at the queue head %0d cycles after its step issued", flow, number,
                     cycle - record.take_cycle + 2));

    if (record.timed_out) begin
      longint expiry;
      expiry = record.hold_cycle - record.hold_prescale + HOLD_TO_EXPIRY;
      if (waited < EARLIEST_RELEASE)
        fail($sformatf("flow %02x number %0d timed out %0d cycles after its hold", flow, number, waited));
      if (cycle - expiry > EXPIRY_TO_RELEASE)
        fail($sformatf("flow %02x number %0d released %0d cycles after its expiry, the derivation allows %0d", flow,
                       number, cycle - expiry, EXPIRY_TO_RELEASE));
      if (waited < figures.timed_out_earliest)
        figures.timed_out_earliest = waited;
      if (waited > figures.timed_out_worst)
        figures.timed_out_worst = waited;
      if (expiry - record.hold_cycle < figures.hold_to_expiry_least)
        figures.hold_to_expiry_least = expiry - record.hold_cycle;
      if (expiry - record.hold_cycle > figures.hold_to_expiry_most)
        figures.hold_to_expiry_most = expiry - record.hold_cycle;
      if (cycle - expiry > figures.expiry_to_release_worst)
        figures.expiry_to_release_worst = cycle - expiry;
      if (target_flag_cycle.exists(key)) begin
        if (target_flag_cycle[key] - expiry > figures.expiry_to_flag_worst)
          figures.expiry_to_flag_worst = target_flag_cycle[key] - expiry;
        if (target_evaluation[key] - target_flag_cycle[key] > figures.flag_to_evaluation_worst)
          figures.flag_to_evaluation_worst = target_evaluation[key] - target_flag_cycle[key];
        if (target_ahead[key] > figures.contexts_ahead_worst)
          figures.contexts_ahead_worst = target_ahead[key];
        target_flag_cycle.delete(key);
        target_evaluation.delete(key);
        target_ahead.delete(key);
      end
    end
  endfunction

  // a held descriptor that has outlived the bound fails at once, not only when it leaves
  longint overdue_reported = -1;
  function automatic void watch_overdue();
    while (hold_order.size() != 0 && (!records.exists(hold_order[0]) || !records[hold_order[0]].held))
      void'(hold_order.pop_front());
    if (hold_order.size() != 0 && cycle - records[hold_order[0]].hold_cycle > RELEASE_BOUND
        && overdue_reported != records[hold_order[0]].hold_cycle) begin
      overdue_reported = records[hold_order[0]].hold_cycle;
      fail($sformatf("flow %02x number %0d still held %0d cycles after its hold", hold_order[0][23:16],
                     hold_order[0][15:0], RELEASE_BOUND + 1));
    end
  endfunction

  // Stimulus tasks wait for this event, so what they send in a cycle is driven in the next.
  event tick;

  always @(negedge clk) begin
    if (!rst && !sweep_active) begin
      watch_decide();
      watch_sequencer();
      watch_release();
      watch_overdue();
      drive();
      -> tick;
    end
  end

  // run control

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit offers_empty();
    if (offered.size() != 0 || setups.size() != 0)
      return 0;
    for (int index = 0; index < CALENDAR; index++)
      if (calendar[index].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit bank_quiet();
    return !ul_busy && !ul_valid && !dut.u1_valid && !dut.u2_valid && !dut.u3_valid && !dut.u4_valid
        && !dut.u5_valid && !release_valid && dut.context_valid == 16'd0 && dut.sequencer.state == 3'd0;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (!offers_empty() && cycle < start + limit)
      @(tick);
    while (!bank_quiet() && cycle < start + limit)
      @(tick);
    wait_cycles(4);
    if (!bank_quiet())
      fail($sformatf("bank not quiet %0d cycles after the last offer: busy %0b, U1 to U5 %0b%0b%0b%0b%0b, contexts %04x, sequencer state %0d, drains %04x, flagged %04x, replays %0d",
                     limit, ul_busy, dut.u1_valid, dut.u2_valid, dut.u3_valid, dut.u4_valid, dut.u5_valid,
                     dut.context_valid, dut.sequencer.state, dut.sequencer.drain_flags,
                     dut.sequencer.expired_flags, dut.sequencer.buffer_count));
  endtask

  function automatic void report(string name);
    $display("phase %s: %0d cycles (%0d with every context in use), %0d arrivals, %0d held, %0d released, %0d parks, %0d timeouts, %0d evaluations",
             name, cycle - phase_start, figures.full_cycles, figures.arrivals, figures.holds, figures.releases,
             figures.parks, figures.timeouts, figures.evaluations);
    $display("phase %s: evaluations with nothing expired %0d (%0d of them followed by another flagged context), timeouts whose target had left %0d, gaps given up by timeouts %0d",
             name, figures.empty_evaluations, figures.empty_to_next, figures.left_targets, figures.timeout_skips);
    if (figures.held_worst_flow >= 0)
      $display("phase %s: latest release after a hold %0d cycles (flow %02x number %0d), bound %0d", name,
               figures.held_worst, figures.held_worst_flow, figures.held_worst_sequence, RELEASE_BOUND);
    if (figures.timeouts != 0)
      $display("phase %s: timed out %0d to %0d cycles after the hold; hold to expiry %0d to %0d, expiry to flag %0d, flag to evaluation %0d, contexts ahead %0d, turn %0d, parks while flagged %0d, step to queue head %0d, expiry to release %0d (derivation %0d)",
               name, figures.timed_out_earliest, figures.timed_out_worst, figures.hold_to_expiry_least,
               figures.hold_to_expiry_most, figures.expiry_to_flag_worst, figures.flag_to_evaluation_worst,
               figures.contexts_ahead_worst, figures.turn_worst, figures.period_parks_worst,
               figures.step_to_head_worst, figures.expiry_to_release_worst, EXPIRY_TO_RELEASE);
    totals.arrivals += figures.arrivals;
    totals.holds += figures.holds;
    totals.releases += figures.releases;
    totals.timeouts += figures.timeouts;
    totals.parks += figures.parks;
    totals.evaluations += figures.evaluations;
    totals.empty_evaluations += figures.empty_evaluations;
    totals.empty_to_next += figures.empty_to_next;
    if (figures.held_worst > totals.held_worst)
      totals.held_worst = figures.held_worst;
    if (figures.timed_out_worst > totals.timed_out_worst)
      totals.timed_out_worst = figures.timed_out_worst;
    if (figures.expiry_to_release_worst > totals.expiry_to_release_worst)
      totals.expiry_to_release_worst = figures.expiry_to_release_worst;
    if (figures.period_parks_worst > totals.period_parks_worst)
      totals.period_parks_worst = figures.period_parks_worst;
  endfunction

  // Random traffic: flows of several rates, each sending in order. A descriptor may be
  // lost, take the slower access, straggle in near its gap's timeout, or be skipped over.
  // Some flows return about when their held descriptor expires, often beyond the window.
  // The access lanes hold at most 16 arrivals for the bank, and a source waits while they are full.
  typedef struct {
    int period_least;
    int period_most;
    int loss;
    int skew_most;
    int straggle;
    int jump;
  } profile_t;

  task automatic random_traffic(longint length);
    profile_t profile [256];
    bit [15:0] next_number [256];
    int skew [256];
    int due [CALENDAR][$];
    longint start;
    start = cycle;

    for (int flow = 0; flow < 256; flow++) begin
      if (flow < 56)
        profile[flow] = '{150, 450, 10, 0, 4, 3};
      else if (flow < 64)
        profile[flow] = '{150, 450, 10, 400, 4, 3};
      else if (flow < 80)
        profile[flow] = '{40, 120, 12, 300, 2, 5};
      else if (flow < 82)
        profile[flow] = '{10, 20, 0, 0, 0, 0};
      else if (flow < 90)
        profile[flow] = '{150, 450, 10, 0, 4, 3};
      else if (flow < 98)
        profile[flow] = '{2040, 2150, 400, 0, 0, 400};
      else
        profile[flow] = '{0, 0, 0, 0, 0, 0};
      skew[flow] = $urandom_range(profile[flow].skew_most, 0);
      // flows 82 to 89 stay unsynchronized from the sweep
      next_number[flow] = (flow >= 82 && flow < 90) ? 16'($urandom) : 16'd0;
      if (flow < 82 || flow >= 90)
        setup(flow, 16'd0, 1'b0);
      if (profile[flow].period_most != 0)
        due[(cycle + $urandom_range(profile[flow].period_most, 1)) % CALENDAR].push_back(flow);
    end

    while (cycle < start + length) begin
      int index;
      index = cycle % CALENDAR;
      while (due[index].size() != 0) begin
        int flow;
        int delay;
        flow = due[index].pop_front();
        if (offered.size() >= 16) begin
          due[(cycle + $urandom_range(4, 1)) % CALENDAR].push_back(flow);
          continue;
        end
        if (per_mille(profile[flow].jump))
          next_number[flow] += 16'($urandom_range(40, 16));
        if (!per_mille(profile[flow].loss)) begin
          delay = $urandom_range(4, 0);
          if ($urandom_range(1, 0) == 1)
            delay += skew[flow];
          if (per_mille(profile[flow].straggle))
            delay = $urandom_range(2300, 1900);
          send(flow, next_number[flow], delay);
        end
        next_number[flow]++;
        due[(cycle + $urandom_range(profile[flow].period_most, profile[flow].period_least)) % CALENDAR].push_back(flow);
      end
      @(tick);
    end
  endtask

  // Flow 1 parks every arrival (1, 17, 33 and on, one every 25 cycles) while flow 2
  // holds number 1 with number 0 lost, so its timeout waits behind the parks.
  task automatic parking_flow(int offset);
    longint start;
    bit [15:0] number;
    setup(8'h01, 16'd0, 1'b0);
    setup(8'h02, 16'd0, 1'b0);
    wait_cycles(20);
    while ((dut.epoch_prescale + 4) % EPOCH != offset)
      @(tick);
    send(8'h02, 16'd1, 0);
    send(8'h01, 16'd1, 0);
    number = 16'd17;
    start = cycle;
    while (cycle < start + RELEASE_BOUND + 600) begin
      if ((cycle - start) % 25 == 0) begin
        send(8'h01, number, 0);
        number += 16'd16;
      end
      @(tick);
    end
  endtask

  // Every context expires in one epoch: 16 flows hold number 15 in the first cycles of an
  // epoch and then numbers 1 to 14, with number 0 lost, while two more flows offer an
  // arrival in every cycle that the bank takes. Late arrivals take no release credit, so
  // the bank is never busy for them and U1 is full when the timeouts start.
  // Arrivals beyond the window of the first flows, if any, are offered around the expiry.
  // With refill, those flows also lack number 8, and number 0 comes just ahead of the
  // arrival beyond the window, which then parks once behind the drain and once more.
  task automatic burst(int offset, bit late, int beyond, int beyond_offset, bit refill = 1'b0);
    longint expiry;
    bit [15:0] steady_next [2];
    for (int flow = 0; flow < 16; flow++)
      setup(8'(16 + flow), 16'd0, 1'b0);
    for (int index = 0; index < 2; index++) begin
      setup(8'(32 + index), late ? 16'h8000 : 16'd0, 1'b0);
      steady_next[index] = 16'd0;
    end
    wait_quiet(1000);

    // a hold is decided four cycles after its offer
    while ((dut.epoch_prescale + 4) % EPOCH != offset)
      @(tick);
    expiry = cycle + 4 - offset + HOLD_TO_EXPIRY;
    for (int flow = 0; flow < 16; flow++)
      send(8'(16 + flow), 16'd15, 0);
    for (int number = 1; number < 15; number++)
      for (int flow = 0; flow < 16; flow++)
        if (!(refill && number == 8 && flow < beyond))
          send(8'(16 + flow), 16'(number), 0);
    wait_quiet_offers(400);
    if (dut.context_valid != 16'hffff)
      fail($sformatf("burst holds contexts %04x, expected all 16", dut.context_valid));

    while (cycle < expiry + EXPIRY_TO_RELEASE + 100) begin
      if (cycle == expiry + beyond_offset)
        for (int flow = beyond - 1; flow >= 0; flow--) begin
          send(8'(16 + flow), 16'd40, 0, 1'b1);
          if (refill)
            send(8'(16 + flow), 16'd0, 0, 1'b1);
        end
      if (offered.size() < 2)
        for (int index = 0; index < 2; index++) begin
          send(8'(32 + index), steady_next[index], 0);
          steady_next[index]++;
        end
      @(tick);
    end
  endtask

  task automatic wait_quiet_offers(int limit);
    longint start;
    start = cycle;
    while (!offers_empty() && cycle < start + limit)
      @(tick);
    if (!offers_empty())
      fail($sformatf("offers not taken within %0d cycles", limit));
  endtask

  function automatic void check_end();
    if (records.size() != 0) begin
      int key;
      void'(records.first(key));
      fail($sformatf("%0d descriptors neither released nor dropped, the first flow %02x number %0d", records.size(),
                     key[23:16], key[15:0]));
    end
    for (int context_index = 0; context_index < 16; context_index++)
      for (int slot = 0; slot < 16; slot++)
        if (slot_key[context_index][slot] >= 0)
          fail($sformatf("context %0d slot %0d still held by the bench's view", context_index, slot));
    if (count_released + count_dropped != arrivals)
      fail($sformatf("%0d arrivals, but the bank counts %0d released and %0d dropped", arrivals, count_released,
                     count_dropped));
    if (count_released != totals.releases)
      fail($sformatf("the bank counts %0d released, the bench saw %0d", count_released, totals.releases));
  endfunction

  longint random_cycles = 15000000;

  // watchdog, well past the cycles that the phases take
  initial begin
    longint limit;
    @(posedge clk);
    limit = random_cycles + 400000;
    while (cycle <= limit)
      @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    foreach (slot_key[context_index, slot])
      slot_key[context_index][slot] = -1;
    foreach (last_clear[context_index]) begin
      last_clear[context_index] = -1;
      last_masked[context_index] = -1;
    end
    totals = '{default: 0};
    $display("bank timeout: seed %0d, bound %0d cycles after the hold, %0d after the expiry, earliest %0d", seed,
             RELEASE_BOUND, EXPIRY_TO_RELEASE, EARLIEST_RELEASE);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    sweep_active <= 1'b1;
    for (int row = 0; row < SWEEP_CYCLES; row++) begin
      sweep_address <= 8'(row);
      @(posedge clk);
    end
    sweep_active <= 1'b0;
    @(tick);

    phase = "random";
    clear_figures();
    random_traffic(random_cycles);
    wait_quiet(RELEASE_BOUND + 2000);
    report(phase);

    phase = "parking";
    for (int round = 0; round < 4; round++) begin
      clear_figures();
      parking_flow(20 * round);
      wait_quiet(RELEASE_BOUND + 2000);
      report($sformatf("parking_%0d", round));
    end

    // every context at once, at three points of the epoch and once with in-order arrivals
    // beside it, then with arrivals beyond the window offered around the expiry
    phase = "burst";
    for (int offset = 0; offset < EPOCH - 16; offset += 22) begin
      clear_figures();
      burst(offset, 1'b1, 0, 0);
      wait_quiet(RELEASE_BOUND + 2000);
      report($sformatf("burst_at_%0d", offset));
    end
    clear_figures();
    burst(0, 1'b0, 0, 0);
    wait_quiet(RELEASE_BOUND + 2000);
    report("burst_in_order");
    for (int beyond_offset = -6; beyond_offset <= 20; beyond_offset += 2) begin
      clear_figures();
      burst(0, 1'b1, 3, beyond_offset);
      wait_quiet(RELEASE_BOUND + 2000);
      report($sformatf("burst_beyond_%0d", beyond_offset));
    end
    for (int beyond_offset = -8; beyond_offset <= 4; beyond_offset++) begin
      clear_figures();
      burst(0, 1'b1, 2, beyond_offset, 1'b1);
      wait_quiet(RELEASE_BOUND + 2000);
      report($sformatf("burst_refill_%0d", beyond_offset));
    end

    phase = "end";
    check_end();
    $display("bank timeout: %0d arrivals, %0d held, %0d released, %0d dropped, %0d skips, %0d parks, %0d timeouts",
             totals.arrivals, totals.holds, totals.releases, count_dropped, count_skipped, totals.parks,
             totals.timeouts);
    $display("bank timeout: latest release %0d cycles after the hold, latest timeout %0d, expiry to release %0d, parks while flagged %0d; bound %0d",
             totals.held_worst, totals.timed_out_worst, totals.expiry_to_release_worst, totals.period_parks_worst,
             RELEASE_BOUND);
    $display("bank timeout: %0d evaluations found nothing expired, %0d of them went on to another flagged context",
             totals.empty_evaluations, totals.empty_to_next);
    if (totals.empty_evaluations == 0)
      fail("no evaluation found its flagged context with nothing expired");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

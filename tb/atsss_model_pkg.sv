`timescale 1ns/1ps

package atsss_model_pkg;

  localparam int FLOWS = 4096;
  localparam int MAX_BANKS = 16;
  localparam int CONTEXTS = 16;
  localparam int WINDOW = 16;
  localparam int TIMEOUT_CYCLES = 2048;
  localparam int TIMEOUT_LIMIT = 2564;
  localparam int ACCESS_WAIT_4_BANKS = 631;
  localparam int ACCESS_WAIT_ABOVE_4_BANKS = 1351;
  localparam int RELEASE_PATH = 40;

  typedef bit [127:0] descriptor_t;
  typedef bit [159:0] tunnel_descriptor_t;

  // descriptor fields

  function automatic bit [11:0] flow_of(descriptor_t descriptor);
    return descriptor[11:0];
  endfunction

  function automatic bit [3:0] bank_of(bit [11:0] flow);
    return flow[11:8];
  endfunction

  function automatic bit [7:0] session_of(descriptor_t descriptor);
    return descriptor[19:12];
  endfunction

  function automatic bit [13:0] length_of(descriptor_t descriptor);
    return descriptor[33:20];
  endfunction

  function automatic bit [15:0] uplink_sequence_of(descriptor_t descriptor);
    return descriptor[27:12];
  endfunction

  function automatic descriptor_t make_downlink(bit [11:0] flow, bit [7:0] session, bit [13:0] length, bit [93:0] opaque);
    descriptor_t descriptor;
    descriptor[11:0] = flow;
    descriptor[19:12] = session;
    descriptor[33:20] = length;
    descriptor[127:34] = opaque;
    return descriptor;
  endfunction

  function automatic descriptor_t make_uplink(bit [11:0] flow, bit [15:0] sequence_number, bit [99:0] opaque);
    descriptor_t descriptor;
    descriptor[11:0] = flow;
    descriptor[27:12] = sequence_number;
    descriptor[127:28] = opaque;
    return descriptor;
  endfunction

  // configuration row

  function automatic bit [63:0] make_config(bit [1:0] mode, bit primary, bit [14:0] tunnel0, bit [14:0] tunnel1,
                                            bit [6:0] cost0, bit [6:0] cost1, bit [7:0] loss_threshold,
                                            bit [8:0] rtt_threshold);
    bit [63:0] row;
    row[1:0] = mode;
    row[2] = primary;
    row[17:3] = tunnel0;
    row[32:18] = tunnel1;
    row[39:33] = cost0;
    row[46:40] = cost1;
    row[54:47] = loss_threshold;
    row[63:55] = rtt_threshold;
    return row;
  endfunction

  function automatic bit [63:0] make_metrics(bit [15:0] rtt0, bit [7:0] loss0, bit [15:0] rtt1, bit [7:0] loss1);
    return {8'd0, loss1, rtt1, 8'd0, loss0, rtt0};
  endfunction

  function automatic bit signed [15:0] saturate16(int signed value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  // modulo 2^16 order: a before b
  function automatic bit sequence_before(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = b - a;
    return difference != 0 && difference < 16'h8000;
  endfunction

  typedef struct {
    bit              access;
    bit [14:0]       tunnel;
    bit [15:0]       sequence_number;
    bit [15:0]       next_sequence;
    bit signed [15:0] next_credit;
  } steer_result_t;

  function automatic steer_result_t steer(bit [63:0] row, bit [63:0] metrics, bit [13:0] length,
                                          bit [15:0] sequence_number, bit signed [15:0] credit);
    steer_result_t result;
    bit [1:0] mode;
    bit primary;
    bit [15:0] rtt [2];
    bit [7:0] loss [2];
    int units;
    int signed updated;

    mode = row[1:0];
    primary = row[2];
    rtt[0] = metrics[15:0];
    loss[0] = metrics[23:16];
    rtt[1] = metrics[47:32];
    loss[1] = metrics[55:48];
    units = (int'(length) + 63) / 64;
    result.access = primary;
    result.next_credit = credit;

    case (mode)
      2'd0: begin
        if (rtt[primary][15:7] > row[63:55])
          result.access = !primary;
      end
      2'd1: begin
        if (rtt[1] < rtt[0])
          result.access = 1'b1;
        else if (rtt[0] < rtt[1])
          result.access = 1'b0;
      end
      2'd2: begin
        result.access = credit > 0;
        if (result.access)
          updated = int'(credit) - units * int'(row[46:40]);
        else
          updated = int'(credit) + units * int'(row[39:33]);
        result.next_credit = saturate16(updated);
      end
      default: begin
        if (loss[primary] > row[54:47])
          result.access = !primary;
      end
    endcase

    result.tunnel = result.access ? row[32:18] : row[17:3];
    result.sequence_number = sequence_number;
    result.next_sequence = sequence_number + 16'd1;
    return result;
  endfunction

  // downlink steering state of every flow, in the order the banks take descriptors
  class downlink_model;
    int num_banks;
    bit [63:0] metrics [256];
    bit [15:0] next_sequence [FLOWS];
    bit signed [15:0] credit [FLOWS];

    // configuration versions per flow: [0] is in force, later ones are written but not yet seen
    bit [63:0] config_version [FLOWS][$];
    longint config_done [FLOWS][$];

    longint steered [MAX_BANKS];
    longint unbuilt;
    longint access_units [2];

    function new(int banks);
      num_banks = banks;
      reset();
    endfunction

    function void reset();
      for (int flow = 0; flow < FLOWS; flow++) begin
        next_sequence[flow] = 0;
        credit[flow] = 0;
        config_version[flow].delete();
        config_version[flow].push_back(64'd0);
        config_done[flow].delete();
        config_done[flow].push_back(0);
      end
      foreach (metrics[session])
        metrics[session] = 0;
      foreach (steered[bank])
        steered[bank] = 0;
      unbuilt = 0;
      access_units[0] = 0;
      access_units[1] = 0;
    endfunction

    function bit built(bit [11:0] flow);
      return int'(bank_of(flow)) < num_banks;
    endfunction

    function bit [63:0] config_of(bit [11:0] flow);
      return config_version[flow][config_version[flow].size() - 1];
    endfunction

    // a configuration write issued (pending until a descriptor shows it or it completes)
    function void write_config(bit [11:0] flow, bit [63:0] row, longint done_cycle);
      config_version[flow].push_back(row);
      config_done[flow].push_back(done_cycle);
    endfunction

    function void complete_config(bit [11:0] flow, longint done_cycle);
      config_done[flow][config_done[flow].size() - 1] = done_cycle;
    endfunction

    // config fixed at once, for a quiet flow
    function void set_config(bit [11:0] flow, bit [63:0] row);
      config_version[flow].delete();
      config_version[flow].push_back(row);
      config_done[flow].delete();
      config_done[flow].push_back(0);
    endfunction

    function void set_state(bit [11:0] flow, bit [31:0] row);
      next_sequence[flow] = row[15:0];
      credit[flow] = row[31:16];
    endfunction

    function bit [31:0] state_of(bit [11:0] flow);
      return {credit[flow], next_sequence[flow]};
    endfunction

    // check one tunnel descriptor whose sequence_number number is the flow's next; returns an error text or ""
    function string take(tunnel_descriptor_t tunnel, longint accepted_cycle);
      bit [11:0] flow;
      int first;
      string text;
      steer_result_t result;

      flow = flow_of(tunnel[127:0]);
      first = 0;
      // a version completed before the descriptor was accepted is the oldest it may see
      for (int index = 1; index < config_version[flow].size(); index++)
        if (config_done[flow][index] != 0 && config_done[flow][index] < accepted_cycle)
          first = index;

      text = "";
      for (int index = first; index < config_version[flow].size(); index++) begin
        result = steer(config_version[flow][index], metrics[session_of(tunnel[127:0])], length_of(tunnel[127:0]),
                       next_sequence[flow], credit[flow]);
        if (tunnel[143:128] == result.sequence_number && tunnel[144] == result.access && tunnel[159:145] == result.tunnel) begin
          for (int drop = 0; drop < index; drop++) begin
            void'(config_version[flow].pop_front());
            void'(config_done[flow].pop_front());
          end
          next_sequence[flow] = result.next_sequence;
          credit[flow] = result.next_credit;
          steered[bank_of(flow)]++;
          access_units[result.access] += (int'(length_of(tunnel[127:0])) + 63) / 64;
          return "";
        end
        if (index == first)
          text = $sformatf("flow %0h sequence_number %0h: got access %0d tunnel %0h, expected access %0d tunnel %0h (credit %0d)",
                           flow, tunnel[143:128], tunnel[144], tunnel[159:145], result.access, result.tunnel,
                           credit[flow]);
      end
      return text;
    endfunction
  endclass

  typedef struct {
    descriptor_t descriptor;
    longint not_before;
    longint not_after;
    longint accepted;
  } release_t;

  typedef struct {
    bit [11:0] flow;
    bit [15:0] sequence_number;
    longint held_cycle;
  } hold_record_t;

  // uplink reorder state, applied in the order the access ports take arrivals, the lower
  // number of one flow first within an edge
  class uplink_model;
    int num_banks;
    bit [15:0] expected [FLOWS];
    bit unsynchronized [FLOWS];
    bit has_context [FLOWS];
    bit slot_valid [FLOWS][WINDOW];
    descriptor_t slot_descriptor [FLOWS][WINDOW];
    longint slot_cycle [FLOWS][WINDOW];
    int held_count [FLOWS];
    int contexts_used [MAX_BANKS];
    hold_record_t hold_log [$];
    release_t releases [FLOWS][$];
    int lane_pending [2];

    longint released [MAX_BANKS];
    longint dropped [MAX_BANKS];
    longint skipped [MAX_BANKS];
    longint unbuilt;
    longint arrivals;
    longint held_arrivals;
    longint now;

    function new(int banks);
      num_banks = banks;
      reset();
    endfunction

    function void reset();
      for (int flow = 0; flow < FLOWS; flow++) begin
        expected[flow] = 0;
        unsynchronized[flow] = 1;
        has_context[flow] = 0;
        held_count[flow] = 0;
        for (int slot = 0; slot < WINDOW; slot++)
          slot_valid[flow][slot] = 0;
        releases[flow].delete();
      end
      foreach (contexts_used[bank])
        contexts_used[bank] = 0;
      hold_log.delete();
      lane_pending[0] = 0;
      lane_pending[1] = 0;
      foreach (released[bank]) begin
        released[bank] = 0;
        dropped[bank] = 0;
        skipped[bank] = 0;
      end
      unbuilt = 0;
      arrivals = 0;
      held_arrivals = 0;
    endfunction

    function bit built(bit [11:0] flow);
      return int'(bank_of(flow)) < num_banks;
    endfunction

    function int held_total();
      int total;
      total = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        total += held_count[flow];
      return total;
    endfunction

    function bit held(bit [11:0] flow, bit [15:0] sequence_number);
      return slot_valid[flow][sequence_number[3:0]] && uplink_sequence_of(slot_descriptor[flow][sequence_number[3:0]]) == sequence_number;
    endfunction

    // accepted: the acceptance cycle of a descriptor released at its own decision, else 0
    function void emit(descriptor_t descriptor, longint not_before, longint not_after, longint accepted);
      release_t item;
      item.descriptor = descriptor;
      item.not_before = not_before;
      item.not_after = not_after;
      item.accepted = accepted;
      releases[flow_of(descriptor)].push_back(item);
      lane_pending[bank_of(flow_of(descriptor)) % 2]++;
      released[bank_of(flow_of(descriptor))]++;
    endfunction

    function void free_context(bit [11:0] flow);
      if (has_context[flow] && held_count[flow] == 0) begin
        has_context[flow] = 0;
        contexts_used[bank_of(flow)]--;
      end
    endfunction

    // release the expected one from its slot
    function void release_slot(bit [11:0] flow, longint not_before, longint not_after);
      bit [3:0] slot;
      slot = expected[flow][3:0];
      emit(slot_descriptor[flow][slot], not_before, not_after, 0);
      slot_valid[flow][slot] = 0;
      held_count[flow]--;
      expected[flow]++;
    endfunction

    function void drain(bit [11:0] flow);
      while (held(flow, expected[flow]))
        release_slot(flow, 0, 0);
      free_context(flow);
    endfunction

    // give up every gap up to the target, releasing what is held on the way
    function void advance_to(bit [11:0] flow, bit [15:0] target, longint not_before, longint not_after);
      bit in_gap;
      in_gap = 0;
      while (expected[flow] != target) begin
        if (held(flow, expected[flow])) begin
          release_slot(flow, not_before, not_after);
          in_gap = 0;
        end else begin
          if (!in_gap)
            skipped[bank_of(flow)]++;
          in_gap = 1;
          expected[flow]++;
        end
      end
    endfunction

    function bit [15:0] lowest_held(bit [11:0] flow);
      for (int distance = 1; distance < WINDOW; distance++)
        if (held(flow, expected[flow] + distance[15:0]))
          return expected[flow] + distance[15:0];
      return expected[flow];
    endfunction

    function void arrive(descriptor_t descriptor);
      bit [11:0] flow;
      bit [3:0] bank;
      bit [15:0] sequence_number;
      bit [15:0] distance;

      flow = flow_of(descriptor);
      bank = bank_of(flow);
      sequence_number = uplink_sequence_of(descriptor);
      if (!built(flow)) begin
        unbuilt++;
        return;
      end
      arrivals++;

      if (unsynchronized[flow]) begin
        expected[flow] = sequence_number - 16'd8;
        unsynchronized[flow] = 0;
      end

      distance = sequence_number - expected[flow];
      if (distance >= WINDOW && distance < 16'h8000 && held_count[flow] != 0) begin
        // parked: the context drains completely, then the arrival is judged again
        while (held_count[flow] != 0)
          advance_to(flow, lowest_held(flow) + 16'd1, 0, 0);
        free_context(flow);
        distance = sequence_number - expected[flow];
      end

      if (distance == 0) begin
        emit(descriptor, 0, 0, now);
        expected[flow]++;
        drain(flow);
      end else if (distance < WINDOW) begin
        if (!has_context[flow] && contexts_used[bank] >= CONTEXTS) begin
          emit(descriptor, 0, 0, now);
          skipped[bank]++;
          expected[flow] = sequence_number + 16'd1;
        end else if (slot_valid[flow][sequence_number[3:0]]) begin
          dropped[bank]++;
        end else begin
          hold_record_t record;
          if (!has_context[flow]) begin
            has_context[flow] = 1;
            contexts_used[bank]++;
          end
          slot_valid[flow][sequence_number[3:0]] = 1;
          slot_descriptor[flow][sequence_number[3:0]] = descriptor;
          slot_cycle[flow][sequence_number[3:0]] = now;
          held_count[flow]++;
          held_arrivals++;
          record.flow = flow;
          record.sequence_number = sequence_number;
          record.held_cycle = now;
          hold_log.push_back(record);
        end
      end else if (distance < 16'h8000) begin
        emit(descriptor, 0, 0, now);
        skipped[bank]++;
        expected[flow] = sequence_number + 16'd1;
      end else begin
        dropped[bank]++;
      end
    endfunction

    // timeouts due at this cycle
    function void tick(longint cycle);
      hold_record_t record;
      now = cycle;
      while (hold_log.size() != 0 && hold_log[0].held_cycle + TIMEOUT_CYCLES <= cycle) begin
        record = hold_log.pop_front();
        if (held(record.flow, record.sequence_number) && slot_cycle[record.flow][record.sequence_number[3:0]] == record.held_cycle) begin
          advance_to(record.flow, record.sequence_number, record.held_cycle + TIMEOUT_CYCLES,
                     record.held_cycle + TIMEOUT_LIMIT);
          release_slot(record.flow, record.held_cycle + TIMEOUT_CYCLES, record.held_cycle + TIMEOUT_LIMIT);
          drain(record.flow);
        end
      end
    endfunction

    // flow setup through the table port
    function void setup(bit [11:0] flow, bit [31:0] row);
      bit [3:0] bank;
      bank = bank_of(flow);
      for (int slot = 0; slot < WINDOW; slot++)
        if (slot_valid[flow][slot]) begin
          slot_valid[flow][slot] = 0;
          dropped[bank]++;
        end
      held_count[flow] = 0;
      free_context(flow);
      expected[flow] = row[15:0];
      unsynchronized[flow] = row[16];
    endfunction

    // UL flow state as read through the table port; context id left out
    function bit [31:0] state_of(bit [11:0] flow);
      bit [31:0] row;
      row = 0;
      row[15:0] = expected[flow];
      row[16] = unsynchronized[flow];
      row[17] = has_context[flow];
      row[26:22] = held_count[flow];
      return row;
    endfunction
  endclass

endpackage

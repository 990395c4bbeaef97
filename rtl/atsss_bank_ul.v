module atsss_bank_ul (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         sweep_active,
  input  wire [7:0]   sweep_address,
  input  wire [3:0]   bank_index,
  output wire         ul_busy,
  input  wire         ul_valid,
  // flow[11:8] names this bank, and a flow setup uses 17 bits of the row
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] ul_descriptor,
  input  wire         ul_op,
  input  wire         ul_op_write,
  input  wire [7:0]   ul_op_flow,
  input  wire [63:0]  ul_op_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         release_valid,
  output wire [127:0] release_descriptor,
  input  wire         release_pop,
  output wire         op_done,
  output wire [63:0]  op_read_data,
  output reg  [31:0]  count_released,
  output reg  [31:0]  count_dropped,
  output reg  [31:0]  count_skipped
);

  localparam [2:0] KIND_ARRIVAL = 3'd0;
  localparam [2:0] KIND_SETUP   = 3'd1;
  localparam [2:0] KIND_READ    = 3'd2;
  localparam [2:0] KIND_DRAIN   = 3'd3;
  localparam [2:0] KIND_FLUSH   = 3'd4;

  localparam QUEUE_DEPTH = 6;
  localparam [6:0] EPOCH_CYCLES = 7'd82;

  function [4:0] population;
    input [15:0] bits;
    integer index;
    begin
      population = 5'd0;
      for (index = 0; index < 16; index = index + 1) begin
        population = population + {4'd0, bits[index]};
      end
    end
  endfunction

  function [3:0] encode;
    input [15:0] one_hot;
    integer index;
    begin
      encode = 4'd0;
      for (index = 0; index < 16; index = index + 1) begin
        if (one_hot[index]) begin
          encode = encode | index[3:0];
        end
      end
    end
  endfunction

  // epoch counter for the arrival times
  reg [6:0] epoch_prescale;
  reg [4:0] epoch;
  always @(posedge clk) begin
    if (rst) begin
      epoch_prescale <= 7'd0;
      epoch <= 5'd0;
    end
    else if (epoch_prescale == EPOCH_CYCLES - 7'd1) begin
      epoch_prescale <= 7'd0;
      epoch <= epoch + 5'd1;
    end
    else begin
      epoch_prescale <= epoch_prescale + 7'd1;
    end
  end

  wire        busy_q;
  wire        hold_landing;
  wire        inject;
  wire [2:0]  inject_kind;
  wire [7:0]  inject_flow;
  wire [16:0] inject_value;
  wire [1:0]  inject_offset;
  wire        inject_from_buffer;

  // U1: landing register
  reg         u1_valid;
  reg [2:0]   u1_kind;
  reg [7:0]   u1_flow;
  reg [16:0]  u1_value;
  wire [99:0] u1_payload;

  wire [2:0]  landing_kind = ul_op ? (ul_op_write ? KIND_SETUP : KIND_READ) : KIND_ARRIVAL;
  wire        landing_arrival = ul_valid && !ul_op;
  wire        u1_moves = u1_valid && !hold_landing;

  always @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
    end
    else if (ul_valid) begin
      u1_valid <= 1'b1;
    end
    else if (u1_moves) begin
      u1_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ul_valid) begin
      u1_kind <= landing_kind;
      u1_flow <= ul_op ? ul_op_flow : ul_descriptor[7:0];
      u1_value <= ul_op ? ul_op_data[16:0] : {1'b0, ul_descriptor[27:12]};
    end
  end

  atsss_ul_gated_register #(
    .WIDTH (100)
  ) u1_payload_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (landing_arrival),
    .d       (ul_descriptor[127:28]),
    .q       (u1_payload)
  );

  // U2 entry: the bank's own step or replay takes the place of the landing register.
  // A replayed arrival's payload stays in the stage register where it was parked, and its
  // offset counts the stages until the operation catches up with it.
  wire        u4_park_now;
  wire        u2_in_valid = !u4_park_now && (inject || u1_moves);
  wire [2:0]  u2_in_kind = inject ? inject_kind : u1_kind;
  wire [7:0]  u2_in_flow = inject ? inject_flow : u1_flow;
  wire [16:0] u2_in_value = inject ? inject_value : u1_value;
  wire [1:0]  u2_in_offset = inject ? inject_offset : 2'd0;
  wire        u2_in_from_buffer = inject && inject_from_buffer;

  // live-state memory, row = flow[7:1], half = flow[0]
  // the decide stage reads the expected number and the unsynchronized bit
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] state_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         state_write_enable;
  reg [6:0]   state_write_address;
  reg [63:0]  state_write_mask;
  reg [63:0]  state_write_data;

  ram_2p_128x64 live_state (
    .clk           (clk),
    .read_enable   (u2_in_valid),
    .read_address  (u2_in_flow[7:1]),
    .read_data     (state_read_data),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_mask    (state_write_mask),
    .write_data    (state_write_data)
  );

  // U2
  reg         u2_valid;
  reg [2:0]   u2_kind;
  reg [7:0]   u2_flow;
  reg [16:0]  u2_value;
  reg [1:0]   u2_offset;
  reg         u2_from_buffer;
  wire [99:0] u2_payload;

  always @(posedge clk) begin
    if (rst) begin
      u2_valid <= 1'b0;
    end
    else begin
      u2_valid <= u2_in_valid;
    end
  end

  always @(posedge clk) begin
    u2_kind <= u2_in_kind;
    u2_flow <= u2_in_flow;
    u2_value <= u2_in_value;
    u2_offset <= u2_in_offset;
    u2_from_buffer <= u2_in_from_buffer;
  end

  atsss_ul_gated_register #(
    .WIDTH (100)
  ) u2_payload_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (u1_moves && !inject && u1_kind == KIND_ARRIVAL),
    .d       (u1_payload),
    .q       (u2_payload)
  );

  // U3
  reg         u3_valid;
  reg [2:0]   u3_kind;
  reg [7:0]   u3_flow;
  reg [16:0]  u3_value;
  reg [1:0]   u3_offset;
  reg         u3_from_buffer;
  reg [15:0]  u3_memory_expected;
  reg         u3_memory_unsynchronized;
  reg         u3_same_u4;
  reg         u3_same_u5;
  reg         u3_same_u6;
  reg [15:0]  u3_match;
  reg [15:0]  u3_slot;
  reg [15:0]  u3_held;
  reg [3:0]   u3_expected_low;
  wire [99:0] u3_payload;

  // U4, U5 and U6 registers used ahead of their definitions
  reg         u4_valid;
  reg         u4_park;
  reg [7:0]   u4_flow;
  reg [15:0]  u4_context;
  reg [15:0]  u4_expected;
  reg         u4_unsynchronized;
  reg         u4_take;
  reg         u4_hold;
  reg [15:0]  u4_slot_bit;
  reg         u5_valid;
  reg [7:0]   u5_flow;
  reg [15:0]  u5_expected;
  reg         u5_unsynchronized;
  reg         u6_valid;
  reg [15:0]  u6_expected;
  reg         u6_unsynchronized;

  assign u4_park_now = u4_valid && u4_park;

  wire [15:0]  context_valid;
  wire [127:0] context_owner;
  reg  [15:0]  owner_match;
  integer owner_index;
  always @(*) begin
    for (owner_index = 0; owner_index < 16; owner_index = owner_index + 1) begin
      owner_match[owner_index] = context_valid[owner_index] && context_owner[owner_index*8 +: 8] == u2_flow;
    end
  end

  wire [15:0] owner_held;
  wire [3:0]  owner_expected;

  wire [16:0] read_half = u2_flow[0] ? state_read_data[48:32] : state_read_data[16:0];

  always @(posedge clk) begin
    if (rst) begin
      u3_valid <= 1'b0;
    end
    else begin
      u3_valid <= u2_valid && !u4_park_now;
    end
  end

  always @(posedge clk) begin
    u3_kind <= u2_kind;
    u3_flow <= u2_flow;
    u3_value <= u2_value;
    u3_offset <= (u2_offset == 2'd0) ? 2'd0 : u2_offset - 2'd1;
    u3_from_buffer <= u2_from_buffer;
    u3_memory_expected <= read_half[15:0];
    u3_memory_unsynchronized <= read_half[16];
    u3_same_u4 <= (u3_flow == u2_flow);
    u3_same_u5 <= (u4_flow == u2_flow);
    u3_same_u6 <= (u5_flow == u2_flow);
    u3_match <= owner_match;
    u3_slot <= 16'd1 << u2_value[3:0];
    u3_held <= owner_held;
    u3_expected_low <= owner_expected;
  end

  atsss_ul_gated_register #(
    .WIDTH (100)
  ) u3_payload_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (u2_valid && !u4_park_now && u2_kind == KIND_ARRIVAL && u2_offset == 2'd0),
    .d       (u2_payload),
    .q       (u3_payload)
  );

  // decide: newest state from U4, U5, U6 or the memory
  wire select_u4 = u3_same_u4 && u4_valid;
  wire select_u5 = u3_same_u5 && u5_valid;
  wire select_u6 = u3_same_u6 && u6_valid;

  reg [15:0] current_expected;
  reg        current_unsynchronized;
  always @(*) begin
    if (select_u4) begin
      current_expected = u4_expected;
      current_unsynchronized = u4_unsynchronized;
    end
    else if (select_u5) begin
      current_expected = u5_expected;
      current_unsynchronized = u5_unsynchronized;
    end
    else if (select_u6) begin
      current_expected = u6_expected;
      current_unsynchronized = u6_unsynchronized;
    end
    else begin
      current_expected = u3_memory_expected;
      current_unsynchronized = u3_memory_unsynchronized;
    end
  end

  wire [15:0] match_now = select_u4 ? u4_context : u3_match;
  wire        has_context = |match_now;

  // The context row was read at U2, before the decision now in U4 was
  // written, so that decision is applied here for the same flow. A context
  // allocated by that decision was read as empty.
  reg [15:0] held_ahead;
  always @(*) begin
    if (u4_hold) begin
      held_ahead = u3_held | u4_slot_bit;
    end
    else if (u4_take) begin
      held_ahead = u3_held & ~u4_slot_bit;
    end
    else begin
      held_ahead = u3_held;
    end
  end

  // with no context left, every use of these is masked by has_context
  wire [15:0] lookup_held = select_u4 ? held_ahead : u3_held;
  wire [3:0]  lookup_expected = select_u4 ? u4_expected[3:0] : u3_expected_low;
  wire [3:0]  next_expected_low = lookup_expected + 4'd1;
  wire        held_expected = lookup_held[lookup_expected];
  wire        held_next = lookup_held[next_expected_low];
  wire        held_sequence = |(lookup_held & u3_slot);
  wire        only_expected = (lookup_held & ~(16'd1 << lookup_expected)) == 16'd0;

  // first free context
  reg [15:0] free_one_hot;
  integer free_index;
  always @(*) begin
    free_one_hot = 16'd0;
    for (free_index = 15; free_index >= 0; free_index = free_index - 1) begin
      if (!context_valid[free_index]) begin
        free_one_hot = 16'd1 << free_index;
      end
    end
  end
  wire free_any = ~&context_valid;

  wire        engine_valid;
  wire [15:0] engine_context;
  wire        target_held;
  wire        target_alive = engine_valid && |(match_now & engine_context) && target_held;
  wire [15:0] drain_pending;
  wire        step_behind = |(match_now & drain_pending)
                         || (u2_valid && (u2_kind == KIND_DRAIN || u2_kind == KIND_FLUSH) && u2_flow == u3_flow);

  wire [15:0] arrival_sequence = u3_value[15:0];
  wire [15:0] distance = arrival_sequence - current_expected;
  wire        distance_zero = (distance == 16'd0);
  wire        distance_window = (distance[15:4] == 12'd0);
  wire        distance_late = distance[15];

  wire is_arrival = (u3_kind == KIND_ARRIVAL);
  wire is_setup_kind = (u3_kind == KIND_SETUP);
  wire is_read_kind = (u3_kind == KIND_READ);
  wire is_step = (u3_kind == KIND_DRAIN) || (u3_kind == KIND_FLUSH);
  wire is_flush = (u3_kind == KIND_FLUSH);

  // rule outcomes
  reg act_release;
  reg act_skip;
  reg act_hold;
  reg act_allocate;
  reg act_take;
  reg act_step_skip;
  reg act_drop;
  reg act_park;
  always @(*) begin
    act_release = 1'b0;
    act_skip = 1'b0;
    act_hold = 1'b0;
    act_allocate = 1'b0;
    act_take = 1'b0;
    act_step_skip = 1'b0;
    act_drop = 1'b0;
    act_park = 1'b0;
    if (is_arrival && current_unsynchronized) begin
      if (free_any) begin
        act_hold = 1'b1;
        act_allocate = 1'b1;
      end
      else begin
        act_release = 1'b1;
        act_skip = 1'b1;
      end
    end
    else if (is_arrival) begin
      if (distance_zero) begin
        if (has_context && held_sequence) begin
          act_drop = 1'b1;
        end
        else begin
          act_release = 1'b1;
        end
      end
      else if (distance_window) begin
        if (has_context && held_sequence) begin
          act_drop = 1'b1;
        end
        else if (has_context || free_any) begin
          act_hold = 1'b1;
          act_allocate = !has_context;
        end
        else begin
          act_release = 1'b1;
          act_skip = 1'b1;
        end
      end
      else if (!distance_late) begin
        if (has_context) begin
          act_park = 1'b1;
        end
        else begin
          act_release = 1'b1;
          act_skip = 1'b1;
        end
      end
      else begin
        act_drop = 1'b1;
      end
    end
    else if ((is_setup_kind || is_read_kind) && has_context && held_expected) begin
      act_park = 1'b1;
    end
    else if (is_step && has_context) begin
      if (held_expected) begin
        act_take = 1'b1;
      end
      else if (is_flush && target_alive) begin
        act_step_skip = 1'b1;
      end
    end
  end

  // a table operation waits for a pending drain, so it sees the drained state
  wire is_setup = is_setup_kind && !act_park;
  wire is_read = is_read_kind && !act_park;

  wire        decide = u3_valid && !u4_park_now;
  wire        context_freed = (act_take && only_expected) || is_setup;
  wire [15:0] hold_context = act_allocate ? free_one_hot : match_now;
  wire [15:0] context_after = act_hold ? hold_context : (context_freed ? 16'd0 : match_now);
  wire        has_after = |context_after;
  wire        advanced = act_release || act_take || act_step_skip;

  reg [15:0] expected_after;
  always @(*) begin
    if (is_setup) begin
      expected_after = u3_value[15:0];
    end
    else if (act_release) begin
      expected_after = arrival_sequence + 16'd1;
    end
    else if (act_hold && current_unsynchronized) begin
      expected_after = arrival_sequence - 16'd8;
    end
    else if (act_take || act_step_skip) begin
      expected_after = current_expected + 16'd1;
    end
    else begin
      expected_after = current_expected;
    end
  end
  wire unsynchronized_after = is_setup ? u3_value[16] : (current_unsynchronized && !is_arrival);

  // a drain step must follow when the new expected number is held and none is on its way
  wire keeps_context = has_context && !context_freed && !act_allocate;
  wire drain_needed = keeps_context && (advanced ? held_next : held_expected) && !step_behind;

  wire [4:0] held_count = population(lookup_held);
  wire [3:0] hold_index = encode(hold_context);
  wire [3:0] match_index = encode(match_now);

  // context table and timers
  wire [15:0] scan_mask;
  wire [3:0]  scan_expected;
  wire [7:0]  scan_owner;
  wire [3:0]  scan_context;
  wire        scan_every;
  wire [3:0]  target_context;
  wire [3:0]  target_slot;

  atsss_ul_contexts contexts (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (sweep_active),
    .epoch            (epoch),
    .hold             (decide && act_hold),
    .hold_allocate    (act_allocate),
    .hold_context     (hold_context),
    .hold_slot        (u3_slot),
    .hold_owner       (u3_flow),
    .take             (decide && act_take),
    .take_context     (match_now),
    .take_slot        (lookup_expected),
    .free             (decide && context_freed),
    .free_context     (match_now),
    .expected_write   (decide && has_after),
    .expected_context (context_after),
    .expected_low     (expected_after[3:0]),
    .lookup_context   (owner_match),
    .lookup_held      (owner_held),
    .lookup_expected  (owner_expected),
    .context_valid    (context_valid),
    .context_owner    (context_owner),
    .scan_context     (scan_context),
    .scan_every       (scan_every),
    .scan_mask        (scan_mask),
    .scan_expected    (scan_expected),
    .scan_owner       (scan_owner),
    .target_context   (target_context),
    .target_slot      (target_slot),
    .target_held      (target_held)
  );

  // U4: decided state
  reg         u4_from_buffer;
  reg [2:0]   u4_kind;
  reg [16:0]  u4_value;
  reg [3:0]   u4_context_index;
  reg         u4_write;
  reg         u4_release;
  reg [7:0]   u4_slot_address;
  reg [4:0]   u4_dropped;
  reg         u4_skipped;
  reg         u4_operation;
  reg [4:0]   u4_held_count;
  wire [99:0] u4_payload;

  always @(posedge clk) begin
    if (rst) begin
      u4_valid <= 1'b0;
    end
    else begin
      u4_valid <= decide;
    end
  end

  always @(posedge clk) begin
    u4_kind <= u3_kind;
    u4_flow <= u3_flow;
    u4_value <= u3_value;
    u4_from_buffer <= u3_from_buffer;
    u4_park <= act_park;
    u4_context <= context_after;
    u4_context_index <= encode(context_after);
    u4_expected <= expected_after;
    u4_unsynchronized <= unsynchronized_after;
    u4_write <= advanced || act_hold || is_setup;
    u4_release <= act_release;
    u4_take <= act_take;
    u4_hold <= act_hold;
    u4_slot_bit <= act_hold ? u3_slot : (16'd1 << lookup_expected);
    u4_slot_address <= act_hold ? {hold_index, arrival_sequence[3:0]} : {match_index, lookup_expected};
    u4_dropped <= act_drop ? 5'd1 : ((is_setup && has_context) ? held_count : 5'd0);
    u4_skipped <= act_skip || (act_step_skip && held_next);
    u4_operation <= is_setup || is_read;
    u4_held_count <= has_after ? held_count : 5'd0;
  end

  atsss_ul_gated_register #(
    .WIDTH (100)
  ) u4_payload_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (decide && is_arrival && u3_offset == 2'd0),
    .d       (u3_payload),
    .q       (u4_payload)
  );

  // live-state write at edge 5, or the sweep
  wire [31:0] row_after = {10'd0, u4_context_index, |u4_context, u4_unsynchronized, u4_expected};
  always @(*) begin
    if (sweep_active) begin
      state_write_enable = 1'b1;
      state_write_address = sweep_address[6:0];
      state_write_mask = {64{1'b1}};
      state_write_data = {2{32'h0001_0000}};
    end
    else begin
      state_write_enable = u4_valid && u4_write;
      state_write_address = u4_flow[7:1];
      state_write_mask = u4_flow[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      state_write_data = {row_after, row_after};
    end
  end

  // reorder slots: hold writes, drain reads, both at edge 5
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] slot_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  ram_1p_256x128 slots (
    .clk          (clk),
    .enable       (sweep_active || (u4_valid && (u4_hold || u4_take))),
    .write_enable (sweep_active || u4_hold),
    .address      (sweep_active ? sweep_address : u4_slot_address),
    .write_data   (sweep_active ? 128'd0 : {u4_payload, u4_value[15:0], bank_index, u4_flow}),
    .read_data    (slot_read_data)
  );

  // U5: first write-back, release data
  reg         u5_release;
  reg         u5_take;
  wire [99:0] u5_payload;
  reg [15:0]  u5_sequence;

  always @(posedge clk) begin
    if (rst) begin
      u5_valid <= 1'b0;
    end
    else begin
      u5_valid <= u4_valid;
    end
  end

  always @(posedge clk) begin
    u5_flow <= u4_flow;
    u5_expected <= u4_expected;
    u5_unsynchronized <= u4_unsynchronized;
    u5_release <= u4_release;
    u5_take <= u4_take;
    u5_sequence <= u4_value[15:0];
  end

  atsss_ul_gated_register #(
    .WIDTH (100)
  ) u5_payload_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (u4_valid && u4_release),
    .d       (u4_payload),
    .q       (u5_payload)
  );

  // U6: second write-back
  always @(posedge clk) begin
    if (rst) begin
      u6_valid <= 1'b0;
    end
    else begin
      u6_valid <= u5_valid;
    end
  end

  always @(posedge clk) begin
    u6_expected <= u5_expected;
    u6_unsynchronized <= u5_unsynchronized;
  end

  // release queue
  wire         queue_push = u5_valid && (u5_release || u5_take);
  wire [123:0] queue_data = u5_take ? {slot_read_data[127:12], slot_read_data[7:0]} : {u5_payload, u5_sequence, u5_flow};
  wire [123:0] queue_head;
  wire [3:0]   queue_count;

  atsss_ul_release_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) release_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (sweep_active),
    .push       (queue_push),
    .push_data  (queue_data),
    .pop        (release_pop),
    .head_valid (release_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign release_descriptor = {queue_head[123:8], bank_index, queue_head[7:0]};

  // credit: every operation in U1 to U3 may still release one descriptor
  wire [3:0] pending_releases = queue_count
                              + {3'd0, u1_valid}
                              + {3'd0, u2_valid}
                              + {3'd0, u3_valid}
                              + {3'd0, u4_valid && (u4_release || u4_take)}
                              + {3'd0, u5_valid && (u5_release || u5_take)};
  wire credit = (pending_releases + 4'd1 <= QUEUE_DEPTH);
  wire credit_low = (pending_releases + 4'd2 > QUEUE_DEPTH);

  // bank's own steps, parking and replay
  wire active_next;
  wire drain_pending_next;

  atsss_ul_sequencer sequencer (
    .clk                (clk),
    .rst                (rst),
    .clear              (sweep_active),
    .busy               (busy_q),
    .credit             (credit),
    .drain_set          (decide && drain_needed),
    .drain_set_context  (context_after),
    .u4_valid           (u4_valid),
    .u4_park            (u4_park),
    .u4_from_buffer     (u4_from_buffer),
    .u4_kind            (u4_kind),
    .u4_flow            (u4_flow),
    .u4_value           (u4_value),
    .u4_context         (u4_context_index),
    .u3_valid           (u3_valid),
    .u3_kind            (u3_kind),
    .u3_flow            (u3_flow),
    .u3_value           (u3_value),
    .u3_offset          (u3_offset),
    .u2_valid           (u2_valid),
    .u2_kind            (u2_kind),
    .u2_flow            (u2_flow),
    .u2_value           (u2_value),
    .u2_offset          (u2_offset),
    .context_owner      (context_owner),
    .scan_context       (scan_context),
    .scan_every         (scan_every),
    .scan_mask          (scan_mask),
    .scan_expected      (scan_expected),
    .scan_owner         (scan_owner),
    .target_context     (target_context),
    .target_slot        (target_slot),
    .engine_valid       (engine_valid),
    .engine_context     (engine_context),
    .inject             (inject),
    .inject_kind        (inject_kind),
    .inject_flow        (inject_flow),
    .inject_value       (inject_value),
    .inject_offset      (inject_offset),
    .inject_from_buffer (inject_from_buffer),
    .hold_landing       (hold_landing),
    .active_next        (active_next),
    .drain_pending      (drain_pending),
    .drain_pending_next (drain_pending_next)
  );

  // busy, registered: set by the conditions of this cycle for the next one
  reg busy;
  always @(posedge clk) begin
    busy <= rst || sweep_active || (decide && act_park) || active_next || drain_pending_next || credit_low;
  end
  assign busy_q = busy;
  assign ul_busy = busy;

  // counters
  always @(posedge clk) begin
    if (rst) begin
      count_released <= 32'd0;
      count_dropped <= 32'd0;
      count_skipped <= 32'd0;
    end
    else if (u4_valid) begin
      count_released <= count_released + {31'd0, u4_release || u4_take};
      count_dropped <= count_dropped + {27'd0, u4_dropped};
      count_skipped <= count_skipped + {31'd0, u4_skipped};
    end
  end

  // table operation response
  reg        response_valid;
  reg [26:0] response_data;
  always @(posedge clk) begin
    response_valid <= !rst && u4_valid && u4_operation;
    if (u4_valid && u4_operation) begin
      response_data <= {u4_held_count, u4_context_index, |u4_context, u4_unsynchronized, u4_expected};
    end
    else begin
      response_data <= 27'd0;
    end
  end
  assign op_done = response_valid;
  assign op_read_data = {37'd0, response_data};

endmodule

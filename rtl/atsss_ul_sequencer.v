module atsss_ul_sequencer (
  input  wire         clk,
  input  wire         rst,
  input  wire         clear,
  input  wire         busy,
  input  wire         credit,
  input  wire         drain_set,
  input  wire [15:0]  drain_set_context,
  input  wire         u4_valid,
  input  wire         u4_park,
  input  wire         u4_from_buffer,
  input  wire [2:0]   u4_kind,
  input  wire [7:0]   u4_flow,
  input  wire [16:0]  u4_value,
  input  wire [3:0]   u4_context,
  input  wire         u3_valid,
  input  wire [2:0]   u3_kind,
  input  wire [7:0]   u3_flow,
  input  wire [16:0]  u3_value,
  input  wire [1:0]   u3_offset,
  input  wire         u2_valid,
  input  wire [2:0]   u2_kind,
  input  wire [7:0]   u2_flow,
  input  wire [16:0]  u2_value,
  input  wire [1:0]   u2_offset,
  input  wire [127:0] context_owner,
  output reg  [3:0]   scan_context,
  output reg          scan_every,
  input  wire [15:0]  scan_mask,
  input  wire [3:0]   scan_expected,
  input  wire [7:0]   scan_owner,
  output wire [3:0]   target_context,
  output wire [3:0]   target_slot,
  output wire         engine_valid,
  output wire [15:0]  engine_context,
  output wire         inject,
  output reg  [2:0]   inject_kind,
  output reg  [7:0]   inject_flow,
  output reg  [16:0]  inject_value,
  output reg  [1:0]   inject_offset,
  output wire         inject_from_buffer,
  output wire         hold_landing,
  output wire         active_next,
  output wire [15:0]  drain_pending,
  output wire         drain_pending_next
);

  localparam [2:0] KIND_DRAIN   = 3'd3;
  localparam [2:0] KIND_FLUSH   = 3'd4;

  localparam [2:0] IDLE          = 3'd0;
  localparam [2:0] PARK_LOAD     = 3'd1;
  localparam [2:0] PARK_EVALUATE = 3'd2;
  localparam [2:0] FLUSH         = 3'd3;
  localparam [2:0] REPLAY        = 3'd4;
  localparam [2:0] TIMEOUT_WAIT  = 3'd5;
  localparam [2:0] TIMEOUT_EVALUATE = 3'd6;

  reg [2:0]  state;
  reg [2:0]  state_next;
  reg [3:0]  scan_counter;
  reg [3:0]  request_context;
  reg [3:0]  park_context;
  reg [7:0]  park_flow;
  reg        flush_parked;

  // first scanner stage
  reg        stage_every;
  reg [3:0]  stage_context;
  reg [15:0] stage_mask;
  reg [3:0]  stage_expected;
  reg [7:0]  stage_owner;

  // flush engine
  reg        engine_active;
  reg [3:0]  engine_context_index;
  reg [3:0]  engine_slot;
  reg [7:0]  engine_flow;
  reg [4:0]  engine_remaining;

  // replay buffer, entry 0 is the oldest
  reg [1:0]  buffer_count;
  reg        buffer_in_flight;
  reg [2:0]  buffer_kind [0:2];
  reg [7:0]  buffer_flow [0:2];
  reg [16:0] buffer_value [0:2];
  reg [1:0]  buffer_offset [0:2];

  reg [15:0] drain_flags;
  reg [15:0] drain_flags_next;
  reg [15:0] expired_flags;

  wire park_now = u4_valid && u4_park;
  wire u3_step = (u3_kind == KIND_DRAIN) || (u3_kind == KIND_FLUSH);
  wire u2_step = (u2_kind == KIND_DRAIN) || (u2_kind == KIND_FLUSH);
  wire u3_keep = u3_valid && !u3_step;
  wire u2_keep = u2_valid && !u2_step;
  // only steps can be ahead of a timeout flush, because every other operation may park
  wire quiet = !u3_keep && !u2_keep;

  // highest held slot above the expected number
  reg [15:0] rotated;
  reg [3:0]  highest;
  reg [3:0]  position;
  integer bit_index;
  always @(*) begin
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      position = stage_expected + bit_index[3:0];
      rotated[bit_index] = stage_mask[position];
    end

    highest = 4'd0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (rotated[bit_index]) begin
        highest = bit_index[3:0];
      end
    end
  end
  // end of the run of held slots that starts at the expected number
  reg [3:0] run_end;
  reg       run_open;
  always @(*) begin
    run_end = 4'd0;
    run_open = 1'b1;
    for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
      if (run_open && rotated[bit_index]) begin
        run_end = bit_index[3:0];
      end
      else begin
        run_open = 1'b0;
      end
    end
  end

  // a pending drain is finished before any gap is given up
  wire       stage_any = |stage_mask;
  wire [3:0] stage_offset = (stage_every && rotated[0]) ? run_end : highest;
  wire [3:0] stage_target = stage_expected + stage_offset;

  // injection choice
  reg [3:0] drain_choice;
  integer flag_index;
  always @(*) begin
    drain_choice = 4'd0;
    for (flag_index = 15; flag_index >= 0; flag_index = flag_index - 1) begin
      if (drain_flags[flag_index]) begin
        drain_choice = flag_index[3:0];
      end
    end
  end

  wire may_inject = busy && credit && !park_now;
  wire drain_go = may_inject && (|drain_flags);
  wire flush_go = may_inject && !drain_go && state == FLUSH && engine_remaining != 5'd0;
  wire replay_go = may_inject && !drain_go && state == REPLAY && buffer_count != 2'd0 && !buffer_in_flight;

  assign inject = drain_go || flush_go || replay_go;
  assign inject_from_buffer = replay_go;

  always @(*) begin
    if (replay_go) begin
      inject_kind = buffer_kind[0];
      inject_flow = buffer_flow[0];
      inject_value = buffer_value[0];
      inject_offset = buffer_offset[0];
    end
    else if (flush_go) begin
      inject_kind = KIND_FLUSH;
      inject_flow = engine_flow;
      inject_value = {13'd0, engine_context_index};
      inject_offset = 2'd0;
    end
    else begin
      inject_kind = KIND_DRAIN;
      inject_flow = context_owner[drain_choice*8 +: 8];
      inject_value = {13'd0, drain_choice};
      inject_offset = 2'd0;
    end
  end

  // drain requests: set by the decide stage and by steps squashed behind a parked arrival
  wire [15:0] drain_taken = drain_go ? (16'd1 << drain_choice) : 16'd0;
  wire [15:0] squash_u3 = (park_now && u3_valid && u3_step) ? (16'd1 << u3_value[3:0]) : 16'd0;
  wire [15:0] squash_u2 = (park_now && u2_valid && u2_step) ? (16'd1 << u2_value[3:0]) : 16'd0;
  always @(*) begin
    drain_flags_next = (drain_flags & ~drain_taken) | squash_u3 | squash_u2;
    if (drain_set) begin
      drain_flags_next = drain_flags_next | drain_set_context;
    end
  end

  always @(posedge clk) begin
    if (rst || clear) begin
      drain_flags <= 16'd0;
    end
    else begin
      drain_flags <= drain_flags_next;
    end
  end

  // contexts the scanner found expired, served in index order
  reg [3:0] expired_choice;
  integer expired_index;
  always @(*) begin
    expired_choice = 4'd0;
    for (expired_index = 15; expired_index >= 0; expired_index = expired_index - 1) begin
      if (expired_flags[expired_index]) begin
        expired_choice = expired_index[3:0];
      end
    end
  end
  wire expired_any = |expired_flags;

  // the next context to serve when the one being evaluated turns out to have nothing expired
  wire [15:0] expired_others = expired_flags & ~(16'd1 << request_context);
  reg  [3:0]  other_choice;
  integer other_index;
  always @(*) begin
    other_choice = 4'd0;
    for (other_index = 15; other_index >= 0; other_index = other_index - 1) begin
      if (expired_others[other_index]) begin
        other_choice = other_index[3:0];
      end
    end
  end
  wire others_any = |expired_others;
  wire [3:0] request_next = (state == TIMEOUT_EVALUATE) ? other_choice : expired_choice;

  // A flushed context reads as expired until its last step has passed U3, three cycles
  // after the step issued, so it is not flagged again in that time.
  reg  [2:0] flush_recent;
  reg  [3:0] flushed_context;
  always @(posedge clk) begin
    flush_recent <= {flush_recent[1:0], flush_go};
    if (flush_go) begin
      flushed_context <= engine_context_index;
    end
  end
  wire stage_flushing = (state == FLUSH && stage_context == engine_context_index)
                     || ((|flush_recent) && stage_context == flushed_context);
  wire stage_expired = stage_any && !stage_every && !stage_flushing;

  always @(posedge clk) begin
    if (rst || clear) begin
      expired_flags <= 16'd0;
    end
    else if (state == TIMEOUT_EVALUATE) begin
      expired_flags <= expired_flags & ~(16'd1 << request_context);
    end
    else if (stage_expired) begin
      expired_flags <= expired_flags | (16'd1 << stage_context);
    end
  end

  // state
  wire retire = u4_valid && u4_from_buffer && !u4_park;
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (park_now) begin
          state_next = PARK_LOAD;
        end
        else if (expired_any) begin
          state_next = TIMEOUT_WAIT;
        end
      end
      PARK_LOAD: begin
        state_next = PARK_EVALUATE;
      end
      PARK_EVALUATE: begin
        state_next = stage_any ? FLUSH : REPLAY;
      end
      FLUSH: begin
        if (engine_remaining == 5'd0 || (flush_go && engine_remaining == 5'd1)) begin
          state_next = flush_parked ? REPLAY : (expired_any ? TIMEOUT_WAIT : IDLE);
        end
      end
      REPLAY: begin
        if (park_now) begin
          state_next = PARK_LOAD;
        end
        else if (buffer_count == 2'd0 || (retire && buffer_count == 2'd1)) begin
          state_next = expired_any ? TIMEOUT_WAIT : IDLE;
        end
      end
      TIMEOUT_WAIT: begin
        if (park_now) begin
          state_next = PARK_LOAD;
        end
        else if (quiet) begin
          state_next = TIMEOUT_EVALUATE;
        end
      end
      TIMEOUT_EVALUATE: begin
        if (park_now) begin
          state_next = PARK_LOAD;
        end
        else begin
          state_next = stage_any ? FLUSH : (others_any ? TIMEOUT_WAIT : IDLE);
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // scanner selection, registered a cycle ahead to keep the epoch multiplexer off the state decode.
  // The round-robin count stops while the scanner reads a parked or requested context, so the
  // context whose turn it was is read next cycle and not a round later.
  wire scan_borrowed = (state_next == PARK_LOAD) || (state_next == TIMEOUT_WAIT);
  always @(posedge clk) begin
    if (state_next == PARK_LOAD) begin
      scan_context <= park_now ? u4_context : park_context;
    end
    else if (state_next == TIMEOUT_WAIT) begin
      scan_context <= (state == TIMEOUT_WAIT) ? request_context : request_next;
    end
    else begin
      scan_context <= scan_counter + 4'd1;
    end
    scan_every <= (state_next == PARK_LOAD);
  end

  always @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
      scan_counter <= 4'd0;
      engine_active <= 1'b0;
      flush_parked <= 1'b0;
      engine_remaining <= 5'd0;
    end
    else begin
      state <= state_next;
      if (!scan_borrowed) begin
        scan_counter <= scan_counter + 4'd1;
      end
      // the engine stays valid for steps still in flight until it is loaded again
      if (state == PARK_EVALUATE || state == TIMEOUT_EVALUATE) begin
        engine_active <= stage_any;
        flush_parked <= (state == PARK_EVALUATE);
        engine_remaining <= {1'b0, stage_offset} + 5'd1;
      end
      else if (flush_go) begin
        engine_remaining <= engine_remaining - 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (state != TIMEOUT_WAIT) begin
      request_context <= request_next;
    end
    if (park_now) begin
      park_context <= u4_context;
      park_flow <= u4_flow;
    end
    if (state == PARK_EVALUATE || state == TIMEOUT_EVALUATE) begin
      engine_context_index <= stage_context;
      engine_slot <= stage_target;
      engine_flow <= (state == PARK_EVALUATE) ? park_flow : stage_owner;
    end
    stage_every <= scan_every;
    stage_context <= scan_context;
    stage_mask <= scan_mask;
    stage_expected <= scan_expected;
    stage_owner <= scan_owner;
  end

  // replay buffer
  always @(posedge clk) begin
    if (rst || clear) begin
      buffer_count <= 2'd0;
      buffer_in_flight <= 1'b0;
    end
    else if (park_now && !u4_from_buffer) begin
      buffer_count <= 2'd1 + {1'b0, u3_keep} + {1'b0, u2_keep};
      buffer_in_flight <= 1'b0;
    end
    else if (park_now) begin
      buffer_in_flight <= 1'b0;
    end
    else if (retire) begin
      buffer_count <= buffer_count - 2'd1;
      buffer_in_flight <= 1'b0;
    end
    else if (replay_go) begin
      buffer_in_flight <= 1'b1;
    end
  end

  // entry contents, no reset
  always @(posedge clk) begin
    if (park_now && !u4_from_buffer) begin
      buffer_kind[0] <= u4_kind;
      buffer_flow[0] <= u4_flow;
      buffer_value[0] <= u4_value;
      buffer_offset[0] <= 2'd2;
      if (u3_keep) begin
        buffer_kind[1] <= u3_kind;
        buffer_flow[1] <= u3_flow;
        buffer_value[1] <= u3_value;
        buffer_offset[1] <= 2'd1 + u3_offset;
        buffer_kind[2] <= u2_kind;
        buffer_flow[2] <= u2_flow;
        buffer_value[2] <= u2_value;
        buffer_offset[2] <= u2_offset;
      end
      else begin
        buffer_kind[1] <= u2_kind;
        buffer_flow[1] <= u2_flow;
        buffer_value[1] <= u2_value;
        buffer_offset[1] <= u2_offset;
      end
    end
    else if (park_now) begin
      // the parked entry now waits in U4's payload register
      buffer_offset[0] <= 2'd2;
    end
    else if (retire) begin
      buffer_kind[0] <= buffer_kind[1];
      buffer_flow[0] <= buffer_flow[1];
      buffer_value[0] <= buffer_value[1];
      buffer_offset[0] <= buffer_offset[1];
      buffer_kind[1] <= buffer_kind[2];
      buffer_flow[1] <= buffer_flow[2];
      buffer_value[1] <= buffer_value[2];
      buffer_offset[1] <= buffer_offset[2];
    end
  end

  assign target_context = engine_context_index;
  assign target_slot = engine_slot;
  assign engine_valid = engine_active;
  assign engine_context = 16'd1 << engine_context_index;

  // the landing register keeps its operation until the bank's own work is done
  assign hold_landing = inject || park_now || state != IDLE;
  assign active_next = (state_next != IDLE);
  assign drain_pending = drain_flags;
  assign drain_pending_next = |drain_flags_next;

endmodule

module atsss_bank_dl (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,
  input  wire        dl_valid,
  input  wire        dl_lane,
  input  wire [7:0]  dl_flow,
  input  wire [13:0] dl_length,
  input  wire        dl_op,
  input  wire [1:0]  dl_op_table,
  input  wire        dl_op_write,
  input  wire [63:0] dl_op_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] dl_metrics_0,
  input  wire [63:0] dl_metrics_1,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         dl_result_valid,
  output reg         dl_result_lane,
  output reg  [15:0] dl_result_sequence,
  output reg         dl_result_access,
  output reg  [14:0] dl_result_tunnel,
  output reg         op_done,
  output wire [63:0] op_read_data,
  output reg  [31:0] count_steered
);

  localparam [1:0] MODE_BALANCE = 2'd2;
  localparam [1:0] MODE_DELAY = 2'd1;
  localparam [1:0] MODE_LOSS = 2'd3;

  // r1: request lands
  reg         r1_valid;
  reg         r1_lane;
  reg  [7:0]  r1_flow;
  reg  [13:0] r1_length;
  reg         r1_operation;
  reg  [1:0]  r1_table;
  reg         r1_write;

  wire r1_state_operation = r1_operation & (r1_table == 2'd1);
  wire r1_uses_state = ~r1_operation | r1_state_operation;

  reg  [31:0] operation_state;

  // r2: configuration captured
  reg         r2_valid;
  reg         r2_lane;
  reg  [7:0]  r2_flow;
  reg  [8:0]  r2_units;
  reg  [63:0] r2_configuration;
  reg         r2_descriptor;
  reg         r2_state_operation;
  reg         r2_write;

  // r3: live state, products and bypass selects captured
  reg         r3_valid;
  reg         r3_lane;
  reg  [7:0]  r3_flow;
  reg         r3_descriptor;
  reg         r3_state_operation;
  reg         r3_write;
  reg  [31:0] r3_older_state;
  reg         r3_select_r4;
  reg  [14:0] r3_product_0;
  reg  [14:0] r3_product_1;
  reg         r3_balance;
  reg         r3_access;
  reg  [14:0] r3_tunnel_0;
  reg  [14:0] r3_tunnel_1;

  // r4: state after the update
  reg         r4_valid;
  reg         r4_lane;
  reg  [7:0]  r4_flow;
  reg         r4_descriptor;
  reg         r4_state_operation;
  reg         r4_write;
  reg  [31:0] r4_state;
  reg  [15:0] r4_stamp;
  reg         r4_access;
  reg  [14:0] r4_tunnel;

  // write-back copy inside the bypass window
  reg         writeback1_valid;
  reg  [7:0]  writeback1_flow;
  reg  [31:0] writeback1_state;

  reg         response_read;
  reg  [63:0] response_data;

  wire [63:0] configuration_read_data;
  wire [63:0] state_read_data;

  // clock gates
  wire operation_clock;
  wire r2_clock;
  wire r3_clock;
  wire r4_clock;
  wire r5_clock;
  wire response_clock;

  wire operation_arrives = dl_valid & dl_op;
  wire respond_configuration = r2_valid & ~r2_descriptor & ~r2_state_operation;
  wire respond_state = r4_valid & r4_state_operation;

  atsss_clock_gate operation_gate (
    .clk         (clk),
    .enable      (operation_arrives),
    .test_enable (scan_en),
    .gated_clk   (operation_clock)
  );

  atsss_clock_gate r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clock)
  );

  atsss_clock_gate r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clock)
  );

  atsss_clock_gate r4_gate (
    .clk         (clk),
    .enable      (r3_valid),
    .test_enable (scan_en),
    .gated_clk   (r4_clock)
  );

  atsss_clock_gate r5_gate (
    .clk         (clk),
    .enable      (r4_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_clock)
  );

  atsss_clock_gate response_gate (
    .clk         (clk),
    .enable      (respond_configuration | respond_state),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  // configuration memory, sampled at edge 1
  // The address comes straight from the crossbar, so only the sweep select sits on it.
  wire        configuration_enable = sweep_active | dl_valid;
  wire        configuration_write = sweep_active | (dl_valid & dl_op & dl_op_write & (dl_op_table == 2'd0));
  wire [7:0]  configuration_address = sweep_active ? sweep_address : dl_flow;
  wire [63:0] configuration_write_data = dl_op_data & {64{~sweep_active}};

  ram_1p_256x64 configuration_memory (
    .clk          (clk),
    .enable       (configuration_enable),
    .write_enable (configuration_write),
    .address      (configuration_address),
    .write_data   (configuration_write_data),
    .read_data    (configuration_read_data)
  );

  // live-state memory, read at edge 2 and written at edge 5
  wire        state_read_enable = r1_valid & r1_uses_state;
  wire        state_write_enable = sweep_active | (r4_valid & (r4_descriptor | r4_write));
  wire [6:0]  state_write_address = sweep_active ? sweep_address[6:0] : r4_flow[7:1];
  wire [63:0] state_write_mask = sweep_active ? {64{1'b1}} : {{32{r4_flow[0]}}, {32{~r4_flow[0]}}};
  wire [63:0] state_write_data = {r4_state, r4_state} & {64{~sweep_active}};

  ram_2p_128x64 state_memory (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (r1_flow[7:1]),
    .read_data     (state_read_data),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_mask    (state_write_mask),
    .write_data    (state_write_data)
  );

  // r1
  always @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end
    else begin
      r1_valid <= dl_valid;
    end
  end

  always @(posedge clk) begin
    r1_lane <= dl_lane;
    r1_flow <= dl_flow;
    r1_length <= dl_length;
    r1_operation <= dl_op;
    r1_table <= dl_op_table;
    r1_write <= dl_op_write;
  end

  // row of the outstanding operation
  // Only one table operation is in the block at a time, so the row waits here until r4 takes it.
  always @(posedge operation_clock) begin
    operation_state <= dl_op_data[31:0];
  end

  // r2
  wire [8:0] units = {1'b0, r1_length[13:6]} + {8'd0, |r1_length[5:0]};

  always @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end
    else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge r2_clock) begin
    r2_lane <= r1_lane;
    r2_flow <= r1_flow;
    r2_units <= units;
    r2_configuration <= configuration_read_data;
    r2_descriptor <= ~r1_operation;
    r2_state_operation <= r1_state_operation;
    r2_write <= r1_write;
  end

  // r3: access for the modes that ignore the credit
  wire [1:0]  mode = r2_configuration[1:0];
  wire        primary = r2_configuration[2];
  wire [6:0]  cost_0 = r2_configuration[39:33];
  wire [6:0]  cost_1 = r2_configuration[46:40];
  wire [7:0]  loss_threshold = r2_configuration[54:47];
  wire [8:0]  delay_threshold = r2_configuration[63:55];

  wire [15:0] delay_0 = r2_lane ? dl_metrics_1[15:0] : dl_metrics_0[15:0];
  wire [7:0]  loss_0 = r2_lane ? dl_metrics_1[23:16] : dl_metrics_0[23:16];
  wire [15:0] delay_1 = r2_lane ? dl_metrics_1[47:32] : dl_metrics_0[47:32];
  wire [7:0]  loss_1 = r2_lane ? dl_metrics_1[55:48] : dl_metrics_0[55:48];
  wire [8:0]  primary_delay = primary ? delay_1[15:7] : delay_0[15:7];
  wire [7:0]  primary_loss = primary ? loss_1 : loss_0;

  wire delay_exceeded = primary_delay > delay_threshold;
  wire primary_loss_exceeded = primary_loss > loss_threshold;
  wire delay_1_lower = delay_1 < delay_0;
  wire delay_0_lower = delay_0 < delay_1;
  reg  fixed_access;

  always @(*) begin
    case (mode)
      MODE_DELAY: fixed_access = delay_1_lower | (primary & ~delay_0_lower);
      MODE_LOSS: fixed_access = primary ^ primary_loss_exceeded;
      default: fixed_access = primary ^ delay_exceeded;
    endcase
  end

  // r3: cost products
  // At most 256 units, so bit 8 is set only when the low bits are zero.
  wire [14:0] product_0 = (r2_units[7:0] * cost_0) | ({cost_0, 8'd0} & {15{r2_units[8]}});
  wire [14:0] product_1 = (r2_units[7:0] * cost_1) | ({cost_1, 8'd0} & {15{r2_units[8]}});

  // r3: bypass, chosen a stage ahead of its use
  // What WB1 and WB2 will hold in the forward stage is in r4 and WB1 now, so the forward stage
  // only has to choose between r4 and this older state.
  wire match_r4 = r3_valid & (r3_descriptor | r3_state_operation) & (r3_flow == r2_flow);
  wire match_writeback1 = r4_valid & (r4_descriptor | r4_state_operation) & (r4_flow == r2_flow);
  wire match_writeback2 = writeback1_valid & (writeback1_flow == r2_flow);
  wire [31:0] memory_state = r2_flow[0] ? state_read_data[63:32] : state_read_data[31:0];
  reg  [31:0] older_state;

  always @(*) begin
    if (match_writeback1) begin
      older_state = r4_state;
    end
    else if (match_writeback2) begin
      older_state = writeback1_state;
    end
    else begin
      older_state = memory_state;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end
    else begin
      r3_valid <= r2_valid;
    end
  end

  always @(posedge r3_clock) begin
    r3_lane <= r2_lane;
    r3_flow <= r2_flow;
    r3_descriptor <= r2_descriptor;
    r3_state_operation <= r2_state_operation;
    r3_write <= r2_write;
    r3_older_state <= older_state;
    r3_select_r4 <= match_r4;
    r3_product_0 <= product_0;
    r3_product_1 <= product_1;
    r3_balance <= mode == MODE_BALANCE;
    r3_access <= fixed_access;
    r3_tunnel_0 <= r2_configuration[17:3];
    r3_tunnel_1 <= r2_configuration[32:18];
  end

  // r4: forward stage, newest state
  wire [31:0] newest_state = r3_select_r4 ? r4_state : r3_older_state;
  wire [15:0] credit = newest_state[31:16];
  wire [15:0] sequence_number = newest_state[15:0];

  // r4: both credit results, chosen late
  // The difference moves toward zero by at most 32,512, so it can never leave the 16-bit range.
  wire        credit_positive = ~credit[15] & (|credit[14:0]);
  wire        access = r3_balance ? credit_positive : r3_access;
  wire [15:0] credit_added = credit + {1'b0, r3_product_0};
  wire [15:0] credit_subtracted = credit - {1'b0, r3_product_1};
  wire [15:0] credit_balanced = credit_positive ? credit_subtracted : credit_added;
  wire [15:0] credit_next = r3_balance ? credit_balanced : credit;
  wire [15:0] sequence_next = sequence_number + 16'd1;

  reg  [31:0] state_next;

  always @(*) begin
    if (r3_descriptor) begin
      state_next = {credit_next, sequence_next};
    end
    else if (r3_write) begin
      state_next = operation_state;
    end
    else begin
      state_next = newest_state;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end
    else begin
      r4_valid <= r3_valid;
    end
  end

  always @(posedge r4_clock) begin
    r4_lane <= r3_lane;
    r4_flow <= r3_flow;
    r4_descriptor <= r3_descriptor;
    r4_state_operation <= r3_state_operation;
    r4_write <= r3_write & r3_state_operation;
    r4_state <= state_next;
    r4_stamp <= sequence_number;
    r4_access <= access;
    r4_tunnel <= access ? r3_tunnel_1 : r3_tunnel_0;
  end

  // r5: result, and the first write-back copy
  always @(posedge clk) begin
    if (rst) begin
      dl_result_valid <= 1'b0;
      writeback1_valid <= 1'b0;
    end
    else begin
      dl_result_valid <= r4_valid & r4_descriptor;
      writeback1_valid <= r4_valid & (r4_descriptor | r4_state_operation);
    end
  end

  always @(posedge r5_clock) begin
    dl_result_lane <= r4_lane;
    dl_result_sequence <= r4_stamp;
    dl_result_access <= r4_access;
    dl_result_tunnel <= r4_tunnel;
    writeback1_flow <= r4_flow;
    writeback1_state <= r4_state;
  end

  // steered count
  always @(posedge clk) begin
    if (rst) begin
      count_steered <= 32'd0;
    end
    else if (r4_valid & r4_descriptor) begin
      count_steered <= count_steered + 32'd1;
    end
  end

  // operation response
  // Configuration operations answer from r2, live-state operations from r4.
  always @(posedge clk) begin
    if (rst) begin
      op_done <= 1'b0;
      response_read <= 1'b0;
    end
    else begin
      op_done <= respond_configuration | respond_state;
      response_read <= (respond_configuration & ~r2_write) | (respond_state & ~r4_write);
    end
  end

  always @(posedge response_clock) begin
    response_data <= respond_state ? {32'd0, r4_state} : r2_configuration;
  end

  assign op_read_data = response_data & {64{response_read}};

endmodule

module atsss_regs #(
  parameter NUM_BANKS = 8
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire                    bus_reset,
  input  wire                    init_done,

  // request and response across the clocks
  input  wire                    request_toggle,
  input  wire [9:0]              request_address,
  input  wire                    request_write,
  input  wire [31:0]             request_data,
  output wire                    response_toggle,
  output wire [31:0]             response_data,
  output wire                    response_error,

  // table operations
  output wire                    op_issue,
  output wire [1:0]              op_table,
  output wire [3:0]              op_bank,
  output wire [7:0]              op_index,
  output wire                    op_write,
  output wire [63:0]             op_data,
  input  wire [NUM_BANKS-1:0]    bank_op_done,
  input  wire [NUM_BANKS*64-1:0] bank_op_read_data,
  input  wire                    metrics_op_done,
  input  wire [63:0]             metrics_op_read_data,

  // counters
  input  wire [NUM_BANKS*32-1:0] count_steered,
  input  wire [NUM_BANKS*32-1:0] count_released,
  input  wire [NUM_BANKS*32-1:0] count_dropped,
  input  wire [NUM_BANKS*32-1:0] count_skipped,
  input  wire                    dl_unbuilt_0,
  input  wire                    dl_unbuilt_1,
  input  wire                    ul_unbuilt_0,
  input  wire                    ul_unbuilt_1
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_DECODE = 2'd1;
  localparam [1:0] STATE_TABLE  = 2'd2;

  // word addresses
  localparam [9:0] ADDRESS_ID         = 10'h000;
  localparam [9:0] ADDRESS_PARAMS     = 10'h001;
  localparam [9:0] ADDRESS_STATUS     = 10'h002;
  localparam [9:0] ADDRESS_ROW_LO     = 10'h004;
  localparam [9:0] ADDRESS_ROW_HI     = 10'h005;
  localparam [9:0] ADDRESS_TABLE_CMD  = 10'h006;
  localparam [9:0] ADDRESS_SNAPSHOT   = 10'h008;
  localparam [9:0] ADDRESS_DL_UNBUILT = 10'h030;
  localparam [9:0] ADDRESS_UL_UNBUILT = 10'h031;

  wire crossing_reset = rst | bus_reset;
  wire request_synced;

  reg        request_level;
  reg        request_seen;
  reg [1:0]  state;
  reg        discard;
  reg [9:0]  address;
  reg        write;
  reg [31:0] data;

  reg        response_toggle_reg;
  reg [31:0] response_data_reg;
  reg        response_error_reg;

  reg [31:0] row_low;
  reg [31:0] row_high;
  reg [15:0] table_command;

  reg        op_issue_reg;
  reg [1:0]  op_table_reg;
  reg [3:0]  op_bank_reg;
  reg [7:0]  op_index_reg;
  reg        op_write_reg;

  reg [31:0] dl_unbuilt_count;
  reg [31:0] ul_unbuilt_count;

  wire [NUM_BANKS*32-1:0] snapshot_steered;
  wire [NUM_BANKS*32-1:0] snapshot_released;
  wire [NUM_BANKS*32-1:0] snapshot_dropped;
  wire [NUM_BANKS*32-1:0] snapshot_skipped;
  wire [31:0]             snapshot_dl_unbuilt;
  wire [31:0]             snapshot_ul_unbuilt;

  // request detection. The extra stage after the synchronizer lets a
  // synchronized hresetn reach the crossing reset before a toggle that it cleared.
  atsss_sync #(.WIDTH(1)) request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  always @(posedge clk) begin
    request_level <= request_synced;
  end

  wire request_new = (request_level != request_seen) & ~crossing_reset & init_done & (state == STATE_IDLE);

  always @(posedge clk) begin
    if (crossing_reset) begin
      request_seen <= 1'b0;
    end else if (request_new) begin
      request_seen <= request_level;
    end
  end

  always @(posedge clk) begin
    if (request_new) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
    end
  end

  // address decode
  wire       bank_space = address[9:6] == 4'b0001;
  wire [3:0] bank_select = address[5:2];
  wire       bank_built = {28'd0, bank_select} < NUM_BANKS;

  wire read_only_hit = (address == ADDRESS_ID) | (address == ADDRESS_PARAMS) | (address == ADDRESS_STATUS) |
                       (address == ADDRESS_DL_UNBUILT) | (address == ADDRESS_UL_UNBUILT) |
                       (bank_space & bank_built);
  wire writable_hit = (address == ADDRESS_ROW_LO) | (address == ADDRESS_ROW_HI) |
                      (address == ADDRESS_TABLE_CMD) | (address == ADDRESS_SNAPSHOT);
  wire mapped = read_only_hit | writable_hit;

  wire [2:0] command_table = data[14:12];
  wire [3:0] command_bank = data[11:8];
  wire       command_bank_built = {28'd0, command_bank} < NUM_BANKS;
  wire       command_valid = (command_table == 3'd3) | (~command_table[2] & command_bank_built);
  wire       command_write = write & (address == ADDRESS_TABLE_CMD);

  wire decode_error = ~mapped | (command_write & ~command_valid);
  wire decode_done = (state == STATE_DECODE) & ~(command_write & command_valid);

  wire [15:0] bank_done_padded = {{(16-NUM_BANKS){1'b0}}, bank_op_done};
  wire table_done = (op_table_reg == 2'd3) ? metrics_op_done : bank_done_padded[op_bank_reg];
  wire [63:0] table_data = (op_table_reg == 2'd3) ? metrics_op_read_data : bank_op_read_data[64*op_bank_reg +: 64];
  wire finish = decode_done | ((state == STATE_TABLE) & table_done);

  wire snapshot_take = (state == STATE_DECODE) & write & (address == ADDRESS_SNAPSHOT);

  // an accepted operation always completes, and hresetn only discards its response
  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      discard <= 1'b0;
      op_issue_reg <= 1'b0;
    end else begin
      op_issue_reg <= 1'b0;
      if (request_new) begin
        state <= STATE_DECODE;
        discard <= 1'b0;
      end else begin
        if (bus_reset) begin
          discard <= 1'b1;
        end
        if (finish) begin
          state <= STATE_IDLE;
        end else if ((state == STATE_DECODE) & command_write & command_valid) begin
          state <= STATE_TABLE;
          op_issue_reg <= 1'b1;
        end
      end
    end
  end

  // read data
  reg [31:0] read_value;
  always @* begin
    read_value = 32'd0;
    if (bank_space & bank_built) begin
      case (address[1:0])
        2'd0: read_value = snapshot_steered[32*bank_select +: 32];
        2'd1: read_value = snapshot_released[32*bank_select +: 32];
        2'd2: read_value = snapshot_dropped[32*bank_select +: 32];
        default: read_value = snapshot_skipped[32*bank_select +: 32];
      endcase
    end else begin
      case (address)
        ADDRESS_ID: read_value = 32'h4154_5353;
        ADDRESS_PARAMS: read_value = NUM_BANKS;
        ADDRESS_STATUS: read_value = {31'd0, init_done};
        ADDRESS_ROW_LO: read_value = row_low;
        ADDRESS_ROW_HI: read_value = row_high;
        ADDRESS_TABLE_CMD: read_value = {16'd0, table_command};
        ADDRESS_DL_UNBUILT: read_value = snapshot_dl_unbuilt;
        ADDRESS_UL_UNBUILT: read_value = snapshot_ul_unbuilt;
        default: read_value = 32'd0;
      endcase
    end
  end

  // response. The error flag resets high, so a toggle moved by a reset reads as ERROR.
  always @(posedge clk) begin
    if (crossing_reset) begin
      response_toggle_reg <= 1'b0;
      response_data_reg <= 32'd0;
      response_error_reg <= 1'b1;
    end else if (finish & ~discard) begin
      response_toggle_reg <= ~response_toggle_reg;
      if (state == STATE_DECODE) begin
        response_error_reg <= decode_error;
        response_data_reg <= (write | decode_error) ? 32'd0 : read_value;
      end else begin
        response_error_reg <= 1'b0;
        response_data_reg <= 32'd0;
      end
    end
  end

  assign response_toggle = response_toggle_reg;
  assign response_data = response_data_reg;
  assign response_error = response_error_reg;

  // staged row and command
  always @(posedge clk) begin
    if (rst) begin
      row_low <= 32'd0;
      row_high <= 32'd0;
      table_command <= 16'd0;
    end else begin
      if ((state == STATE_DECODE) & write & (address == ADDRESS_ROW_LO)) begin
        row_low <= data;
      end
      if ((state == STATE_DECODE) & write & (address == ADDRESS_ROW_HI)) begin
        row_high <= data;
      end
      if ((state == STATE_DECODE) & command_write & command_valid) begin
        table_command <= data[15:0];
      end
      if ((state == STATE_TABLE) & table_done & ~op_write_reg) begin
        row_low <= table_data[31:0];
        row_high <= table_data[63:32];
      end
    end
  end

  always @(posedge clk) begin
    if ((state == STATE_DECODE) & command_write & command_valid) begin
      op_table_reg <= command_table[1:0];
      op_bank_reg <= command_bank;
      op_index_reg <= data[7:0];
      op_write_reg <= data[15];
    end
  end

  assign op_issue = op_issue_reg;
  assign op_table = op_table_reg;
  assign op_bank = op_bank_reg;
  assign op_index = op_index_reg;
  assign op_write = op_write_reg;
  assign op_data = {row_high, row_low};

  // unbuilt bank counters
  always @(posedge clk) begin
    if (rst) begin
      dl_unbuilt_count <= 32'd0;
      ul_unbuilt_count <= 32'd0;
    end else begin
      dl_unbuilt_count <= dl_unbuilt_count + {31'd0, dl_unbuilt_0} + {31'd0, dl_unbuilt_1};
      ul_unbuilt_count <= ul_unbuilt_count + {31'd0, ul_unbuilt_0} + {31'd0, ul_unbuilt_1};
    end
  end

  // counter snapshot

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : snapshot_bank
      wire       snapshot_clk;
      reg [31:0] steered;
      reg [31:0] released;
      reg [31:0] dropped;
      reg [31:0] skipped;

      atsss_clock_gate snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_take | rst),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
      );

      always @(posedge snapshot_clk) begin
        if (rst) begin
          steered <= 32'd0;
          released <= 32'd0;
          dropped <= 32'd0;
          skipped <= 32'd0;
        end else begin
          steered <= count_steered[32*b +: 32];
          released <= count_released[32*b +: 32];
          dropped <= count_dropped[32*b +: 32];
          skipped <= count_skipped[32*b +: 32];
        end
      end

      assign snapshot_steered[32*b +: 32] = steered;
      assign snapshot_released[32*b +: 32] = released;
      assign snapshot_dropped[32*b +: 32] = dropped;
      assign snapshot_skipped[32*b +: 32] = skipped;
    end
  endgenerate

  wire       unbuilt_clk;
  reg [31:0] dl_unbuilt_snapshot;
  reg [31:0] ul_unbuilt_snapshot;

  atsss_clock_gate unbuilt_gate (
    .clk         (clk),
    .enable      (snapshot_take | rst),
    .test_enable (scan_en),
    .gated_clk   (unbuilt_clk)
  );

  always @(posedge unbuilt_clk) begin
    if (rst) begin
      dl_unbuilt_snapshot <= 32'd0;
      ul_unbuilt_snapshot <= 32'd0;
    end else begin
      dl_unbuilt_snapshot <= dl_unbuilt_count;
      ul_unbuilt_snapshot <= ul_unbuilt_count;
    end
  end

  assign snapshot_dl_unbuilt = dl_unbuilt_snapshot;
  assign snapshot_ul_unbuilt = ul_unbuilt_snapshot;

endmodule

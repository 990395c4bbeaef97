module atsss_regs #(
  parameter NUM_BANKS = 8
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire [NUM_BANKS-1:0]    bank_reset,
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
  input  wire [(NUM_BANKS > 4 ? 64 : NUM_BANKS*64)-1:0] bank_op_read_data,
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

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_DECODE = 3'd1;
  localparam [2:0] STATE_TABLE  = 3'd2;
  localparam [2:0] STATE_SELECT = 3'd3;
  localparam [2:0] STATE_MERGE  = 3'd4;
  // above four banks only: the counter read chain is sampled
  localparam [2:0] STATE_GATHER = 3'd5;
  // above four banks the counter snapshot words join an OR chain along the row
  localparam COUNTER_CHAIN = NUM_BANKS > 4;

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
  reg [2:0]  state;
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
  wire decode_read = (state == STATE_DECODE) & ~(command_write & command_valid);

  // Above four banks the done pulses are registered once before the bank is
  // selected, and the read data arrives already registered beside the banks and
  // ORed into one bus, so a table operation completes one cycle later. The
  // path metrics' done pulse takes a register too, and their read data holds
  // until the next operation, so a metrics operation also completes a cycle
  // later: from the metrics in the west zone the pulse reached the row
  // registers 40.9 ps late at SS after routing (run t11). The stage registers
  // take no reset, since the done pulses are low in reset and only the
  // table state reads them; the reset from the east zone reached them 36.2 ps
  // late.
  localparam READ_STAGE = NUM_BANKS > 4;

  wire [NUM_BANKS-1:0] bank_done_seen;
  wire [63:0]          bank_data_seen;
  wire                 metrics_done_seen;

  generate
    if (READ_STAGE) begin : read_stage
      reg [NUM_BANKS-1:0] done_stage;
      reg                 metrics_done_stage;

      always @(posedge clk) begin
        done_stage <= bank_op_done;
        metrics_done_stage <= metrics_op_done;
      end

      assign bank_done_seen = done_stage;
      assign bank_data_seen = bank_op_read_data;
      assign metrics_done_seen = metrics_done_stage;
    end else begin : no_read_stage
      assign bank_done_seen = bank_op_done;
      assign bank_data_seen = bank_op_read_data[64*op_bank_reg +: 64];
      assign metrics_done_seen = metrics_op_done;
    end
  endgenerate

  wire [15:0] bank_done_padded = {{(16-NUM_BANKS){1'b0}}, bank_done_seen};
  wire table_done = (op_table_reg == 2'd3) ? metrics_done_seen : bank_done_padded[op_bank_reg];
  wire [63:0] table_data = (op_table_reg == 2'd3) ? metrics_op_read_data : bank_data_seen;
  wire finish = (state == STATE_MERGE) | ((state == STATE_TABLE) & table_done);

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
        end else if (decode_read) begin
          state <= STATE_SELECT;
        end else if (state == STATE_SELECT) begin
          state <= COUNTER_CHAIN ? STATE_GATHER : STATE_MERGE;
        end else if (COUNTER_CHAIN && (state == STATE_GATHER)) begin
          state <= STATE_MERGE;
        end else if ((state == STATE_DECODE) & command_write & command_valid) begin
          state <= STATE_TABLE;
          op_issue_reg <= 1'b1;
        end
      end
    end
  end

  // read data in three steps: the selects are registered at decode, each
  // bank's snapshot word and the bank are then picked by an and-or tree, and
  // the result is merged with the other registers. Every source holds still
  // from the request to the response.
  reg [NUM_BANKS-1:0] select_bank;
  reg [3:0]           select_word;
  reg [7:0]           select_register;
  reg                 select_zero;
  reg                 select_error;

  always @(posedge clk) begin
    if (decode_read) begin
      select_bank <= {NUM_BANKS{bank_space & ~write & ~decode_error}} & ({{(NUM_BANKS-1){1'b0}}, 1'b1} << bank_select);
      select_word <= 4'b0001 << address[1:0];
      select_register[0] <= (address == ADDRESS_ID);
      select_register[1] <= (address == ADDRESS_PARAMS);
      select_register[2] <= (address == ADDRESS_STATUS);
      select_register[3] <= (address == ADDRESS_ROW_LO);
      select_register[4] <= (address == ADDRESS_ROW_HI);
      select_register[5] <= (address == ADDRESS_TABLE_CMD);
      select_register[6] <= (address == ADDRESS_DL_UNBUILT);
      select_register[7] <= (address == ADDRESS_UL_UNBUILT);
      select_zero <= write | decode_error;
      select_error <= decode_error;
    end
  end

  // counter snapshot word
  reg [31:0] counter_value;
  integer k;
  always @* begin
    counter_value = 32'd0;
    for (k = 0; k < NUM_BANKS; k = k + 1) begin
      counter_value = counter_value |
                      ({32{select_bank[k] & select_word[0]}} & snapshot_steered[32*k +: 32]) |
                      ({32{select_bank[k] & select_word[1]}} & snapshot_released[32*k +: 32]) |
                      ({32{select_bank[k] & select_word[2]}} & snapshot_dropped[32*k +: 32]) |
                      ({32{select_bank[k] & select_word[3]}} & snapshot_skipped[32*k +: 32]);
    end
  end

  // Above four banks each bank's snapshot word is picked beside the bank,
  // behind a word select registered there, and the two words of the banks
  // that share a channel are ORed in that channel. The channels' words are
  // ORed in the register unit one cycle after the select state, in the gather
  // state, so one 32-bit word a channel crosses the banks in place of 128 bits
  // a bank. A linear chain along the row missed by 86 ps. The channels' words
  // are kept, because synthesis would otherwise rebalance the OR. At most one
  // bank select bit is set, so the value equals that of the tree below.
  localparam PAIRS = (NUM_BANKS + 1) / 2;

  wire [31:0] counter_word;

  genvar c;
  generate
    if (COUNTER_CHAIN) begin : counter_chain
      wire [32*NUM_BANKS-1:0] own;
      (* keep *) wire [32*PAIRS-1:0] pair;

      for (c = 0; c < NUM_BANKS; c = c + 1) begin : bank
        // the selects hold still from the decode state to the response
        reg [3:0] word_stage;

        always @(posedge clk) begin
          word_stage <= {4{select_bank[c]}} & select_word;
        end

        assign own[32*c +: 32] = ({32{word_stage[0]}} & snapshot_steered[32*c +: 32]) |
                                 ({32{word_stage[1]}} & snapshot_released[32*c +: 32]) |
                                 ({32{word_stage[2]}} & snapshot_dropped[32*c +: 32]) |
                                 ({32{word_stage[3]}} & snapshot_skipped[32*c +: 32]);
      end

      for (c = 0; c < PAIRS; c = c + 1) begin : channel
        if (2 * c + 1 < NUM_BANKS) begin : both
          assign pair[32*c +: 32] = own[64*c +: 32] | own[64*c+32 +: 32];
        end else begin : one
          assign pair[32*c +: 32] = own[64*c +: 32];
        end
      end

      reg [31:0] gathered;
      integer g;
      always @* begin
        gathered = 32'd0;
        for (g = 0; g < PAIRS; g = g + 1) begin
          gathered = gathered | pair[32*g +: 32];
        end
      end

      assign counter_word = gathered;
    end else begin : counter_tree
      assign counter_word = counter_value;
    end
  endgenerate

  reg [31:0] counter_read;
  reg [31:0] register_read;
  always @(posedge clk) begin
    if (state == (COUNTER_CHAIN ? STATE_GATHER : STATE_SELECT)) begin
      counter_read <= counter_word;
    end
    if (state == STATE_SELECT) begin
      register_read <= ({32{select_register[0] & ~select_zero}} & 32'h4154_5353) |
                       ({32{select_register[1] & ~select_zero}} & NUM_BANKS) |
                       ({32{select_register[2] & ~select_zero}} & {31'd0, init_done}) |
                       ({32{select_register[3] & ~select_zero}} & row_low) |
                       ({32{select_register[4] & ~select_zero}} & row_high) |
                       ({32{select_register[5] & ~select_zero}} & {16'd0, table_command}) |
                       ({32{select_register[6] & ~select_zero}} & snapshot_dl_unbuilt) |
                       ({32{select_register[7] & ~select_zero}} & snapshot_ul_unbuilt);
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
      if (state == STATE_MERGE) begin
        response_error_reg <= select_error;
        response_data_reg <= counter_read | register_read;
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

      // above four banks the snapshots beside each bank take that bank's copy
      // of the reset, which is timed the same as the register unit's own
      wire snapshot_reset = COUNTER_CHAIN ? bank_reset[b] : rst;

      atsss_clock_gate snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_take | snapshot_reset),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
      );

      always @(posedge snapshot_clk) begin
        if (snapshot_reset) begin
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

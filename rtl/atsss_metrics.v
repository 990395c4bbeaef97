module atsss_metrics (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        port_enable,
  input  wire        sweep_active,
  input  wire [6:0]  sweep_address,
  input  wire        prb_valid,
  output wire        prb_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] prb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        read_enable_0,
  input  wire [7:0]  read_session_0,
  output wire [63:0] read_data_0,
  output wire        hold_0,
  input  wire        read_enable_1,
  input  wire [7:0]  read_session_1,
  output wire [63:0] read_data_1,
  input  wire        op_issue,
  input  wire        op_write,
  input  wire [7:0]  op_session,
  input  wire [63:0] op_data,
  output wire        op_done,
  output wire [63:0] op_read_data
);

  reg        probe_valid;
  reg [32:0] probe_data;
  reg        skid_valid;
  reg [32:0] skid_data;
  reg        ready_reg;

  reg        op_stage_valid;
  reg        op_stage_write;
  reg [7:0]  op_stage_session;
  reg        op_read_pending;
  reg        op_done_reg;
  reg [63:0] op_read_reg;

  reg        read_macro_0;
  reg        read_macro_1;

  wire op_stage_read = op_stage_valid & ~op_stage_write;
  wire op_stage_store = op_stage_valid & op_stage_write;

  // probe skid buffer, holding session, access, rtt and loss only
  wire [32:0] probe_fields = {prb_data[39:16], prb_data[8:0]};
  wire probe_write = probe_valid & ~op_stage_store & ~sweep_active;
  wire probe_free = ~probe_valid | probe_write;
  wire accept = prb_valid & ready_reg;
  wire skid_next = ~probe_free & (skid_valid | accept);

  wire probe_clk;
  wire skid_clk;

  always @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (probe_free) begin
        probe_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready_reg <= port_enable & ~skid_next;
    end
  end

  atsss_clock_gate probe_gate (
    .clk         (clk),
    .enable      (probe_free),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    if (skid_valid) begin
      probe_data <= skid_data;
    end else begin
      probe_data <= probe_fields;
    end
  end

  atsss_clock_gate skid_gate (
    .clk         (clk),
    .enable      (ready_reg),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= probe_fields;
  end

  assign prb_ready = ready_reg;

  // table operation stage
  always @(posedge clk) begin
    if (rst) begin
      op_stage_valid <= 1'b0;
      op_read_pending <= 1'b0;
      op_done_reg <= 1'b0;
    end else begin
      op_stage_valid <= op_issue;
      op_read_pending <= op_stage_valid;
      op_done_reg <= op_read_pending;
    end
  end

  always @(posedge clk) begin
    if (op_issue) begin
      op_stage_write <= op_write;
      op_stage_session <= op_session;
    end
    if (op_read_pending) begin
      op_read_reg <= read_data_0;
    end
  end

  assign hold_0 = op_stage_read;
  assign op_done = op_done_reg;
  assign op_read_data = op_read_reg;

  // shared write port of both copies, chosen here and registered per copy
  wire [7:0]  probe_session = probe_data[7:0];
  wire        probe_access = probe_data[8];
  wire [31:0] probe_half = {8'd0, probe_data[32:9]};

  reg        write_low;
  reg        write_high;
  reg [6:0]  write_row;
  reg [1:0]  write_halves;
  reg [63:0] write_data;

  always @* begin
    if (sweep_active) begin
      write_low = 1'b1;
      write_high = 1'b1;
      write_row = sweep_address;
      write_halves = 2'b11;
      write_data = 64'd0;
    end else if (op_stage_store) begin
      write_low = ~op_stage_session[7];
      write_high = op_stage_session[7];
      write_row = op_stage_session[6:0];
      write_halves = 2'b11;
      write_data = op_data;
    end else begin
      write_low = probe_write & ~probe_session[7];
      write_high = probe_write & probe_session[7];
      write_row = probe_session[6:0];
      write_halves = {probe_access, ~probe_access};
      write_data = {probe_half, probe_half};
    end
  end

  // The write port of every macro is driven from a register of its own lane
  // copy, placed beside it, because the select above fans out to 256 mask
  // and data pins. A probe therefore reaches the memories one edge later.
  reg [1:0]  copy_write_low;
  reg [1:0]  copy_write_high;
  reg [6:0]  copy0_row;
  reg [63:0] copy0_mask;
  reg [63:0] copy0_data;
  reg [6:0]  copy1_row;
  reg [63:0] copy1_mask;
  reg [63:0] copy1_data;

  always @(posedge clk) begin
    if (rst) begin
      copy_write_low <= 2'b00;
      copy_write_high <= 2'b00;
    end else begin
      copy_write_low <= {2{write_low}};
      copy_write_high <= {2{write_high}};
    end
  end

  wire write_clk;

  atsss_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_low | write_high),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    copy0_row <= write_row;
    copy0_mask <= {{32{write_halves[1]}}, {32{write_halves[0]}}};
    copy0_data <= write_data;
    copy1_row <= write_row;
    copy1_mask <= {{32{write_halves[1]}}, {32{write_halves[0]}}};
    copy1_data <= write_data;
  end

  // read ports: lane 0 copy yields to a table read
  wire       port_enable_0 = read_enable_0 | op_stage_read;
  wire [7:0] port_session_0 = op_stage_read ? op_stage_session : read_session_0;

  always @(posedge clk) begin
    if (port_enable_0) begin
      read_macro_0 <= port_session_0[7];
    end
    if (read_enable_1) begin
      read_macro_1 <= read_session_1[7];
    end
  end

  wire [63:0] copy0_low_data;
  wire [63:0] copy0_high_data;
  wire [63:0] copy1_low_data;
  wire [63:0] copy1_high_data;

  ram_2p_128x64 copy0_low (
    .clk           (clk),
    .read_enable   (port_enable_0 & ~port_session_0[7]),
    .read_address  (port_session_0[6:0]),
    .read_data     (copy0_low_data),
    .write_enable  (copy_write_low[0]),
    .write_address (copy0_row),
    .write_mask    (copy0_mask),
    .write_data    (copy0_data)
  );

  ram_2p_128x64 copy0_high (
    .clk           (clk),
    .read_enable   (port_enable_0 & port_session_0[7]),
    .read_address  (port_session_0[6:0]),
    .read_data     (copy0_high_data),
    .write_enable  (copy_write_high[0]),
    .write_address (copy0_row),
    .write_mask    (copy0_mask),
    .write_data    (copy0_data)
  );

  ram_2p_128x64 copy1_low (
    .clk           (clk),
    .read_enable   (read_enable_1 & ~read_session_1[7]),
    .read_address  (read_session_1[6:0]),
    .read_data     (copy1_low_data),
    .write_enable  (copy_write_low[1]),
    .write_address (copy1_row),
    .write_mask    (copy1_mask),
    .write_data    (copy1_data)
  );

  ram_2p_128x64 copy1_high (
    .clk           (clk),
    .read_enable   (read_enable_1 & read_session_1[7]),
    .read_address  (read_session_1[6:0]),
    .read_data     (copy1_high_data),
    .write_enable  (copy_write_high[1]),
    .write_address (copy1_row),
    .write_mask    (copy1_mask),
    .write_data    (copy1_data)
  );

  assign read_data_0 = read_macro_0 ? copy0_high_data : copy0_low_data;
  assign read_data_1 = read_macro_1 ? copy1_high_data : copy1_low_data;

endmodule

module atsss_tun_egress #(
  parameter FIFO_DEPTH = 9
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         payload_valid,
  input  wire [127:0] payload_desc,
  input  wire [15:0]  result_sequence,
  input  wire         result_access,
  input  wire [14:0]  result_tunnel,
  output wire         tun_valid,
  input  wire         tun_ready,
  output wire [159:0] tun_desc,
  output wire         credit_return
);

  reg         r6_valid;
  reg [159:0] r6_desc;
  reg [3:0]            write_pointer;
  reg [FIFO_DEPTH-1:0] read_select;
  reg [3:0]            entry_count;
  reg                  read_event;
  reg                  fifo_nonempty;
  reg                  r8_valid;
  reg [159:0]          r8_desc;
  reg                  credit_reg;
  reg [159:0]          fifo_head;

  wire [160*FIFO_DEPTH-1:0] entry_bus;

  // tun_ready arrives late in the cycle, so it only loads r8 and moves the
  // one-hot read select; the entry count takes the read a cycle later
  wire r8_load = ~r8_valid | tun_ready;
  wire fifo_read = r8_load & fifo_nonempty;

  wire r6_clk;
  wire r8_clk;

  // r6 result merge
  always @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= payload_valid;
    end
  end

  atsss_clock_gate r6_gate (
    .clk         (clk),
    .enable      (payload_valid),
    .test_enable (scan_en),
    .gated_clk   (r6_clk)
  );

  always @(posedge r6_clk) begin
    r6_desc <= {result_tunnel, result_access, result_sequence, payload_desc};
  end

  // r7 fifo entries
  genvar i;
  generate
    for (i = 0; i < FIFO_DEPTH; i = i + 1) begin : entry
      localparam [3:0] SLOT = i;
      wire        slot_clk;
      reg [159:0] slot_desc;

      atsss_clock_gate slot_gate (
        .clk         (clk),
        .enable      (r6_valid & (write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_desc <= r6_desc;
      end

      assign entry_bus[160*i +: 160] = slot_desc;
    end
  endgenerate

  integer j;
  always @* begin
    fifo_head = 160'd0;
    for (j = 0; j < FIFO_DEPTH; j = j + 1) begin
      fifo_head = fifo_head | ({160{read_select[j]}} & entry_bus[160*j +: 160]);
    end
  end

  // entry_count lags by the read of the previous cycle
  wire [3:0] count_ahead = entry_count + {3'd0, r6_valid} - {3'd0, read_event};
  wire       ahead_one = count_ahead != 4'd0;
  wire       ahead_two = count_ahead > 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_select <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
      entry_count <= 4'd0;
      read_event <= 1'b0;
      fifo_nonempty <= 1'b0;
    end else begin
      if (r6_valid) begin
        if (write_pointer == FIFO_DEPTH - 1) begin
          write_pointer <= 4'd0;
        end else begin
          write_pointer <= write_pointer + 4'd1;
        end
      end
      if (fifo_read) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      entry_count <= count_ahead;
      read_event <= fifo_read;
      fifo_nonempty <= fifo_read ? ahead_two : ahead_one;
    end
  end

  // r8 output register
  always @(posedge clk) begin
    if (rst) begin
      r8_valid <= 1'b0;
      credit_reg <= 1'b0;
    end else begin
      if (r8_load) begin
        r8_valid <= fifo_nonempty;
      end
      credit_reg <= r8_valid & tun_ready;
    end
  end

  atsss_clock_gate r8_gate (
    .clk         (clk),
    .enable      (r8_load),
    .test_enable (scan_en),
    .gated_clk   (r8_clk)
  );

  always @(posedge r8_clk) begin
    r8_desc <= fifo_head;
  end

  assign tun_valid = r8_valid;
  assign tun_desc = r8_desc;
  assign credit_return = credit_reg;

endmodule

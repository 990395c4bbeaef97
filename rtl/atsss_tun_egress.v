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
  reg [3:0]   write_pointer;
  reg [3:0]   read_pointer;
  reg [3:0]   fill_count;
  reg         r8_valid;
  reg [159:0] r8_desc;
  reg         credit_reg;
  reg [159:0] fifo_head;

  wire [160*FIFO_DEPTH-1:0] entry_bus;

  wire fifo_nonempty = fill_count != 4'd0;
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
    fifo_head = entry_bus[159:0];
    for (j = 1; j < FIFO_DEPTH; j = j + 1) begin
      if (read_pointer == j[3:0]) begin
        fifo_head = entry_bus[160*j +: 160];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill_count <= 4'd0;
    end else begin
      if (r6_valid) begin
        if (write_pointer == FIFO_DEPTH - 1) begin
          write_pointer <= 4'd0;
        end else begin
          write_pointer <= write_pointer + 4'd1;
        end
      end
      if (fifo_read) begin
        if (read_pointer == FIFO_DEPTH - 1) begin
          read_pointer <= 4'd0;
        end else begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
      if (r6_valid & ~fifo_read) begin
        fill_count <= fill_count + 4'd1;
      end else if (fifo_read & ~r6_valid) begin
        fill_count <= fill_count - 4'd1;
      end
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

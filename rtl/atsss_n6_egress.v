module atsss_n6_egress (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         bus_valid,
  input  wire [127:0] bus_desc,
  output wire         can_accept,
  output wire         n6_valid,
  input  wire         n6_ready,
  output wire [127:0] n6_desc
);

  reg         out_valid;
  reg [127:0] out_desc;
  reg         skid_valid;
  reg [127:0] skid_desc;
  reg         accept_reg;

  wire out_load = ~out_valid | n6_ready;
  wire skid_next = ~out_load & (skid_valid | bus_valid);

  wire out_clk;
  wire skid_clk;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      accept_reg <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | bus_valid;
      end
      skid_valid <= skid_next;
      accept_reg <= ~skid_next;
    end
  end

  atsss_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (skid_valid) begin
      out_desc <= skid_desc;
    end else begin
      out_desc <= bus_desc;
    end
  end

  atsss_clock_gate skid_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_desc <= bus_desc;
  end

  assign can_accept = accept_reg;
  assign n6_valid = out_valid;
  assign n6_desc = out_desc;

endmodule

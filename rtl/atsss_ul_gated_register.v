module atsss_ul_gated_register #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             enable,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  atsss_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule

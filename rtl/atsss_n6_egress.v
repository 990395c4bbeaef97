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
  reg [1:0]   skid_count;
  reg         skid_read;
  reg         skid_write;

  wire [255:0] skid_entries;

  wire skid_nonempty = skid_count != 2'd0;
  wire out_load = ~out_valid | n6_ready;
  wire skid_pop = out_load & skid_nonempty;
  wire skid_push = bus_valid & (skid_nonempty | ~out_load);

  wire [127:0] skid_head = skid_read ? skid_entries[255:128] : skid_entries[127:0];

  wire out_clk;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_nonempty | bus_valid;
      end
      if (skid_push & ~skid_pop) begin
        skid_count <= skid_count + 2'd1;
      end else if (skid_pop & ~skid_push) begin
        skid_count <= skid_count - 2'd1;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  atsss_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (skid_nonempty) begin
      out_desc <= skid_head;
    end else begin
      out_desc <= bus_desc;
    end
  end

  // two skid entries, because the merge grants a cycle before its data arrives
  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : skid
      wire        entry_clk;
      reg [127:0] entry_desc;

      atsss_clock_gate entry_gate (
        .clk         (clk),
        .enable      (skid_push & (skid_write == k[0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_desc <= bus_desc;
      end

      assign skid_entries[128*k +: 128] = entry_desc;
    end
  endgenerate

  // room for the beat granted this cycle, counting the one arriving now
  wire [2:0] occupancy = {2'd0, out_valid} + {1'b0, skid_count} + {2'd0, bus_valid};

  assign can_accept = occupancy <= 3'd2;
  assign n6_valid = out_valid;
  assign n6_desc = out_desc;

endmodule

module atsss_n6_egress #(
  parameter ROOM_STAGE = 0
) (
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

  // Above four banks the room signal is registered, because it crosses the core
  // to the arbiter, and a third skid entry takes the beat that this lets through.
  localparam SKID_DEPTH = 2 + ROOM_STAGE;
  localparam POINTER_WIDTH = ROOM_STAGE ? 2 : 1;

  reg         out_valid;
  reg [127:0] out_desc;
  reg [1:0]   skid_count;
  reg [POINTER_WIDTH-1:0] skid_read;
  reg [POINTER_WIDTH-1:0] skid_write;

  wire [128*SKID_DEPTH-1:0] skid_entries;

  wire skid_nonempty = skid_count != 2'd0;
  wire out_load = ~out_valid | n6_ready;
  wire skid_pop = out_load & skid_nonempty;
  wire skid_push = bus_valid & (skid_nonempty | ~out_load);

  wire [127:0] skid_head;
  wire [POINTER_WIDTH-1:0] read_next;
  wire [POINTER_WIDTH-1:0] write_next;

  if (ROOM_STAGE) begin : three_entries
    assign skid_head = skid_read[1] ? skid_entries[383:256] : skid_read[0] ? skid_entries[255:128] : skid_entries[127:0];
    assign read_next = skid_read[1] ? 2'd0 : skid_read + 2'd1;
    assign write_next = skid_write[1] ? 2'd0 : skid_write + 2'd1;
  end else begin : two_entries
    assign skid_head = skid_read ? skid_entries[255:128] : skid_entries[127:0];
    assign read_next = ~skid_read;
    assign write_next = ~skid_write;
  end

  wire out_clk;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= {POINTER_WIDTH{1'b0}};
      skid_write <= {POINTER_WIDTH{1'b0}};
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
        skid_read <= read_next;
      end
      if (skid_push) begin
        skid_write <= write_next;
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

  // skid entries, because the merge grants a cycle before its data arrives
  genvar k;
  generate
    for (k = 0; k < SKID_DEPTH; k = k + 1) begin : skid
      localparam [POINTER_WIDTH-1:0] ENTRY = k;
      wire        entry_clk;
      reg [127:0] entry_desc;

      atsss_clock_gate entry_gate (
        .clk         (clk),
        .enable      (skid_push & (skid_write == ENTRY)),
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

  wire room = occupancy <= 3'd2;

  if (ROOM_STAGE) begin : room_stage
    reg room_reg;

    always @(posedge clk) begin
      if (rst) begin
        room_reg <= 1'b0;
      end else begin
        room_reg <= room;
      end
    end

    assign can_accept = room_reg;
  end else begin : no_room_stage
    assign can_accept = room;
  end
  assign n6_valid = out_valid;
  assign n6_desc = out_desc;

endmodule

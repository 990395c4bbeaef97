module atsss_dl_ingress #(
  parameter NUM_BANKS = 8,
  parameter CREDITS   = 10,
  parameter CREDIT_STAGE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         port_enable,
  input  wire         cls_valid,
  output wire         cls_ready,
  input  wire [127:0] cls_desc,
  input  wire         hold,
  output wire         request_valid,
  output wire [11:0]  request_flow,
  output wire [13:0]  request_length,
  input  wire         grant,
  output wire         metrics_read_enable,
  output wire [7:0]   metrics_read_session,
  input  wire [63:0]  metrics_read_data,
  output wire [63:0]  dl_metrics,
  output wire         payload_valid,
  output wire [127:0] payload_desc,
  input  wire         credit_return,
  output wire         dropped
);

  localparam STAGES = 5;
  localparam [3:0] CREDIT_COUNT = CREDITS;

  reg         r0_valid;
  reg [127:0] r0_desc;
  reg         skid_valid;
  reg [127:0] skid_desc;
  reg         ready_reg;
  reg [3:0]   credit_count;
  reg         dropped_reg;
  reg [63:0]  metrics_reg;
  reg [STAGES-1:0] delay_valid;

  wire       r0_built = {28'd0, r0_desc[11:8]} < NUM_BANKS;
  wire       has_credit;
  wire       issue = request_valid & grant;
  wire       drop = r0_valid & ~r0_built;
  wire       r0_free = ~r0_valid | issue | drop;
  wire       accept = cls_valid & ready_reg;
  wire       skid_next = ~r0_free & (skid_valid | accept);

  wire r0_clk;
  wire skid_clk;

  // skid buffer into r0
  always @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (r0_free) begin
        r0_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready_reg <= port_enable & ~skid_next;
    end
  end

  atsss_clock_gate r0_gate (
    .clk         (clk),
    .enable      (r0_free),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always @(posedge r0_clk) begin
    if (skid_valid) begin
      r0_desc <= skid_desc;
    end else begin
      r0_desc <= cls_desc;
    end
  end

  atsss_clock_gate skid_gate (
    .clk         (clk),
    .enable      (ready_reg),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_desc <= cls_desc;
  end

  assign cls_ready = ready_reg;

  // bank request
  assign request_valid = r0_valid & r0_built & has_credit & ~hold;
  assign request_flow = r0_desc[11:0];
  assign request_length = r0_desc[33:20];

  // The returned credit crosses the whole block from the egress. Above four
  // banks it takes a register on the way, which costs one more credit.
  wire credit_back;

  if (CREDIT_STAGE) begin : credit_stage
    reg returned;

    always @(posedge clk) begin
      if (rst) begin
        returned <= 1'b0;
      end else begin
        returned <= credit_return;
      end
    end

    assign credit_back = returned;
  end else begin : no_credit_stage
    assign credit_back = credit_return;
  end

  // egress credits
  always @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_COUNT;
    end else if (issue & ~credit_back) begin
      credit_count <= credit_count - 4'd1;
    end else if (credit_back & ~issue) begin
      credit_count <= credit_count + 4'd1;
    end
  end

  // Above four banks the request valid crosses the whole row to the far
  // banks, so whether a credit is left is registered with the count.
  if (CREDIT_STAGE) begin : credit_flag
    reg left;

    always @(posedge clk) begin
      if (rst) begin
        left <= CREDIT_COUNT != 4'd0;
      end else if (issue & ~credit_back) begin
        left <= credit_count != 4'd1;
      end else if (credit_back & ~issue) begin
        left <= 1'b1;
      end
    end

    assign has_credit = left;
  end else begin : credit_compare
    assign has_credit = credit_count != 4'd0;
  end

  // unbuilt bank drop
  always @(posedge clk) begin
    if (rst) begin
      dropped_reg <= 1'b0;
    end else begin
      dropped_reg <= drop;
    end
  end

  assign dropped = dropped_reg;

  // metrics lookup
  assign metrics_read_enable = r0_valid;
  assign metrics_read_session = r0_desc[19:12];

  always @(posedge clk) begin
    metrics_reg <= metrics_read_data;
  end

  assign dl_metrics = metrics_reg;

  // payload delay line
  always @(posedge clk) begin
    if (rst) begin
      delay_valid <= {STAGES{1'b0}};
    end else begin
      delay_valid <= {delay_valid[STAGES-2:0], issue};
    end
  end

  wire [STAGES-1:0]       delay_load = {delay_valid[STAGES-2:0], issue};
  wire [128*(STAGES+1)-1:0] delay_chain;

  assign delay_chain[127:0] = r0_desc;

  genvar k;
  generate
    for (k = 0; k < STAGES; k = k + 1) begin : delay
      wire        stage_clk;
      reg [127:0] stage_desc;

      atsss_clock_gate stage_gate (
        .clk         (clk),
        .enable      (delay_load[k]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        stage_desc <= delay_chain[128*k +: 128];
      end

      assign delay_chain[128*(k+1) +: 128] = stage_desc;
    end
  endgenerate

  assign payload_valid = delay_valid[STAGES-1];
  assign payload_desc = delay_chain[128*STAGES +: 128];

endmodule

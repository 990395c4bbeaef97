module atsss_acc_ingress #(
  parameter NUM_BANKS = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         port_enable,
  input  wire         acc_valid,
  output wire         acc_ready,
  input  wire [127:0] acc_desc,
  output wire [2:0]   slot_valid,
  output wire [11:0]  slot_bank,
  output wire [2:0]   slot_older,
  output wire [383:0] slot_desc,
  output wire [71:0]  slot_keys,
  input  wire [2:0]   slot_taken,
  output wire [2:0]   next_held,
  output wire [2:0]   next_written,
  output wire [3:0]   arrival_bank,
  output wire [7:0]   arrival_flow,
  output wire [15:0]  arrival_sequence,
  output wire         stage_main,
  output wire         stage_spare,
  output wire         stage_take,
  output wire [1:0]   stage_count_next,
  output wire [11:0]  spare_flow,
  output wire [15:0]  take_sequence,
  output wire         dropped
);

  // Above four banks each access request passes a register stage at the port,
  // so that the port's 320 ps budget ends at that register and the uplink
  // issue choice starts from registers: the port paths into the choice missed
  // by up to 18 ps at SS after routing (run t25). A second register takes the
  // request that arrives while the first one waits, so the port's ready comes
  // from a register and a request can pass in every cycle. At four banks and
  // fewer the port feeds the slots directly, as before.
  wire         arrival_valid;
  wire [127:0] arrival_desc;
  wire         ingress_ready;

  generate
    if (NUM_BANKS > 4) begin : request_stage
      reg         main_valid;
      reg [127:0] main_desc;
      reg         spare_valid;
      reg [127:0] spare_desc;
      reg         port_ready;

      wire take_in = acc_valid & port_ready;
      wire take_out = main_valid & ingress_ready;
      wire spare_next = spare_valid ? ~take_out : take_in & main_valid & ~take_out;

      always @(posedge clk) begin
        if (rst) begin
          main_valid <= 1'b0;
          spare_valid <= 1'b0;
          port_ready <= 1'b0;
        end else begin
          main_valid <= spare_valid | take_in | (main_valid & ~take_out);
          spare_valid <= spare_next;
          port_ready <= port_enable & ~spare_next;
        end
      end

      // the waiting request stays; the spare moves up when it goes, and an
      // arrival fills whichever register is free
      always @(posedge clk) begin
        if (take_out & spare_valid) begin
          main_desc <= spare_desc;
        end else if (take_in & (~main_valid | take_out)) begin
          main_desc <= acc_desc;
        end
        if (take_in & main_valid & ~take_out) begin
          spare_desc <= acc_desc;
        end
      end

      assign arrival_valid = main_valid;
      assign arrival_desc = main_desc;
      assign acc_ready = port_ready;

      // the stage's requests, for the order between the lanes in the crossbar
      wire main_next = spare_valid | take_in | (main_valid & ~take_out);

      assign stage_main = main_valid;
      assign stage_spare = spare_valid;
      assign stage_take = take_in;
      assign stage_count_next = {1'b0, main_next} + {1'b0, spare_next};
      assign spare_flow = spare_desc[11:0];
      assign take_sequence = acc_desc[27:12];
    end else begin : direct
      assign arrival_valid = acc_valid;
      assign arrival_desc = acc_desc;
      assign acc_ready = ingress_ready;
      assign stage_main = 1'b0;
      assign stage_spare = 1'b0;
      assign stage_take = 1'b0;
      assign stage_count_next = 2'd0;
      assign spare_flow = 12'd0;
      assign take_sequence = 16'd0;
    end
  endgenerate

  // three slots that never move their data. Every slot is offered to its bank
  // at once, and slot_taken (the banks' registered grants) removes it one cycle
  // after its grant. An age matrix keeps the arrival order.
  reg [2:0] slot_full;
  reg [2:0] slot_built;
  reg       older_0_1;
  reg       older_0_2;
  reg       older_1_2;
  reg       ready_reg;
  reg       dropped_reg;

  wire accept = arrival_valid & ready_reg;

  // oldest full slot, the only one that may be dropped
  wire [2:0] oldest;
  assign oldest[0] = slot_full[0] & ~(slot_full[1] & ~older_0_1) & ~(slot_full[2] & ~older_0_2);
  assign oldest[1] = slot_full[1] & ~(slot_full[0] & older_0_1) & ~(slot_full[2] & ~older_1_2);
  assign oldest[2] = slot_full[2] & ~(slot_full[0] & older_0_2) & ~(slot_full[1] & older_1_2);

  wire [2:0] drop_slot = oldest & ~slot_built;
  wire       drop = drop_slot != 3'b000;
  wire [2:0] kept = slot_full & ~slot_taken & ~drop_slot;

  // a slot being removed this cycle may take the arrival
  wire [2:0] write_slot = ~kept[0] ? 3'b001 : ~kept[1] ? 3'b010 : 3'b100;
  wire [2:0] written = {3{accept}} & write_slot;
  wire [2:0] full_next = kept | written;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : slot
      wire        slot_clk;
      reg [127:0] desc;

      atsss_clock_gate slot_gate (
        .clk         (clk),
        .enable      (written[k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        desc <= arrival_desc;
      end

      assign slot_desc[128*k +: 128] = desc;
      assign slot_keys[24*k +: 24] = {desc[27:12], desc[7:0]};
      assign slot_bank[4*k +: 4] = desc[11:8];
    end
  endgenerate

  wire arrival_built = {28'd0, arrival_desc[11:8]} < NUM_BANKS;

  always @(posedge clk) begin
    if (rst) begin
      slot_full <= 3'b000;
      ready_reg <= 1'b0;
      dropped_reg <= 1'b0;
    end else begin
      slot_full <= full_next;
      ready_reg <= port_enable & (full_next != 3'b111);
      dropped_reg <= drop;
    end
  end

  // the arrival is younger than every slot it joins
  always @(posedge clk) begin
    if (written[0]) begin
      slot_built[0] <= arrival_built;
    end
    if (written[1]) begin
      slot_built[1] <= arrival_built;
    end
    if (written[2]) begin
      slot_built[2] <= arrival_built;
    end
    if (written[0] | written[1]) begin
      older_0_1 <= written[1];
    end
    if (written[0] | written[2]) begin
      older_0_2 <= written[2];
    end
    if (written[1] | written[2]) begin
      older_1_2 <= written[2];
    end
  end

  // the slots that stay after this edge unless the grant removes them, and
  // those written at it, for an offer chosen a cycle ahead
  assign next_held = slot_full & ~drop_slot;
  assign next_written = written;
  assign arrival_bank = arrival_desc[11:8];
  assign arrival_flow = arrival_desc[7:0];
  assign arrival_sequence = arrival_desc[27:12];

  assign slot_valid = slot_full & slot_built;
  assign slot_older = {older_1_2, older_0_2, older_0_1};
  assign ingress_ready = ready_reg;
  assign dropped = dropped_reg;

endmodule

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
  output wire         head_valid,
  output wire [3:0]   head_bank,
  output wire [1:0]   head_order_slot,
  output wire [127:0] head_desc,
  input  wire         head_grant,
  output wire         second_valid,
  output wire [3:0]   second_bank,
  output wire [1:0]   second_order_slot,
  output wire [127:0] second_desc,
  input  wire         second_grant,
  output wire [71:0]  slot_keys,
  output wire         dropped
);

  // three slots that never move their data, so a grant changes only the
  // order registers and valid bits, never a wide multiplexer select
  reg [2:0]   slot_valid;
  reg [1:0]   head_slot;
  reg [1:0]   second_slot;
  reg [1:0]   third_slot;
  reg [1:0]   head_key_slot;
  reg [1:0]   second_key_slot;
  reg [1:0]   count;
  reg         ready_reg;
  reg         dropped_reg;

  wire [383:0] slot_desc;

  wire [11:0]  slot_banks;

  wire [1:0] write_slot = ~slot_valid[0] ? 2'd0 : ~slot_valid[1] ? 2'd1 : 2'd2;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : slot
      localparam [1:0] SLOT = k;
      wire        slot_clk;
      reg [127:0] desc;

      atsss_clock_gate slot_gate (
        .clk         (clk),
        .enable      (ready_reg & (write_slot == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        desc <= acc_desc;
      end

      assign slot_desc[128*k +: 128] = desc;
      assign slot_keys[24*k +: 24] = {desc[27:12], desc[7:0]};
      assign slot_banks[4*k +: 4] = desc[11:8];
    end
  endgenerate

  assign head_desc = slot_desc[128*head_slot +: 128];
  assign second_desc = slot_desc[128*second_slot +: 128];

  // the arbitration path reads the banks through its own copies of the order
  // registers, so the wide data multiplexers do not load it
  assign head_bank = slot_banks[4*head_key_slot +: 4];
  assign second_bank = slot_banks[4*second_key_slot +: 4];
  assign head_order_slot = head_key_slot;
  assign second_order_slot = second_key_slot;

  wire head_built = {28'd0, head_bank} < NUM_BANKS;
  wire second_built = {28'd0, second_bank} < NUM_BANKS;

  // the second entry may go ahead of a blocked head when it names another
  // bank, so descriptors of one flow never pass each other
  assign head_valid = (count != 2'd0) & head_built;
  assign second_valid = count[1] & second_built & (second_bank != head_bank);

  wire drop = (count != 2'd0) & ~head_built;
  wire remove_head = (head_valid & head_grant) | drop;
  wire remove_second = second_valid & second_grant;
  wire accept = acc_valid & ready_reg;

  // order after removals, then the arrival joins at the end
  wire [1:0] kept = count - {1'b0, remove_head} - {1'b0, remove_second};
  wire [1:0] kept_first = remove_head ? (remove_second ? third_slot : second_key_slot) : head_key_slot;
  wire [1:0] kept_second = (remove_head | remove_second) ? third_slot : second_key_slot;

  wire [2:0] removed = ({3{remove_head}} & (3'b001 << head_key_slot)) | ({3{remove_second}} & (3'b001 << second_key_slot));
  wire [2:0] written = {3{accept}} & (3'b001 << write_slot);
  wire [1:0] count_next = kept + {1'b0, accept};

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
      count <= 2'd0;
      ready_reg <= 1'b0;
      dropped_reg <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~removed) | written;
      count <= count_next;
      ready_reg <= port_enable & (count_next != 2'd3);
      dropped_reg <= drop;
    end
  end

  wire [1:0] head_next = (kept == 2'd0) ? write_slot : kept_first;
  wire [1:0] second_next = (kept == 2'd1) ? write_slot : kept_second;

  always @(posedge clk) begin
    head_slot <= head_next;
    second_slot <= second_next;
    head_key_slot <= head_next;
    second_key_slot <= second_next;
    third_slot <= (kept == 2'd2) ? write_slot : third_slot;
  end

  assign acc_ready = ready_reg;
  assign dropped = dropped_reg;

endmodule

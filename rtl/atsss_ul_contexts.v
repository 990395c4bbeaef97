module atsss_ul_contexts (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         clear,
  input  wire [4:0]   epoch,
  input  wire         hold,
  input  wire         hold_allocate,
  input  wire [15:0]  hold_context,
  input  wire [15:0]  hold_slot,
  input  wire [7:0]   hold_owner,
  input  wire         take,
  input  wire [15:0]  take_context,
  input  wire [3:0]   take_slot,
  input  wire         free,
  input  wire [15:0]  free_context,
  input  wire         expected_write,
  input  wire [15:0]  expected_context,
  input  wire [3:0]   expected_low,
  input  wire [15:0]  lookup_context,
  output reg  [15:0]  lookup_held,
  output reg  [3:0]   lookup_expected,
  output wire [15:0]  context_valid,
  output wire [127:0] context_owner,
  input  wire [3:0]   scan_context,
  input  wire         scan_every,
  output wire [15:0]  scan_mask,
  output wire [3:0]   scan_expected,
  output wire [7:0]   scan_owner,
  input  wire [3:0]   target_context,
  input  wire [3:0]   target_slot,
  output wire         target_held
);

  // a slot is expired once its epoch is 26 epochs of 82 cycles old (2,051 to 2,132 cycles)
  localparam [4:0] EXPIRED_AGE = 5'd26;

  wire [255:0]  held_flat;
  wire [63:0]   expected_flat;
  wire [1279:0] epoch_flat;

  wire [15:0] hold_slot_bit = hold_slot;
  wire [15:0] take_slot_bit = 16'd1 << take_slot;

  genvar number;
  generate
    for (number = 0; number < 16; number = number + 1) begin : record
      reg        valid;
      reg [15:0] held;
      reg [3:0]  expected;
      reg [7:0]  owner;
      wire       hold_here = hold && hold_context[number];
      wire [79:0] epochs;
      wire [79:0] epochs_next;

      always @(posedge clk) begin
        if (rst || clear) begin
          valid <= 1'b0;
        end
        else if (hold_here && hold_allocate) begin
          valid <= 1'b1;
        end
        else if (free && free_context[number]) begin
          valid <= 1'b0;
        end
      end

      // held slots, meaningful only while the context is valid
      always @(posedge clk) begin
        if (hold_here && hold_allocate) begin
          held <= hold_slot_bit;
        end
        else if (hold_here) begin
          held <= held | hold_slot_bit;
        end
        else if (take && take_context[number]) begin
          held <= held & ~take_slot_bit;
        end
      end

      always @(posedge clk) begin
        if (hold_here && hold_allocate) begin
          owner <= hold_owner;
        end
      end

      always @(posedge clk) begin
        if (expected_write && expected_context[number]) begin
          expected <= expected_low;
        end
      end

      // arrival epoch of every slot
      genvar slot;
      for (slot = 0; slot < 16; slot = slot + 1) begin : slot_epoch
        assign epochs_next[slot*5 +: 5] = hold_slot_bit[slot] ? epoch : epochs[slot*5 +: 5];
      end

      atsss_ul_gated_register #(
        .WIDTH (80)
      ) epoch_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (hold_here),
        .d       (epochs_next),
        .q       (epochs)
      );

      assign context_valid[number] = valid;
      assign held_flat[number*16 +: 16] = held;
      assign expected_flat[number*4 +: 4] = expected;
      assign context_owner[number*8 +: 8] = owner;
      assign epoch_flat[number*80 +: 80] = epochs;
    end
  endgenerate

  // lookup for the decide stage
  integer index;
  always @(*) begin
    lookup_held = 16'd0;
    lookup_expected = 4'd0;
    for (index = 0; index < 16; index = index + 1) begin
      lookup_held = lookup_held | (held_flat[index*16 +: 16] & {16{lookup_context[index]}});
      lookup_expected = lookup_expected | (expected_flat[index*4 +: 4] & {4{lookup_context[index]}});
    end
  end

  // scanner view of one context
  wire [15:0] scan_held = held_flat[scan_context*16 +: 16];
  wire [79:0] scan_epochs = epoch_flat[scan_context*80 +: 80];
  wire [15:0] scan_expired;

  genvar scan_slot;
  generate
    for (scan_slot = 0; scan_slot < 16; scan_slot = scan_slot + 1) begin : age
      wire [4:0] slot_age = epoch - scan_epochs[scan_slot*5 +: 5];
      assign scan_expired[scan_slot] = (slot_age >= EXPIRED_AGE);
    end
  endgenerate

  assign scan_mask = (scan_every ? scan_held : scan_held & scan_expired) & {16{context_valid[scan_context]}};
  assign scan_expected = expected_flat[scan_context*4 +: 4];
  assign scan_owner = context_owner[scan_context*8 +: 8];

  // timeout or flush target
  wire [15:0] target_row = held_flat[target_context*16 +: 16];
  assign target_held = context_valid[target_context] && target_row[target_slot];

endmodule

module atsss_xbar #(
  parameter NUM_BANKS = 8
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire [NUM_BANKS-1:0]     bank_reset,
  input  wire                     merge_reset,

  // downlink lanes
  input  wire                     dl_request_valid_0,
  input  wire [11:0]              dl_request_flow_0,
  input  wire [13:0]              dl_request_length_0,
  output wire                     dl_grant_0,
  input  wire                     dl_request_valid_1,
  input  wire [11:0]              dl_request_flow_1,
  input  wire [13:0]              dl_request_length_1,
  output wire                     dl_grant_1,

  // table operation
  input  wire                     op_issue,
  input  wire [1:0]               op_table,
  input  wire [3:0]               op_bank,
  input  wire [7:0]               op_index,
  input  wire                     op_write,

  // downlink requests to the banks
  output wire [NUM_BANKS-1:0]     bank_dl_valid,
  output wire [NUM_BANKS-1:0]     bank_dl_lane,
  output wire [NUM_BANKS*8-1:0]   bank_dl_flow,
  output wire [NUM_BANKS*14-1:0]  bank_dl_length,
  output wire [NUM_BANKS-1:0]     bank_dl_op,
  output wire [1:0]               dl_op_table,
  output wire                     dl_op_write,

  // downlink results
  input  wire [NUM_BANKS-1:0]     bank_result_valid,
  input  wire [NUM_BANKS-1:0]     bank_result_lane,
  input  wire [NUM_BANKS*16-1:0]  bank_result_sequence,
  input  wire [NUM_BANKS-1:0]     bank_result_access,
  input  wire [NUM_BANKS*15-1:0]  bank_result_tunnel,
  output reg  [15:0]              result_sequence_0,
  output reg                      result_access_0,
  output reg  [14:0]              result_tunnel_0,
  output reg  [15:0]              result_sequence_1,
  output reg                      result_access_1,
  output reg  [14:0]              result_tunnel_1,

  // uplink lanes, every slot offered at once
  input  wire [2:0]               ul_slot_valid_0,
  input  wire [11:0]              ul_slot_bank_0,
  input  wire [2:0]               ul_slot_older_0,
  input  wire [383:0]             ul_slot_desc_0,
  input  wire [71:0]              ul_slot_keys_0,
  output wire [2:0]               ul_slot_taken_0,
  input  wire [2:0]               ul_next_held_0,
  input  wire [2:0]               ul_next_written_0,
  input  wire [3:0]               ul_arrival_bank_0,
  input  wire [7:0]               ul_arrival_flow_0,
  input  wire [15:0]              ul_arrival_sequence_0,
  input  wire                     ul_stage_main_0,
  input  wire                     ul_stage_spare_0,
  input  wire                     ul_stage_take_0,
  input  wire [1:0]               ul_stage_count_next_0,
  input  wire [11:0]              ul_spare_flow_0,
  input  wire [15:0]              ul_take_sequence_0,
  input  wire [2:0]               ul_slot_valid_1,
  input  wire [11:0]              ul_slot_bank_1,
  input  wire [2:0]               ul_slot_older_1,
  input  wire [383:0]             ul_slot_desc_1,
  input  wire [71:0]              ul_slot_keys_1,
  output wire [2:0]               ul_slot_taken_1,
  input  wire [2:0]               ul_next_held_1,
  input  wire [2:0]               ul_next_written_1,
  input  wire [3:0]               ul_arrival_bank_1,
  input  wire [7:0]               ul_arrival_flow_1,
  input  wire [15:0]              ul_arrival_sequence_1,
  input  wire                     ul_stage_main_1,
  input  wire                     ul_stage_spare_1,
  input  wire                     ul_stage_take_1,
  input  wire [1:0]               ul_stage_count_next_1,
  input  wire [11:0]              ul_spare_flow_1,
  input  wire [15:0]              ul_take_sequence_1,

  // uplink requests to the banks
  input  wire [NUM_BANKS-1:0]     bank_ul_busy,
  output wire [NUM_BANKS-1:0]     bank_ul_valid,
  output wire [NUM_BANKS*128-1:0] bank_ul_descriptor,
  output wire [NUM_BANKS-1:0]     bank_ul_op,
  output wire                     ul_op_write,
  output wire [7:0]               ul_op_flow,

  // release queues and n6 lanes
  input  wire [NUM_BANKS-1:0]     bank_release_valid,
  input  wire [NUM_BANKS*128-1:0] bank_release_descriptor,
  output wire [NUM_BANKS-1:0]     bank_release_pop,
  input  wire                     n6_can_accept_0,
  output wire                     n6_bus_valid_0,
  output wire [127:0]             n6_bus_desc_0,
  input  wire                     n6_can_accept_1,
  output wire                     n6_bus_valid_1,
  output wire [127:0]             n6_bus_desc_1
);

  localparam REQUEST_STAGE = NUM_BANKS > 4;
  localparam FAST_ARBITER = NUM_BANKS > 4;
  localparam MERGE_CHAIN = NUM_BANKS > 4;

  // oldest of the marked slots of a lane, from its age bits (0 before 1, 0 before 2, 1 before 2)
  function [2:0] oldest;
    input [2:0] marked;
    input [2:0] older;
    begin
      oldest[0] = marked[0] & ~(marked[1] & ~older[0]) & ~(marked[2] & ~older[1]);
      oldest[1] = marked[1] & ~(marked[0] & older[0]) & ~(marked[2] & ~older[2]);
      oldest[2] = marked[2] & ~(marked[0] & older[1]) & ~(marked[1] & older[2]);
    end
  endfunction

  // order of two slots' keys ({sequence, flow}): whether their sequence
  // numbers decide (one flow, different numbers), and whether the second is
  // lower
  function [1:0] order;
    input [23:0] key_0;
    input [23:0] key_1;
    reg   [15:0] difference;
    reg          lower_1;
    begin
      difference = key_0[23:8] - key_1[23:8];
      lower_1 = ~difference[15] & (difference != 16'd0);
      order = {(key_0[7:0] == key_1[7:0]) & (difference[15] | lower_1), lower_1};
    end
  endfunction

  // state of a request: {partner lower, ahead, earlier}, after the other lane's stage
  // wrote the slots marked
  function [5:0] follow;
    input [5:0] state;
    input [2:0] written;
    reg         leads;
    begin
      leads = state[4:3] != 2'd0;
      follow[5] = state[5];
      if (written != 3'b000) begin
        follow[2:0] = (state[2:0] & ~written) | (written & {3{leads}});
        follow[4:3] = state[4:3] - {1'b0, leads};
      end else begin
        follow[4:0] = state[4:0];
      end
    end
  endfunction

  // a bank number as one bit a built bank; a number that is not built has none
  function [NUM_BANKS-1:0] bank_hot;
    input [3:0] bank;
    integer h;
    begin
      for (h = 0; h < NUM_BANKS; h = h + 1)
        bank_hot[h] = bank == h;
    end
  endfunction

  // table operation, registered on the ingress side
  reg       dl_op_pending;
  reg [1:0] op_table_local;
  reg [3:0] op_bank_local;
  reg [7:0] op_index_local;
  reg       op_write_local;

  always @(posedge clk) begin
    if (rst) begin
      dl_op_pending <= 1'b0;
    end else begin
      dl_op_pending <= op_issue & ~op_table[1];
    end
  end

  always @(posedge clk) begin
    if (op_issue) begin
      op_table_local <= op_table;
      op_bank_local <= op_bank;
      op_index_local <= op_index;
      op_write_local <= op_write;
    end
  end

  assign dl_op_table = op_table_local;
  assign dl_op_write = op_write_local;
  assign ul_op_write = op_write_local;
  assign ul_op_flow = op_index_local;

  // uplink ordering of the two lanes for each pair of their slots, straight
  // from the slot registers (index 3 * lane 0 slot + lane 1 slot)
  wire [8:0] pair_by_sequence;
  wire [8:0] pair_lane1_first;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 3; i = i + 1) begin : lane0_slot
      for (j = 0; j < 3; j = j + 1) begin : lane1_slot
        wire [15:0] sequence_0 = ul_slot_keys_0[24*i+8 +: 16];
        wire [15:0] sequence_1 = ul_slot_keys_1[24*j+8 +: 16];
        wire [15:0] sequence_difference = sequence_0 - sequence_1;
        wire        same_flow = ul_slot_keys_0[24*i +: 8] == ul_slot_keys_1[24*j +: 8];
        wire        lane0_lower = sequence_difference[15];
        wire        lane1_lower = ~sequence_difference[15] & (sequence_difference != 16'd0);

        assign pair_by_sequence[3*i+j] = same_flow & (lane0_lower | lane1_lower);
        assign pair_lane1_first[3*i+j] = lane1_lower;
      end
    end
  endgenerate

  wire [2:0] ul_seen_valid_0 = ul_slot_valid_0;
  wire [2:0] ul_seen_valid_1 = ul_slot_valid_1;

  // each lane's issue above four banks, one bit a bank for a first issue and for a follow-on
  wire [NUM_BANKS-1:0] issue_lead_0;
  wire [NUM_BANKS-1:0] issue_follow_0;
  wire [127:0]         issue_desc_0;
  wire [2:0]           issue_taken_0;
  wire [NUM_BANKS-1:0] issue_lead_1;
  wire [NUM_BANKS-1:0] issue_follow_1;
  wire [127:0]         issue_desc_1;
  wire [2:0]           issue_taken_1;

  wire [NUM_BANKS-1:0] dl_grant_0_bank;
  wire [NUM_BANKS-1:0] dl_grant_1_bank;
  wire [3*NUM_BANKS-1:0] ul_taken_bank_0;
  wire [3*NUM_BANKS-1:0] ul_taken_bank_1;

  // registered grants back to the access lanes
  reg [2:0] taken_0;
  reg [2:0] taken_1;
  integer t;
  always @* begin
    taken_0 = 3'b000;
    taken_1 = 3'b000;
    for (t = 0; t < NUM_BANKS; t = t + 1) begin
      taken_0 = taken_0 | ul_taken_bank_0[3*t +: 3];
      taken_1 = taken_1 | ul_taken_bank_1[3*t +: 3];
    end
  end

  // At four banks one flow goes from the lanes to its bank in the order its
  // access ports took it, and at one edge the lower number first. Each slot
  // keeps a bit for each slot of the other lane written no later than itself,
  // and a lane's oldest slot for a bank is not offered while the other lane
  // holds a request of its flow that must go before it.
  wire [2:0] ul_wait_0;
  wire [2:0] ul_wait_1;

  generate
    if (!REQUEST_STAGE) begin : port_order
      wire [2:0] after_0 = ul_next_held_0 | ul_next_written_0;
      wire [2:0] after_1 = ul_next_held_1 | ul_next_written_1;
      wire [2:0] present_0 = ul_slot_valid_0 & ~taken_0;
      wire [2:0] present_1 = ul_slot_valid_1 & ~taken_1;
      wire [8:0] one_flow;
      // earlier_0[3 * m + n]: lane 1's slot n written no later than lane 0's slot m
      reg  [8:0] earlier_0;
      reg  [8:0] earlier_1;
      wire [8:0] earlier_0_next;
      wire [8:0] earlier_1_next;

      for (i = 0; i < 3; i = i + 1) begin : pair_lane0
        for (j = 0; j < 3; j = j + 1) begin : pair_lane1
          assign one_flow[3*i+j] = pair_by_sequence[3*i+j] & (ul_slot_bank_0[4*i +: 4] == ul_slot_bank_1[4*j +: 4]);
          assign earlier_0_next[3*i+j] = ul_next_written_0[i] ? after_1[j] : earlier_0[3*i+j] & ~ul_next_written_1[j];
          assign earlier_1_next[3*j+i] = ul_next_written_1[j] ? after_0[i] : earlier_1[3*j+i] & ~ul_next_written_0[i];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          earlier_0 <= 9'd0;
          earlier_1 <= 9'd0;
        end else begin
          earlier_0 <= earlier_0_next;
          earlier_1 <= earlier_1_next;
        end
      end

      for (i = 0; i < 3; i = i + 1) begin : slot_wait
        wire [2:0] before_0;
        wire [2:0] before_1;

        for (j = 0; j < 3; j = j + 1) begin : other_slot
          // lane 1's slot j before lane 0's slot i, and lane 0's slot j before lane 1's slot i
          assign before_0[j] = one_flow[3*i+j] & earlier_0[3*i+j] & (~earlier_1[3*j+i] | pair_lane1_first[3*i+j]);
          assign before_1[j] = one_flow[3*j+i] & earlier_1[3*i+j] & (~earlier_0[3*j+i] | ~pair_lane1_first[3*j+i]);
        end

        assign ul_wait_0[i] = |(before_0 & present_1);
        assign ul_wait_1[i] = |(before_1 & present_0);
      end
    end else begin : no_port_order
      assign ul_wait_0 = 3'b000;
      assign ul_wait_1 = 3'b000;
    end
  endgenerate

  reg [NUM_BANKS-1:0] dl_priority;
  reg [NUM_BANKS-1:0] ul_priority;

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : bank
      localparam [3:0] BANK_ID = b;

      // downlink: table operation first, then round robin
      wire dl_op_here;

      // Above four banks each bank sets its own table operation flag, in the
      // cycle that the pending flag is set, so the flag stands beside the bank
      // and the bank number does not cross the row to reach it.
      if (REQUEST_STAGE) begin : op_flag
        reg op_here;

        always @(posedge clk) begin
          if (rst) begin
            op_here <= 1'b0;
          end else begin
            op_here <= op_issue & ~op_table[1] & (op_bank == BANK_ID);
          end
        end

        assign dl_op_here = op_here;
      end else begin : op_match
        assign dl_op_here = dl_op_pending & (op_bank_local == BANK_ID);
      end
      wire dl_want_0 = dl_request_valid_0 & (dl_request_flow_0[11:8] == BANK_ID) & ~dl_op_here;
      wire dl_want_1 = dl_request_valid_1 & (dl_request_flow_1[11:8] == BANK_ID) & ~dl_op_here;
      wire dl_conflict = dl_want_0 & dl_want_1;

      assign dl_grant_0_bank[b] = dl_want_0 & (~dl_want_1 | ~dl_priority[b]);
      assign dl_grant_1_bank[b] = dl_want_1 & (~dl_want_0 | dl_priority[b]);

      always @(posedge clk) begin
        if (bank_reset[b]) begin
          dl_priority[b] <= 1'b0;
        end else if (dl_conflict) begin
          dl_priority[b] <= ~dl_priority[b];
        end
      end

      // Above four banks the bank's own request signals are picked beside the
      // bank from the requests without the table operation's mask, and the
      // operation overrides them there, so that the bank's operation flag does
      // not cross to the grant logic in the west zone and back (-103.5 ps).
      wire dl_pick_0;
      wire dl_pick_1;

      if (REQUEST_STAGE) begin : dl_pick_here
        wire request_0 = dl_request_valid_0 & (dl_request_flow_0[11:8] == BANK_ID);
        wire request_1 = dl_request_valid_1 & (dl_request_flow_1[11:8] == BANK_ID);
        // A copy of the turn for the bank's own pick, which toggles with the
        // turn: the turn's register stood by the grant logic in the west zone,
        // and its path to the bank crossed the row three times (-103.6 ps at
        // SS after the tree in run t12).
        reg pick_turn;

        always @(posedge clk) begin
          if (bank_reset[b]) begin
            pick_turn <= 1'b0;
          end else if (dl_conflict) begin
            pick_turn <= ~pick_turn;
          end
        end
        // Kept, because the bank's lane select equals the lane's grant, and
        // synthesis would otherwise share that gate with the grant logic in
        // the west zone.
        (* keep *) wire unmasked_0 = request_0 & (~request_1 | ~pick_turn);
        (* keep *) wire unmasked_1 = request_1 & (~request_0 | pick_turn);

        assign dl_pick_0 = unmasked_0;
        assign dl_pick_1 = unmasked_1 & ~dl_op_here;
      end else begin : dl_pick_granted
        assign dl_pick_0 = dl_grant_0_bank[b];
        assign dl_pick_1 = dl_grant_1_bank[b];
      end

      assign bank_dl_valid[b] = dl_op_here | dl_pick_0 | dl_pick_1;
      assign bank_dl_lane[b] = dl_pick_1;
      assign bank_dl_op[b] = dl_op_here;
      assign bank_dl_flow[8*b +: 8] = dl_op_here ? op_index_local :
                                      dl_pick_1 ? dl_request_flow_1[7:0] : dl_request_flow_0[7:0];
      assign bank_dl_length[14*b +: 14] = dl_pick_1 ? dl_request_length_1 : dl_request_length_0;

      // uplink, arbitrated beside the bank against its own busy flag: table
      // operation first, then the lower sequence number of one flow, else round
      // robin. The grant is registered here and removes the slot at the ingress
      // a cycle later, and until then this bank masks the slot it took.
      reg       ul_op_pending;
      reg [2:0] ul_taken_0;
      reg [2:0] ul_taken_1;

      wire ul_free = ~bank_ul_busy[b];
      wire ul_op_here = ul_op_pending & ul_free;

      wire [2:0] ul_here_0;
      wire [2:0] ul_here_1;
      wire [2:0] ul_first_0;
      wire [2:0] ul_first_1;

      // a slot granted last cycle is masked until the ingress removes it
      wire [2:0] ul_taken_mask_0 = ul_taken_0;
      wire [2:0] ul_taken_mask_1 = ul_taken_1;

      for (i = 0; i < 3; i = i + 1) begin : slot_match
        assign ul_here_0[i] = ul_seen_valid_0[i] & (ul_slot_bank_0[4*i +: 4] == BANK_ID) & ~ul_taken_mask_0[i];
        assign ul_here_1[i] = ul_seen_valid_1[i] & (ul_slot_bank_1[4*i +: 4] == BANK_ID) & ~ul_taken_mask_1[i];
      end

      // only the oldest offered slot of a lane may go, so one flow keeps its order
      assign ul_first_0[0] = ul_here_0[0] & ~(ul_here_0[1] & ~ul_slot_older_0[0]) & ~(ul_here_0[2] & ~ul_slot_older_0[1]);
      assign ul_first_0[1] = ul_here_0[1] & ~(ul_here_0[0] & ul_slot_older_0[0]) & ~(ul_here_0[2] & ~ul_slot_older_0[2]);
      assign ul_first_0[2] = ul_here_0[2] & ~(ul_here_0[0] & ul_slot_older_0[1]) & ~(ul_here_0[1] & ul_slot_older_0[2]);
      assign ul_first_1[0] = ul_here_1[0] & ~(ul_here_1[1] & ~ul_slot_older_1[0]) & ~(ul_here_1[2] & ~ul_slot_older_1[1]);
      assign ul_first_1[1] = ul_here_1[1] & ~(ul_here_1[0] & ul_slot_older_1[0]) & ~(ul_here_1[2] & ~ul_slot_older_1[2]);
      assign ul_first_1[2] = ul_here_1[2] & ~(ul_here_1[0] & ul_slot_older_1[1]) & ~(ul_here_1[1] & ul_slot_older_1[2]);

      wire [1:0] ul_slot_0 = {ul_first_0[2], ul_first_0[1]};
      wire [1:0] ul_slot_1 = {ul_first_1[2], ul_first_1[1]};
      wire [3:0] ul_pair = {2'd0, ul_slot_0} * 4'd3 + {2'd0, ul_slot_1};
      wire [2:0] ul_offer_0;
      wire [2:0] ul_offer_1;
      wire [2:0] ul_taken_seen_0;
      wire [2:0] ul_taken_seen_1;
      wire [2:0] ul_grant_slot_0;
      wire [2:0] ul_grant_slot_1;
      wire ul_offer_any_0;
      wire ul_offer_any_1;
      wire ul_offer_by_sequence;
      wire ul_offer_lane1_first;

      // Above four banks each lane issues at most one descriptor a cycle, chosen
      // at the access ingress, on a bus that every bank reads. The bank only
      // checks its own busy flag and table operation. A lane's issue that follows
      // its rejected issue to the same bank in the cycle before is rejected too,
      // because the ingress learns of a rejection only two cycles later and the
      // younger slot must not overtake the older one.
      if (REQUEST_STAGE) begin : offer
        reg rejected_0;
        reg rejected_1;

        wire issued_0 = issue_lead_0[b] | issue_follow_0[b];
        wire issued_1 = issue_lead_1[b] | issue_follow_1[b];
        wire taken_here_0 = ul_offer_any_0 & ul_free & ~ul_op_here;
        wire taken_here_1 = ul_offer_any_1 & ul_free & ~ul_op_here;

        always @(posedge clk) begin
          if (bank_reset[b]) begin
            rejected_0 <= 1'b0;
            rejected_1 <= 1'b0;
          end else begin
            rejected_0 <= issued_0 & ~taken_here_0;
            rejected_1 <= issued_1 & ~taken_here_1;
          end
        end

        assign ul_offer_any_0 = issue_lead_0[b] | (issue_follow_0[b] & ~rejected_0);
        assign ul_offer_any_1 = issue_lead_1[b] | (issue_follow_1[b] & ~rejected_1);
        assign ul_offer_0 = 3'b001;
        assign ul_offer_1 = 3'b001;
        assign ul_offer_by_sequence = 1'b0;
        assign ul_offer_lane1_first = 1'b0;
        assign ul_taken_seen_0 = ul_taken_0;
        assign ul_taken_seen_1 = ul_taken_1;
      end else begin : no_offer
        assign ul_offer_0 = ul_first_0 & ~ul_wait_0;
        assign ul_offer_1 = ul_first_1 & ~ul_wait_1;
        assign ul_offer_by_sequence = pair_by_sequence[ul_pair];
        assign ul_offer_lane1_first = pair_lane1_first[ul_pair];
        assign ul_taken_seen_0 = ul_taken_0;
        assign ul_taken_seen_1 = ul_taken_1;
        assign ul_offer_any_0 = ul_offer_0 != 3'b000;
        assign ul_offer_any_1 = ul_offer_1 != 3'b000;
      end

      wire ul_want_0 = ul_offer_any_0 & ul_free & ~ul_op_here;
      wire ul_want_1 = ul_offer_any_1 & ul_free & ~ul_op_here;
      wire ul_by_sequence = ul_offer_by_sequence;
      wire ul_conflict = ul_want_0 & ul_want_1;
      // Above four banks the lanes never issue to one bank in the same cycle
      // (the issue choice below), so a bank never sees both lanes and keeps no
      // turn; the turn's register had been timed from the issue across the row
      // and back (-50.5 ps at SS after routing).
      wire ul_winner = ul_by_sequence ? ul_offer_lane1_first : ul_priority[b] & ~REQUEST_STAGE;
      wire ul_grant_0 = ul_want_0 & (~ul_want_1 | ~ul_winner);
      wire ul_grant_1 = ul_want_1 & (~ul_want_0 | ul_winner);
      assign ul_grant_slot_0 = ul_offer_0 & {3{ul_grant_0}};
      assign ul_grant_slot_1 = ul_offer_1 & {3{ul_grant_1}};

      // the lanes never issue to one bank in the same cycle
      if (REQUEST_STAGE) begin : offer_data
        wire lane1_here = issue_lead_1[b] | issue_follow_1[b];

        assign bank_ul_descriptor[128*b +: 128] = lane1_here ? issue_desc_1 : issue_desc_0;
      end else begin : grant_data
        assign bank_ul_descriptor[128*b +: 128] = ({128{ul_grant_slot_0[0]}} & ul_slot_desc_0[127:0]) |
                                                  ({128{ul_grant_slot_0[1]}} & ul_slot_desc_0[255:128]) |
                                                  ({128{ul_grant_slot_0[2]}} & ul_slot_desc_0[383:256]) |
                                                  ({128{ul_grant_slot_1[0]}} & ul_slot_desc_1[127:0]) |
                                                  ({128{ul_grant_slot_1[1]}} & ul_slot_desc_1[255:128]) |
                                                  ({128{ul_grant_slot_1[2]}} & ul_slot_desc_1[383:256]);
      end

      always @(posedge clk) begin
        if (bank_reset[b]) begin
          ul_priority[b] <= 1'b0;
          ul_op_pending <= 1'b0;
          ul_taken_0 <= 3'b000;
          ul_taken_1 <= 3'b000;
        end else begin
          if (ul_conflict & ~ul_by_sequence & ~REQUEST_STAGE) begin
            ul_priority[b] <= ~ul_priority[b];
          end
          if (op_issue & (op_table == 2'd2) & (op_bank == BANK_ID)) begin
            ul_op_pending <= 1'b1;
          end else if (ul_op_here) begin
            ul_op_pending <= 1'b0;
          end
          ul_taken_0 <= ul_grant_slot_0;
          ul_taken_1 <= ul_grant_slot_1;
        end
      end

      assign ul_taken_bank_0[3*b +: 3] = ul_taken_seen_0;
      assign ul_taken_bank_1[3*b +: 3] = ul_taken_seen_1;
      // above four banks the valid comes straight from the offers, equal to the or of the grants
      wire ul_valid_short = ul_free & (ul_op_pending | ul_offer_any_0 | ul_offer_any_1);

      assign bank_ul_valid[b] = REQUEST_STAGE ? ul_valid_short : ul_op_here | ul_grant_0 | ul_grant_1;
      assign bank_ul_op[b] = ul_op_here;
    end
  endgenerate

  assign dl_grant_0 = |dl_grant_0_bank;
  assign dl_grant_1 = |dl_grant_1_bank;

  // Above four banks each lane picks at the ingress, one edge ahead, its oldest
  // slot that is the oldest of its bank and whose bank showed itself free a
  // cycle before, from the slots that stay after the edge and the arrival
  // written at it. The issue of the last cycle is counted as taken until its
  // answer arrives, and the issue before that is answered by now, so a lane
  // has at most one issue in doubt. When both lanes pick one bank from their
  // kept slots, the lower sequence number of one flow or else the turn
  // decides, and the other lane takes its oldest pick for another bank.
  // The busy flags are registered here, because a flag read across the row
  // left too little of the cycle for the choice. A bank that turned busy is
  // then still offered for a cycle, and it rejects that issue as any other.
  // The issue leaves as one bit a bank, so a bank only ORs two bits.
  //
  // The choice works on bank numbers held one-hot, one bit a built bank, in
  // registers beside the slots that are written with the slot's descriptor,
  // and each slot's free flag is registered from the busy flags with the bank
  // of the slot after the edge. The 4-bit compares and the busy multiplexer
  // by bank number had made the choice about 18 gate levels deep, 89.5 ps
  // short at SS after routing (runs/route_8_banks_first.rst). A bank number
  // that is not built has no bit, so its slot is never usable, as before.
  // The descriptor multiplexer takes its slot select from four copies of
  // the issued slot, one for each quarter of the descriptor, since one copy
  // drove 128 gates a bit through a tree of buffers before the bus crossed
  // the row.
  generate
    if (REQUEST_STAGE) begin : issue
      reg [NUM_BANKS-1:0] turn;
      reg [1:0]           issued_valid;
      reg [5:0]           issued_slot;
      reg [23:0]          sent_slot;
      reg [2*NUM_BANKS-1:0] issued_hot;
      reg [2*NUM_BANKS-1:0] live_before;
      reg [1:0]           resolving_valid;
      reg [5:0]           resolving_slot;
      reg [NUM_BANKS-1:0] busy_seen;
      reg [NUM_BANKS-1:0] busy_before;
      reg [6*NUM_BANKS-1:0] slot_hot;
      reg [5:0]           same_seen;
      reg [5:0]           usable_seen;
      reg [2*NUM_BANKS-1:0] issued_lead;
      reg [2*NUM_BANKS-1:0] issued_follow;

      wire [5:0]   next_held = {ul_next_held_1, ul_next_held_0};
      wire [5:0]   next_written = {ul_next_written_1, ul_next_written_0};
      wire [7:0]   arrival_bank = {ul_arrival_bank_1, ul_arrival_bank_0};
      wire [15:0]  arrival_flow = {ul_arrival_flow_1, ul_arrival_flow_0};
      wire [23:0]  slot_bank = {ul_slot_bank_1, ul_slot_bank_0};
      wire [5:0]   slot_older = {ul_slot_older_1, ul_slot_older_0};
      wire [767:0] slot_desc = {ul_slot_desc_1, ul_slot_desc_0};
      wire [1:0]   accepted = {taken_1[0], taken_0[0]};
      // A bank is avoided only while its busy flag has stood for two cycles.
      // The lanes see the flag two cycles late, so a short busy spell, such
      // as a drain step, is over when an issue chosen on it reaches the bank;
      // avoiding it cost more issue cycles than the rejections that it saves
      // (runs/lanes_turn_busy.rst). A longer busy period is avoided from its
      // second cycle, and a bank is seen free as soon as its flag falls.
      wire [NUM_BANKS-1:0] busy_long = bank_ul_busy & busy_before;

      wire [2*NUM_BANKS-1:0] arrival_hot = {bank_hot(arrival_bank[7:4]), bank_hot(arrival_bank[3:0])};
      wire [6*NUM_BANKS-1:0] slot_hot_next;
      wire [5:0]             same_next;
      wire [5:0]             usable_next;

      wire [5:0]   pick;
      wire [5:0]   other;
      wire [2*NUM_BANKS-1:0] pick_hot;
      wire [2*NUM_BANKS-1:0] other_hot;
      wire [2*NUM_BANKS-1:0] arrival_ready;
      wire [5:0]   bank_free_next;
      wire [5:0]   blocked_next;
      wire [1:0]   arrival_wait;
      wire [1:0]   live;
      wire [255:0] lane_desc;

      genvar l;
      genvar s;
      for (l = 0; l < 2; l = l + 1) begin : lane
        // each slot's bank after the edge, and whether that bank is free now
        for (s = 0; s < 3; s = s + 1) begin : slot
          assign slot_hot_next[NUM_BANKS*(3*l+s) +: NUM_BANKS] = next_written[3*l+s] ?
                   arrival_hot[NUM_BANKS*l +: NUM_BANKS] : slot_hot[NUM_BANKS*(3*l+s) +: NUM_BANKS];
          assign bank_free_next[3*l+s] = |(slot_hot_next[NUM_BANKS*(3*l+s) +: NUM_BANKS] & ~busy_long);
          assign usable_next[3*l+s] = bank_free_next[3*l+s] & ~blocked_next[3*l+s];
        end
        // Whether two slots of the lane are for one bank is registered with
        // their banks: ANDed from the banks' bits after the edge, it began the
        // longest path of the choice (-44.5 ps at SS after the ECO, run t30).
        assign same_next[3*l] = |(slot_hot_next[NUM_BANKS*(3*l) +: NUM_BANKS] & slot_hot_next[NUM_BANKS*(3*l+1) +: NUM_BANKS]);
        assign same_next[3*l+1] = |(slot_hot_next[NUM_BANKS*(3*l) +: NUM_BANKS] & slot_hot_next[NUM_BANKS*(3*l+2) +: NUM_BANKS]);
        assign same_next[3*l+2] = |(slot_hot_next[NUM_BANKS*(3*l+1) +: NUM_BANKS] & slot_hot_next[NUM_BANKS*(3*l+2) +: NUM_BANKS]);

        wire [2:0]  held = next_held[3*l +: 3];
        wire [2:0]  written = next_written[3*l +: 3];
        wire [NUM_BANKS-1:0] arrival = arrival_hot[NUM_BANKS*l +: NUM_BANKS];
        wire [2:0]  older_now = slot_older[3*l +: 3];
        wire [2:0]  pending = issued_slot[3*l +: 3];
        wire [2:0]  resolving = resolving_slot[3*l +: 3];

        // an issue that followed a rejected one to its bank is rejected as well
        wire rejected_before = resolving_valid[l] & ~accepted[l];
        // The issue of the last cycle was a follow-on when its bank was that of
        // the lane's live issue before it, both held here: the follow bits
        // themselves stand by the banks, and ORed back across the row they
        // made the choice 80.4 ps late at SS after routing (run t14).
        wire followed = |(issued_hot[NUM_BANKS*l +: NUM_BANKS] & live_before[NUM_BANKS*l +: NUM_BANKS]);
        wire doomed = issued_valid[l] & followed & rejected_before;
        assign live[l] = issued_valid[l] & ~doomed;

        wire [NUM_BANKS-1:0] hot_0 = slot_hot[NUM_BANKS*(3*l) +: NUM_BANKS];
        wire [NUM_BANKS-1:0] hot_1 = slot_hot[NUM_BANKS*(3*l+1) +: NUM_BANKS];
        wire [NUM_BANKS-1:0] hot_2 = slot_hot[NUM_BANKS*(3*l+2) +: NUM_BANKS];
        wire older_0_1 = older_now[0];
        wire older_0_2 = older_now[1];
        wire older_1_2 = older_now[2];

        wire same_0_1 = same_seen[3*l];
        wire same_0_2 = same_seen[3*l+1];
        wire same_1_2 = same_seen[3*l+2];

        // The answer to the lane's issue of two cycles before comes from the
        // banks across the row late in the cycle, and it decides whether that
        // slot stays and whether the last issue still stands. Each lane's
        // picks are therefore found for both answers, and the answer only
        // selects between them: through the whole choice it reached the
        // issued slot 34.6 ps late at SS after the ECO (run t17).
        wire [2:0] first_by [0:1];
        wire [2:0] second_by [0:1];
        wire [NUM_BANKS-1:0] first_hot_by [0:1];
        wire [NUM_BANKS-1:0] second_hot_by [0:1];
        wire [NUM_BANKS-1:0] waiting_by [0:1];

        genvar v;
        for (v = 0; v < 2; v = v + 1) begin : answer
          localparam [0:0] TAKEN = v;

          wire [2:0] kept = held & ~(resolving & {3{resolving_valid[l] & TAKEN}});
          wire       standing = issued_valid[l] & ~(issued_valid[l] & followed & resolving_valid[l] & ~TAKEN);
          wire [2:0] candidate = kept & ~({3{standing}} & pending);

          // oldest kept slot of each bank
          wire [2:0] front;
          assign front[0] = candidate[0] & ~(candidate[1] & same_0_1 & ~older_0_1) & ~(candidate[2] & same_0_2 & ~older_0_2);
          assign front[1] = candidate[1] & ~(candidate[0] & same_0_1 & older_0_1) & ~(candidate[2] & same_1_2 & ~older_1_2);
          assign front[2] = candidate[2] & ~(candidate[0] & same_0_2 & older_0_2) & ~(candidate[1] & same_1_2 & older_1_2);

          wire [2:0] eligible = front & usable_seen[3*l +: 3];
          wire [2:0] first_kept = oldest(eligible, older_now);
          // slots of another bank than the first pick; without a first pick none is eligible
          wire [2:0] away = {~(first_kept[2] | (first_kept[0] & same_0_2) | (first_kept[1] & same_1_2)),
                             ~(first_kept[1] | (first_kept[0] & same_0_1) | (first_kept[2] & same_1_2)),
                             ~(first_kept[0] | (first_kept[1] & same_0_1) | (first_kept[2] & same_0_2))};
          wire [2:0] second_kept = oldest(eligible & away, older_now);

          assign first_by[v] = first_kept;
          assign second_by[v] = second_kept;
          assign first_hot_by[v] = ({NUM_BANKS{first_kept[0]}} & hot_0) |
                                   ({NUM_BANKS{first_kept[1]}} & hot_1) |
                                   ({NUM_BANKS{first_kept[2]}} & hot_2);
          assign second_hot_by[v] = ({NUM_BANKS{second_kept[0]}} & hot_0) |
                                    ({NUM_BANKS{second_kept[1]}} & hot_1) |
                                    ({NUM_BANKS{second_kept[2]}} & hot_2);
          // banks that a kept slot waits for
          assign waiting_by[v] = ({NUM_BANKS{candidate[0]}} & hot_0) |
                                 ({NUM_BANKS{candidate[1]}} & hot_1) |
                                 ({NUM_BANKS{candidate[2]}} & hot_2);
        end

        wire [2:0] first_kept = accepted[l] ? first_by[1] : first_by[0];
        wire [2:0] second_kept = accepted[l] ? second_by[1] : second_by[0];
        wire [NUM_BANKS-1:0] first_hot = accepted[l] ? first_hot_by[1] : first_hot_by[0];
        wire [NUM_BANKS-1:0] second_hot = accepted[l] ? second_hot_by[1] : second_hot_by[0];
        wire [NUM_BANKS-1:0] waiting = accepted[l] ? waiting_by[1] : waiting_by[0];

        // The arrival is younger than every kept slot, so it may go only to a
        // bank that no kept slot waits for. This keeps the late port signals
        // out of the age logic.
        // The arrival's bank is one bit, so each bank's bit of the arrival's
        // readiness is a single gate, and the bank number never passes a
        // multiplexer on its way to the issue bits.
        wire       arriving = written != 3'b000;

        assign arrival_ready[NUM_BANKS*l +: NUM_BANKS] = {NUM_BANKS{arriving}} & arrival & ~busy_seen & ~waiting;
        assign pick[3*l +: 3] = first_kept;
        assign other[3*l +: 3] = second_kept;
        assign pick_hot[NUM_BANKS*l +: NUM_BANKS] = first_hot;
        assign other_hot[NUM_BANKS*l +: NUM_BANKS] = second_hot;

        wire [2:0] sent_0 = sent_slot[3*l +: 3];
        wire [2:0] sent_1 = sent_slot[6+3*l +: 3];
        wire [2:0] sent_2 = sent_slot[12+3*l +: 3];
        wire [2:0] sent_3 = sent_slot[18+3*l +: 3];

        assign lane_desc[128*l +: 32] = ({32{sent_0[0]}} & slot_desc[384*l +: 32]) |
                                        ({32{sent_0[1]}} & slot_desc[384*l+128 +: 32]) |
                                        ({32{sent_0[2]}} & slot_desc[384*l+256 +: 32]);
        assign lane_desc[128*l+32 +: 32] = ({32{sent_1[0]}} & slot_desc[384*l+32 +: 32]) |
                                           ({32{sent_1[1]}} & slot_desc[384*l+160 +: 32]) |
                                           ({32{sent_1[2]}} & slot_desc[384*l+288 +: 32]);
        assign lane_desc[128*l+64 +: 32] = ({32{sent_2[0]}} & slot_desc[384*l+64 +: 32]) |
                                           ({32{sent_2[1]}} & slot_desc[384*l+192 +: 32]) |
                                           ({32{sent_2[2]}} & slot_desc[384*l+320 +: 32]);
        assign lane_desc[128*l+96 +: 32] = ({32{sent_3[0]}} & slot_desc[384*l+96 +: 32]) |
                                           ({32{sent_3[1]}} & slot_desc[384*l+224 +: 32]) |
                                           ({32{sent_3[2]}} & slot_desc[384*l+352 +: 32]);
      end

      // both lanes on one bank
      wire [NUM_BANKS-1:0] pick_hot_0 = pick_hot[NUM_BANKS-1:0];
      wire [NUM_BANKS-1:0] pick_hot_1 = pick_hot[2*NUM_BANKS-1:NUM_BANKS];
      wire [NUM_BANKS-1:0] arrival_hot_0 = arrival_hot[NUM_BANKS-1:0];
      wire [NUM_BANKS-1:0] arrival_hot_1 = arrival_hot[2*NUM_BANKS-1:NUM_BANKS];
      wire       conflict = |(pick_hot_0 & pick_hot_1);
      // The order of each pair of slots of the two lanes is registered when
      // either slot is written, from the arrival's key: the 16-bit
      // comparison of sequence numbers on the slots' registers had stood in
      // front of the choice (-48.2 ps at SS after the ECO, run t18). A pair
      // matters only while both slots hold descriptors, and its register has
      // then been written with the later of them.
      wire [23:0] arrival_key_0 = {ul_arrival_sequence_0, ul_arrival_flow_0};
      wire [23:0] arrival_key_1 = {ul_arrival_sequence_1, ul_arrival_flow_1};
      wire [1:0]  arrivals_order = order(arrival_key_0, arrival_key_1);
      wire [5:0]  arrival_0_order;
      wire [5:0]  arrival_1_order;
      wire [8:0]  order_by_sequence;
      wire [8:0]  order_lane1_first;

      genvar m;
      genvar n;
      for (m = 0; m < 3; m = m + 1) begin : order_slot
        assign arrival_0_order[2*m +: 2] = order(arrival_key_0, ul_slot_keys_1[24*m +: 24]);
        assign arrival_1_order[2*m +: 2] = order(ul_slot_keys_0[24*m +: 24], arrival_key_1);
      end
      for (m = 0; m < 3; m = m + 1) begin : order_lane0
        for (n = 0; n < 3; n = n + 1) begin : order_lane1
          reg [1:0] pair_order;

          always @(posedge clk) begin
            if (next_written[m] & next_written[3+n]) begin
              pair_order <= arrivals_order;
            end else if (next_written[m]) begin
              pair_order <= arrival_0_order[2*n +: 2];
            end else if (next_written[3+n]) begin
              pair_order <= arrival_1_order[2*m +: 2];
            end
          end

          assign order_by_sequence[3*m+n] = pair_order[1];
          assign order_lane1_first[3*m+n] = pair_order[0];
        end
      end

      // One flow goes from the lanes to its bank in the order its access ports
      // took it, and at one edge the lower number first. Each request carries,
      // from the edge its port took it, a bit for each slot of the other lane
      // holding a request taken no later (earlier), and how many requests of
      // the other lane's stage were taken no later, counted from its head
      // (ahead). Both follow the other lane's stage as it writes its slots, so
      // a request keeps them through its stage into its slot. A slot is not
      // usable, and an arrival does not go at the edge it is written, while
      // the other lane holds a request of its flow that must go first, also
      // one whose issue is in doubt. The numbers of slots written before the
      // edge are compared into the pair order registers, those of two
      // requests taken at one edge at the ports; against the other lane's
      // second stage register a request of the flow taken no later is
      // enough. The wait is registered with the slot's free flag, so the
      // choice itself is unchanged.
      wire [5:0]  after = (next_held & ~{issue_taken_1, issue_taken_0}) | next_written;
      wire [1:0]  stage_main = {ul_stage_main_1, ul_stage_main_0};
      wire [1:0]  stage_spare = {ul_stage_spare_1, ul_stage_spare_0};
      wire [1:0]  stage_take = {ul_stage_take_1, ul_stage_take_0};
      wire [3:0]  stage_count_next = {ul_stage_count_next_1, ul_stage_count_next_0};
      wire [23:0] arrival_flow_id = {ul_arrival_bank_1, ul_arrival_flow_1, ul_arrival_bank_0, ul_arrival_flow_0};
      wire [23:0] spare_flow_id = {ul_spare_flow_1, ul_spare_flow_0};
      wire [143:0] slot_keys = {ul_slot_keys_1, ul_slot_keys_0};
      wire [8:0]  pair_bank_after;

      for (m = 0; m < 3; m = m + 1) begin : pair_bank_lane0
        for (n = 0; n < 3; n = n + 1) begin : pair_bank_lane1
          assign pair_bank_after[3*m+n] = |(slot_hot_next[NUM_BANKS*m +: NUM_BANKS] & slot_hot_next[NUM_BANKS*(3+n) +: NUM_BANKS]);
        end
      end

      // two requests taken at one edge, lower number first, and lane 0 first
      // at a difference of 32,768
      wire [15:0] take_difference = ul_take_sequence_0 - ul_take_sequence_1;
      wire [1:0]  partner_lower = {take_difference[15] & stage_take[0],
                                   ~take_difference[15] & (take_difference != 16'd0) & stage_take[1]};

      // each request's state, {partner lower, ahead, earlier}, a lane at a time
      reg  [11:0] spare_state;
      reg  [11:0] main_state;
      reg  [35:0] slot_state;
      wire [11:0] spare_state_next;
      wire [11:0] main_state_next;
      wire [35:0] slot_state_next;

      always @(posedge clk) begin
        if (rst) begin
          spare_state <= 12'd0;
          main_state <= 12'd0;
          slot_state <= 36'd0;
        end else begin
          spare_state <= spare_state_next;
          main_state <= main_state_next;
          slot_state <= slot_state_next;
        end
      end

      for (l = 0; l < 2; l = l + 1) begin : port_order
        localparam integer O = 1 - l;

        wire [2:0]  written = next_written[3*l +: 3];
        wire [2:0]  other_written = next_written[3*O +: 3];
        wire [2:0]  other_after = after[3*O +: 3];
        wire        leave = written != 3'b000;
        wire [5:0]  taken_state = {partner_lower[l], stage_count_next[2*O +: 2], other_after};
        wire [5:0]  spare_now = spare_state[6*l +: 6];
        wire [5:0]  main_now = main_state[6*l +: 6];
        wire [5:0]  other_main = main_state[6*O +: 6];
        wire [17:0] other_slots = slot_state[18*O +: 18];
        wire [11:0] arrival_id = arrival_flow_id[12*l +: 12];
        wire [11:0] other_arrival_id = arrival_flow_id[12*O +: 12];
        wire [11:0] other_spare_id = spare_flow_id[12*O +: 12];

        assign spare_state_next[6*l +: 6] = stage_take[l] & stage_main[l] & ~leave ? taken_state : follow(spare_now, other_written);
        assign main_state_next[6*l +: 6] = stage_spare[l] & leave ? follow(spare_now, other_written) :
                                           stage_take[l] & (~stage_main[l] | leave) ? taken_state : follow(main_now, other_written);
        for (m = 0; m < 3; m = m + 1) begin : slot_state_lane
          assign slot_state_next[18*l+6*m +: 6] = follow(written[m] ? main_now : slot_state[18*l+6*m +: 6], other_written);
        end

        // The arrival waits for every request of its flow on the other lane
        // taken before it, and for one taken at the same edge, which counts
        // it too, when that one's number is lower. The numbers of two requests
        // taken at one edge are compared at the ports and kept with each
        // (partner lower), since a comparison of the stage registers here,
        // where the go is decided late in the cycle, missed by 13.7 ps at SS
        // after the ECO (run t40).
        wire [2:0] arrival_first;
        for (n = 0; n < 3; n = n + 1) begin : arrival_slot
          wire meets = arrival_id == {slot_bank[4*(3*O+n) +: 4], slot_keys[24*(3*O+n) +: 8]};
          wire knows = other_slots[6*n+3 +: 2] != 2'd0;

          assign arrival_first[n] = meets & (~knows | main_now[5]);
        end
        wire main_first = stage_main[O] & (arrival_id == other_arrival_id) & (main_now[4:3] != 2'd0) &
                          ((other_main[4:3] == 2'd0) | main_now[5]);
        wire spare_first = stage_spare[O] & (arrival_id == other_spare_id) & (main_now[4:3] == 2'd2);

        assign arrival_wait[l] = |(other_after & ~other_written & main_now[2:0] & arrival_first) | main_first | spare_first;

        for (m = 0; m < 3; m = m + 1) begin : slot
          wire [5:0]  state = slot_state[18*l+6*m +: 6];
          wire [11:0] id = {slot_bank[4*(3*l+m) +: 4], slot_keys[24*(3*l+m) +: 8]};
          wire        slot_main_first = stage_main[O] & (id == other_arrival_id) & (state[4:3] != 2'd0) &
                                        (~other_main[m] | state[5]);
          wire        slot_spare_first = stage_spare[O] & (id == other_spare_id) & (state[4:3] == 2'd2);
          wire [2:0]  slot_first;

          for (n = 0; n < 3; n = n + 1) begin : other_slot
            localparam integer PAIR = l == 0 ? 3*m+n : 3*n+m;

            wire other_lower = l == 0 ? order_lane1_first[PAIR] : ~order_lane1_first[PAIR];

            assign slot_first[n] = order_by_sequence[PAIR] & pair_bank_after[PAIR] & (~other_slots[6*n+m] | other_lower);
          end

          wire held_wait = |(other_after & ~other_written & state[2:0] & slot_first) | slot_main_first | slot_spare_first;

          assign blocked_next[3*l+m] = written[m] ? arrival_wait[l] : held_wait;
        end
      end

      wire [8:0] picked_pair = {{3{pick[2]}} & pick[5:3], {3{pick[1]}} & pick[5:3], {3{pick[0]}} & pick[5:3]};
      wire       by_sequence = |(order_by_sequence & picked_pair);
      // The turn flips where it settled two arrivals a cycle after, from the
      // registered terms of that meeting, and the choice reads it with that
      // flip applied: the flip taken from the meeting itself ended the
      // choice's longest path, 77.3 ps short at SS (run t45).
      reg  [NUM_BANKS-1:0] pair_seen;
      reg  [1:0]           wait_seen;
      reg  [1:0]           kept_seen;
      wire [NUM_BANKS-1:0] arrival_turn_change = pair_seen & {NUM_BANKS{~wait_seen[0] & ~wait_seen[1] & ~kept_seen[0] & ~kept_seen[1]}};
      wire [NUM_BANKS-1:0] turn_now = turn ^ arrival_turn_change;
      wire       lane1_wins = by_sequence ? |(order_lane1_first & picked_pair) : |(turn_now & pick_hot_0);
      wire       turn_change = conflict & ~by_sequence;

      reg [5:0] kept_chosen;
      reg [2*NUM_BANKS-1:0] kept_hot;

      always @* begin
        kept_chosen = pick;
        kept_hot = pick_hot;
        if (conflict & lane1_wins) begin
          kept_chosen[2:0] = other[2:0];
          kept_hot[NUM_BANKS-1:0] = other_hot[NUM_BANKS-1:0];
        end else if (conflict) begin
          kept_chosen[5:3] = other[5:3];
          kept_hot[2*NUM_BANKS-1:NUM_BANKS] = other_hot[2*NUM_BANKS-1:NUM_BANKS];
        end
      end

      wire [1:0] kept_valid = {kept_chosen[5:3] != 3'b000, kept_chosen[2:0] != 3'b000};
      // a kept choice has exactly one bank bit, and none without a choice
      wire [NUM_BANKS-1:0] kept_hot_0 = kept_hot[NUM_BANKS-1:0];
      wire [NUM_BANKS-1:0] kept_hot_1 = kept_hot[2*NUM_BANKS-1:NUM_BANKS];

      // An arrival goes when its lane issues no kept slot, and only to a bank
      // that the other lane leaves free, so the port signals pass a few gates
      // after the kept choice. Two arrivals offered to one bank go by the
      // turn, which then flips, unless either waits: of one flow the arrival
      // that must wait for the other does not go, whatever the turn, and
      // equal numbers go by the turn.
      wire [NUM_BANKS-1:0] open_0 = arrival_ready[NUM_BANKS-1:0] & {NUM_BANKS{~kept_valid[0]}};
      wire [NUM_BANKS-1:0] open_1 = arrival_ready[2*NUM_BANKS-1:NUM_BANKS] & {NUM_BANKS{~kept_valid[1]}};
      wire [NUM_BANKS-1:0] meet = open_0 & open_1;
      // The comparisons of the arrivals with the other lane come from the
      // ports late, so they gate last: an arrival's bank is one bit, so each
      // lane's go is its open bit less a meeting at that bank, and the wait
      // only removes the go (-31.8 ps at SS after routing, run t16, when the
      // flow comparison stood before the meeting).
      wire [NUM_BANKS-1:0] free_0 = open_0 & ~kept_hot_1 & ~(meet & turn_now);
      wire [NUM_BANKS-1:0] free_1 = open_1 & ~kept_hot_0 & ~(meet & ~turn_now);
      wire [NUM_BANKS-1:0] go_0 = free_0 & {NUM_BANKS{~arrival_wait[0]}};
      wire [NUM_BANKS-1:0] go_1 = free_1 & {NUM_BANKS{~arrival_wait[1]}};
      wire [1:0] arrival_go = {|free_1 & ~arrival_wait[1],
                               |free_0 & ~arrival_wait[0]};
      // A lane's slot bits name its kept choice, or else the slot written at
      // the edge, whether the arrival goes or not: without an issue the issue
      // bits and the valid mask them, so the ports' choice stays out of the
      // slot registers and the descriptor multiplexer (-49.3 ps at SS after
      // the ECO, run t18).
      wire [5:0] chosen = kept_chosen | (next_written & {{3{~kept_valid[1]}}, {3{~kept_valid[0]}}});
      wire [2*NUM_BANKS-1:0] chosen_hot = kept_hot | {go_1, go_0};
      wire [1:0] chosen_valid = kept_valid | arrival_go;

      // issue bits of each lane: a follow-on goes to the bank of the lane's
      // live issue of the last cycle, a first issue to any other
      wire [2*NUM_BANKS-1:0] live_hot = issued_hot & {{NUM_BANKS{live[1]}}, {NUM_BANKS{live[0]}}};
      wire [2*NUM_BANKS-1:0] chosen_lead = chosen_hot & ~live_hot;
      wire [2*NUM_BANKS-1:0] chosen_follow = chosen_hot & live_hot;

      always @(posedge clk) begin
        if (rst) begin
          turn <= {NUM_BANKS{1'b0}};
          pair_seen <= {NUM_BANKS{1'b0}};
          issued_valid <= 2'b00;
          resolving_valid <= 2'b00;
          busy_seen <= {NUM_BANKS{1'b1}};
          busy_before <= {NUM_BANKS{1'b1}};
          usable_seen <= 6'b000000;
          issued_lead <= {(2*NUM_BANKS){1'b0}};
          issued_follow <= {(2*NUM_BANKS){1'b0}};
        end else begin
          turn <= turn_now ^ ({NUM_BANKS{turn_change}} & pick_hot_0);
          // two arrivals that meet offered to one bank, without the lanes' kept picks
          pair_seen <= arrival_ready[NUM_BANKS-1:0] & arrival_ready[2*NUM_BANKS-1:NUM_BANKS];
          issued_valid <= chosen_valid;
          resolving_valid <= issued_valid;
          busy_seen <= busy_long;
          busy_before <= bank_ul_busy;
          usable_seen <= usable_next;
          issued_lead <= chosen_lead;
          issued_follow <= chosen_follow;
        end
      end

      always @(posedge clk) begin
        issued_slot <= chosen;
        wait_seen <= arrival_wait;
        kept_seen <= kept_valid;
        sent_slot <= {4{chosen}};
        issued_hot <= chosen_hot;
        live_before <= live_hot;
        slot_hot <= slot_hot_next;
        same_seen <= same_next;
        resolving_slot <= issued_slot;
      end

      assign issue_lead_0 = issued_lead[NUM_BANKS-1:0];
      assign issue_lead_1 = issued_lead[2*NUM_BANKS-1:NUM_BANKS];
      assign issue_follow_0 = issued_follow[NUM_BANKS-1:0];
      assign issue_follow_1 = issued_follow[2*NUM_BANKS-1:NUM_BANKS];
      assign issue_desc_0 = lane_desc[127:0];
      assign issue_desc_1 = lane_desc[255:128];
      assign issue_taken_0 = resolving_slot[2:0] & {3{resolving_valid[0] & accepted[0]}};
      assign issue_taken_1 = resolving_slot[5:3] & {3{resolving_valid[1] & accepted[1]}};
    end
  endgenerate

  assign ul_slot_taken_0 = REQUEST_STAGE ? issue_taken_0 : taken_0;
  assign ul_slot_taken_1 = REQUEST_STAGE ? issue_taken_1 : taken_1;

  // Above four banks the results are ORed along the row, west to east toward
  // the egress, so that one bus a lane crosses each bank and the gates of a bank
  // stand beside its pins. A lane takes at most one result in a cycle.
  wire [63:0] result_chain_end;

  generate
    if (MERGE_CHAIN) begin : result_chain
      (* keep *) wire [64*NUM_BANKS-1:0] link;
      genvar c;
      for (c = 0; c < NUM_BANKS; c = c + 1) begin : bank_link
        wire [31:0] result = {bank_result_access[c], bank_result_tunnel[15*c +: 15], bank_result_sequence[16*c +: 16]};
        wire [63:0] own = {{32{bank_result_valid[c] & bank_result_lane[c]}} & result,
                           {32{bank_result_valid[c] & ~bank_result_lane[c]}} & result};
        if (c == 0) begin : first
          assign link[63:0] = own;
        end else begin : next
          assign link[64*c +: 64] = link[64*(c-1) +: 64] | own;
        end
      end
      assign result_chain_end = link[64*(NUM_BANKS-1) +: 64];
    end else begin : result_tree
      assign result_chain_end = 64'd0;
    end
  endgenerate

  // downlink results back to the lanes
  integer r;
  always @* begin
    result_sequence_0 = 16'd0;
    result_access_0 = 1'b0;
    result_tunnel_0 = 15'd0;
    result_sequence_1 = 16'd0;
    result_access_1 = 1'b0;
    result_tunnel_1 = 15'd0;
    if (MERGE_CHAIN)
      {result_access_1, result_tunnel_1, result_sequence_1,
       result_access_0, result_tunnel_0, result_sequence_0} = result_chain_end;
    else for (r = 0; r < NUM_BANKS; r = r + 1) begin
      if (bank_result_valid[r] & ~bank_result_lane[r]) begin
        result_sequence_0 = result_sequence_0 | bank_result_sequence[16*r +: 16];
        result_access_0 = result_access_0 | bank_result_access[r];
        result_tunnel_0 = result_tunnel_0 | bank_result_tunnel[15*r +: 15];
      end
      if (bank_result_valid[r] & bank_result_lane[r]) begin
        result_sequence_1 = result_sequence_1 | bank_result_sequence[16*r +: 16];
        result_access_1 = result_access_1 | bank_result_access[r];
        result_tunnel_1 = result_tunnel_1 | bank_result_tunnel[15*r +: 15];
      end
    end
  end

  // n6 merge: lane n serves the banks of parity n, round robin. Each bank has a
  // one-entry buffer beside it, and the arbiter grants one cycle ahead from
  // registered valids, so neither the grant nor the data crosses the block twice.
  wire [1:0]   n6_can_accept = {n6_can_accept_1, n6_can_accept_0};
  wire [1:0]   n6_bus_valid;
  wire [255:0] n6_bus_desc;

  genvar n;
  genvar k;
  generate
    for (n = 0; n < 2; n = n + 1) begin : n6
      localparam COUNT = (NUM_BANKS + 1 - n) / 2;

      // Above four banks the egress's room arrives from the west edge late in
      // the cycle, so it gates the grant last and stays out of the search.
      wire accept_early = FAST_ARBITER ? 1'b1 : n6_can_accept[n];

      wire [COUNT-1:0] eligible;
      wire [COUNT-1:0] masked;
      wire [COUNT-1:0] candidates;
      wire [COUNT-1:0] search;
      wire [COUNT-1:0] grant;
      reg  [COUNT-1:0] grant_reg;
      reg  [COUNT-1:0] mask;
      reg  [127:0]     merged;
      wire [128*COUNT-1:0] buffer_bus;

      for (k = 0; k < COUNT; k = k + 1) begin : member
        reg         buffer_valid;
        reg [127:0] buffer_desc;

        wire pop = bank_release_valid[2*k+n] & (~buffer_valid | grant_reg[k]);

        always @(posedge clk) begin
          if (bank_reset[2*k+n]) begin
            buffer_valid <= 1'b0;
          end else if (pop | grant_reg[k]) begin
            buffer_valid <= pop;
          end
        end

        always @(posedge clk) begin
          if (pop) begin
            buffer_desc <= bank_release_descriptor[128*(2*k+n) +: 128];
          end
        end

        // the buffer holds an entry next cycle
        assign eligible[k] = accept_early & (bank_release_valid[2*k+n] | (buffer_valid & ~grant_reg[k]));
        assign bank_release_pop[2*k+n] = pop;
        assign buffer_bus[128*k +: 128] = buffer_desc;
      end

      assign masked = eligible & mask;
      assign candidates = (masked != {COUNT{1'b0}}) ? masked : eligible;
      assign search = candidates & (~candidates + {{(COUNT-1){1'b0}}, 1'b1});
      assign grant = FAST_ARBITER ? search & {COUNT{n6_can_accept[n]}} : search;

      always @(posedge clk) begin
        if (merge_reset) begin
          mask <= {COUNT{1'b0}};
          grant_reg <= {COUNT{1'b0}};
        end else begin
          grant_reg <= grant;
          if (grant != {COUNT{1'b0}}) begin
            mask <= ~((grant << 1) - {{(COUNT-1){1'b0}}, 1'b1});
          end
        end
      end

      integer m;
      always @* begin
        merged = 128'd0;
        for (m = 0; m < COUNT; m = m + 1) begin
          merged = merged | ({128{grant_reg[m]}} & buffer_bus[128*m +: 128]);
        end
      end

      // Above four banks the granted descriptor is ORed along the row from the
      // lane's eastmost member to the N6 egress in the west, each member's
      // gate beside its bank, so one 128-bit bus crosses each bank. The links
      // are kept, because synthesis would otherwise rebalance the OR into a
      // tree that joins members from both ends of the row. At most one grant
      // bit is set, so the chain gives the same value as the tree.
      wire [127:0] lane_desc;
      if (MERGE_CHAIN) begin : merge_chain
        (* keep *) wire [128*COUNT-1:0] link;
        for (k = 0; k < COUNT; k = k + 1) begin : member_link
          wire [127:0] own = {128{grant_reg[k]}} & buffer_bus[128*k +: 128];
          if (k == COUNT - 1) begin : last
            assign link[128*k +: 128] = own;
          end else begin : next
            assign link[128*k +: 128] = link[128*(k+1) +: 128] | own;
          end
        end
        assign lane_desc = link[127:0];
      end else begin : merge_tree
        assign lane_desc = merged;
      end

      assign n6_bus_valid[n] = grant_reg != {COUNT{1'b0}};
      assign n6_bus_desc[128*n +: 128] = lane_desc;
    end
  endgenerate

  assign n6_bus_valid_0 = n6_bus_valid[0];
  assign n6_bus_valid_1 = n6_bus_valid[1];
  assign n6_bus_desc_0 = n6_bus_desc[127:0];
  assign n6_bus_desc_1 = n6_bus_desc[255:128];

endmodule

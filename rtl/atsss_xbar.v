module atsss_xbar #(
  parameter NUM_BANKS = 8
) (
  input  wire                     clk,
  input  wire                     rst,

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
  input  wire [2:0]               ul_next_kept_0,
  input  wire [2:0]               ul_next_written_0,
  input  wire [3:0]               ul_arrival_bank_0,
  input  wire [2:0]               ul_slot_valid_1,
  input  wire [11:0]              ul_slot_bank_1,
  input  wire [2:0]               ul_slot_older_1,
  input  wire [383:0]             ul_slot_desc_1,
  input  wire [71:0]              ul_slot_keys_1,
  output wire [2:0]               ul_slot_taken_1,
  input  wire [2:0]               ul_next_kept_1,
  input  wire [2:0]               ul_next_written_1,
  input  wire [3:0]               ul_arrival_bank_1,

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

  // Above four banks the offers are chosen from the slots that stay after the
  // edge, and an arrival written at the edge is offered when its lane keeps no
  // older slot for the bank.
  wire [2:0] ul_seen_valid_0 = REQUEST_STAGE ? ul_next_kept_0 : ul_slot_valid_0;
  wire [2:0] ul_seen_valid_1 = REQUEST_STAGE ? ul_next_kept_1 : ul_slot_valid_1;

  wire [NUM_BANKS-1:0] dl_grant_0_bank;
  wire [NUM_BANKS-1:0] dl_grant_1_bank;
  wire [3*NUM_BANKS-1:0] ul_taken_bank_0;
  wire [3*NUM_BANKS-1:0] ul_taken_bank_1;

  reg [NUM_BANKS-1:0] dl_priority;
  reg [NUM_BANKS-1:0] ul_priority;

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : bank
      localparam [3:0] BANK_ID = b;

      // downlink: table operation first, then round robin
      wire dl_op_here = dl_op_pending & (op_bank_local == BANK_ID);
      wire dl_want_0 = dl_request_valid_0 & (dl_request_flow_0[11:8] == BANK_ID) & ~dl_op_here;
      wire dl_want_1 = dl_request_valid_1 & (dl_request_flow_1[11:8] == BANK_ID) & ~dl_op_here;
      wire dl_conflict = dl_want_0 & dl_want_1;

      assign dl_grant_0_bank[b] = dl_want_0 & (~dl_want_1 | ~dl_priority[b]);
      assign dl_grant_1_bank[b] = dl_want_1 & (~dl_want_0 | dl_priority[b]);

      always @(posedge clk) begin
        if (rst) begin
          dl_priority[b] <= 1'b0;
        end else if (dl_conflict) begin
          dl_priority[b] <= ~dl_priority[b];
        end
      end

      assign bank_dl_valid[b] = dl_op_here | dl_grant_0_bank[b] | dl_grant_1_bank[b];
      assign bank_dl_lane[b] = dl_grant_1_bank[b];
      assign bank_dl_op[b] = dl_op_here;
      assign bank_dl_flow[8*b +: 8] = dl_op_here ? op_index_local :
                                      dl_grant_1_bank[b] ? dl_request_flow_1[7:0] : dl_request_flow_0[7:0];
      assign bank_dl_length[14*b +: 14] = dl_grant_1_bank[b] ? dl_request_length_1 : dl_request_length_0;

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

      // a slot granted last cycle is not among the kept ones
      wire [2:0] ul_taken_mask_0 = REQUEST_STAGE ? 3'b000 : ul_taken_0;
      wire [2:0] ul_taken_mask_1 = REQUEST_STAGE ? 3'b000 : ul_taken_1;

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

      // Above four banks each lane's oldest slot for the bank and the sequence
      // order of the pair are chosen a cycle ahead at the access ingress and
      // registered, because the slot compare and the wires to the far banks leave
      // no time for the grant in one cycle. The grant of that cycle is not known
      // there yet, so a second choice is registered for each lane as if its
      // current offer were granted, and the registered grant picks one of them
      // beside the bank. The registered grant is
      // kept twice, beside the bank for that pick and at the ingress for the
      // choice and the slot removal, so that neither crosses the core twice.
      if (REQUEST_STAGE) begin : offer
        reg [2:0] taken_0;
        reg [2:0] taken_1;
        reg [2:0] first_0;
        reg [2:0] first_1;
        reg [2:0] first_0_after;
        reg [2:0] first_1_after;
        reg       any_0;
        reg       any_1;
        reg       any_0_after;
        reg       any_1_after;
        reg [2:0] by_sequence;
        reg [2:0] lane1_first;
        reg [2:0] hold;

        wire kept_0 = ul_first_0 != 3'b000;
        wire kept_1 = ul_first_1 != 3'b000;
        wire [2:0] arrival_0 = ul_next_written_0 & {3{ul_arrival_bank_0 == BANK_ID}};
        wire [2:0] arrival_1 = ul_next_written_1 & {3{ul_arrival_bank_1 == BANK_ID}};

        // the same choice without the slot offered now
        wire [2:0] offered_0 = (taken_0 != 3'b000) ? first_0_after : first_0;
        wire [2:0] offered_1 = (taken_1 != 3'b000) ? first_1_after : first_1;
        wire [2:0] after_0 = oldest(ul_here_0 & ~offered_0, ul_slot_older_0);
        wire [2:0] after_1 = oldest(ul_here_1 & ~offered_1, ul_slot_older_1);
        wire after_kept_0 = after_0 != 3'b000;
        wire after_kept_1 = after_1 != 3'b000;
        wire [3:0] pair_after_0 = {2'd0, after_0[2], after_0[1]} * 4'd3 + {2'd0, ul_slot_1};
        wire [3:0] pair_after_1 = {2'd0, ul_slot_0} * 4'd3 + {2'd0, after_1[2], after_1[1]};

        always @(posedge clk) begin
          if (rst) begin
            taken_0 <= 3'b000;
            taken_1 <= 3'b000;
            first_0 <= 3'b000;
            first_1 <= 3'b000;
            first_0_after <= 3'b000;
            first_1_after <= 3'b000;
            any_0 <= 1'b0;
            any_1 <= 1'b0;
            any_0_after <= 1'b0;
            any_1_after <= 1'b0;
          end else begin
            taken_0 <= ul_grant_slot_0;
            taken_1 <= ul_grant_slot_1;
            first_0 <= kept_0 ? ul_first_0 : arrival_0;
            first_1 <= kept_1 ? ul_first_1 : arrival_1;
            first_0_after <= after_kept_0 ? after_0 : arrival_0;
            first_1_after <= after_kept_1 ? after_1 : arrival_1;
            any_0 <= kept_0 | (arrival_0 != 3'b000);
            any_1 <= kept_1 | (arrival_1 != 3'b000);
            any_0_after <= after_kept_0 | (arrival_0 != 3'b000);
            any_1_after <= after_kept_1 | (arrival_1 != 3'b000);
          end
        end

        // The compare cannot order an arrival written at the edge, so when both
        // lanes have a candidate and one of them is such an arrival, both wait a
        // cycle and are then ordered like any pair.
        wire new_0 = ~kept_0 & (arrival_0 != 3'b000);
        wire new_1 = ~kept_1 & (arrival_1 != 3'b000);
        wire new_0_after = ~after_kept_0 & (arrival_0 != 3'b000);
        wire new_1_after = ~after_kept_1 & (arrival_1 != 3'b000);
        wire some_0 = kept_0 | new_0;
        wire some_1 = kept_1 | new_1;
        wire some_0_after = after_kept_0 | new_0_after;
        wire some_1_after = after_kept_1 | new_1_after;

        always @(posedge clk) begin
          if (rst) begin
            hold <= 3'b000;
          end else begin
            hold[0] <= some_0 & some_1 & (new_0 | new_1);
            hold[1] <= some_0_after & some_1 & (new_0_after | new_1);
            hold[2] <= some_0 & some_1_after & (new_0 | new_1_after);
          end
        end

        // order of the pair: neither offer granted, lane 0's granted, lane 1's granted
        always @(posedge clk) begin
          by_sequence[0] <= pair_by_sequence[ul_pair] & kept_0 & kept_1;
          by_sequence[1] <= pair_by_sequence[pair_after_0] & after_kept_0 & kept_1;
          by_sequence[2] <= pair_by_sequence[pair_after_1] & kept_0 & after_kept_1;
          lane1_first[0] <= pair_lane1_first[ul_pair];
          lane1_first[1] <= pair_lane1_first[pair_after_0];
          lane1_first[2] <= pair_lane1_first[pair_after_1];
        end

        wire granted_0 = ul_taken_0 != 3'b000;
        wire granted_1 = ul_taken_1 != 3'b000;
        wire [1:0] case_index = granted_0 ? 2'd1 : granted_1 ? 2'd2 : 2'd0;

        wire waiting = hold[case_index];

        assign ul_offer_0 = (granted_0 ? first_0_after : first_0) & {3{~waiting}};
        assign ul_offer_1 = (granted_1 ? first_1_after : first_1) & {3{~waiting}};
        assign ul_offer_any_0 = (granted_0 ? any_0_after : any_0) & ~waiting;
        assign ul_offer_any_1 = (granted_1 ? any_1_after : any_1) & ~waiting;
        assign ul_offer_by_sequence = by_sequence[case_index];
        assign ul_offer_lane1_first = lane1_first[case_index];
        assign ul_taken_seen_0 = taken_0;
        assign ul_taken_seen_1 = taken_1;
      end else begin : no_offer
        assign ul_offer_0 = ul_first_0;
        assign ul_offer_1 = ul_first_1;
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
      wire ul_winner = ul_by_sequence ? ul_offer_lane1_first : ul_priority[b];
      wire ul_grant_0 = ul_want_0 & (~ul_want_1 | ~ul_winner);
      wire ul_grant_1 = ul_want_1 & (~ul_want_0 | ul_winner);
      assign ul_grant_slot_0 = ul_offer_0 & {3{ul_grant_0}};
      assign ul_grant_slot_1 = ul_offer_1 & {3{ul_grant_1}};

      // Above four banks each lane's offered slot is selected by the offer
      // registers alone, and the lane by the offers and the turn, so that the
      // late busy flag reaches only ul_valid. The bank reads the descriptor only
      // with ul_valid.
      if (REQUEST_STAGE) begin : offer_data
        wire lane1_picked = ul_offer_any_1 & (~ul_offer_any_0 | ul_winner);
        wire [127:0] lane_desc_0 = ({128{ul_offer_0[0]}} & ul_slot_desc_0[127:0]) |
                                   ({128{ul_offer_0[1]}} & ul_slot_desc_0[255:128]) |
                                   ({128{ul_offer_0[2]}} & ul_slot_desc_0[383:256]);
        wire [127:0] lane_desc_1 = ({128{ul_offer_1[0]}} & ul_slot_desc_1[127:0]) |
                                   ({128{ul_offer_1[1]}} & ul_slot_desc_1[255:128]) |
                                   ({128{ul_offer_1[2]}} & ul_slot_desc_1[383:256]);

        assign bank_ul_descriptor[128*b +: 128] = lane1_picked ? lane_desc_1 : lane_desc_0;
      end else begin : grant_data
        assign bank_ul_descriptor[128*b +: 128] = ({128{ul_grant_slot_0[0]}} & ul_slot_desc_0[127:0]) |
                                                  ({128{ul_grant_slot_0[1]}} & ul_slot_desc_0[255:128]) |
                                                  ({128{ul_grant_slot_0[2]}} & ul_slot_desc_0[383:256]) |
                                                  ({128{ul_grant_slot_1[0]}} & ul_slot_desc_1[127:0]) |
                                                  ({128{ul_grant_slot_1[1]}} & ul_slot_desc_1[255:128]) |
                                                  ({128{ul_grant_slot_1[2]}} & ul_slot_desc_1[383:256]);
      end

      always @(posedge clk) begin
        if (rst) begin
          ul_priority[b] <= 1'b0;
          ul_op_pending <= 1'b0;
          ul_taken_0 <= 3'b000;
          ul_taken_1 <= 3'b000;
        end else begin
          if (ul_conflict & ~ul_by_sequence) begin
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

  assign ul_slot_taken_0 = taken_0;
  assign ul_slot_taken_1 = taken_1;

  // downlink results back to the lanes
  integer r;
  always @* begin
    result_sequence_0 = 16'd0;
    result_access_0 = 1'b0;
    result_tunnel_0 = 15'd0;
    result_sequence_1 = 16'd0;
    result_access_1 = 1'b0;
    result_tunnel_1 = 15'd0;
    for (r = 0; r < NUM_BANKS; r = r + 1) begin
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
          if (rst) begin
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
        if (rst) begin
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

      assign n6_bus_valid[n] = grant_reg != {COUNT{1'b0}};
      assign n6_bus_desc[128*n +: 128] = merged;
    end
  endgenerate

  assign n6_bus_valid_0 = n6_bus_valid[0];
  assign n6_bus_valid_1 = n6_bus_valid[1];
  assign n6_bus_desc_0 = n6_bus_desc[127:0];
  assign n6_bus_desc_1 = n6_bus_desc[255:128];

endmodule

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

  // uplink lanes
  input  wire                     ul_head_valid_0,
  input  wire [3:0]               ul_head_bank_0,
  input  wire [1:0]               ul_head_slot_0,
  input  wire [127:0]             ul_head_desc_0,
  output wire                     ul_head_grant_0,
  input  wire                     ul_second_valid_0,
  input  wire [3:0]               ul_second_bank_0,
  input  wire [1:0]               ul_second_slot_0,
  input  wire [127:0]             ul_second_desc_0,
  output wire                     ul_second_grant_0,
  input  wire [71:0]              ul_slot_keys_0,
  input  wire                     ul_head_valid_1,
  input  wire [3:0]               ul_head_bank_1,
  input  wire [1:0]               ul_head_slot_1,
  input  wire [127:0]             ul_head_desc_1,
  output wire                     ul_head_grant_1,
  input  wire                     ul_second_valid_1,
  input  wire [3:0]               ul_second_bank_1,
  input  wire [1:0]               ul_second_slot_1,
  input  wire [127:0]             ul_second_desc_1,
  output wire                     ul_second_grant_1,
  input  wire [71:0]              ul_slot_keys_1,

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

  // table operation, registered on the ingress side
  reg       dl_op_pending;
  reg       ul_op_pending;
  reg [1:0] op_table_local;
  reg [3:0] op_bank_local;
  reg [7:0] op_index_local;
  reg       op_write_local;

  wire ul_op_taken;

  always @(posedge clk) begin
    if (rst) begin
      dl_op_pending <= 1'b0;
      ul_op_pending <= 1'b0;
    end else begin
      dl_op_pending <= op_issue & ~op_table[1];
      if (op_issue & (op_table == 2'd2)) begin
        ul_op_pending <= 1'b1;
      end else if (ul_op_taken) begin
        ul_op_pending <= 1'b0;
      end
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

  wire [NUM_BANKS-1:0] dl_grant_0_bank;
  wire [NUM_BANKS-1:0] dl_grant_1_bank;
  wire [NUM_BANKS-1:0] ul_head_grant_0_bank;
  wire [NUM_BANKS-1:0] ul_second_grant_0_bank;
  wire [NUM_BANKS-1:0] ul_head_grant_1_bank;
  wire [NUM_BANKS-1:0] ul_second_grant_1_bank;
  wire [NUM_BANKS-1:0] ul_op_bank;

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

      // uplink: table operation first, then the lower sequence number of one flow, else round robin.
      // A lane's two entries never name the same bank.
      wire ul_free = ~bank_ul_busy[b];
      wire ul_op_here = ul_op_pending & (op_bank_local == BANK_ID) & ul_free;
      wire ul_head_here_0 = ul_head_valid_0 & (ul_head_bank_0 == BANK_ID);
      wire ul_second_here_0 = ul_second_valid_0 & (ul_second_bank_0 == BANK_ID);
      wire ul_head_here_1 = ul_head_valid_1 & (ul_head_bank_1 == BANK_ID);
      wire ul_second_here_1 = ul_second_valid_1 & (ul_second_bank_1 == BANK_ID);
      wire ul_want_0 = (ul_head_here_0 | ul_second_here_0) & ul_free & ~ul_op_here;
      wire ul_want_1 = (ul_head_here_1 | ul_second_here_1) & ul_free & ~ul_op_here;
      wire [1:0] ul_slot_0 = ul_head_here_0 ? ul_head_slot_0 : ul_second_slot_0;
      wire [1:0] ul_slot_1 = ul_head_here_1 ? ul_head_slot_1 : ul_second_slot_1;
      wire [3:0] ul_pair = {2'd0, ul_slot_0} * 4'd3 + {2'd0, ul_slot_1};
      wire ul_by_sequence = pair_by_sequence[ul_pair];
      wire ul_conflict = ul_want_0 & ul_want_1;
      wire ul_winner = ul_by_sequence ? pair_lane1_first[ul_pair] : ul_priority[b];
      wire ul_grant_0 = ul_want_0 & (~ul_want_1 | ~ul_winner);
      wire ul_grant_1 = ul_want_1 & (~ul_want_0 | ul_winner);

      assign ul_head_grant_0_bank[b] = ul_grant_0 & ul_head_here_0;
      assign ul_second_grant_0_bank[b] = ul_grant_0 & ~ul_head_here_0;
      assign ul_head_grant_1_bank[b] = ul_grant_1 & ul_head_here_1;
      assign ul_second_grant_1_bank[b] = ul_grant_1 & ~ul_head_here_1;
      assign ul_op_bank[b] = ul_op_here;

      always @(posedge clk) begin
        if (rst) begin
          ul_priority[b] <= 1'b0;
        end else if (ul_conflict & ~ul_by_sequence) begin
          ul_priority[b] <= ~ul_priority[b];
        end
      end

      assign bank_ul_valid[b] = ul_op_here | ul_grant_0 | ul_grant_1;
      assign bank_ul_op[b] = ul_op_here;
      assign bank_ul_descriptor[128*b +: 128] = ({128{ul_head_grant_0_bank[b]}} & ul_head_desc_0) |
                                                ({128{ul_second_grant_0_bank[b]}} & ul_second_desc_0) |
                                                ({128{ul_head_grant_1_bank[b]}} & ul_head_desc_1) |
                                                ({128{ul_second_grant_1_bank[b]}} & ul_second_desc_1);
    end
  endgenerate

  assign dl_grant_0 = |dl_grant_0_bank;
  assign dl_grant_1 = |dl_grant_1_bank;
  assign ul_head_grant_0 = |ul_head_grant_0_bank;
  assign ul_second_grant_0 = |ul_second_grant_0_bank;
  assign ul_head_grant_1 = |ul_head_grant_1_bank;
  assign ul_second_grant_1 = |ul_second_grant_1_bank;
  assign ul_op_taken = |ul_op_bank;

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

  // n6 merge: lane n serves the banks of parity n, round robin
  wire [1:0]   n6_can_accept = {n6_can_accept_1, n6_can_accept_0};
  wire [1:0]   n6_bus_valid;
  wire [255:0] n6_bus_desc;

  genvar n;
  genvar k;
  generate
    for (n = 0; n < 2; n = n + 1) begin : n6
      localparam COUNT = (NUM_BANKS + 1 - n) / 2;

      wire [COUNT-1:0] requests;
      wire [COUNT-1:0] eligible;
      wire [COUNT-1:0] masked;
      wire [COUNT-1:0] candidates;
      wire [COUNT-1:0] grant;
      reg  [COUNT-1:0] mask;
      reg  [127:0]     merged;

      for (k = 0; k < COUNT; k = k + 1) begin : member
        assign requests[k] = bank_release_valid[2*k+n];
        assign bank_release_pop[2*k+n] = grant[k];
      end

      assign eligible = requests & {COUNT{n6_can_accept[n]}};
      assign masked = eligible & mask;
      assign candidates = (masked != {COUNT{1'b0}}) ? masked : eligible;
      assign grant = candidates & (~candidates + {{(COUNT-1){1'b0}}, 1'b1});

      always @(posedge clk) begin
        if (rst) begin
          mask <= {COUNT{1'b0}};
        end else if (grant != {COUNT{1'b0}}) begin
          mask <= ~((grant << 1) - {{(COUNT-1){1'b0}}, 1'b1});
        end
      end

      integer m;
      always @* begin
        merged = 128'd0;
        for (m = 0; m < COUNT; m = m + 1) begin
          if (grant[m]) begin
            merged = merged | bank_release_descriptor[128*(2*m+n) +: 128];
          end
        end
      end

      assign n6_bus_valid[n] = grant != {COUNT{1'b0}};
      assign n6_bus_desc[128*n +: 128] = merged;
    end
  endgenerate

  assign n6_bus_valid_0 = n6_bus_valid[0];
  assign n6_bus_valid_1 = n6_bus_valid[1];
  assign n6_bus_desc_0 = n6_bus_desc[127:0];
  assign n6_bus_desc_1 = n6_bus_desc[255:128];

endmodule

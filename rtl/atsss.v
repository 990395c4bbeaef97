module atsss #(
  parameter NUM_BANKS = 4
) (
  input  wire         clk,
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         hresetn,

  // classifier lanes
  input  wire         cls_0_valid,
  output wire         cls_0_ready,
  input  wire [127:0] cls_0_desc,
  input  wire         cls_1_valid,
  output wire         cls_1_ready,
  input  wire [127:0] cls_1_desc,

  // tunnel lanes
  output wire         tun_0_valid,
  input  wire         tun_0_ready,
  output wire [159:0] tun_0_desc,
  output wire         tun_1_valid,
  input  wire         tun_1_ready,
  output wire [159:0] tun_1_desc,

  // access lanes
  input  wire         acc_0_valid,
  output wire         acc_0_ready,
  input  wire [127:0] acc_0_desc,
  input  wire         acc_1_valid,
  output wire         acc_1_ready,
  input  wire [127:0] acc_1_desc,

  // n6 lanes
  output wire         n6_0_valid,
  input  wire         n6_0_ready,
  output wire [127:0] n6_0_desc,
  output wire         n6_1_valid,
  input  wire         n6_1_ready,
  output wire [127:0] n6_1_desc,

  // probe results
  input  wire         prb_valid,
  output wire         prb_ready,
  input  wire [63:0]  prb_data,

  // ahb-lite
  input  wire         hsel,
  input  wire [31:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]   hburst,
  input  wire [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // scan
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 17'd0;

  // resets and initialization
  wire       rst;
  wire       core_bus_reset;
  wire       bus_core_reset;
  wire       sweep_active;
  wire [7:0] sweep_address;
  wire       sweep_active_east;
  wire [7:0] sweep_address_east;
  wire       init_done;
  wire       port_enable;
  wire       port_reset;

  // Above four banks the core reset is registered once more in each zone and
  // beside each bank, so that no single register drives the whole row. Every
  // consumer takes the stage, the output stages and the sweep included, and all
  // registers still leave reset on the same edge.
  localparam RESET_STAGE = NUM_BANKS > 4;

  atsss_reset #(.RESET_STAGE(RESET_STAGE)) reset_unit (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .core_reset     (rst),
    .core_bus_reset (core_bus_reset),
    .bus_core_reset (bus_core_reset),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .sweep_active_east  (sweep_active_east),
    .sweep_address_east (sweep_address_east),
    .init_done      (init_done),
    .port_enable    (port_enable),
    .port_reset     (port_reset)
  );

  wire                 west_reset;
  wire                 east_reset;
  wire                 west_port_reset;
  wire                 east_port_reset;
  wire [NUM_BANKS-1:0] bank_reset;

  generate
    if (RESET_STAGE) begin : reset_stage
      reg                 west_reset_reg;
      reg                 east_reset_reg;
      reg                 west_port_reset_reg;
      reg                 east_port_reset_reg;
      reg [NUM_BANKS-1:0] bank_reset_reg;

      always @(posedge clk) begin
        west_reset_reg <= rst;
        east_reset_reg <= rst;
        west_port_reset_reg <= port_reset;
        east_port_reset_reg <= port_reset;
        bank_reset_reg <= {NUM_BANKS{rst}};
      end

      assign west_reset = west_reset_reg;
      assign east_reset = east_reset_reg;
      assign west_port_reset = west_port_reset_reg;
      assign east_port_reset = east_port_reset_reg;
      assign bank_reset = bank_reset_reg;
    end else begin : no_reset_stage
      assign west_reset = rst;
      assign east_reset = rst;
      assign west_port_reset = port_reset;
      assign east_port_reset = port_reset;
      assign bank_reset = {NUM_BANKS{rst}};
    end
  endgenerate

  // Above four banks the credit return from the east edge to the west edge gets
  // a register, and each lane one more credit and egress entry for it.
  localparam CREDIT_STAGE = NUM_BANKS > 4;
  localparam CREDITS = 10 + CREDIT_STAGE;
  localparam FIFO_DEPTH = 9 + CREDIT_STAGE;

  // downlink ingress
  wire         hold_0;
  wire         dl_request_valid_0;
  wire [11:0]  dl_request_flow_0;
  wire [13:0]  dl_request_length_0;
  wire         dl_grant_0;
  wire         metrics_read_enable_0;
  wire [7:0]   metrics_read_session_0;
  wire [63:0]  metrics_read_data_0;
  wire [63:0]  dl_metrics_0;
  wire         payload_valid_0;
  wire [127:0] payload_desc_0;
  wire         credit_return_0;
  wire         dl_unbuilt_0;

  wire         dl_request_valid_1;
  wire [11:0]  dl_request_flow_1;
  wire [13:0]  dl_request_length_1;
  wire         dl_grant_1;
  wire         metrics_read_enable_1;
  wire [7:0]   metrics_read_session_1;
  wire [63:0]  metrics_read_data_1;
  wire [63:0]  dl_metrics_1;
  wire         payload_valid_1;
  wire [127:0] payload_desc_1;
  wire         credit_return_1;
  wire         dl_unbuilt_1;

  atsss_dl_ingress #(
    .NUM_BANKS    (NUM_BANKS),
    .CREDITS      (CREDITS),
    .CREDIT_STAGE (CREDIT_STAGE)
  ) dl_ingress_0 (
    .clk                  (clk),
    .rst                  (west_reset),
    .scan_en              (scan_en),
    .port_enable          (port_enable),
    .cls_valid            (cls_0_valid),
    .cls_ready            (cls_0_ready),
    .cls_desc             (cls_0_desc),
    .hold                 (hold_0),
    .request_valid        (dl_request_valid_0),
    .request_flow         (dl_request_flow_0),
    .request_length       (dl_request_length_0),
    .grant                (dl_grant_0),
    .metrics_read_enable  (metrics_read_enable_0),
    .metrics_read_session (metrics_read_session_0),
    .metrics_read_data    (metrics_read_data_0),
    .dl_metrics           (dl_metrics_0),
    .payload_valid        (payload_valid_0),
    .payload_desc         (payload_desc_0),
    .credit_return        (credit_return_0),
    .dropped              (dl_unbuilt_0)
  );

  atsss_dl_ingress #(
    .NUM_BANKS    (NUM_BANKS),
    .CREDITS      (CREDITS),
    .CREDIT_STAGE (CREDIT_STAGE)
  ) dl_ingress_1 (
    .clk                  (clk),
    .rst                  (west_reset),
    .scan_en              (scan_en),
    .port_enable          (port_enable),
    .cls_valid            (cls_1_valid),
    .cls_ready            (cls_1_ready),
    .cls_desc             (cls_1_desc),
    .hold                 (1'b0),
    .request_valid        (dl_request_valid_1),
    .request_flow         (dl_request_flow_1),
    .request_length       (dl_request_length_1),
    .grant                (dl_grant_1),
    .metrics_read_enable  (metrics_read_enable_1),
    .metrics_read_session (metrics_read_session_1),
    .metrics_read_data    (metrics_read_data_1),
    .dl_metrics           (dl_metrics_1),
    .payload_valid        (payload_valid_1),
    .payload_desc         (payload_desc_1),
    .credit_return        (credit_return_1),
    .dropped              (dl_unbuilt_1)
  );

  // table operations
  wire        op_issue;
  wire [1:0]  op_table;
  wire [3:0]  op_bank;
  wire [7:0]  op_index;
  wire        op_write;
  wire [63:0] op_data;
  wire        metrics_op_done;
  wire [63:0] metrics_op_read_data;

  // Above four banks the table operation's data is held from the issue for the
  // banks and the path metrics, so that it starts mid-row instead of in the
  // register unit in the east zone. The register unit keeps the row still until
  // the operation ends, and the metrics write it a cycle after the issue. The
  // banks' downlink and uplink tables take copies of their own, whose pins lie
  // 50 um apart on each bank's edge, and the copies are kept, because synthesis
  // would otherwise merge the equal registers into one net that runs along
  // every channel between the two pin groups. The path metrics take a third
  // copy: with one copy for them and the banks' downlink tables, the copy stood
  // in the west zone beside the metrics and reached banks 6 and 7 66.0 ps late
  // at SS after routing (run t14).
  wire [63:0] bank_op_data;
  wire [63:0] bank_ul_op_data;
  wire [63:0] metrics_op_data;

  generate
    if (NUM_BANKS > 4) begin : op_data_stage
      wire                 held_clk;
      (* keep *) reg [63:0] held;
      (* keep *) reg [63:0] held_uplink;
      (* keep *) reg [63:0] held_metrics;

      atsss_clock_gate held_gate (
        .clk         (clk),
        .enable      (op_issue),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held <= op_data;
        held_uplink <= op_data;
        held_metrics <= op_data;
      end

      assign bank_op_data = held;
      assign bank_ul_op_data = held_uplink;
      assign metrics_op_data = held_metrics;
    end else begin : op_data_direct
      assign bank_op_data = op_data;
      assign bank_ul_op_data = op_data;
      assign metrics_op_data = op_data;
    end
  endgenerate

  // path metrics
  atsss_metrics metrics (
    .clk            (clk),
    .rst            (west_reset),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address[6:0]),
    .prb_valid      (prb_valid),
    .prb_ready      (prb_ready),
    .prb_data       (prb_data),
    .read_enable_0  (metrics_read_enable_0),
    .read_session_0 (metrics_read_session_0),
    .read_data_0    (metrics_read_data_0),
    .hold_0         (hold_0),
    .read_enable_1  (metrics_read_enable_1),
    .read_session_1 (metrics_read_session_1),
    .read_data_1    (metrics_read_data_1),
    .op_issue       (op_issue & (op_table == 2'd3)),
    .op_write       (op_write),
    .op_session     (op_index),
    .op_data        (metrics_op_data),
    .op_done        (metrics_op_done),
    .op_read_data   (metrics_op_read_data)
  );

  // access ingress
  wire [2:0]   ul_slot_valid_0;
  wire [11:0]  ul_slot_bank_0;
  wire [2:0]   ul_slot_older_0;
  wire [383:0] ul_slot_desc_0;
  wire [71:0]  ul_slot_keys_0;
  wire [2:0]   ul_slot_taken_0;
  wire [2:0]   ul_next_held_0;
  wire [2:0]   ul_next_written_0;
  wire [3:0]   ul_arrival_bank_0;
  wire [7:0]   ul_arrival_flow_0;
  wire [15:0]  ul_arrival_sequence_0;
  wire         ul_stage_main_0;
  wire         ul_stage_spare_0;
  wire         ul_stage_take_0;
  wire [1:0]   ul_stage_count_next_0;
  wire [11:0]  ul_spare_flow_0;
  wire [15:0]  ul_take_sequence_0;
  wire         ul_unbuilt_0;
  wire [2:0]   ul_slot_valid_1;
  wire [11:0]  ul_slot_bank_1;
  wire [2:0]   ul_slot_older_1;
  wire [383:0] ul_slot_desc_1;
  wire [71:0]  ul_slot_keys_1;
  wire [2:0]   ul_slot_taken_1;
  wire [2:0]   ul_next_held_1;
  wire [2:0]   ul_next_written_1;
  wire [3:0]   ul_arrival_bank_1;
  wire [7:0]   ul_arrival_flow_1;
  wire [15:0]  ul_arrival_sequence_1;
  wire         ul_stage_main_1;
  wire         ul_stage_spare_1;
  wire         ul_stage_take_1;
  wire [1:0]   ul_stage_count_next_1;
  wire [11:0]  ul_spare_flow_1;
  wire [15:0]  ul_take_sequence_1;
  wire         ul_unbuilt_1;

  atsss_acc_ingress #(.NUM_BANKS(NUM_BANKS)) acc_ingress_0 (
    .clk          (clk),
    .rst          (east_reset),
    .scan_en      (scan_en),
    .port_enable  (port_enable),
    .acc_valid    (acc_0_valid),
    .acc_ready    (acc_0_ready),
    .acc_desc     (acc_0_desc),
    .slot_valid   (ul_slot_valid_0),
    .slot_bank    (ul_slot_bank_0),
    .slot_older   (ul_slot_older_0),
    .slot_desc    (ul_slot_desc_0),
    .slot_keys    (ul_slot_keys_0),
    .slot_taken   (ul_slot_taken_0),
    .next_held    (ul_next_held_0),
    .next_written (ul_next_written_0),
    .arrival_bank (ul_arrival_bank_0),
    .arrival_flow (ul_arrival_flow_0),
    .arrival_sequence (ul_arrival_sequence_0),
    .stage_main   (ul_stage_main_0),
    .stage_spare  (ul_stage_spare_0),
    .stage_take   (ul_stage_take_0),
    .stage_count_next (ul_stage_count_next_0),
    .spare_flow   (ul_spare_flow_0),
    .take_sequence (ul_take_sequence_0),
    .dropped      (ul_unbuilt_0)
  );

  atsss_acc_ingress #(.NUM_BANKS(NUM_BANKS)) acc_ingress_1 (
    .clk          (clk),
    .rst          (east_reset),
    .scan_en      (scan_en),
    .port_enable  (port_enable),
    .acc_valid    (acc_1_valid),
    .acc_ready    (acc_1_ready),
    .acc_desc     (acc_1_desc),
    .slot_valid   (ul_slot_valid_1),
    .slot_bank    (ul_slot_bank_1),
    .slot_older   (ul_slot_older_1),
    .slot_desc    (ul_slot_desc_1),
    .slot_keys    (ul_slot_keys_1),
    .slot_taken   (ul_slot_taken_1),
    .next_held    (ul_next_held_1),
    .next_written (ul_next_written_1),
    .arrival_bank (ul_arrival_bank_1),
    .arrival_flow (ul_arrival_flow_1),
    .arrival_sequence (ul_arrival_sequence_1),
    .stage_main   (ul_stage_main_1),
    .stage_spare  (ul_stage_spare_1),
    .stage_take   (ul_stage_take_1),
    .stage_count_next (ul_stage_count_next_1),
    .spare_flow   (ul_spare_flow_1),
    .take_sequence (ul_take_sequence_1),
    .dropped      (ul_unbuilt_1)
  );

  // crossbar
  wire [NUM_BANKS-1:0]     bank_dl_valid;
  wire [NUM_BANKS-1:0]     bank_dl_lane;
  wire [NUM_BANKS*8-1:0]   bank_dl_flow;
  wire [NUM_BANKS*14-1:0]  bank_dl_length;
  wire [NUM_BANKS-1:0]     bank_dl_op;
  wire [1:0]               dl_op_table;
  wire                     dl_op_write;
  wire [NUM_BANKS-1:0]     bank_result_valid;
  wire [NUM_BANKS-1:0]     bank_result_lane;
  wire [NUM_BANKS*16-1:0]  bank_result_sequence;
  wire [NUM_BANKS-1:0]     bank_result_access;
  wire [NUM_BANKS*15-1:0]  bank_result_tunnel;
  wire [15:0]              result_sequence_0;
  wire                     result_access_0;
  wire [14:0]              result_tunnel_0;
  wire [15:0]              result_sequence_1;
  wire                     result_access_1;
  wire [14:0]              result_tunnel_1;
  wire [NUM_BANKS-1:0]     bank_ul_busy;
  wire [NUM_BANKS-1:0]     bank_ul_valid;
  wire [NUM_BANKS*128-1:0] bank_ul_descriptor;
  wire [NUM_BANKS-1:0]     bank_ul_op;
  wire                     ul_op_write;
  wire [7:0]               ul_op_flow;
  wire [NUM_BANKS-1:0]     bank_release_valid;
  wire [NUM_BANKS*128-1:0] bank_release_descriptor;
  wire [NUM_BANKS-1:0]     bank_release_pop;
  wire                     n6_can_accept_0;
  wire                     n6_bus_valid_0;
  wire [127:0]             n6_bus_desc_0;
  wire                     n6_can_accept_1;
  wire                     n6_bus_valid_1;
  wire [127:0]             n6_bus_desc_1;

  atsss_xbar #(.NUM_BANKS(NUM_BANKS)) xbar (
    .clk                     (clk),
    .rst                     (east_reset),
    .bank_reset              (bank_reset),
    .merge_reset             (west_reset),
    .dl_request_valid_0      (dl_request_valid_0),
    .dl_request_flow_0       (dl_request_flow_0),
    .dl_request_length_0     (dl_request_length_0),
    .dl_grant_0              (dl_grant_0),
    .dl_request_valid_1      (dl_request_valid_1),
    .dl_request_flow_1       (dl_request_flow_1),
    .dl_request_length_1     (dl_request_length_1),
    .dl_grant_1              (dl_grant_1),
    .op_issue                (op_issue),
    .op_table                (op_table),
    .op_bank                 (op_bank),
    .op_index                (op_index),
    .op_write                (op_write),
    .bank_dl_valid           (bank_dl_valid),
    .bank_dl_lane            (bank_dl_lane),
    .bank_dl_flow            (bank_dl_flow),
    .bank_dl_length          (bank_dl_length),
    .bank_dl_op              (bank_dl_op),
    .dl_op_table             (dl_op_table),
    .dl_op_write             (dl_op_write),
    .bank_result_valid       (bank_result_valid),
    .bank_result_lane        (bank_result_lane),
    .bank_result_sequence    (bank_result_sequence),
    .bank_result_access      (bank_result_access),
    .bank_result_tunnel      (bank_result_tunnel),
    .result_sequence_0       (result_sequence_0),
    .result_access_0         (result_access_0),
    .result_tunnel_0         (result_tunnel_0),
    .result_sequence_1       (result_sequence_1),
    .result_access_1         (result_access_1),
    .result_tunnel_1         (result_tunnel_1),
    .ul_slot_valid_0         (ul_slot_valid_0),
    .ul_slot_bank_0          (ul_slot_bank_0),
    .ul_slot_older_0         (ul_slot_older_0),
    .ul_slot_desc_0          (ul_slot_desc_0),
    .ul_slot_keys_0          (ul_slot_keys_0),
    .ul_slot_taken_0         (ul_slot_taken_0),
    .ul_next_held_0          (ul_next_held_0),
    .ul_next_written_0       (ul_next_written_0),
    .ul_arrival_bank_0       (ul_arrival_bank_0),
    .ul_arrival_flow_0       (ul_arrival_flow_0),
    .ul_arrival_sequence_0   (ul_arrival_sequence_0),
    .ul_stage_main_0         (ul_stage_main_0),
    .ul_stage_spare_0        (ul_stage_spare_0),
    .ul_stage_take_0         (ul_stage_take_0),
    .ul_stage_count_next_0   (ul_stage_count_next_0),
    .ul_spare_flow_0         (ul_spare_flow_0),
    .ul_take_sequence_0      (ul_take_sequence_0),
    .ul_slot_valid_1         (ul_slot_valid_1),
    .ul_slot_bank_1          (ul_slot_bank_1),
    .ul_slot_older_1         (ul_slot_older_1),
    .ul_slot_desc_1          (ul_slot_desc_1),
    .ul_slot_keys_1          (ul_slot_keys_1),
    .ul_slot_taken_1         (ul_slot_taken_1),
    .ul_next_held_1          (ul_next_held_1),
    .ul_next_written_1       (ul_next_written_1),
    .ul_arrival_bank_1       (ul_arrival_bank_1),
    .ul_arrival_flow_1       (ul_arrival_flow_1),
    .ul_arrival_sequence_1   (ul_arrival_sequence_1),
    .ul_stage_main_1         (ul_stage_main_1),
    .ul_stage_spare_1        (ul_stage_spare_1),
    .ul_stage_take_1         (ul_stage_take_1),
    .ul_stage_count_next_1   (ul_stage_count_next_1),
    .ul_spare_flow_1         (ul_spare_flow_1),
    .ul_take_sequence_1      (ul_take_sequence_1),
    .bank_ul_busy            (bank_ul_busy),
    .bank_ul_valid           (bank_ul_valid),
    .bank_ul_descriptor      (bank_ul_descriptor),
    .bank_ul_op              (bank_ul_op),
    .ul_op_write             (ul_op_write),
    .ul_op_flow              (ul_op_flow),
    .bank_release_valid      (bank_release_valid),
    .bank_release_descriptor (bank_release_descriptor),
    .bank_release_pop        (bank_release_pop),
    .n6_can_accept_0         (n6_can_accept_0),
    .n6_bus_valid_0          (n6_bus_valid_0),
    .n6_bus_desc_0           (n6_bus_desc_0),
    .n6_can_accept_1         (n6_can_accept_1),
    .n6_bus_valid_1          (n6_bus_valid_1),
    .n6_bus_desc_1           (n6_bus_desc_1)
  );

  // context banks
  wire [NUM_BANKS-1:0]    bank_op_done;
  wire [NUM_BANKS*64-1:0] bank_op_read_data;
  wire [NUM_BANKS*32-1:0] count_steered;
  wire [NUM_BANKS*32-1:0] count_released;
  wire [NUM_BANKS*32-1:0] count_dropped;
  wire [NUM_BANKS*32-1:0] count_skipped;

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : bank
      localparam [3:0] INDEX = b;

      atsss_bank context_bank (
        .clk                (clk),
        .rst                (bank_reset[b]),
        .scan_en            (scan_en),
        .scan_in            (2'd0),
        .scan_out           (),
        .bank_index         (INDEX),
        .sweep_active       (b < NUM_BANKS / 2 ? sweep_active : sweep_active_east),
        .sweep_address      (b < NUM_BANKS / 2 ? sweep_address : sweep_address_east),
        .dl_valid           (bank_dl_valid[b]),
        .dl_lane            (bank_dl_lane[b]),
        .dl_flow            (bank_dl_flow[8*b +: 8]),
        .dl_length          (bank_dl_length[14*b +: 14]),
        .dl_op              (bank_dl_op[b]),
        .dl_op_table        (dl_op_table),
        .dl_op_write        (dl_op_write),
        .dl_op_data         (bank_op_data),
        .dl_metrics_0       (dl_metrics_0),
        .dl_metrics_1       (dl_metrics_1),
        .dl_result_valid    (bank_result_valid[b]),
        .dl_result_lane     (bank_result_lane[b]),
        .dl_result_sequence (bank_result_sequence[16*b +: 16]),
        .dl_result_access   (bank_result_access[b]),
        .dl_result_tunnel   (bank_result_tunnel[15*b +: 15]),
        .ul_busy            (bank_ul_busy[b]),
        .ul_valid           (bank_ul_valid[b]),
        .ul_descriptor      (bank_ul_descriptor[128*b +: 128]),
        .ul_op              (bank_ul_op[b]),
        .ul_op_write        (ul_op_write),
        .ul_op_flow         (ul_op_flow),
        .ul_op_data         (bank_ul_op_data),
        .release_valid      (bank_release_valid[b]),
        .release_descriptor (bank_release_descriptor[128*b +: 128]),
        .release_pop        (bank_release_pop[b]),
        .op_done            (bank_op_done[b]),
        .op_read_data       (bank_op_read_data[64*b +: 64]),
        .count_steered      (count_steered[32*b +: 32]),
        .count_released     (count_released[32*b +: 32]),
        .count_dropped      (count_dropped[32*b +: 32]),
        .count_skipped      (count_skipped[32*b +: 32])
      );
    end
  endgenerate

  // Above four banks each bank's table response is registered beside the bank,
  // the two responses of the banks that share a channel are ORed there, and
  // the channels' words are ORed in the register unit, so one 64-bit bus a
  // channel crosses the banks. A stage passes its data only in its done cycle,
  // because one table operation is outstanding in the block and the data flops
  // hold their last response. A linear chain along the row missed by 70 ps.
  localparam READ_STAGE = NUM_BANKS > 4;
  localparam READ_PAIRS = (NUM_BANKS + 1) / 2;

  wire [(READ_STAGE ? 64 : NUM_BANKS*64)-1:0] table_read_data;

  generate
    if (READ_STAGE) begin : read_stage
      wire [NUM_BANKS*64-1:0] response;
      // The channels' words are kept, because synthesis would otherwise
      // rebalance the OR into a tree that joins banks from both ends of the row.
      (* keep *) wire [READ_PAIRS*64-1:0] pair;

      for (b = 0; b < NUM_BANKS; b = b + 1) begin : bank
        wire       data_clk;
        reg        done_stage;
        reg [63:0] data_stage;

        always @(posedge clk) begin
          if (bank_reset[b]) begin
            done_stage <= 1'b0;
          end else begin
            done_stage <= bank_op_done[b];
          end
        end

        atsss_clock_gate data_gate (
          .clk         (clk),
          .enable      (bank_op_done[b]),
          .test_enable (scan_en),
          .gated_clk   (data_clk)
        );

        always @(posedge data_clk) begin
          data_stage <= bank_op_read_data[64*b +: 64];
        end

        assign response[64*b +: 64] = data_stage & {64{done_stage}};
      end

      for (b = 0; b < READ_PAIRS; b = b + 1) begin : channel
        if (2 * b + 1 < NUM_BANKS) begin : both
          assign pair[64*b +: 64] = response[128*b +: 64] | response[128*b+64 +: 64];
        end else begin : one
          assign pair[64*b +: 64] = response[128*b +: 64];
        end
      end

      reg [63:0] gathered;
      integer g;
      always @* begin
        gathered = 64'd0;
        for (g = 0; g < READ_PAIRS; g = g + 1) begin
          gathered = gathered | pair[64*g +: 64];
        end
      end

      assign table_read_data = gathered;
    end else begin : no_read_stage
      assign table_read_data = bank_op_read_data;
    end
  endgenerate

  // tunnel egress
  atsss_tun_egress #(.FIFO_DEPTH(FIFO_DEPTH)) tun_egress_0 (
    .clk             (clk),
    .rst             (east_port_reset),
    .scan_en         (scan_en),
    .payload_valid   (payload_valid_0),
    .payload_desc    (payload_desc_0),
    .result_sequence (result_sequence_0),
    .result_access   (result_access_0),
    .result_tunnel   (result_tunnel_0),
    .tun_valid       (tun_0_valid),
    .tun_ready       (tun_0_ready),
    .tun_desc        (tun_0_desc),
    .credit_return   (credit_return_0)
  );

  atsss_tun_egress #(.FIFO_DEPTH(FIFO_DEPTH)) tun_egress_1 (
    .clk             (clk),
    .rst             (east_port_reset),
    .scan_en         (scan_en),
    .payload_valid   (payload_valid_1),
    .payload_desc    (payload_desc_1),
    .result_sequence (result_sequence_1),
    .result_access   (result_access_1),
    .result_tunnel   (result_tunnel_1),
    .tun_valid       (tun_1_valid),
    .tun_ready       (tun_1_ready),
    .tun_desc        (tun_1_desc),
    .credit_return   (credit_return_1)
  );

  // n6 egress
  atsss_n6_egress #(.ROOM_STAGE(NUM_BANKS > 4)) n6_egress_0 (
    .clk        (clk),
    .rst        (west_port_reset),
    .scan_en    (scan_en),
    .bus_valid  (n6_bus_valid_0),
    .bus_desc   (n6_bus_desc_0),
    .can_accept (n6_can_accept_0),
    .n6_valid   (n6_0_valid),
    .n6_ready   (n6_0_ready),
    .n6_desc    (n6_0_desc)
  );

  atsss_n6_egress #(.ROOM_STAGE(NUM_BANKS > 4)) n6_egress_1 (
    .clk        (clk),
    .rst        (west_port_reset),
    .scan_en    (scan_en),
    .bus_valid  (n6_bus_valid_1),
    .bus_desc   (n6_bus_desc_1),
    .can_accept (n6_can_accept_1),
    .n6_valid   (n6_1_valid),
    .n6_ready   (n6_1_ready),
    .n6_desc    (n6_1_desc)
  );

  // ahb-lite slave and register map
  wire        request_toggle;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_data;
  wire        response_toggle;
  wire [31:0] response_data;
  wire        response_error;

  atsss_ahb_slave ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_reset      (bus_core_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  atsss_regs #(.NUM_BANKS(NUM_BANKS)) regs (
    .clk                  (clk),
    .rst                  (east_reset),
    .bank_reset           (bank_reset),
    .scan_en              (scan_en),
    .bus_reset            (core_bus_reset),
    .init_done            (init_done),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .response_toggle      (response_toggle),
    .response_data        (response_data),
    .response_error       (response_error),
    .op_issue             (op_issue),
    .op_table             (op_table),
    .op_bank              (op_bank),
    .op_index             (op_index),
    .op_write             (op_write),
    .op_data              (op_data),
    .bank_op_done         (bank_op_done),
    .bank_op_read_data    (table_read_data),
    .metrics_op_done      (metrics_op_done),
    .metrics_op_read_data (metrics_op_read_data),
    .count_steered        (count_steered),
    .count_released       (count_released),
    .count_dropped        (count_dropped),
    .count_skipped        (count_skipped),
    .dl_unbuilt_0         (dl_unbuilt_0),
    .dl_unbuilt_1         (dl_unbuilt_1),
    .ul_unbuilt_0         (ul_unbuilt_0),
    .ul_unbuilt_1         (ul_unbuilt_1)
  );

endmodule

module atsss_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out,
  input  wire [3:0]   bank_index,
  input  wire         sweep_active,
  input  wire [7:0]   sweep_address,
  input  wire         dl_valid,
  input  wire         dl_lane,
  input  wire [7:0]   dl_flow,
  input  wire [13:0]  dl_length,
  input  wire         dl_op,
  input  wire [1:0]   dl_op_table,
  input  wire         dl_op_write,
  input  wire [63:0]  dl_op_data,
  input  wire [63:0]  dl_metrics_0,
  input  wire [63:0]  dl_metrics_1,
  output wire         dl_result_valid,
  output wire         dl_result_lane,
  output wire [15:0]  dl_result_sequence,
  output wire         dl_result_access,
  output wire [14:0]  dl_result_tunnel,
  output wire         ul_busy,
  input  wire         ul_valid,
  input  wire [127:0] ul_descriptor,
  input  wire         ul_op,
  input  wire         ul_op_write,
  input  wire [7:0]   ul_op_flow,
  input  wire [63:0]  ul_op_data,
  output wire         release_valid,
  output wire [127:0] release_descriptor,
  input  wire         release_pop,
  output wire         op_done,
  output wire [63:0]  op_read_data,
  output wire [31:0]  count_steered,
  output wire [31:0]  count_released,
  output wire [31:0]  count_dropped,
  output wire [31:0]  count_skipped
);

  // chains are stitched after placement
  assign scan_out = 2'd0;

  wire        downlink_op_done;
  wire [63:0] downlink_op_read_data;
  wire        uplink_op_done;
  wire [63:0] uplink_op_read_data;

  atsss_bank_dl downlink (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .dl_valid           (dl_valid),
    .dl_lane            (dl_lane),
    .dl_flow            (dl_flow),
    .dl_length          (dl_length),
    .dl_op              (dl_op),
    .dl_op_table        (dl_op_table),
    .dl_op_write        (dl_op_write),
    .dl_op_data         (dl_op_data),
    .dl_metrics_0       (dl_metrics_0),
    .dl_metrics_1       (dl_metrics_1),
    .dl_result_valid    (dl_result_valid),
    .dl_result_lane     (dl_result_lane),
    .dl_result_sequence (dl_result_sequence),
    .dl_result_access   (dl_result_access),
    .dl_result_tunnel   (dl_result_tunnel),
    .op_done            (downlink_op_done),
    .op_read_data       (downlink_op_read_data),
    .count_steered      (count_steered)
  );

  atsss_bank_ul uplink (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .bank_index         (bank_index),
    .ul_busy            (ul_busy),
    .ul_valid           (ul_valid),
    .ul_descriptor      (ul_descriptor),
    .ul_op              (ul_op),
    .ul_op_write        (ul_op_write),
    .ul_op_flow         (ul_op_flow),
    .ul_op_data         (ul_op_data),
    .release_valid      (release_valid),
    .release_descriptor (release_descriptor),
    .release_pop        (release_pop),
    .op_done            (uplink_op_done),
    .op_read_data       (uplink_op_read_data),
    .count_released     (count_released),
    .count_dropped      (count_dropped),
    .count_skipped      (count_skipped)
  );

  // one table operation is outstanding in the block, and an idle response is zero
  assign op_done = downlink_op_done | uplink_op_done;
  assign op_read_data = downlink_op_read_data | uplink_op_read_data;

endmodule

// The block with a fault for the self-test of the benches, around the real top
// renamed to atsss_core. By default each classifier lane takes a descriptor at
// most every other cycle. With +late_tunnel the classifier runs free and each
// tunnel lane gets one more register stage, so the downlink takes nine cycles.
module atsss #(
  parameter NUM_BANKS = 4
) (
  input  wire         clk,
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         hresetn,
  input  wire         cls_0_valid,
  output wire         cls_0_ready,
  input  wire [127:0] cls_0_desc,
  input  wire         cls_1_valid,
  output wire         cls_1_ready,
  input  wire [127:0] cls_1_desc,
  output wire         tun_0_valid,
  input  wire         tun_0_ready,
  output wire [159:0] tun_0_desc,
  output wire         tun_1_valid,
  input  wire         tun_1_ready,
  output wire [159:0] tun_1_desc,
  input  wire         acc_0_valid,
  output wire         acc_0_ready,
  input  wire [127:0] acc_0_desc,
  input  wire         acc_1_valid,
  output wire         acc_1_ready,
  input  wire [127:0] acc_1_desc,
  output wire         n6_0_valid,
  input  wire         n6_0_ready,
  output wire [127:0] n6_0_desc,
  output wire         n6_1_valid,
  input  wire         n6_1_ready,
  output wire [127:0] n6_1_desc,
  input  wire         prb_valid,
  output wire         prb_ready,
  input  wire [63:0]  prb_data,
  input  wire         hsel,
  input  wire [31:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [2:0]   hburst,
  input  wire [3:0]   hprot,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,
  input  wire         scan_en,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  reg late_tunnel;
  reg taken_0;
  reg taken_1;

  initial late_tunnel = $test$plusargs("late_tunnel");

  // classifier lanes, closed for a cycle after each transfer
  wire         core_cls_0_ready;
  wire         core_cls_1_ready;
  wire         open_0 = late_tunnel || !taken_0;
  wire         open_1 = late_tunnel || !taken_1;

  assign cls_0_ready = core_cls_0_ready && open_0;
  assign cls_1_ready = core_cls_1_ready && open_1;

  always @(posedge clk) begin
    taken_0 <= rst_n && cls_0_valid && cls_0_ready;
    taken_1 <= rst_n && cls_1_valid && cls_1_ready;
  end

  // tunnel lanes, through one more register stage
  wire         core_tun_0_valid;
  wire [159:0] core_tun_0_desc;
  wire         core_tun_1_valid;
  wire [159:0] core_tun_1_desc;
  reg          stage_0_valid;
  reg  [159:0] stage_0_desc;
  reg          stage_1_valid;
  reg  [159:0] stage_1_desc;
  wire         stage_0_open = !stage_0_valid || tun_0_ready;
  wire         stage_1_open = !stage_1_valid || tun_1_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_0_valid <= 1'b0;
      stage_1_valid <= 1'b0;
    end else begin
      if (stage_0_open) begin
        stage_0_valid <= core_tun_0_valid;
        stage_0_desc <= core_tun_0_desc;
      end
      if (stage_1_open) begin
        stage_1_valid <= core_tun_1_valid;
        stage_1_desc <= core_tun_1_desc;
      end
    end
  end

  assign tun_0_valid = late_tunnel ? stage_0_valid : core_tun_0_valid;
  assign tun_0_desc = late_tunnel ? stage_0_desc : core_tun_0_desc;
  assign tun_1_valid = late_tunnel ? stage_1_valid : core_tun_1_valid;
  assign tun_1_desc = late_tunnel ? stage_1_desc : core_tun_1_desc;

  atsss_core #(
    .NUM_BANKS(NUM_BANKS)
  ) core (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .cls_0_valid(cls_0_valid && open_0),
    .cls_0_ready(core_cls_0_ready),
    .cls_0_desc(cls_0_desc),
    .cls_1_valid(cls_1_valid && open_1),
    .cls_1_ready(core_cls_1_ready),
    .cls_1_desc(cls_1_desc),
    .tun_0_valid(core_tun_0_valid),
    .tun_0_ready(late_tunnel ? stage_0_open : tun_0_ready),
    .tun_0_desc(core_tun_0_desc),
    .tun_1_valid(core_tun_1_valid),
    .tun_1_ready(late_tunnel ? stage_1_open : tun_1_ready),
    .tun_1_desc(core_tun_1_desc),
    .acc_0_valid(acc_0_valid),
    .acc_0_ready(acc_0_ready),
    .acc_0_desc(acc_0_desc),
    .acc_1_valid(acc_1_valid),
    .acc_1_ready(acc_1_ready),
    .acc_1_desc(acc_1_desc),
    .n6_0_valid(n6_0_valid),
    .n6_0_ready(n6_0_ready),
    .n6_0_desc(n6_0_desc),
    .n6_1_valid(n6_1_valid),
    .n6_1_ready(n6_1_ready),
    .n6_1_desc(n6_1_desc),
    .prb_valid(prb_valid),
    .prb_ready(prb_ready),
    .prb_data(prb_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module atsss_8_banks (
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
  input  wire [2:0]   hburst,
  input  wire [3:0]   hprot,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // scan
  input  wire         scan_en,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  atsss #(
    .NUM_BANKS (8)
  ) core (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .cls_0_valid (cls_0_valid),
    .cls_0_ready (cls_0_ready),
    .cls_0_desc  (cls_0_desc),
    .cls_1_valid (cls_1_valid),
    .cls_1_ready (cls_1_ready),
    .cls_1_desc  (cls_1_desc),
    .tun_0_valid (tun_0_valid),
    .tun_0_ready (tun_0_ready),
    .tun_0_desc  (tun_0_desc),
    .tun_1_valid (tun_1_valid),
    .tun_1_ready (tun_1_ready),
    .tun_1_desc  (tun_1_desc),
    .acc_0_valid (acc_0_valid),
    .acc_0_ready (acc_0_ready),
    .acc_0_desc  (acc_0_desc),
    .acc_1_valid (acc_1_valid),
    .acc_1_ready (acc_1_ready),
    .acc_1_desc  (acc_1_desc),
    .n6_0_valid  (n6_0_valid),
    .n6_0_ready  (n6_0_ready),
    .n6_0_desc   (n6_0_desc),
    .n6_1_valid  (n6_1_valid),
    .n6_1_ready  (n6_1_ready),
    .n6_1_desc   (n6_1_desc),
    .prb_valid   (prb_valid),
    .prb_ready   (prb_ready),
    .prb_data    (prb_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

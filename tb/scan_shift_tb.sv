`timescale 1ns/1ps

// the block, or the 8-bank top with its banks' netlist beside it
`ifndef SCAN_DUT
`define SCAN_DUT atsss
`endif

module scan_shift_tb #(
  parameter int CHAINS = 17
);

  localparam int PATTERNS = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic cls_0_valid;
  logic cls_1_valid;
  logic [127:0] cls_0_desc;
  logic [127:0] cls_1_desc;
  logic tun_0_ready;
  logic tun_1_ready;
  logic acc_0_valid;
  logic acc_1_valid;
  logic [127:0] acc_0_desc;
  logic [127:0] acc_1_desc;
  logic n6_0_ready;
  logic n6_1_ready;
  logic prb_valid;
  logic [63:0] prb_data;
  logic hsel;
  logic hwrite;
  logic hready;
  logic [31:0] haddr;
  logic [31:0] hwdata;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;

  `SCAN_DUT dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .cls_0_valid(cls_0_valid),
    .cls_0_ready(),
    .cls_0_desc(cls_0_desc),
    .cls_1_valid(cls_1_valid),
    .cls_1_ready(),
    .cls_1_desc(cls_1_desc),
    .tun_0_valid(),
    .tun_0_ready(tun_0_ready),
    .tun_0_desc(),
    .tun_1_valid(),
    .tun_1_ready(tun_1_ready),
    .tun_1_desc(),
    .acc_0_valid(acc_0_valid),
    .acc_0_ready(),
    .acc_0_desc(acc_0_desc),
    .acc_1_valid(acc_1_valid),
    .acc_1_ready(),
    .acc_1_desc(acc_1_desc),
    .n6_0_valid(),
    .n6_0_ready(n6_0_ready),
    .n6_0_desc(),
    .n6_1_valid(),
    .n6_1_ready(n6_1_ready),
    .n6_1_desc(),
    .prb_valid(prb_valid),
    .prb_ready(),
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
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  int unsigned seed = 1;
  int length [CHAINS];
  string clock_name [CHAINS];
  int errors [CHAINS][PATTERNS];
  int first_error [CHAINS];

  // bit of the stream shifted into a chain, a hash of seed, chain and position
  function automatic bit stream_bit(int chain, int position);
    bit [31:0] value;
    value = seed ^ (32'(chain) * 32'h9e3779b9) ^ (32'(position) * 32'h85ebca6b);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // The functional inputs toggle at random while scan_en is held, since no
  // value on them may reach a chain in shift.
  task automatic randomize_inputs();
    rst_n = 1'($urandom);
    hresetn = 1'($urandom);
    cls_0_valid = 1'($urandom);
    cls_1_valid = 1'($urandom);
    cls_0_desc = {$urandom, $urandom, $urandom, $urandom};
    cls_1_desc = {$urandom, $urandom, $urandom, $urandom};
    tun_0_ready = 1'($urandom);
    tun_1_ready = 1'($urandom);
    acc_0_valid = 1'($urandom);
    acc_1_valid = 1'($urandom);
    acc_0_desc = {$urandom, $urandom, $urandom, $urandom};
    acc_1_desc = {$urandom, $urandom, $urandom, $urandom};
    n6_0_ready = 1'($urandom);
    n6_1_ready = 1'($urandom);
    prb_valid = 1'($urandom);
    prb_data = {$urandom, $urandom};
    hsel = 1'($urandom);
    hwrite = 1'($urandom);
    hready = 1'($urandom);
    haddr = $urandom;
    hwdata = $urandom;
    htrans = 2'($urandom);
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
  endtask

  initial begin
    int longest;
    int passed;
    int failed;
    int position;
    bit expected;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      clock_name[chain] = "?";
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain]));
      if (length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      first_error[chain] = -1;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        errors[chain][pattern] = 0;
      end
    end

    // Position p of the stream enters on shift p + 1 and leaves a chain of
    // length L on shift p + L, inverted once per stage. Two patterns of L bits
    // each are checked, the flops' start state is not.
    randomize_inputs();
    for (int shift = 1; shift <= (PATTERNS + 1) * longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, shift - 1);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = shift - length[chain];
        if (position >= 0 && position < PATTERNS * length[chain]) begin
          expected = stream_bit(chain, position) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain][position / length[chain]]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = shift;
            end
          end
        end
      end
      randomize_inputs();
    end

    // results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain][0] == 0 && errors[chain][1] == 0) begin
        passed++;
        $display("chain %2d %-4s length %0d  pattern 1: %0d wrong, pattern 2: %0d wrong  PASS",
                 chain, clock_name[chain], length[chain], errors[chain][0], errors[chain][1]);
      end
      else begin
        failed++;
        $display("chain %2d %-4s length %0d  pattern 1: %0d wrong, pattern 2: %0d wrong  FAIL (first at shift %0d)",
                 chain, clock_name[chain], length[chain], errors[chain][0], errors[chain][1], first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift mismatch");
    end
    $finish;
  end

endmodule

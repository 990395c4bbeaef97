module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] storage [0:255];
  integer row;

  // a write leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= storage[addr_in];
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= {128{1'bx}};
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      storage[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // unknown enable or address: every row it could reach becomes unknown
      for (row = 0; row < 256; row = row + 1) begin
        storage[row] <= {128{1'bx}};
      end
    end
  end

endmodule

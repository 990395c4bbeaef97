module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire [63:0] wdata_in
);

  reg [63:0] storage [0:127];
  integer row;

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= storage[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      // unknown enable or address: every row it could reach becomes unknown
      for (row = 0; row < 128; row = row + 1) begin
        storage[row] <= {64{1'bx}};
      end
    end
  end

endmodule

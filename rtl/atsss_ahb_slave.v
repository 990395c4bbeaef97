module atsss_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        core_reset,
  input  wire        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] haddr,
  input  wire [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  output wire        request_toggle,
  output wire [9:0]  request_address,
  output wire        request_write,
  output wire [31:0] request_data,
  input  wire        response_toggle,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_DATA  = 2'd1;
  localparam [1:0] STATE_WAIT  = 2'd2;
  localparam [1:0] STATE_ERROR = 2'd3;

  reg [1:0]  state;
  reg        hreadyout_reg;
  reg        hresp_reg;
  reg [31:0] hrdata_reg;
  reg        request_toggle_reg;
  reg        response_seen;
  reg [9:0]  address_reg;
  reg        write_reg;
  reg [31:0] data_reg;

  wire bus_reset = ~hresetn;
  wire crossing_reset = bus_reset | core_reset;
  wire response_synced;

  wire transfer = hsel & hready & htrans[1];
  wire malformed = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  wire response_arrived = (state == STATE_WAIT) & (response_synced != response_seen);

  atsss_sync #(.WIDTH(1)) response_sync (
    .clk      (hclk),
    .data_in  (response_toggle),
    .data_out (response_synced)
  );

  // transfer sequencing
  always @(posedge hclk) begin
    if (bus_reset) begin
      state <= STATE_IDLE;
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      hrdata_reg <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (transfer) begin
            hreadyout_reg <= 1'b0;
            if (core_reset | malformed) begin
              state <= STATE_ERROR;
              hresp_reg <= 1'b1;
            end else begin
              state <= STATE_DATA;
              hresp_reg <= 1'b0;
            end
          end else begin
            hreadyout_reg <= 1'b1;
            hresp_reg <= 1'b0;
          end
        end
        STATE_DATA: begin
          if (core_reset) begin
            state <= STATE_ERROR;
            hresp_reg <= 1'b1;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_reset) begin
            state <= STATE_ERROR;
            hresp_reg <= 1'b1;
          end else if (response_arrived) begin
            if (response_error) begin
              state <= STATE_ERROR;
              hresp_reg <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              hreadyout_reg <= 1'b1;
              hrdata_reg <= response_data;
            end
          end
        end
        default: begin
          // the second cycle of ERROR is spent idle with hresp still high, so it can take the next address phase
          state <= STATE_IDLE;
          hreadyout_reg <= 1'b1;
        end
      endcase
    end
  end

  // request held for the crossing
  always @(posedge hclk) begin
    if ((state == STATE_IDLE) & transfer) begin
      address_reg <= haddr[11:2];
      write_reg <= hwrite;
    end
    if ((state == STATE_DATA) & write_reg) begin
      data_reg <= hwdata;
    end
  end

  always @(posedge hclk) begin
    if (crossing_reset) begin
      request_toggle_reg <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      if (state == STATE_DATA) begin
        request_toggle_reg <= ~request_toggle_reg;
      end
      if (response_arrived) begin
        response_seen <= response_synced;
      end
    end
  end

  assign hreadyout = hreadyout_reg;
  assign hresp = hresp_reg;
  assign hrdata = hrdata_reg;
  assign request_toggle = request_toggle_reg;
  assign request_address = address_reg;
  assign request_write = write_reg;
  assign request_data = data_reg;

endmodule

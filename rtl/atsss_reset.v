module atsss_reset #(
  parameter RESET_STAGE = 0
) (
  input  wire       clk,
  input  wire       hclk,
  input  wire       rst_n,
  input  wire       hresetn,
  output wire       core_reset,
  output wire       core_bus_reset,
  output wire       bus_core_reset,
  output wire       sweep_active,
  output wire [7:0] sweep_address,
  output wire       sweep_active_east,
  output wire [7:0] sweep_address_east,
  output wire       init_done,
  output wire       port_enable,
  output wire       port_reset
);

  wire core_reset_n_synced;
  wire bus_reset_n_in_core;
  wire core_reset_n_in_bus;

  reg       core_reset_reg;
  reg       sweep_active_reg;
  reg [7:0] sweep_address_reg;
  reg       init_done_reg;

  // reset synchronizers
  atsss_sync #(.WIDTH(1)) core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_synced)
  );

  atsss_sync #(.WIDTH(1)) bus_to_core_sync (
    .clk      (clk),
    .data_in  (hresetn),
    .data_out (bus_reset_n_in_core)
  );

  atsss_sync #(.WIDTH(1)) core_to_bus_sync (
    .clk      (hclk),
    .data_in  (rst_n),
    .data_out (core_reset_n_in_bus)
  );

  // one scan register after the synchronizer feeds the core reset tree
  always @(posedge clk) begin
    core_reset_reg <= ~core_reset_n_synced;
  end

  // Above four banks every consumer takes the core reset through a register of
  // its own region, so the sweep takes one here and starts a cycle later too.
  wire sweep_reset;

  generate
    if (RESET_STAGE) begin : sweep_stage
      reg sweep_reset_reg;

      always @(posedge clk) begin
        sweep_reset_reg <= core_reset_reg;
      end

      assign sweep_reset = sweep_reset_reg;
    end else begin : no_sweep_stage
      assign sweep_reset = core_reset_reg;
    end
  endgenerate

  // initialization sweep
  always @(posedge clk) begin
    if (sweep_reset) begin
      sweep_active_reg <= 1'b0;
      sweep_address_reg <= 8'd0;
      init_done_reg <= 1'b0;
    end else if (sweep_active_reg) begin
      sweep_address_reg <= sweep_address_reg + 8'd1;
      if (sweep_address_reg == 8'd255) begin
        sweep_active_reg <= 1'b0;
        init_done_reg <= 1'b1;
      end
    end else if (!init_done_reg) begin
      sweep_active_reg <= 1'b1;
    end
  end

  // Above four banks the eastern half of the banks takes the sweep from a
  // copy of its registers, which stands nearer them: from one register for
  // all eight banks the sweep flag reached bank 7 70.7 ps late at SS after
  // routing. The copy leaves reset and counts as the original does.
  generate
    if (RESET_STAGE) begin : sweep_copy
      reg       active_east;
      reg [7:0] address_east;

      always @(posedge clk) begin
        if (sweep_reset) begin
          active_east <= 1'b0;
          address_east <= 8'd0;
        end else if (active_east) begin
          address_east <= address_east + 8'd1;
          if (address_east == 8'd255) begin
            active_east <= 1'b0;
          end
        end else if (!init_done_reg) begin
          active_east <= 1'b1;
        end
      end

      assign sweep_active_east = active_east;
      assign sweep_address_east = address_east;
    end else begin : no_sweep_copy
      assign sweep_active_east = sweep_active_reg;
      assign sweep_address_east = sweep_address_reg;
    end
  endgenerate

  assign core_reset = core_reset_reg;
  assign core_bus_reset = ~bus_reset_n_in_core;
  assign bus_core_reset = ~core_reset_n_in_bus;
  assign sweep_active = sweep_active_reg;
  assign sweep_address = sweep_address_reg;
  assign init_done = init_done_reg;

  // the synchronizer output leads the core reset by one cycle, so port
  // readies fall on the same edge as the reset they guard and the output
  // stages are known one cycle earlier
  assign port_enable = init_done_reg & core_reset_n_synced;
  assign port_reset = ~core_reset_n_synced | core_reset_reg;

endmodule

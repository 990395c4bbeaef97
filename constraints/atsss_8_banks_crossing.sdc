# the block's crossings, one level down under core; the banks have none
set crossing_bound $clk_period
set reset_first_stages [get_pins {core.reset_unit.core_reset_sync.stage_first*/D core.reset_unit.core_to_bus_sync.stage_first*/D}]
set bus_reset_first_stage [get_pins core.reset_unit.bus_to_core_sync.stage_first*/D]

# rst_n is asynchronous at the pin and only enters the two-flop synchronizers in clk and hclk;
# a zero input delay on clk gives its paths a start, and the bound below replaces the clock relation
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to $reset_first_stages
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stages

# hresetn is timed as a bus input, and its copy for the core goes through a two-flop synchronizer in clk;
# its bound is one bus period, because the arrival counts from the bus clock edge and holds the input delay
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to $bus_reset_first_stage
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_first_stage

# ahb request, hclk to clk: the toggle enters a synchronizer, and address, write and data are held from before the toggle until the response returns
set ahb_request [get_cells {core.ahb_slave.request_toggle_reg* core.ahb_slave.address_reg* core.ahb_slave.write_reg* core.ahb_slave.data_reg*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $ahb_request -to [get_clocks clk]
set_false_path -hold -from $ahb_request -to [get_clocks clk]

# ahb response, clk to hclk: the toggle enters a synchronizer, and read data and error are held from the toggle until the next request
set ahb_response [get_cells {core.regs.response_toggle_reg* core.regs.response_data_reg* core.regs.response_error_reg*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $ahb_response -to [get_clocks hclk]
set_false_path -hold -from $ahb_response -to [get_clocks hclk]

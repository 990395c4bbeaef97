# clocks
set clk_period 709.22
set hclk_period 2500.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional mode: scan enable held low, so the flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/atsss_environment.sdc
source constraints/atsss_interfaces.sdc
source constraints/atsss_8_banks_crossing.sdc

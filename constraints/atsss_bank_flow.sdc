# clocks
set clk_period 709.22
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

source constraints/atsss_bank_environment.sdc
source constraints/atsss_bank_interfaces.sdc

# scan enable is left free, so that placement and repair also see the shift paths and the flops behind clock gates;
# it switches only between capture and shift, at the 10 ns shift period, so its paths get fourteen clk cycles for setup
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks clk]

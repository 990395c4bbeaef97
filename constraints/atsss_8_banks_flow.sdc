# clocks
set clk_period 709.22
set hclk_period 2500.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# the top's ports and budgets are the block's
source constraints/atsss_environment.sdc
source constraints/atsss_interfaces.sdc
source constraints/atsss_8_banks_crossing.sdc

# scan enable is left free, so that placement and repair also see the shift paths and the flops behind clock gates
set_input_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports scan_en]

# scan_en changes only while both clocks are slow or stopped, so each clock times it to its own flops alone
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# scan_en switches only between capture and shift, with the clocks at the 10 ns shift period,
# so its paths get about 10 ns for setup (fourteen clk or four hclk cycles) and keep their hold check
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks hclk]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks hclk]

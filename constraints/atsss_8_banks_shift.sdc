# clocks
set clk_period 10000.0
set hclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# scan shift: scan enable held high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/atsss_environment.sdc

# every port at half the shift period against its own clock
port_budget $clk_outside [expr {0.5 * $clk_period}] [concat {cls_* tun_* acc_* n6_* prb_* scan_en} $clk_scan_ports]
port_budget $hclk_outside [expr {0.5 * $hclk_period}] [concat $ahb_ports $hclk_scan_ports]

source constraints/atsss_8_banks_crossing.sdc

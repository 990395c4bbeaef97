# clocks
set clk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# scan shift: scan enable held high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/atsss_bank_environment.sdc

# every port at half the shift period
port_budget $clk_outside [expr {0.5 * $clk_period}] [concat {rst sweep_* bank_index* dl_* ul_* release_* op_* count_* scan_en} $scan_ports]

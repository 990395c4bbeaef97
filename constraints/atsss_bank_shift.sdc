# clocks
set clk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# scan shift: scan enable held high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/atsss_bank_environment.sdc

# every port at half the shift period
port_budget $clk_outside [expr {0.5 * $clk_period}] [concat {rst sweep_* dl_* ul_* release_* op_* count_* scan_en} $scan_ports]

# the downlink requests keep their 50 ps hold bound in shift, and the table
# operation and sweep address their bound of 0
port_budget $clk_outside [expr {0.5 * $clk_period}] {dl_valid dl_lane dl_flow* dl_length*} 50.0

# The bank's number is tied at the top. Its path through the release descriptor
# to the outputs is timed with 50 ps outside, as in the functional mode, since
# half the period at each end would leave it no time at all.
port_budget $clk_outside 50.0 {bank_index*}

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

# The banks' registers, about three quarters of all, sit later in the tree than
# the top's, so the mean clock arrival that the port budgets count from lies
# about 24 ps later across both levels than among the top's own registers (297
# against 273 ps at SS in run t42). The flow times the clk inputs with that much
# more outside; the outputs gain as much flat and keep their budgets.
set flat_mean_offset 24.0
foreach {ports budget} {cls_* 370.0 tun_* 460.0 acc_* 320.0 n6_* 355.0 prb_* 320.0} {
  set_input_delay {*}$clk_outside -max [expr {$budget + $flat_mean_offset}] [get_ports -filter "direction == input" $ports]
}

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

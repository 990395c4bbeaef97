# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a single typical timing view, so they carry 10% each way instead of 5%
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc port_budget {outside delay ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

# scan chains 0 to 15 run on clk, chain 16 on hclk
set clk_scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set hclk_scan_ports {scan_in[16] scan_out[16]}
set ahb_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn hreadyout hresp hrdata*}

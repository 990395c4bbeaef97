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

proc port_budget {outside delay ports {minimum 0.0}} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min $minimum $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min $minimum $outputs
  }
}

# both chains run on clk
set scan_ports {scan_in* scan_out*}

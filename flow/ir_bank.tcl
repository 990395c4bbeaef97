source flow/settings.tcl
source flow/settings_back.tcl
set_thread_count $threads
file mkdir $report_dir

# typical corner, at which the drop limit is read
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : $final_database}]
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$database eq $final_database && [file exists $final_spef]} {
  read_spef $final_spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# Without a workload trace every net toggles in a fifth of the cycles. The
# memories draw the figures that the specification states for them in place of
# their views' own, which are not characterized.
set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
array set macro_power {fakeram_256x128 1.6e-3 fakeram_256x64 1.0e-3 fakeregfile_128x64 0.8e-3}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
  }
}
set ir_report $report_dir/6_ir_drop.rpt
report_power > $ir_report

# The M5 straps are the bank's supply pins, joined to the top's M6 straps
# every 5.4 um along their length, so the whole of each strap is a source and
# the drop is the bank's own, below its pins.
set supply 0.7
# the bank's share of the block's 2 % per rail
set drop_limit 1.0
set over {}
set report [open $ir_report a]
foreach net [list $power_net $ground_net] {
  set voltages $report_dir/6_ir_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq $power_net ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance at $x $y um"
    }
  }
  close $channel
  puts $report [format "%s: worst static drop %.2f mV, %.2f %% of %.2f V (limit %.1f %%), at %s" \
    $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $drop_limit $place]
  if {100 * $worst / $supply > $drop_limit} {
    lappend over $net
  }
}
close $report
puts "wrote $ir_report"
if {[llength $over] > 0} {
  error "static drop over $drop_limit % on $over, see $ir_report"
}

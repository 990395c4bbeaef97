source flow/settings.tcl
source flow/settings_back.tcl
set_thread_count $threads
file mkdir $report_dir

# libraries at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $eco_database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

# fill every row, then checks
filler_placement $filler_cells
global_connect
check_placement -report_file_name $report_dir/6_placement.rpt
set antennas [check_antennas -report_file $report_dir/6_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# final files, written before extraction
write_db $final_database
write_def $final_def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_only_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $final_netlist

# The GDS is streamed from the DEF with the kit's layer map, the cells taken
# from their own GDS. The memories have no GDS and stay empty black boxes.
set channel [open $layer_map_file]
set technology [read $channel]
close $channel
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $technology -> layer_map]} {
  error "no LEF/DEF layer map in $layer_map_file"
}
set layer_map [string map {' "" ; " // "} $layer_map]
exec strm2gds -id $gds_dbu --lefdef-no-implicit-lef \
  --lefdef-lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
  --lefdef-lef-layouts [join $cell_gds ,] --lefdef-macro-resolution-mode 2 \
  -im $layer_map $final_def $final_gds >@ stdout 2>@ stderr

# Timing on extracted wires, one extraction read at each corner. Extraction
# refuses a layout with shorts, which a route that did not close leaves. No
# SPEF is written then, and the figures come from placement estimates and say
# so.
file delete $final_spef
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  set parasitics "placement estimates, since extraction refused: $message"
  estimate_parasitics -placement
} else {
  set parasitics "extracted parasitics read at each corner"
  write_spef $final_spef
  foreach corner $corners {
    read_spef -corner $corner $final_spef
  }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set timing_report $report_dir/6_final_timing.rpt
set report [open $timing_report w]
puts $report "final, $parasitics, times in ps"
close $report
foreach corner $corners {
  set report [open $timing_report a]
  puts $report "corner $corner"
  close $report
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $timing_report
}
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report

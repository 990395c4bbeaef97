source flow/settings.tcl
source flow/settings_back.tcl
set_thread_count $threads

# one session writes the physical views, and each corner its own timing views
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : "physical"}]
if {$view ne "physical" && $view ni $corners} {
  error "unknown view $view, expected physical or one of $corners"
}
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir
set func_sdc constraints/atsss_func.sdc

proc check_written {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  puts "wrote $path ([file size $path] bytes)"
}

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$view eq "physical"} {
  set view_corners $corners
} else {
  set view_corners [list $view]
}
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $final_database
set ::clock_tree_built 1

if {$view eq "physical"} {
  # constraints of mode func on the flow's own extraction
  foreach corner $corners {
    read_spef -corner $corner $final_spef
  }
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set sdc_view $handoff_dir/${design}_func.sdc
  write_sdc -digits 3 $sdc_view
  check_written $sdc_view

  # abstract, with every layer in use closed off around the pins
  set lef_view $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_view
  check_written $lef_view

  # netlist without fill and taps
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
  set netlist_view $handoff_dir/$design.v
  write_verilog -remove_cells $physical_masters $netlist_view
  check_written $netlist_view

  set gds_view $handoff_dir/$design.gds
  check_written $final_gds
  # copied by content, because the run folder may hold links to another run's files
  set source [open $final_gds rb]
  set target [open $gds_view wb]
  fcopy $source $target
  close $source
  close $target
  check_written $gds_view
} else {
  # parasitics of this corner
  extract_parasitics -ext_model_file $extraction_rules
  set spef_view $handoff_dir/${design}_$view.spef
  write_spef $spef_view
  check_written $spef_view
  read_spef -corner $view $spef_view

  # Some timers add a clock port's driving cell to every arc of the model,
  # which the chip's own tree already counts, so the clock ports are read
  # undriven. The constraints give every input one driver, and the wrapper
  # below drops the clock ports from that list while they are read.
  rename set_driving_cell set_driving_cell_constraints
  proc set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data_inputs} {
        lappend ports $port
      }
    }
    set_driving_cell_constraints {*}[lrange $args 0 end-1] $ports
  }
  read_sdc $func_sdc
  rename set_driving_cell {}
  rename set_driving_cell_constraints set_driving_cell
  set_propagated_clock [all_clocks]

  set liberty_view $handoff_dir/${design}_$view.lib
  write_timing_model -corner $view -library_name ${design}_$view -cell_name $design $liberty_view
  check_written $liberty_view
}

source flow/settings.tcl
source flow/settings_back.tcl
set_thread_count $threads

# one session writes the physical views, one each mode's constraints, and one each corner's timing views
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "a"}]
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : "physical"}]
set handoff_corners {ss tt ff}
set modes {func shift}
if {$revision ni {a b}} {
  error "unknown revision $revision, expected a or b"
}
if {$view ne "physical" && $view ni $handoff_corners && $view ni $modes} {
  error "unknown view $view, expected physical, one of $modes or one of $handoff_corners"
}

# revision B is the pin ECO on revision A, finished in a folder of its own
if {$revision eq "b"} {
  set source_dir $flow_dir/revision_b
  set final_database $source_dir/6_final.odb
  set final_gds $source_dir/6_final.gds
  set final_spef $source_dir/6_final.spef
}
# a level of the derivative has one revision, and its views stand in the hand-off folder itself
if {$design eq "atsss"} {
  set handoff_dir $flow_dir/handoff/revision_$revision
} else {
  set handoff_dir $flow_dir/handoff
}
file mkdir $handoff_dir

proc check_written {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  puts "wrote $path ([file size $path] bytes)"
}

# copied by content, because the run folder may hold links to another run's files
proc copy_view {source target} {
  check_written $source
  set input [open $source rb]
  set output [open $target wb]
  fcopy $input $output
  close $input
  close $output
  check_written $target
}

# the macros keep their single view at every corner
foreach {corner tag} {ss _SS_ tt _TT_ ff _FF_} {
  set handoff_libs($corner) {}
  foreach lib $slow_libs {
    lappend handoff_libs($corner) [string map [list _SS_ $tag] $lib]
  }
}

# The 8-bank top reads the bank's own model at each corner, and its
# constraints take the block's environment.
set environment $design
if {$design eq "atsss_8_banks"} {
  foreach corner $handoff_corners {
    set bank_view [file join [file dirname $bank_liberty] atsss_bank_$corner.lib]
    set handoff_libs($corner) [lmap lib $handoff_libs($corner) {expr {$lib eq $bank_liberty ? $bank_view : $lib}}]
  }
  set environment atsss
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$view in $handoff_corners} {
  set view_corners [list $view]
} else {
  set view_corners $handoff_corners
}
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib $handoff_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $final_database
set ::clock_tree_built 1

if {$view eq "physical"} {
  copy_view $final_database $handoff_dir/$design.odb
  copy_view $final_gds $handoff_dir/$design.gds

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

  # the derivative's levels read their pin tables as inputs, and the top hands its own on
  if {$design eq "atsss"} {
    set pin_table $handoff_dir/${design}_pins.csv
    source flow/pin_table.tcl
    check_written $pin_table
  } elseif {$design eq "atsss_8_banks"} {
    copy_view $pin_map_top $handoff_dir/${design}_pins.csv
  }
} elseif {$view in $modes} {
  # The port budgets are written out against the register that the mode's
  # constraints chose at every corner, so the file reads without the project.
  foreach corner $handoff_corners {
    read_spef -corner $corner $final_spef
  }
  read_sdc constraints/${design}_$view.sdc
  set_propagated_clock [all_clocks]
  set sdc_view $handoff_dir/${design}_$view.sdc
  write_sdc -digits 3 $sdc_view
  check_written $sdc_view
} else {
  # parasitics of this corner
  extract_parasitics -ext_model_file $extraction_rules
  set spef_view $handoff_dir/${design}_$view.spef
  write_spef $spef_view
  check_written $spef_view
  read_spef -corner $view $spef_view

  # Some timers add a clock port's driving cell to every arc of the model,
  # which the chip's own tree already counts. The model is therefore written
  # from a copy of the functional constraints in which only the data inputs
  # are driven.
  set copy_dir $flow_dir/handoff_sdc/revision_${revision}_$view
  file mkdir $copy_dir
  set channel [open constraints/${environment}_environment.sdc]
  set environment_text [read $channel]
  close $channel
  # The derivative's levels are timed flat by the project, and a bank's model
  # is read by a top whose own buffers drive it, so no input is driven there.
  set undriven [expr {$design in {atsss atsss_8_banks} ? {\1[all_inputs -no_clocks]} : ""}]
  if {[regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $environment_text $undriven environment_text] != 1} {
    error "constraints/${environment}_environment.sdc has not exactly one set_driving_cell on all inputs"
  }
  set channel [open $copy_dir/${environment}_environment.sdc w]
  puts -nonewline $channel $environment_text
  close $channel
  set channel [open constraints/${design}_func.sdc]
  set functional [read $channel]
  close $channel
  set line "source constraints/${environment}_environment.sdc"
  if {[regsub -all -line "^[string map {. \\.} $line]\$" $functional "source $copy_dir/${environment}_environment.sdc" functional] != 1} {
    error "constraints/${design}_func.sdc does not source constraints/${environment}_environment.sdc once"
  }
  set undriven_sdc $copy_dir/${design}_func.sdc
  set channel [open $undriven_sdc w]
  puts -nonewline $channel $functional
  close $channel
  check_written $undriven_sdc
  read_sdc $undriven_sdc
  set_propagated_clock [all_clocks]

  set liberty_view $handoff_dir/${design}_$view.lib
  write_timing_model -corner $view -library_name ${design}_$view -cell_name $design $liberty_view
  check_written $liberty_view
}

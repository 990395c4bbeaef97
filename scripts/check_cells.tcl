source flow/settings.tcl
source flow/settings_back.tcl
source scripts/pending.tcl

# the specification's limit on SLVT cells
set slvt_limit 25.0
set slvt_pattern *_ASAP7_75t_SL

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : $final_database}]

proc fail {message} {
  puts "FAIL cells: $message"
  exit 1
}

if {![file exists $input]} {
  fail "cannot run, $input does not exist"
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[file extension $input] eq ".def"} {
    read_def $input
  } else {
    read_db $input
  }
} message]} {
  fail "cannot run, $message"
}

# placed standard cells, without taps, fillers and decaps
set cells 0
set slvt 0
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set physical 0
  foreach pattern $physical_only_patterns {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  incr cells
  if {[string match $slvt_pattern $name]} {
    incr slvt
  }
}
if {[llength $unplaced] > 0} {
  fail "cannot run, [llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
if {$cells == 0} {
  fail "cannot run, no placed standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
set passed [judge cells_slvt [expr {$share <= $slvt_limit}] [format "cells SLVT share: %.2f %% (%d of %d placed standard cells; limit %.0f %%)" $share $slvt $cells $slvt_limit]]
exit [expr {!$passed}]

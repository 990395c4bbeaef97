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

# A hardened block's own cells count flat, once for each instance, from the
# counts that its own run of this check wrote (CHECK_COUNTS_OUT there,
# CHECK_BLOCK_COUNTS here: lines of design, cells and SLVT cells). Each
# design named there must be a block of the layout.
if {[info exists ::env(CHECK_COUNTS_OUT)]} {
  set channel [open $::env(CHECK_COUNTS_OUT) w]
  puts $channel "[[ord::get_db_block] getName] $cells $slvt"
  close $channel
}
set level_note ""
if {[info exists ::env(CHECK_BLOCK_COUNTS)]} {
  if {[catch {open $::env(CHECK_BLOCK_COUNTS)} channel]} {
    fail "cannot run, $channel"
  }
  set block_counts [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 2]]} {
      close $channel
      fail "cannot run, unparsed line in $::env(CHECK_BLOCK_COUNTS): $line"
    }
    dict set block_counts [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  set blocks 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $block_counts $name]} {
      continue
    }
    lassign [dict get $block_counts $name] block_cells block_slvt
    incr cells $block_cells
    incr slvt $block_slvt
    incr blocks
  }
  if {$blocks == 0} {
    fail "cannot run, no instance of a block named in $::env(CHECK_BLOCK_COUNTS)"
  }
  foreach name [dict keys $block_counts] {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "cannot run, $name of $::env(CHECK_BLOCK_COUNTS) is no block of this layout"
    }
  }
  set level_note ", with $blocks hardened blocks counted flat"
}

set share [expr {100.0 * $slvt / $cells}]
set passed [judge cells_slvt [expr {$share <= $slvt_limit}] [format "cells SLVT share: %.2f %% (%d of %d placed standard cells%s; limit %.0f %%)" $share $slvt $cells $level_note $slvt_limit]]
exit [expr {!$passed}]

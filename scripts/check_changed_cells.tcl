source [file join [file dirname [info script]] pending.tcl]

# the specification's limit for the revision-B ECO
set changed_limit 3.0
set physical_patterns {TAPCELL* FILLER* DECAP*}
set macro_patterns {fakeram* fakeregfile*}

set usage "usage: check_changed_cells.tcl START_DEF ECO_DEF"
lassign $argv start_def eco_def
if {[llength $argv] != 2} {
  puts "FAIL changed cells, $usage"
  exit 1
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# components of a DEF as name -> {master status x y orientation}
proc read_components {file} {
  if {[catch {open $file} channel]} {
    puts "FAIL changed cells, cannot run: no DEF $file"
    exit 1
  }
  set components [dict create]
  set inside 0
  set statement ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*COMPONENTS\s} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append statement " " $line
    if {![string match "*;*" $line]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      set place {}
      regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orientation
      if {[info exists status]} {
        set place [list $status $x $y $orientation]
        unset status
      }
      dict set components $name [concat [list $master] $place]
    }
    set statement ""
  }
  close $channel
  if {!$inside} {
    puts "FAIL changed cells, cannot run: $file has no COMPONENTS section"
    exit 1
  }
  return $components
}

set start [read_components $start_def]
set eco [read_components $eco_def]

# standard cells added, removed, resized or moved against the start, fill and
# taps aside
set cells 0
set added 0
set resized 0
set moved 0
set removed 0
set macro_changes {}
dict for {name state} $start {
  set master [lindex $state 0]
  if {[matches $master $physical_patterns]} {
    continue
  }
  if {[matches $master $macro_patterns]} {
    if {![dict exists $eco $name] || [dict get $eco $name] ne $state} {
      lappend macro_changes $name
    }
    continue
  }
  incr cells
  if {![dict exists $eco $name]} {
    incr removed
  } elseif {[lindex [dict get $eco $name] 0] ne $master} {
    incr resized
  } elseif {[lrange [dict get $eco $name] 2 3] ne [lrange $state 2 3]} {
    incr moved
  }
}
dict for {name state} $eco {
  set master [lindex $state 0]
  if {[dict exists $start $name] || [matches $master $physical_patterns]} {
    continue
  }
  if {[matches $master $macro_patterns]} {
    lappend macro_changes $name
  } else {
    incr added
  }
}
if {$cells == 0} {
  puts "FAIL changed cells, cannot run: $start_def holds no standard cell"
  exit 1
}

set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / $cells}]
set passed [judge revision_b_changed_cells [expr {$share <= $changed_limit && [llength $macro_changes] == 0}] \
  [format "changed cells: %.2f %% (%d of %d standard cells, %d added, %d removed, %d resized, %d moved; limit %.0f %%), %d macros changed%s" \
  $share $changed $cells $added $removed $resized $moved $changed_limit [llength $macro_changes] \
  [expr {[llength $macro_changes] > 0 ? " such as [lindex $macro_changes 0]" : ""}]]]
exit [expr {!$passed}]

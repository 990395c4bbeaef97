source flow/settings.tcl
source flow/settings_back.tcl
source scripts/pending.tcl

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [input CHECK_INPUT $route_database]
set drc_report [input CHECK_DRC $report_dir/5_route_drc.rpt]
set antenna_report [input CHECK_ANTENNAS $report_dir/5_route_antennas.rpt]
set work [input CHECK_WORK build/checks]

set failures 0
set passes 0
proc result {name passed detail {key ""}} {
  set text [format "route %-15s %s" $name $detail]
  if {$key ne ""} {
    set passed [judge $key $passed $text]
  } else {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  }
  incr ::[expr {$passed ? "passes" : "failures"}]
}
proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures > 0 || $::passes == 0 ? 1 : 0}]
}
proc lines_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# The router writes an empty report when it leaves no violation, so an empty
# file passes and every other line must be part of a violation record.
if {![file isfile $drc_report]} {
  result drc 0 "cannot run, no report $drc_report"
} else {
  set violations 0
  set unread {}
  set number 0
  set expect type
  foreach line [lines_of $drc_report] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      incr violations
      dict incr by_type [string trim $type]
      set expect detail
    } elseif {$expect eq "detail" && [regexp {^\s+srcs:} $line]} {
      continue
    } elseif {$expect eq "detail" && [regexp {^\s+bbox = \(.*\) on Layer (\S+)$} $line -> layer]} {
      dict incr by_layer $layer
    } else {
      lappend unread $number
    }
  }
  if {[llength $unread] > 0} {
    result drc 0 "cannot run, [llength $unread] lines of $drc_report not understood, the first line [lindex $unread 0]"
  } elseif {$violations > 0} {
    set types [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {format "%s %d" $type $count}]
    set layers [expr {[info exists by_layer] ? [lmap {layer count} $by_layer {format "%s %d" $layer $count}] : {}}]
    result drc 0 "$violations router violations ([join [lrange $types 0 4] {, }]; on [join $layers {, }])" route_drc
  } else {
    result drc 1 "0 router violations in $drc_report" route_drc
  }
}

# antennas from the route stage's report
if {![file isfile $antenna_report]} {
  result antennas 0 "cannot run, no report $antenna_report"
} else {
  set nets 0
  set other 0
  foreach line [lines_of $antenna_report] {
    if {[regexp {^\s*Net\M} $line]} {
      incr nets
    } elseif {[string trim $line] ne ""} {
      incr other
    }
  }
  if {$nets > 0} {
    result antennas 0 "$nets nets over the antenna rules in $antenna_report"
  } elseif {$other > 0} {
    result antennas 0 "cannot run, $other lines of $antenna_report not understood"
  } else {
    result antennas 1 "no net over the antenna rules in $antenna_report"
  }
}

# the routed database
if {![file isfile $database]} {
  result database 0 "cannot run, no database $database"
  finish
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  result database 0 "cannot run, $message"
  finish
}
set block [ord::get_db_block]

# Supply nets are drawn as special wires by the power grid, and a net with
# fewer than two pins has nothing to connect, so both are counted and skipped.
set supply 0
set single 0
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    incr supply
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    incr single
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
set skipped "$supply supply nets and $single nets with fewer than two pins skipped"
if {$routed + [llength $unrouted] == 0} {
  result wires 0 "cannot run, no signal net in $database"
} elseif {[llength $unrouted] > 0} {
  result wires 0 "[llength $unrouted] nets with pins but no routed wire, such as [join [lrange $unrouted 0 2] {, }] ($routed routed, $skipped)"
} else {
  result wires 1 "$routed nets routed, none left without wire ($skipped)"
}

# Antennas once more on the database itself. The kit's LEF carries no
# antenna rules, so with it this finds nothing.
file mkdir $work
if {[catch {check_antennas -report_file $work/check_route_antennas.rpt} count]} {
  result layout_antennas 0 "cannot run, the antenna check stopped: $count"
} elseif {![string is integer -strict $count]} {
  result layout_antennas 0 "cannot run, the antenna check gave '$count'"
} else {
  result layout_antennas [expr {$count == 0}] "$count nets over the antenna rules in $database"
}

# Extraction walks every wire from pin to pin and refuses a layout with opens
# or shorts.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  result connection 0 "extraction refused the layout: [string range $message 0 300]"
} else {
  result connection 1 "every net extracted without an open or short"
}

finish

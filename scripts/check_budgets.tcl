source flow/settings.tcl
source flow/settings_back.tcl
source scripts/pending.tcl

# the specification's revision-B budgets, in ps
set budgets {cls_* 370.0 n6_* 355.0}
set tolerance 0.01
set clock_name clk

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [input CHECK_INPUT $final_database]
set sdc [input CHECK_SDC constraints/atsss_func.sdc]
set work [input CHECK_WORK build/checks]

set failures 0
set passes 0
proc result {name passed detail {key ""}} {
  set text [format "budget %-12s %s" $name $detail]
  if {$key ne ""} {
    set passed [judge $key $passed $text]
  } else {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  }
  incr ::[expr {$passed ? "passes" : "failures"}]
}
proc stop {message} {
  result inputs 0 "cannot run, $message"
  puts "$::passes passed, $::failures failed"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  stop $message
}
set block [ord::get_db_block]

# extracted wires, which reach the timer through a parasitics file
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$database has no routed wire"
}
file mkdir $work
set spef $work/check_budgets_[pid].spef
if {[catch {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
} message]} {
  file delete $spef
  stop "extraction refused the layout: $message"
}
file delete $spef

# Read the constraints as before the tree, so that every port delay counts from
# the clock edge at the port, and move the slacks by the mean clock arrival
# afterwards. A reference register is timed as a clock path with its own derate,
# early at an output in setup here and late in sign-off, which put the outputs
# about 50 ps apart.
if {[catch {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc $work/check_budgets.sdc
} message]} {
  stop "the timer refused $sdc: $message"
}
if {[info commands mean_clock_arrival] eq ""} {
  stop "$sdc defines no mean clock arrival"
}
if {[catch {
  set ::clock_tree_built 1
  set mean [mean_clock_arrival $clock_name]
} message]} {
  stop "no mean clock arrival of $clock_name: $message"
}
if {![string is double -strict $mean] || $mean <= 0.0} {
  stop "no mean clock arrival of $clock_name, the timer gave '$mean'"
}
puts [format "mean clock arrival of %s at SS: %.1f ps" $clock_name $mean]

# The written constraints are read back in an interpreter that only records
# port delays, so every form the timer writes is taken as the timer meant it.
set reader [interp create -safe]
$reader eval {
  set delays {}
  proc unknown {args} {
    return ""
  }
  proc get_ports {args} {
    return [lindex $args end]
  }
  proc get_clocks {args} {
    return [lindex $args end]
  }
  proc record {kind args} {
    global delays
    set sides {}
    set clock ""
    set value ""
    set objects ""
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -min - -max {lappend sides [string range $word 1 end]}
        -clock - -reference_pin - -clock_fall - -network_latency_included - -source_latency_included {}
        -rise - -fall - -add_delay {}
        default {
          if {$value eq ""} {
            set value $word
          } else {
            set objects $word
          }
        }
      }
      if {$word in {-clock -reference_pin}} {
        incr index
        if {$word eq "-clock"} {
          set clock [lindex $args $index]
        }
      }
    }
    if {[llength $sides] == 0} {
      set sides {min max}
    }
    foreach port $objects {
      foreach side $sides {
        lappend delays [list $kind $port $side $clock $value]
      }
    }
  }
  proc set_input_delay {args} {
    record input {*}$args
  }
  proc set_output_delay {args} {
    record output {*}$args
  }
}
set channel [open $work/check_budgets.sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  stop "the written constraints could not be read back: $message"
}
set delays [$reader eval {set delays}]
interp delete $reader
foreach entry $delays {
  lassign $entry kind port side clock value
  if {$side eq "max"} {
    dict lappend maximum $port [list $kind $clock $value]
  }
}

# budgets on every port of both interfaces
foreach {pattern budget} $budgets {
  set problems {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr ports
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set found [expr {[dict exists $maximum $name] ? [dict get $maximum $name] : {}}]
    set values {}
    foreach delay $found {
      lassign $delay delay_kind delay_clock value
      if {$delay_kind eq $kind && $delay_clock eq $clock_name} {
        lappend values $value
      }
    }
    set values [lsort -unique -real $values]
    if {[llength $values] == 0} {
      lappend problems "$name has no $kind delay on $clock_name"
    } elseif {[llength $values] > 1 || abs([lindex $values 0] - $budget) > $tolerance} {
      lappend problems "$name $kind delay [join $values {, }]"
    }
  }
  set label [string trimright $pattern *]
  if {$ports == 0} {
    result ${label}delays 0 "no port matches $pattern"
  } elseif {[llength $problems] > 0} {
    result ${label}delays 0 "[llength $problems] of $ports ports not at $budget ps: [join [lrange $problems 0 2] {; }]"
  } else {
    result ${label}delays 1 "$ports ports at $budget ps on $clock_name"
  }
}

# worst setup slack of the port paths at SS, counted from the mean arrival
proc worst_path {label direction ports} {
  if {[llength $ports] == 0} {
    result $label 0 "no such port"
    return
  }
  set shift [expr {$direction eq "to" ? $::mean : -$::mean}]
  set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {abs($slack) > 1e6} {
      continue
    }
    set slack [expr {$slack + $shift}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq "" || abs($worst) > 1e6} {
    result $label 0 "no timed path"
    return
  }
  result $label [expr {$worst >= 0.0}] [format "worst slack %.1f ps at SS, %s to %s" $worst $from $to] budget_$label
}
worst_path cls_inputs from [get_ports -quiet -filter "direction == input" cls_*]
worst_path cls_outputs to [get_ports -quiet -filter "direction == output" cls_*]
worst_path n6_inputs from [get_ports -quiet -filter "direction == input" n6_*]
worst_path n6_outputs to [get_ports -quiet -filter "direction == output" n6_*]

puts "$passes passed, $failures failed"
exit [expr {$failures > 0 || $passes == 0 ? 1 : 0}]

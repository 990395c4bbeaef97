source flow/settings.tcl
source flow/settings_back.tcl
source scripts/pending.tcl

# the specification's limits for clk, in ps, held at SS and at FF as well
set clock_name clk
set insertion_limit 380.0
set skew_limit 60.0
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {![info exists corner_libs($corner)]} {
  puts "FAIL clock: cannot run, no corner $corner"
  exit 1
}
set corner_label [dict get {slow SS fast FF} $corner]
set key_suffix [dict get {slow "" fast _ff} $corner]

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : $final_database}]

proc fail {message} {
  puts "FAIL clock: $message"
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
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  if {[file extension $input] eq ".def"} {
    read_def $input
  } else {
    read_db $input
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script
} message]} {
  fail "cannot run, $message"
}
set block [ord::get_db_block]

# parasitics from the wires where the design is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # the timer takes an extraction only through a parasitics file
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
  file mkdir $work
  set spef $work/check_clock_[pid].spef
  if {[catch {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
  } message]} {
    file delete $spef
    fail "cannot run, extraction refused the layout: $message"
  }
  file delete $spef
  set wires "extracted wires"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires "placement estimates"
}
set_propagated_clock [all_clocks]

# Sinks are the register clock pins and the memory clock pins that clk reaches;
# clock gates are part of the tree, not sinks.
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  fail "cannot run, no clock $clock_name"
}
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell] && $cell ni $macro_masters} {
    lappend sinks $pin
  }
}
set registers [llength $sinks]
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $port] == 0 || ![get_property [lindex $port 0] is_clock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$clock_name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      fail "memory clock pin [get_full_name $pin] is not on $clock_name"
    }
    lappend sinks $pin
    incr memories
  }
}
if {$registers == 0} {
  fail "cannot run, no register on $clock_name"
}

# A sink is on a tree when a buffer or inverter lies between it and the
# port; clock gates alone do not make one.
proc buffered {net} {
  global buffered_net
  set key [$net getName]
  if {[info exists buffered_net($key)]} {
    return $buffered_net($key)
  }
  set result 0
  if {[llength [$net getBTerms]] == 0} {
    set result 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
        set result [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [buffered [$input getNet]]}]
      }
    }
  }
  set buffered_net($key) $result
  return $result
}
set untreed {}
foreach pin $sinks {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "cannot run, no clock net at [get_full_name $pin]"
  }
  if {![buffered [$iterm getNet]]} {
    lappend untreed [get_full_name $pin]
  }
}
if {[llength $untreed] > 0} {
  fail "no clock tree, [llength $untreed] of [llength $sinks] sinks reach the port $clock_name through no buffer, such as [lindex $untreed 0]"
}

# Arrivals are taken midway between early and late, which leaves out the OCV
# derates that timing counts on top of the tree.
set earliest_mean ""
set latest_mean ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "cannot run, no clock arrival at [get_full_name $pin]"
  }
  set mean [expr {($late + $early) / 2.0}]
  if {$earliest_mean eq "" || $mean < $earliest_mean} {
    set earliest_mean $mean
    set earliest_pin $pin
  }
  if {$latest_mean eq "" || $mean > $latest_mean} {
    set latest_mean $mean
    set latest_mean_pin $pin
  }
}
set skew [expr {$latest_mean - $earliest_mean}]

set insertion_passed [judge clock_insertion$key_suffix [expr {$latest_mean <= $insertion_limit}] \
  [format "clock insertion %s at %s: %.1f ps at %s (limit %.0f; %d registers, %d memory pins, %s)" \
  $clock_name $corner_label $latest_mean [get_full_name $latest_mean_pin] $insertion_limit $registers $memories $wires]]
set skew_passed [judge clock_skew$key_suffix [expr {$skew <= $skew_limit}] \
  [format "clock skew %s at %s: %.1f ps from %s (%.1f) to %s (%.1f) (limit %.0f)" \
  $clock_name $corner_label $skew [get_full_name $earliest_pin] $earliest_mean [get_full_name $latest_mean_pin] $latest_mean $skew_limit]]
exit [expr {!($insertion_passed && $skew_passed)}]

source flow/settings.tcl
source flow/settings_back.tcl

# the specification's limits for clk across both levels, in ps
set clock_name clk
set insertion_limit 380.0
set skew_limit 60.0
set unannotated_share 0.01

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner [input FLAT_CORNER ss]
set top [input FLAT_TOP atsss_8_banks]
set top_netlist [input TOP_FLAT_NETLIST build/top/6_final.v]
set top_spef [input TOP_FLAT_SPEF build/top/6_final.spef]
set block_master [input FLAT_BLOCK atsss_bank]
set block_netlist [input BANK_FLAT_NETLIST build/bank/handoff/atsss_bank.v]
set block_spef [input BANK_FLAT_SPEF build/bank/handoff/atsss_bank_ss.spef]
set sdc [input FLAT_SDC constraints/${top}_func.sdc]
# eight banks of six and four path-metrics register files of two
set memory_pins_expected [input FLAT_MEMORY_PINS 56]

proc fail {message} {
  puts "FAIL flat clock $::corner: $message"
  exit 1
}

set corner_key [dict get {ss slow ff fast} $corner]
set files [list $top_netlist $top_spef $sdc]
if {$block_netlist ne ""} {
  lappend files $block_netlist $block_spef
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "cannot run, $file does not exist"
  }
}
set block_instances {}
if {$block_netlist ne ""} {
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -line -inline "^\\s*$block_master\\s+(\\\\\\S+|\\S+)\\s*\\(" $text] {
    lappend block_instances [string trimleft $name \\]
  }
  if {[llength $block_instances] == 0} {
    fail "cannot run, $top_netlist holds no instance of $block_master"
  }
}

proc unannotated {} {
  tee -quiet -variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "cannot run, no parasitics annotation report"
  }
  return $count
}

if {[catch {
  foreach lib $corner_libs($corner_key) {
    read_liberty $lib
  }
  read_verilog $top_netlist
  if {$block_netlist ne ""} {
    read_verilog $block_netlist
  }
  link_design $top
} message]} {
  fail "cannot run, the netlists do not link: $message"
}
set drivers [unannotated]
if {[catch {
  read_spef $top_spef
  foreach instance $block_instances {
    read_spef -path $instance $block_spef
  }
} message]} {
  fail "cannot run, parasitics refused: $message"
}
set left [unannotated]
if {$left > $unannotated_share * $drivers} {
  fail "cannot run, $left of $drivers drivers have no parasitics"
}
if {[catch {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, the timer refused $sdc: $message"
}

# sinks: every register clock pin on clk and every memory clock pin, clock gates aside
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
foreach master $macro_masters {
  set clock_ports [get_lib_pins -quiet -filter "is_clock == 1" */$master/*]
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach port $clock_ports {
      set pin [get_pins -quiet "[get_full_name $inst]/[get_name $port]"]
      if {[llength $pin] == 0} {
        continue
      }
      lappend sinks $pin
      incr memories
    }
  }
}
if {$registers == 0} {
  fail "cannot run, no register on $clock_name"
}
if {$memories != $memory_pins_expected} {
  fail "found $memories memory clock pins, expected $memory_pins_expected"
}

# arrivals midway between early and late, without the derates that timing adds
set earliest ""
set latest ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "cannot run, no clock arrival at [get_full_name $pin]"
  }
  set mean [expr {($late + $early) / 2.0}]
  if {$earliest eq "" || $mean < $earliest} {
    set earliest $mean
    set earliest_pin [get_full_name $pin]
  }
  if {$latest eq "" || $mean > $latest} {
    set latest $mean
    set latest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
set label [string toupper $corner]
set insertion_passed [expr {$latest <= $insertion_limit}]
set skew_passed [expr {$skew <= $skew_limit}]
puts [format "%s flat clock insertion %s at %s: %.1f ps at %s (limit %.0f; %d registers, %d memory pins, %d copies of %s)" \
  [expr {$insertion_passed ? "PASS" : "FAIL"}] $clock_name $label $latest $latest_pin $insertion_limit $registers $memories [llength $block_instances] $block_master]
puts [format "%s flat clock skew %s at %s: %.1f ps from %s (%.1f) to %s (%.1f) (limit %.0f)" \
  [expr {$skew_passed ? "PASS" : "FAIL"}] $clock_name $label $skew $earliest_pin $earliest $latest_pin $latest $skew_limit]
exit [expr {!($insertion_passed && $skew_passed)}]

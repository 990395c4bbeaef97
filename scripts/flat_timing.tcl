source flow/settings.tcl
source flow/settings_back.tcl

# the specification's port budgets at the top, in ps or in percent of the bus period
set budgets {
  cls_* 370.0
  n6_* 355.0
  tun_* 460.0
  acc_* 320.0
  prb_* 320.0
}
set ahb_budget_percent 40.0
set ahb_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}
set tolerance 0.01
set unannotated_share 0.01

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set mode [input FLAT_MODE func]
set corner [input FLAT_CORNER ss]
set top [input FLAT_TOP atsss_8_banks]
set top_netlist [input TOP_FLAT_NETLIST build/top/6_final.v]
set top_spef [input TOP_FLAT_SPEF build/top/6_final.spef]
set block_master [input FLAT_BLOCK atsss_bank]
set block_netlist [input BANK_FLAT_NETLIST build/bank/handoff/atsss_bank.v]
set block_spef [input BANK_FLAT_SPEF build/bank/handoff/atsss_bank_ss.spef]
set sdc [input FLAT_SDC constraints/${top}_$mode.sdc]
set work [input FLAT_WORK build/top/checks/flat]
set path_count [input FLAT_PATHS 10]

set failures 0
set passes 0
proc result {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] flat $::mode $::corner: $text"
  incr ::[expr {$passed ? "passes" : "failures"}]
}
proc stop {message} {
  result 0 "cannot run, $message"
  puts "$::passes passed, $::failures failed"
  exit 1
}

# inputs; a single level has no block netlist
set corner_key [dict get {ss slow ff fast} $corner]
if {![info exists corner_libs($corner_key)]} {
  stop "no corner $corner"
}
set files [list $top_netlist $top_spef $sdc]
if {$block_netlist ne ""} {
  lappend files $block_netlist $block_spef
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file does not exist"
  }
}

# the block's copies, by master in the top's netlist
set block_instances {}
if {$block_netlist ne ""} {
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -line -inline "^\\s*$block_master\\s+(\\\\\\S+|\\S+)\\s*\\(" $text] {
    lappend block_instances [string trimleft $name \\]
  }
  if {[llength $block_instances] == 0} {
    stop "$top_netlist holds no instance of $block_master"
  }
}

# netlists linked flat, parasitics of each level at their own paths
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
  stop "the netlists do not link: $message"
}
proc unannotated {} {
  tee -quiet -variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    stop "no parasitics annotation report"
  }
  return $count
}
set drivers [unannotated]
if {[catch {read_spef $top_spef} message]} {
  stop "$top_spef refused: $message"
}
foreach instance $block_instances {
  if {[catch {read_spef -path $instance $block_spef} message]} {
    stop "$block_spef refused at $instance: $message"
  }
}
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  stop "the timer refused $sdc: $message"
}
puts [format "flat %s %s: %s, %d copies of %s" $mode $corner $top [llength $block_instances] $block_master]

# A level's parasitics that are missing or read at the wrong path leave its
# drivers unannotated. Only drivers whose nets have no wire may stay so (an
# open macro output, a constant).
file mkdir $work
set report_file $work/${mode}_${corner}.rpt
set left [unannotated]
result [expr {$left <= $unannotated_share * $drivers}] [format "%d of %d drivers without parasitics" $left $drivers]
set channel [open $report_file w]
puts $channel [format "%s %s %s: %d copies of %s, %d of %d drivers without parasitics" $top $mode $corner [llength $block_instances] $block_master $left $drivers]
close $channel

# setup and hold, worst and total
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  if {![string is double -strict $worst] || $worst > 1e29} {
    result 0 "$check has no constrained path"
    continue
  }
  result [expr {$worst >= 0.0}] [format "%s WNS %.1f ps, TNS %.1f ps" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -group_path_count $path_count -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count $path_count -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# Port budgets. The constraints as the timer holds them are written out and
# their largest delay on each interface compared with the budget, then every
# port path of the interface must meet timing from the mean clock arrival.
if {$mode eq "func"} {
  write_sdc $work/${mode}_${corner}.sdc
  set channel [open $work/${mode}_${corner}.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  lappend budgets {*}[lmap port $ahb_ports {list $port [expr {$ahb_budget_percent / 100.0 * [get_property [get_clocks hclk] period]}]}]
  set budgets [concat {*}$budgets]
  set written [dict create]
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.e]+)\s.*-max.*get_ports\s+\{?([^\]\}]+)\}?\]} $line -> direction value ports]} {
      continue
    }
    foreach port $ports {
      dict set written $port [expr {max($value, [dict exists $written $port] ? [dict get $written $port] : -1e30)}]
    }
  }
  if {[dict size $written] == 0} {
    result 0 "budgets, no port delay read back from the constraints"
  }
  foreach {pattern budget} $budgets {
    set least 1e30
    set count 0
    dict for {port value} $written {
      if {[string match $pattern $port]} {
        set least [expr {min($least, $value)}]
        incr count
      }
    }
    if {$count == 0} {
      result 0 "budget $pattern matches no port"
      continue
    }
    set ports [get_ports $pattern]
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set slack 1e30
    foreach {side list} [list -from $inputs -to $outputs] {
      if {[llength $list] == 0} {
        continue
      }
      foreach path [find_timing_paths $side $list -path_delay max -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
    set held [expr {$least >= $budget - $tolerance}]
    set met [expr {$slack >= 0.0}]
    result [expr {$held && $met}] [format "budget %-10s %.1f ps on %d ports, least delay written %.1f ps, worst port slack %s" \
      $pattern $budget $count $least [expr {$slack > 1e29 ? "none" : [format "%.1f ps" $slack]}]]
  }
}

puts "report: $report_file"
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]

# A clock subtree of its own for a tight loop of registers, sourced by the tree
# stage after the memory taps and before the port budgets follow the tree, only
# where the settings name registers in cluster_registers (the 8-bank top; none
# in the block or the bank).
#
# The tree builder spreads such registers over leaves whose paths from the
# clock pin part high in the tree. Their arrivals then agree, but the 5 % early
# and late derates apply to the whole of each path below the point where they
# part, and the loop loses that much in every cycle. The named registers leave
# their leaves for a root buffer of their own, with a leaf buffer for each
# cluster_leaf_size of them in order of height, so that their paths part only
# below that root. The root takes the tap of the tree, among the nearest
# cluster_tap_trials, that brings the registers' mean arrival at the slow corner
# nearest to the mean that the tree gave them. Leaf buffers left without a sink
# go, and so do buffers above them that are left without one.

proc cluster_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $port] > 0 && [get_property [lindex $port 0] is_register_clock]} {
      return $iterm
    }
  }
  error "register cluster: [$inst getName] has no register clock pin"
}

proc cluster_mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival [iterm_pin $iterm] slow]}]
  }
  return [expr {$total / [llength $iterms]}]
}

estimate_parasitics -placement

# the named registers, each hanging on a net of the free tree
set cluster_nets [dict create]
foreach net [free_tree $block $memory_clock] {
  dict set cluster_nets [$net getName] 1
}
set cluster_insts {}
foreach pattern $cluster_registers {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "register cluster: no register matches $pattern"
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set iterm [cluster_clock_iterm $inst]
    if {![dict exists $cluster_nets [[$iterm getNet] getName]]} {
      error "register cluster: [$inst getName] hangs on [[$iterm getNet] getName], which is no net of the free tree (a clock gate's output?)"
    }
    lappend cluster_insts $inst
  }
}
set cluster_insts [lsort -unique $cluster_insts]
set cluster_iterms [lmap inst $cluster_insts {cluster_clock_iterm $inst}]
set cluster_target [cluster_mean_arrival $cluster_iterms]
set cluster_before {}
foreach iterm $cluster_iterms {
  lappend cluster_before [clock_arrival [iterm_pin $iterm] slow]
}
set old_nets [lsort -unique [lmap iterm $cluster_iterms {[$iterm getNet] getName}]]

# root and leaves
set master [[ord::get_db] findMaster $cluster_buffer]
set root [odb::dbInst_create $block $master register_cluster_root]
set root_net [odb::dbNet_create $block register_cluster_root_net]
$root_net setSigType CLOCK
[$root getFirstOutput] connect $root_net
set sum_x 0
set sum_y 0
set ordered {}
foreach inst $cluster_insts iterm $cluster_iterms {
  lassign [box_centre [$inst getBBox]] x y
  incr sum_x $x
  incr sum_y $y
  lappend ordered [list $y $x $iterm]
}
$root setLocation [expr {$sum_x / [llength $cluster_insts]}] [expr {$sum_y / [llength $cluster_insts]}]
$root setPlacementStatus PLACED
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set leaves {}
for {set first 0} {$first < [llength $ordered]} {incr first $cluster_leaf_size} {
  set group [lrange $ordered $first [expr {$first + $cluster_leaf_size - 1}]]
  set index [expr {[llength $leaves] + 1}]
  set leaf [odb::dbInst_create $block $master register_cluster_leaf_$index]
  set net [odb::dbNet_create $block register_cluster_leaf_${index}_net]
  $net setSigType CLOCK
  [buffer_input $leaf] connect $root_net
  [$leaf getFirstOutput] connect $net
  set leaf_x 0
  set leaf_y 0
  foreach entry $group {
    lassign $entry y x iterm
    $iterm disconnect
    $iterm connect $net
    incr leaf_x $x
    incr leaf_y $y
  }
  $leaf setLocation [expr {$leaf_x / [llength $group]}] [expr {$leaf_y / [llength $group]}]
  $leaf setPlacementStatus PLACED
  lappend leaves $leaf
}

# tree buffers left without a sink go, upwards
set removed 0
set pending $old_nets
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr sinks
    }
  }
  if {$sinks > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [buffer_input $inst]
  set above [$input getNet]
  $input disconnect
  $driver disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$above ne "NULL"} {
    lappend pending [$above getName]
  }
}

# the root's tap: the nearest nets of the free tree, each timed
set root_point [box_centre [$root getBBox]]
set taps {}
foreach net [free_tree $block $memory_clock] {
  set name [$net getName]
  if {[string match register_cluster_* $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lappend taps [list $name [distance $root_point [box_centre [[$driver getInst] getBBox]]]]
}
set taps [lrange [lsort -integer -index 1 $taps] 0 [expr {$cluster_tap_trials - 1}]]
global_connect
detailed_placement
set best ""
set tried {}
foreach entry $taps {
  set name [lindex $entry 0]
  set input [buffer_input $root]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$block findNet $name]
  estimate_parasitics -placement
  set arrival [cluster_mean_arrival $cluster_iterms]
  lappend tried [format "%s %.1f" $name $arrival]
  if {$best eq "" || abs($arrival - $cluster_target) < abs($best_arrival - $cluster_target)} {
    set best $name
    set best_arrival $arrival
  }
}
set input [buffer_input $root]
$input disconnect
$input connect [$block findNet $best]
estimate_parasitics -placement

set cluster_after {}
foreach iterm $cluster_iterms {
  lappend cluster_after [clock_arrival [iterm_pin $iterm] slow]
}
set report [open $report_dir/4_cts_register_cluster.rpt w]
puts $report "register cluster at the tree stage, placement parasitics, times in ps at the slow corner"
puts $report [format "%d registers from %d leaf nets, %d leaf buffers of at most %d, %d tree buffers left without a sink taken out" \
  [llength $cluster_iterms] [llength $old_nets] [llength $leaves] $cluster_leaf_size $removed]
puts $report [format "before: arrivals %.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$cluster_before] [tcl::mathfunc::max {*}$cluster_before] $cluster_target]
puts $report [format "after: root on %s, arrivals %.1f to %.1f, mean %.1f" $best [tcl::mathfunc::min {*}$cluster_after] [tcl::mathfunc::max {*}$cluster_after] $best_arrival]
puts $report "taps tried: [join $tried {, }]"
close $report
puts [format "cts: register cluster of %d registers under %s, mean arrival %.1f ps for %.1f ps before" \
  [llength $cluster_iterms] $best $best_arrival $cluster_target]

source flow/settings.tcl

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL port slacks, cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}
set view [input SLACK_VIEW]
set corner [input SLACK_CORNER]
set handoff [input SLACK_HANDOFF]
set table [input SLACK_TABLE]
set sdc [input SLACK_SDC]
if {$view ni {block model}} {
  puts "FAIL port slacks, cannot run: view $view is neither block nor model"
  exit 1
}

# The macros have one view, which serves every corner.
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
  puts "FAIL port slacks, cannot run: corner $corner is not one of [dict keys $corner_tags]"
  exit 1
}
set libs {}
foreach lib $slow_libs {
  lappend libs [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}

# A top with hardened blocks is read flat in the block view: each block's
# routed netlist beside the top's, and its parasitics at each instance's path
# (SLACK_BLOCK_MASTER, SLACK_BLOCK_NETLIST, SLACK_BLOCK_SPEF).
set block_master [expr {[info exists ::env(SLACK_BLOCK_MASTER)] ? $::env(SLACK_BLOCK_MASTER) : ""}]
set inputs [list $sdc $handoff/$design.lef]
if {$view eq "block"} {
  lappend inputs $handoff/$design.v $handoff/${design}_$corner.spef
  if {$block_master ne ""} {
    set block_netlist [input SLACK_BLOCK_NETLIST]
    set block_spef [input SLACK_BLOCK_SPEF]
    lappend inputs $block_netlist $block_spef
  }
} else {
  lappend inputs $handoff/${design}_$corner.lib
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL port slacks, cannot run: $file is missing or empty"
    exit 1
  }
}

# A flat read takes the netlists alone, as the flat timing check does: with the
# abstracts read, the blocks would link as leaf cells.
if {$view ne "block" || $block_master eq ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
foreach lib $libs {
  read_liberty $lib
}

# the block as routed, or its model inside a wrapper of the same ports
if {$view eq "block"} {
  read_verilog $handoff/$design.v
  set block_instances {}
  if {$block_master ne ""} {
    read_verilog $block_netlist
    set channel [open $handoff/$design.v]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -line -inline "^\\s*$block_master\\s+(\\\\\\S+|\\S+)\\s*\\(" $text] {
      lappend block_instances [string trimleft $name \\]
    }
    if {[llength $block_instances] == 0} {
      puts "FAIL port slacks, cannot run: $handoff/$design.v holds no instance of $block_master"
      exit 1
    }
  }
  link_design $design
  read_spef $handoff/${design}_$corner.spef
  foreach instance $block_instances {
    read_spef -path $instance $block_spef
  }
  if {$block_master ne ""} {
    puts "port slacks: $design flat with [llength $block_instances] copies of $block_master"
  }
} else {
  read_lef $handoff/$design.lef
  read_liberty $handoff/${design}_$corner.lib
  set wrapper [file rootname $table]_wrapper.v
  set buses {}
  set directions {}
  set master [[ord::get_db] findMaster $design]
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$terminal getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set directions $name $direction
      dict set buses $name {}
    }
  }
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ("
  set declarations {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name"
  }
  puts $channel "[join $declarations ,\n]\n);"
  puts $channel "  $design block ("
  puts $channel "[join [lmap name [dict keys $buses] {format "    .%s(%s)" $name $name}] ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# The budgets count from the mean clock arrival at the registers, which the
# model hides inside its arcs. Both views therefore read the constraints as
# before the tree, with every port delay against the clock port, and the
# clocks propagated after. The block can also be read as signed off.
set reference [expr {[info exists ::env(SLACK_REFERENCE)] ? $::env(SLACK_REFERENCE) : "port"}]
if {$reference ni {port mean}} {
  puts "FAIL port slacks, cannot run: reference $reference is neither port nor mean"
  exit 1
}
set ::clock_tree_built [expr {$reference eq "mean"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The model drops exceptions that end on pins inside the block, so the
# synchronizer paths from the two resets are restated at its boundary.
if {$view eq "model"} {
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to [get_clocks clk]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to [get_clocks clk]
  set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
}

# worst setup and hold slack of each port group, inputs and outputs apart
set groups {
  cls {cls_*}
  n6 {n6_*}
  tun {tun_*}
  acc {acc_*}
  prb {prb_*}
  ahb {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn hreadyout hresp hrdata*}
}
proc worst {direction ports delay} {
  if {[llength $ports] == 0} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set channel [open $table w]
puts $channel "group\tside\tsetup\thold"
foreach {group patterns} $groups {
  foreach side {input output} {
    set ports [get_ports -quiet -filter "direction == $side" $patterns]
    if {$side eq "input"} {
      set setup [worst from $ports max]
      set hold [worst from $ports min]
    } else {
      set setup [worst to $ports max]
      set hold [worst to $ports min]
    }
    if {[llength $ports] == 0} {
      continue
    }
    puts $channel [format "%s\t%s\t%s\t%s" $group $side \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  }
}
close $channel
puts "wrote $table"

proc master_parts {master_name} {
  if {[regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
    return [list $base $suffix]
  }
  return [list $master_name ""]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc synchronizer_patterns {} {
  set modules [rtl_read_modules $::rtl_dir]
  return [rtl_instance_patterns $modules $::design $::synchronizer_module]
}

# The scan twin keeps the instance name and the D, CLK and QN nets, and gets
# scan_en on SE. SI stays open until the chains are stitched by location.
proc swap_scan_flops {block} {
  array set twin $::scan_flop_map
  set patterns [synchronizer_patterns]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set db [ord::get_db]
  set swapped 0
  set kept {}
  set missing {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    if {[name_in_patterns $name $patterns]} {
      lappend kept $name
      continue
    }
    lassign [master_parts [[$inst getMaster] getName]] base suffix
    if {![info exists twin($base)]} {
      lappend missing "$name ([[$inst getMaster] getName])"
      continue
    }
    set master [$db findMaster $twin($base)$suffix]
    if {$master eq "NULL"} {
      lappend missing "$name ($twin($base)$suffix not in the library)"
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "flops without a scan twin: [lrange $missing 0 9]"
  }
  if {[llength $kept] == 0 && $::synchronizer_module ne ""} {
    error "no synchronizer flop found under $::synchronizer_module"
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
  return $kept
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
      }
    }
    if {$inst eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes a strip of the block, west to east. Inside a strip it runs
# north and south in turn through the parts that the macro columns divide it
# into, so that no hop between two flops at one height crosses a macro, where
# only M6 passes; a strip that no column divides is run as two halves. Both
# ends then lie near the scan pins on the south edge.
proc order_chains {flops count} {
  if {$count == 0} {
    return {}
  }
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set located {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    set zone 0
    foreach centre $centres {
      if {$x > $centre} {
        incr zone
      }
    }
    lappend located [list $inst $x $y $zone]
  }
  set located [lsort -integer -index 1 $located]
  set size [expr {int(ceil(double([llength $located]) / $count))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set runs {}
    foreach zone [lsort -integer -unique [lmap entry $strip {lindex $entry 3}]] {
      lappend runs [lsearch -all -inline -integer -index 3 $strip $zone]
    }
    if {[llength $runs] % 2 == 1} {
      set last [lindex $runs end]
      set half [expr {[llength $last] / 2}]
      set runs [lreplace $runs end end [lrange $last 0 [expr {$half - 1}]] [lrange $last $half end]]
    }
    set order {}
    set direction -increasing
    foreach run $runs {
      foreach entry [lsort -integer $direction -index 2 $run] {
        lappend order [lindex $entry 0]
      }
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    lappend chains $order
  }
  return $chains
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie is cut loose and removed once it drives
# nothing, and the port is driven from the end of its chain.
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc stitch_scan_chains {block report_file} {
  set groups(clk) {}
  set groups(hclk) {}
  set strays {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root in {clk hclk}} {
      lappend groups($root) $inst
    } else {
      lappend strays [$inst getName]
    }
  }
  if {[llength $strays] > 0} {
    error "scan flops on no known clock: [lrange $strays 0 9]"
  }

  # strips west to east take the clk scan ports in order of position
  set count [expr {$::scan_chains_clk + $::scan_chains_hclk}]
  set chains [concat [order_chains $groups(clk) $::scan_chains_clk] [order_chains $groups(hclk) $::scan_chains_hclk]]
  set clocks [concat [lrepeat $::scan_chains_clk clk] [lrepeat $::scan_chains_hclk hclk]]
  set ports {}
  for {set index 0} {$index < $::scan_chains_clk} {incr index} {
    set pin [lindex [[$block findBTerm "$::scan_in_port\[$index\]"] getBPins] 0]
    lappend ports [list $index [[$pin getBBox] xMin]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $ports] {
    lappend order [lindex $entry 0]
  }
  for {set index $::scan_chains_clk} {$index < $count} {incr index} {
    lappend order $index
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-5s %7s  %s" chain clock length "first / last"]
  foreach chain $chains clock $clocks index $order {
    set net [port_net $block "$::scan_in_port\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    drive_scan_out $block "$::scan_out_port\[$index\]" $net
    puts $report [format "%-6d %-5s %7d  %s / %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $report
  puts "scan: [llength $groups(clk)] flops on clk in $::scan_chains_clk chains, [llength $groups(hclk)] on hclk in $::scan_chains_hclk"
}

# one strong buffer at the port, so that repair_design builds the tree below it
proc root_scan_enable {block} {
  set port [$block findBTerm $::scan_enable_port]
  set net [$port getNet]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set buffer [odb::dbInst_create $block $master scan_enable_root]
  set tree [odb::dbNet_create $block scan_enable_tree]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  set box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {[$box yMax] + 2 * $::dbu}]
  # a pin on the north edge gets its buffer below it, inside the die
  if {$y + [$master getHeight] > [[$block getDieArea] yMax]} {
    set y [expr {[$box yMin] - 2 * $::dbu - [$master getHeight]}]
  }
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
}

# Scan at the top, after its first global placement. Chain k below 16 runs
# from scan_in[k] through a share of the top's clk flops into chain k % 2 of
# bank k / 2, and from that bank's scan_out through the few flops of the share
# nearest the port to scan_out[k]. Chain 16 holds the top's hclk flops alone.
# The top's flops are swapped for their scan twins with the block's
# procedures, and each share is the strip of flops nearest its bank's column,
# run north and south in turn. A bank's scan_out driving the port straight
# missed the port's budget by 87 ps, since the bank's clock arrives late and
# its column stands far from the scan ports on the south edge.
source flow/scan.tcl

# flops of each share that follow the bank, nearest the chain's scan_out port
set scan_tail_flops 4

proc bank_of_chain {banks chain} {
  return [dict get $banks [expr {$chain / 2}]]
}

# the top's clk flops in as many strips, west to east, each run in turn
proc top_strips {flops count} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set strips {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set part [lsort -integer -index 2 [lrange $located $first $last]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    lappend strips [lmap entry $part {lindex $entry 0}]
  }
  return $strips
}

# A share split into the flops before the bank and the given number after
# it: those nearest the port, the nearest last.
proc split_tail {block strip port count} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $strip] <= $count} {
    error "a share of [llength $strip] flops leaves none before the bank"
  }
  set measured {}
  foreach inst $strip {
    lassign [$inst getLocation] x y
    lappend measured [list $inst [expr {abs($x - $px) + abs($y - $py)}]]
  }
  set tail [lmap entry [lrange [lsort -integer -decreasing -index 1 $measured] end-[expr {$count - 1}] end] {lindex $entry 0}]
  set head [lmap inst $strip {expr {$inst in $tail ? [continue] : $inst}}]
  return [list [from_port $block $head [string map {scan_out scan_in} $port]] $tail]
}

# a share runs from its end nearer the chain's scan_in port
proc from_port {block flops port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [$box xMin]
  set py [$box yMin]
  lassign [[lindex $flops 0] getLocation] x0 y0
  lassign [[lindex $flops end] getLocation] x1 y1
  if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
    return [lreverse $flops]
  }
  return $flops
}

# The RTL ties each bank's scan inputs low and leaves its outputs open. A tie
# is cut loose and removed once it drives nothing.
proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach other [$net getITerms] {
      odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $net
  }
}

proc stitch_top_scan_chains {block report_file} {
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
      dict set banks $index $inst
    }
  }
  if {[dict size $banks] != $::num_banks} {
    error "found [dict size $banks] banks, expected $::num_banks"
  }
  set groups(clk) {}
  set groups(hclk) {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk hclk}} {
      error "scan flop [$inst getName] is on no known clock"
    }
    lappend groups($root) $inst
  }

  # strips go to the chains in the order of their banks' columns
  set chains_by_x {}
  for {set chain 0} {$chain < $::scan_chains_clk} {incr chain} {
    lassign [[bank_of_chain $banks $chain] getLocation] x y
    lappend chains_by_x [list $chain $x]
  }
  set strips [top_strips $groups(clk) $::scan_chains_clk]

  set report [open $report_file w]
  puts $report [format "%-6s %-5s %9s  %s" chain clock top_flops bank]
  foreach entry [lsort -integer -index 1 $chains_by_x] strip $strips {
    set chain [lindex $entry 0]
    set bank [bank_of_chain $banks $chain]
    set bank_chain [expr {$chain % 2}]
    lassign [split_tail $block $strip "$::scan_out_port\[$chain\]" $::scan_tail_flops] head tail
    set net [port_net $block "$::scan_in_port\[$chain\]"]
    foreach inst $head {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
    release_tie $bank_in
    $bank_in connect $net
    set bank_out [$bank findITerm "scan_out\[$bank_chain\]"]
    set net [$bank_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$bank getName]_scan_out_$bank_chain"]
      $bank_out connect $net
    }
    foreach inst $tail {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    drive_scan_out $block "$::scan_out_port\[$chain\]" $net
    puts $report [format "%-6d %-5s %9d  %s chain %d, then %d" $chain clk [llength $strip] [$bank getName] $bank_chain [llength $tail]]
  }

  set chain $::scan_chains_clk
  set net [port_net $block "$::scan_in_port\[$chain\]"]
  foreach inst [lindex [top_strips $groups(hclk) 1] 0] {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  drive_scan_out $block "$::scan_out_port\[$chain\]" $net
  puts $report [format "%-6d %-5s %9d  none" $chain hclk [llength $groups(hclk)]]
  close $report
  puts "scan: [llength $groups(clk)] top flops on clk over $::scan_chains_clk chains through the banks, [llength $groups(hclk)] on hclk"
}

# The scan enable reaches every flop of the top and each bank's pin. Left to
# repair, its buffer tree crossed the easternmost bank with 232 branches, on
# the only layer that runs east and west over the banks. The loads of each
# zone and channel go behind a buffer of their own at the middle of their
# loads, so that one branch reaches each, and repair builds the rest inside.
proc split_scan_enable {block} {
  set tree [$block findNet scan_enable_tree]
  if {$tree eq "NULL"} {
    error "no scan_enable_tree net below the scan enable's root buffer"
  }
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]

  # the loads below the root, through the buffers that placement added, which
  # go; an inverter counts as a load and keeps what hangs below it
  set sinks {}
  set buffers {}
  set nets [list $tree]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
    }
  }
  if {[llength $sinks] < $flops} {
    error "the scan enable tree reaches [llength $sinks] loads, fewer than the top's $flops scan flops"
  }
  foreach buffer $buffers {
    set output [[$buffer getFirstOutput] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set loads [dict create]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set region 0
    foreach edge $edges {
      if {$x >= [lindex $edge 1] || ($x > [lindex $edge 0] && $x - [lindex $edge 0] > [lindex $edge 1] - $x)} {
        incr region
      }
    }
    dict lappend loads $region $iterm
  }
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set count 0
  dict for {region iterms} $loads {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name "scan_enable_region_$region"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm A] connect $tree
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "scan: the scan enable splits into $count regions, [join [lmap {region iterms} $loads {llength $iterms}] {, }] loads, [llength $buffers] buffers of placement removed"
}

source flow/scan_8_banks.tcl

# Each bank's own share of the crossbar is guided into the channel in front
# of its pins: the N6 merge's control in front of the release pins, since
# release_valid returns through the member's pop gate as release_pop in the
# same cycle with about 60 ps left for the top, and the request logic in front
# of the request pins.

proc plain_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# cells that feed the given input pins, back to the nearest registers, ports or blocks
proc fan_in_cone {iterms} {
  set cells {}
  set seen [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set seen $inst 1
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}

proc registers_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc register_cones {registers} {
  set pins {}
  foreach inst $registers {
    foreach name {D SE} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return [concat $registers [fan_in_cone $pins]]
}

# a box in the channel half beside the bank, over the bank's own x range from its origin
proc channel_box {bank from to} {
  set box [$bank getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set halo [expr {round($::bank_halo * $::dbu)}]
  set left [expr {[$box xMin] + round($from * $::dbu)}]
  set right [expr {min([$box xMin] + round($to * $::dbu), [$box xMax])}]
  if {[$bank getOrient] eq "R0"} {
    set bottom [expr {[$box yMax] + $halo}]
    set top [expr {$bottom + round($::channel_half * $::dbu)}]
  } else {
    set top [expr {[$box yMin] - $halo}]
    set bottom [expr {$top - round($::channel_half * $::dbu)}]
  }
  return [list $left $bottom $right $top]
}

proc guide {block name box cells} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  set area 0.0
  # a cell that a port strip took as the far end of its unit's cone comes here
  foreach inst $cells {
    if {[$inst getRegion] eq $region} {
      continue
    }
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] removeInst $inst
    }
    $region addInst $inst
    incr count
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  lassign $box left bottom right top
  puts [format "guide %s: %d cells, %.1f um2 in %.1f x %.1f um" $name $count [expr {$area / $::dbu / $::dbu}] \
    [expr {double($right - $left) / $::dbu}] [expr {double($top - $bottom) / $::dbu}]]
}

set banks [dict create]
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set banks $index $inst
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    }
  }
}
set channel_half [expr {(double($north_bottom - $south_top) / $dbu - 2 * $bank_halo) / 2}]

# The merge guide holds the member's valid flop and the pop gate in front of
# it, over the bank's release pins. The descriptor flops and the lane's grant
# flops stay free, since the merged bus and the arbiter that feeds the grants
# span the lane's four banks.
set release_span {41.0 47.0}

# N6 merge: member k of lane n buffers bank 2k + n
for {set lane 0} {$lane < 2} {incr lane} {
  for {set member 0} {2 * $member + $lane < $num_banks} {incr member} {
    set index [expr {2 * $member + $lane}]
    set valid [registers_named $block [plain_pattern "core.xbar.n6\[$lane\].member\[$member\].buffer_valid*"]]
    if {[llength $valid] != 1} {
      error "found [llength $valid] valid flops of the N6 merge member $member of lane $lane, expected one"
    }
    set bank [dict get $banks $index]
    set pop [fan_in_cone [list [$bank findITerm release_pop]]]
    guide $block "merge_$index" [channel_box $bank {*}$release_span] [concat $pop [register_cones $valid]]
  }
}

# Each bank's request multiplexers and uplink arbitration stand in front of
# its request pins, taken from those pins back to the registers. The uplink
# grant turns on the bank's own ul_busy within the cycle, so that logic must sit
# at the pins. Logic that feeds more than one bank is left free.
set request_span {0.0 33.0}
set owner [dict create]
dict for {index bank} $banks {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {[regexp {^(dl_valid|dl_lane|dl_flow|dl_length|dl_op|ul_valid|ul_descriptor|ul_op)} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  foreach inst [fan_in_cone $pins] {
    dict lappend owner $inst $index
  }
}
dict for {index bank} $banks {
  set cells {}
  dict for {inst owners} $owner {
    if {[lsort -unique $owners] eq [list $index] && [$inst getRegion] eq "NULL"} {
      lappend cells $inst
    }
  }
  guide $block "requests_$index" [channel_box $bank {*}$request_span] $cells
}

# The round trip shares its nets with the lane's arbiter and with the enables
# of the 128 descriptor flops, whose buffer trees would otherwise string the
# pop gate along their far ends. Each net of the round trip keeps only its own
# loads, and the rest go behind a buffer of their own beside the driver.
proc isolate_loads {block net keep name} {
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    return ""
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::merge_split_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  return $buffer
}

set merge_split_buffer BUFx4f_ASAP7_75t_R
set splits 0
foreach region [$block getRegions] {
  if {![regexp {^merge_(\d+)$} [$region getName] -> index]} {
    continue
  }
  set bank [dict get $banks $index]
  set members [$region getRegionInsts]
  set keep [concat $members [list $bank]]
  set nets [list [[$bank findITerm release_valid] getNet]]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set buffer [isolate_loads $block $net $keep "merge_split_${index}_[incr splits]"]
    if {$buffer ne ""} {
      $region addInst $buffer
    }
  }
}
puts "merge: $splits round-trip nets keep their own loads"

# Repair gives many of the buffers on long nets the region of a cell that
# they serve, wherever they stand, and legalization would then drag them up to
# 400 um back into it. At the top the regions therefore guide global placement
# and repair only, and are taken away before legalization.
proc release_regions {block} {
  set count 0
  foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
      incr count
    }
    odb::dbRegion_destroy $region
  }
  puts "regions: $count cells let go before legalization"
}

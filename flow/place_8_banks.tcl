source flow/scan_8_banks.tcl

# Each bank's own share of the crossbar is guided into the half of its
# channel in front of its pins: the N6 merge's control in front of the release
# pins, since release_valid returns through the member's pop gate as
# release_pop in the same cycle with about 60 ps left for the top, the request
# logic in front of the request pins, and the counter snapshots in front of
# the counter pins.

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

# The OR chains that the RTL keeps above four banks: each link net carries a
# bank's word joined to the words before it. A bank's share of a chain is the
# gates that drive its links, with their fan-in back to registers, stopping at
# the links of the other banks. Returns a dictionary from bank to cells.
proc chain_cells {block regex bank_of} {
  set links [dict create]
  foreach net [$block getNets] {
    if {[regexp $regex [plain_name [$net getName]] -> a b]} {
      dict set links $net [apply $bank_of $a $b]
    }
  }
  if {[dict size $links] == 0} {
    error "found no link nets like $regex"
  }
  set cells [dict create]
  dict for {net index} $links {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict lappend cells $index $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![dict exists $links [$pin getNet]]} {
          lappend pins $pin
        }
      }
    }
    foreach inst [fan_in_cone $pins] {
      dict lappend cells $index $inst
    }
  }
  dict for {index list} $cells {
    dict set cells $index [lsort -unique $list]
  }
  return $cells
}

proc instances_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Each bank's share of its channel is the half in front of its pin edge; a
# guide takes the rows of that half over the pins that its cells serve.
proc channel_half {bank} {
  set box [$bank getBBox]
  set partner [dict get $::banks [expr {[dict get $::bank_indices $bank] ^ 1}]]
  set other [$partner getBBox]
  set halo [expr {round($::bank_halo * $::dbu)}]
  if {[$bank getOrient] eq $::bank_orientation(even)} {
    set middle [expr {([$box xMax] + [$other xMin]) / 2}]
    return [list [expr {[$box xMax] + $halo}] $middle]
  }
  set middle [expr {([$other xMax] + [$box xMin]) / 2}]
  return [list $middle [expr {[$box xMin] - $halo}]]
}

proc pin_span {bank pattern} {
  set low ""
  set high ""
  foreach iterm [$bank getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  if {$low eq ""} {
    error "bank [$bank getName] has no pin like $pattern"
  }
  set margin [expr {round($::guide_margin * $::dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {max([$core yMin], $low - $margin)}] [expr {min([$core yMax], $high + $margin)}]]
}

proc channel_box {bank pattern} {
  lassign [channel_half $bank] left right
  lassign [pin_span $bank $pattern] bottom top
  return [list $left $bottom $right $top]
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  return $area
}

# A guide is closed to all other cells, so its box keeps only the height that
# its cells fill at half density, about the middle of the span it was given.
proc guide {block name box cells {extent fit}} {
  lassign $box left bottom right top
  set need [expr {round(2.0 * [cells_area $cells] / ($right - $left))}]
  set need [expr {max($need, round(4 * $::row_height * $::dbu))}]
  if {$extent eq "fit" && $need < $top - $bottom} {
    set bottom [expr {($bottom + $top - $need) / 2}]
    set top [expr {$bottom + $need}]
    set box [list $left $bottom $right $top]
  }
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
set bank_indices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set banks $index $inst
    dict set bank_indices $inst $index
  }
}
set guide_margin 2.0

# N6 merge: member k of lane n buffers bank 2k + n. The member's valid flop
# and the pop gate in front of it stand at the bank's release pins, and so do
# its descriptor flops and its gates of the lane's OR chain, which the RTL
# keeps above four banks so that one 128-bit bus a lane crosses each bank.
# The descriptor bits go in slices up the pins' span, so that the chains
# cross the banks over the span's whole height: left to the placer, every
# chain gate stood within 10 um of the south edge, drawn toward the N6 egress
# in the south-west, and both lanes' buses ran out of M6 tracks there.
# The lane's grant flops stay free, since the arbiter that feeds them spans
# the lane's four banks.
set merge_links [chain_cells $block {^core\.xbar\.n6\[(\d+)\]\.merge_chain\.link\[(\d+)\]$} \
  {{lane bit} {list [expr {2 * ($bit / 128) + $lane}] [expr {($bit % 128) * $::merge_slices / 128}]}}]
set round_trip [dict create]
for {set lane 0} {$lane < 2} {incr lane} {
  for {set member 0} {2 * $member + $lane < $num_banks} {incr member} {
    set index [expr {2 * $member + $lane}]
    set valid [registers_named $block [plain_pattern "core.xbar.n6\[$lane\].member\[$member\].buffer_valid*"]]
    if {[llength $valid] != 1} {
      error "found [llength $valid] valid flops of the N6 merge member $member of lane $lane, expected one"
    }
    set bank [dict get $banks $index]
    set cells [concat [fan_in_cone [list [$bank findITerm release_pop]]] [register_cones $valid]]
    dict set round_trip $index $cells
    set descriptors [registers_named $block [plain_pattern "core.xbar.n6\[$lane\].member\[$member\].buffer_desc*"]]
    if {[llength $descriptors] != 128} {
      error "found [llength $descriptors] descriptor flops of the N6 merge member $member of lane $lane, expected 128"
    }
    set slices [dict create]
    foreach flop $descriptors {
      if {![regexp {buffer_desc\[(\d+)\]} [plain_name [$flop getName]] -> bit]} {
        error "no bit in the name of [$flop getName]"
      }
      dict lappend slices [expr {$bit * $merge_slices / 128}] {*}[register_cones [list $flop]]
    }
    for {set slice 0} {$slice < $merge_slices} {incr slice} {
      if {![dict exists $merge_links [list $index $slice]]} {
        error "found no N6 merge chain gates of bank $index in slice $slice"
      }
      dict lappend slices $slice {*}[dict get $merge_links [list $index $slice]]
    }
    lassign [channel_box $bank {^release_}] left bottom right top
    set taken [dict create]
    foreach inst $cells {
      dict set taken $inst 1
    }
    for {set slice 0} {$slice < $merge_slices} {incr slice} {
      set slice_cells {}
      foreach inst [lsort -unique [dict get $slices $slice]] {
        if {![dict exists $taken $inst]} {
          lappend slice_cells $inst
          dict set taken $inst 1
        }
      }
      set low [expr {$bottom + ($top - $bottom) * $slice / $merge_slices}]
      set high [expr {$bottom + ($top - $bottom) * ($slice + 1) / $merge_slices}]
      guide $block "merge_${index}_$slice" [list $left $low $right $high] $slice_cells full
    }
    guide $block "merge_$index" [list $left $bottom $right $top] $cells
  }
}

# Each bank's results join the row's OR chain toward the egress beside its
# result pins, which the RTL keeps above four banks, so that one 32-bit bus a
# lane crosses each bank. Gathered by the placer at the east zone, the eight
# banks' results crowded the north-east corner.
set result_links [chain_cells $block {^core\.xbar\.result_chain\.link\[((\d+))\]$} {{bit unused} {expr {$bit / 64}}}]
dict for {index bank} $banks {
  if {![dict exists $result_links $index]} {
    error "found no result chain gates of bank $index"
  }
  guide $block "results_$index" [channel_box $bank {^dl_result_}] [lsort -unique [dict get $result_links $index]]
}

# Each bank accepts an access issue beside its pins and registers the
# rejection of a follow-on there, so that register and its fan-in go with the
# uplink requests. The pending uplink table operation clears on the bank's own
# ul_busy within the cycle, so its flop stands there as well. The taken slot is
# registered at the ingress instead (below).
set accepts [dict create]
dict for {index bank} $banks {
  set prefix [plain_pattern "core.xbar.bank\[$index\]"]
  set registers [concat [registers_named $block "$prefix.offer.rejected_*"] [registers_named $block "$prefix.ul_op_pending*"]]
  if {[llength $registers] == 0} {
    error "found no accept registers of bank $index"
  }
  dict set accepts $index $registers
}

# Each bank's request multiplexers and uplink arbitration stand in front of
# its request pins, taken from those pins back to the registers. The uplink
# grant turns on the bank's own ul_busy within the cycle, so that logic must sit
# at the pins. Logic that feeds more than one bank is left free, and logic
# that feeds both of a bank's request groups goes with the uplink.
set request_groups {downlink {^dl_(valid|lane|flow|length|op)} uplink {^ul_(valid|descriptor|op)}}
set owner [dict create]
set group_of [dict create]
dict for {index bank} $banks {
  foreach {name pattern} $request_groups {
    set pins {}
    foreach iterm [$bank getITerms] {
      if {[regexp $pattern [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    set cone [fan_in_cone $pins]
    if {$name eq "uplink"} {
      set cone [concat $cone [register_cones [dict get $accepts $index]]]
    }
    foreach inst $cone {
      dict lappend owner $inst $index
      dict set group_of $inst $name
    }
  }
}
dict for {index bank} $banks {
  foreach {name pattern} $request_groups {
    set cells {}
    dict for {inst owners} $owner {
      if {[lsort -unique $owners] eq [list $index] && [dict get $group_of $inst] eq $name && [$inst getRegion] eq "NULL"} {
        lappend cells $inst
      }
    }
    if {$name eq "downlink"} {
      set flag [registers_named $block [plain_pattern "core.xbar.bank\[$index\].op_flag"].*]
      if {[llength $flag] != 1} {
        error "found [llength $flag] table operation flags of bank $index, expected one"
      }
      lappend cells {*}$flag
    }
    guide $block "${name}_requests_$index" [channel_box $bank $pattern] $cells
  }
}

# The downlink grants are worked out from the two lanes' requests, the
# pending table operation and each bank's priority flop, all of which start in
# the west zone, and they return to the lanes' skid and credit logic there in
# the same cycle. Beside the banks they crossed the row out and back
# (-172.9 ps at r0_valid to skid_valid), so the grant logic and the priority
# flops go to the west zone, and only each bank's valid, lane and multiplexer
# select leave it. The cells are those that feed the downlink ingress's
# registers, taken from the request guides and from no guide.
set core [$block getCoreArea]
set banks_left [$core xMax]
dict for {index bank} $banks {
  set banks_left [expr {min($banks_left, [[$bank getBBox] xMin])}]
}
set grant_left [expr {[$core xMin] + round($west_port_strip * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $bank_master} {
    set grant_left [expr {max($grant_left, [[$inst getBBox] xMax] + round($bank_halo * $dbu))}]
  }
}
set grant_right [expr {$banks_left - round($bank_halo * $dbu)}]
# the credit return's stage stands mid-core and its cone comes from the east
set ingress [lmap inst [registers_named $block "core.dl_ingress_*"] {
  expr {[string match *credit_stage* [plain_name [$inst getName]]] ? [continue] : $inst}
}]
set priority [registers_named $block "core.xbar.dl_priority*"]
if {[llength $ingress] == 0 || [llength $priority] != $num_banks} {
  error "found [llength $ingress] downlink ingress flops and [llength $priority] downlink priority flops, expected some and $num_banks"
}
# An inverter behind a flop's inverted output serves all of the flop's loads,
# and taken here it sent a bank's own operation flag and the register unit's
# table select to the west zone and back, so it stays free.
proc behind_flop {inst} {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set grant_cells {}
foreach inst [concat [register_cones $ingress] [register_cones $priority]] {
  set region [$inst getRegion]
  if {([is_flop $inst] && ![string match core.xbar.* [plain_name [$inst getName]]]) || [behind_flop $inst]} {
    continue
  }
  if {$region eq "NULL" || [string match downlink_requests_* [$region getName]]} {
    lappend grant_cells $inst
  }
}
guide $block downlink_grant [list $grant_left [$core yMin] $grant_right [$core yMax]] [lsort -unique $grant_cells]

# The counter snapshots stand at the bank's counter pins with the bank's word
# select flops, and the channel's gates of the read multiplexer, whose words
# the RTL keeps above four banks, stand with the channel's even bank, so that
# one 32-bit word a channel, not 128 counter bits a bank, crosses the banks.
set counter_links [chain_cells $block {^core\.regs\.counter_chain\.()pair\[(\d+)\]$} {{unused bit} {expr {2 * ($bit / 32)}}}]
dict for {index bank} $banks {
  set snapshots [registers_named $block [plain_pattern "core.regs.snapshot_bank\[$index\]"].*]
  set selects [registers_named $block [plain_pattern "core.regs.counter_chain.bank\[$index\]"].*]
  if {[llength $snapshots] == 0 || [llength $selects] == 0} {
    error "found [llength $snapshots] counter snapshot flops and [llength $selects] word select flops of bank $index"
  }
  set cells [concat $snapshots $selects]
  if {[dict exists $counter_links $index]} {
    set cells [concat $cells [dict get $counter_links $index]]
  } elseif {$index % 2 == 0} {
    error "found no counter read gates of the channel of bank $index"
  }
  guide $block "snapshots_$index" [channel_box $bank {^count_}] [lsort -unique $cells]
}

# Each bank's table response stage and its clock gate stand at the bank's
# read-back pins, and the gates that join the channel's two responses with
# the channel's even bank, so that one 64-bit bus a channel crosses the banks
# to the register unit.
set read_links [chain_cells $block {^core\.read_stage\.()pair\[(\d+)\]$} {{unused bit} {expr {2 * ($bit / 64)}}}]
dict for {index bank} $banks {
  set stage [instances_named $block [plain_pattern "core.read_stage.bank\[$index\]"].*]
  if {[llength $stage] < 65} {
    error "found [llength $stage] cells of bank $index's table response stage, expected its 65 flops and clock gate"
  }
  if {[dict exists $read_links $index]} {
    set stage [concat $stage [dict get $read_links $index]]
  } elseif {$index % 2 == 0} {
    error "found no read data gates of the channel of bank $index"
  }
  guide $block "read_stage_$index" [channel_box $bank {^op_}] [lsort -unique $stage]
}

# Stages that the RTL adds above four banks. Each access lane's issue is
# chosen a cycle ahead from the slots at the access ingress, so the issue
# registers stand with it in the east zone beside the access pins, with their
# fan-in. The register unit takes each bank's table response into its own
# stage in the east zone, under the AHB strip. The downlink credit return
# crosses the whole row, and its stage stands in the channel nearest the
# middle of the core. The east zone's guides keep to its column inside the
# port strips.
set core [$block getCoreArea]
set banks_left [$core xMax]
set banks_right 0
dict for {index bank} $banks {
  set banks_left [expr {min($banks_left, [[$bank getBBox] xMin])}]
  set banks_right [expr {max($banks_right, [[$bank getBBox] xMax])}]
}
set east_left [expr {$banks_right + round($bank_halo * $dbu)}]
set east_right [expr {[$core xMax] - round($port_strip_depth * $dbu)}]

set issue [registers_named $block "core.xbar.issue.*"]
if {[llength $issue] == 0} {
  error "found no issue registers of the access lanes"
}
# The take of each bank starts the next choice, so its flop stands here and
# the row is crossed on its way in, where the bank's ul_busy leaves the most
# time.
set takes [registers_named $block "core.xbar.bank*.ul_taken_*"]
if {[llength $takes] != 2 * [dict size $banks]} {
  error "found [llength $takes] take flops of the banks, expected [expr {2 * [dict size $banks]}]"
}
set issue [concat $issue $takes]
set low ""
set high ""
foreach bterm [$block getBTerms] {
  if {[string match acc_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
}
# A cell that also feeds a bank's request pins stays at the bank: the inverter
# of a bank's busy flag, taken into this guide, sent the bank's own ul_busy to
# ul_valid round trip across the row (-270.8 ps).
set issue_cells {}
foreach inst [register_cones $issue] {
  set region [$inst getRegion]
  if {$region eq "NULL" || ![string match *_requests_* [$region getName]]} {
    lappend issue_cells $inst
  }
}
# The lanes' issue multiplexers, shared by every bank, stand with the issue
# registers too: drawn toward the banks, they took 254 of the slot bits of
# lane 0 over the easternmost bank before choosing 128 of them.
set descriptor_pins {}
dict for {index bank} $banks {
  foreach iterm [$bank getITerms] {
    if {[string match ul_descriptor* [[$iterm getMTerm] getName]]} {
      lappend descriptor_pins $iterm
    }
  }
}
foreach inst [fan_in_cone $descriptor_pins] {
  if {[$inst getRegion] eq "NULL"} {
    lappend issue_cells $inst
  }
}
guide $block issue [list $east_left $low $east_right $high] [lsort -unique $issue_cells]

set responses [registers_named $block "core.regs.read_stage.*"]
if {[llength $responses] == 0} {
  error "found no table response stage flops of the register unit"
}
set high [$core yMax]
set strip [$block findRegion ports_h]
if {$strip ne "NULL"} {
  foreach box [$strip getBoundaries] {
    set high [expr {min($high, [$box yMin])}]
  }
}
set depth [expr {round(2.0 * [cells_area $responses] / ($east_right - $east_left))}]
guide $block responses [list $east_left [expr {$high - $depth}] $east_right $high] $responses

set credits [registers_named $block "core.dl_ingress_*.credit_stage.*"]
if {[llength $credits] == 0} {
  error "found no credit return stage flops of the downlink ingress"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set nearest ""
dict for {index bank} $banks {
  if {$index % 2 == 0} {
    set left [lindex [channel_half $bank] 0]
    set right [lindex [channel_half [dict get $banks [expr {$index + 1}]]] 1]
    if {$nearest eq "" || abs(($left + $right) / 2 - $middle) < abs(([lindex $nearest 0] + [lindex $nearest 1]) / 2 - $middle)} {
      set nearest [list $left $right]
    }
  }
}
set height [expr {round(4.0 * $row_height * $dbu)}]
set bottom [expr {([$core yMin] + [$core yMax] - $height) / 2}]
guide $block credits [list [lindex $nearest 0] $bottom [lindex $nearest 1] [expr {$bottom + $height}]] $credits

# The reset stage registers stand mid-height in the zone or beside the bank
# that they serve: the west ones between the path-metrics column and bank 0,
# the east ones in the east zone, and each bank's at its reset pin.
set reset_height [expr {round(4.0 * $row_height * $dbu)}]
set reset_bottom [expr {([$core yMin] + [$core yMax] - $reset_height) / 2}]
set reset_top [expr {$reset_bottom + $reset_height}]
set west_left [expr {[$core xMin] + round($west_port_strip * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $bank_master} {
    set west_left [expr {max($west_left, [[$inst getBBox] xMax] + round($bank_halo * $dbu))}]
  }
}
set west_right [expr {$banks_left - round($bank_halo * $dbu)}]
foreach {zone left right} [list west $west_left $west_right east $east_left $east_right] {
  set registers [concat [registers_named $block "core.reset_stage.${zone}_reset_reg*"] \
    [registers_named $block "core.reset_stage.${zone}_port_reset_reg*"]]
  if {[llength $registers] != 2} {
    error "found [llength $registers] reset stage flops of the $zone zone, expected two"
  }
  guide $block "${zone}_reset" [list $left $reset_bottom $right $reset_top] $registers
}
dict for {index bank} $banks {
  set registers [registers_named $block [plain_pattern "core.reset_stage.bank_reset_reg\[$index\]"]*]
  if {[llength $registers] != 1} {
    error "found [llength $registers] reset stage flops of bank $index, expected one"
  }
  # the inverter behind the flop's inverted output, which the downlink grant
  # guide took for the priority flops' reset, stands at the pin too
  guide $block "bank_reset_$index" [channel_box $bank {^rst$}] [concat $registers [fan_in_cone [list [$bank findITerm rst]]]]
}

# The zones' units stand in their zone: left free, the placer drew the tunnel
# egress's entries along the whole row toward the banks' result pins, and a
# read select then crossed the row out and back (-65.5 ps). A unit's flops and
# their input cones go to the zone, except cells that an earlier guide took,
# flops that serve one bank or the middle of the row, and the gates that take
# a bank's outputs first, which stay free between the bank and the zone.
# The payload delay lines and the tunnel egress entries that take them run the
# widest bus from the west zone to the east zone. Left to the placer, the second
# lane's stood in the north, and the bus took the north band over the banks,
# where the banks' downlink pins already fill M6 and the channels. Both stand
# in the middle band of their zones, where M6 over the banks is free.
set band_bottom [expr {[$core yMin] + round($payload_band_bottom * $dbu)}]
set band_top [expr {[$core yMin] + round($payload_band_top * $dbu)}]
set band_bottom [expr {[$core yMin] + round($payload_band_bottom * $dbu)}]
set band_top [expr {[$core yMin] + round($payload_band_top * $dbu)}]
set east_band_bottom [expr {[$core yMin] + round($east_payload_band_bottom * $dbu)}]
set east_band_top [expr {[$core yMin] + round($east_payload_band_top * $dbu)}]
foreach {zone pattern left right bottom top} [list west core.dl_ingress_*.delay* $grant_left $grant_right $band_bottom $band_top \
  east core.tun_egress_*.entry* $east_left $east_right $east_band_bottom $east_band_top] {
  set flops [registers_named $block $pattern]
  if {[llength $flops] == 0} {
    error "found no flops like $pattern"
  }
  set cells {}
  foreach inst [register_cones $flops] {
    if {[$inst getRegion] eq "NULL"} {
      lappend cells $inst
    }
  }
  guide $block "${zone}_payload" [list $left $bottom $right $top] $cells full
}

# A gate in the cones of both zones, such as the table select that the path
# metrics and the register unit decode alike, stays free too.
set zone_cone [dict create]
foreach {zone modules} [list west $west_zone_modules east $east_zone_modules] {
  foreach module $modules {
    foreach inst [unit_cells $block $module] {
      dict set zone_cone $zone $inst 1
    }
  }
}
foreach {zone modules left right} [list west $west_zone_modules $grant_left $grant_right \
  east $east_zone_modules $east_left $east_right] {
  set other [dict get $zone_cone [expr {$zone eq "west" ? "east" : "west"}]]
  set cells {}
  foreach module $modules {
    foreach inst [unit_cells $block $module] {
      if {[$inst getRegion] ne "NULL" || [name_in_patterns [$inst getName] $zone_free_patterns] || [dict exists $other $inst]} {
        continue
      }
      set from_bank 0
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$pin getNet] getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $bank_master} {
            set from_bank 1
          }
        }
      }
      if {!$from_bank} {
        lappend cells $inst
      }
    }
  }
  guide $block "${zone}_zone" [list $left [$core yMin] $right [$core yMax]] [lsort -unique $cells] full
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
  set members [dict get $round_trip $index]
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

# Each bank's reset register also clears the flops that stand beside the bank
# for it (its counter snapshots, read stage and priority), and their buffer
# tree, taken first, put the bank's rst pin, whose setup inside the bank is
# long, 174 ps past the register. The pin keeps the register's net alone.
set resets 0
dict for {index bank} $banks {
  set net [[$bank findITerm rst] getNet]
  if {$net eq "NULL"} {
    error "the rst pin of bank $index is not connected"
  }
  set buffer [isolate_loads $block $net [list $bank] "bank_reset_split_$index"]
  if {$buffer ne ""} {
    [$block findRegion "bank_reset_$index"] addInst $buffer
    incr resets
  }
}
puts "reset: $resets bank rst pins keep their register's net alone"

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

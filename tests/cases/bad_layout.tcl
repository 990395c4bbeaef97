# Makes one bad layout for the self-test of the checks, from a database of the
# flow (BAD_SOURCE) into BAD_TARGET. Its output is generated, never committed.
source flow/settings.tcl
source flow/settings_back.tcl

set kind $::env(BAD_KIND)
set source $::env(BAD_SOURCE)
set target $::env(BAD_TARGET)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

switch $kind {
  macro_moved {
    # the westmost slot memory, 10 um down from the north edge
    set slots {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend slots $inst
      }
    }
    set inst [lindex [lsort -command by_x $slots] 0]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - 10 * $dbu}]
    $inst setPlacementStatus $status
    puts "moved [$inst getName] 10 um south"
  }
  pin_moved {
    # cls_0_valid from the west edge to the same height on the east edge
    set bterm [$block findBTerm cls_0_valid]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set bottom [$box yMin]
    set top [$box yMax]
    set right [[$block getDieArea] xMax]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$right - $width}] $bottom $right $top
    $pin setPlacementStatus PLACED
    puts "moved cls_0_valid to the east edge"
  }
  unrouted {
    # the wire of the net from cls_0_valid
    set net [[$block findBTerm cls_0_valid] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "removed the wire of [$net getName]"
  }
  slvt {
    # standard cells swapped to their SLVT twin until 30 % are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
      }
      lappend cells $inst
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
    set wanted [expr {int(0.3 * [llength $cells])}]
    foreach inst $cells {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_[RL]$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "$slvt of [llength $cells] cells SLVT"
  }
  slow_leaf {
    # one leaf buffer of the clock tree becomes a delay cell
    set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
    set done ""
    foreach inst [lsort -command by_x [$block getInsts]] {
      if {![string match BUFx12*_ASAP7_75t_L [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads [lmap iterm [[$output getNet] getITerms] {[$iterm getMTerm] getName}]
      if {[llength $loads] > 4 && [lsearch -exact $loads CLK] >= 0} {
        $inst swapMaster $delay_cell
        set done [$inst getName]
        break
      }
    }
    if {$done eq ""} {
      error "no leaf buffer of the clock tree found"
    }
    puts "$done is now [$delay_cell getName]"
  }
  default {
    error "unknown kind $kind"
  }
}

write_db $target

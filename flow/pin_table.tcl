set interfaces {
  cls_* classifier
  tun_* "tunnel egress"
  acc_0_* "access uplink 3GPP"
  acc_1_* "access uplink non-3GPP"
  n6_* "N6 uplink"
  prb_* probe
  scan_* scan
  clk clock
  hclk clock
  rst_n reset
  hresetn reset
  h* AHB-Lite
}
set revision_name [string toupper $revision]

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set interface ""
  foreach {pattern label} $interfaces {
    if {[string match $pattern $name]} {
      set interface $label
      break
    }
  }
  if {$interface eq ""} {
    error "port $name belongs to no interface"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "port $name has [llength $shapes] pin shapes, expected one"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$die xMin]}] \
    east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  lappend rows [list $name $interface $edge [[$box getTechLayer] getName] \
    [format %.4f [expr {$x / $micron}]] [format %.4f [expr {$y / $micron}]]]
}

# This wrote the committed pin tables of release 1.0. They are now the pin
# map that the floorplan and revision B read, and sign-off holds what this
# writes equal to them, byte for byte.
set held_by [dict get {A "the floorplan" B "the revision-B ECO"} $revision_name]
set channel [open $pin_table w]
puts $channel "# pin map of revision $revision_name, an input of $held_by, written again by make handoff (flow/pin_table.tcl) from the routed database"
puts $channel "port,interface,edge,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel

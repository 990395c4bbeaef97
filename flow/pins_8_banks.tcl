source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $floorplan_database
if {[file exists $pin_map_top]} {
  error "$pin_map_top exists and is an input of the floorplan"
}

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
    lappend shapes {*}[$bpin getBoxes]
  }
  if {[llength $shapes] != 1} {
    error "port $name has [llength $shapes] pin shapes, expected one"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  lappend rows [list $name $interface $edge [[$box getTechLayer] getName] \
    [format %.4f [expr {$x / $micron}]] [format %.4f [expr {$y / $micron}]]]
}

set channel [open $pin_map_top w]
puts $channel "# pin map of the 8-bank top, an input of its floorplan, written once by flow/pins_8_banks.tcl (make top_pins) from the first floorplan that closed timing at placement"
puts $channel port,interface,edge,layer,x_um,y_um
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel
puts "[llength $rows] pins written to $pin_map_top"

# A bank floorplan whose channel between the two register files holds no
# rows, as a channel narrower than the least tapped row would leave it. The
# uplink live state's pins face that channel, so the floorplan check must fail
# it. Reads BAD_SOURCE, writes BAD_TARGET; the output is generated, never
# committed.
set ::env(FLOW_DESIGN) atsss_bank
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box($inst) [$inst getBBox]
  }
}
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [array names box]] west east
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= [$box($west) xMax] && [$row_box xMax] <= [$box($east) xMin]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows from the register channel"
write_db $::env(BAD_TARGET)

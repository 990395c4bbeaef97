# A bank floorplan whose pin channel between the uplink live state and the
# slot macro holds no rows, as a channel narrower than the least tapped row
# would leave it. The floorplan check must fail it. Reads BAD_SOURCE, writes
# BAD_TARGET; the output is generated, never committed.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {set slots [$inst getBBox]}
    fakeregfile_128x64 {
      if {[string match uplink* [$inst getName]]} {
        set live [$inst getBBox]
      }
    }
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$live xMax] && [$box xMax] <= [$slots xMin]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows from the pin channel"
write_db $::env(BAD_TARGET)

# A bank grid without the strap pair over the channel between the register
# files, which is the only one that reaches the channel's rows, so that they
# are cut off from the supply pins. The bank's drop check must fail it. Reads
# BAD_SOURCE, writes BAD_TARGET; the output is generated, never committed.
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
set from [$box($west) xMax]
set to [$box($east) xMin]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      set strap [expr {$layer ne "NULL" && [$layer getName] eq "M5"}]
      if {($strap || [$wire isVia]) && [$wire xMin] >= $from && [$wire xMax] <= $to} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "removed $removed grid shapes over the register channel"
write_db $::env(BAD_TARGET)

source flow/settings.tcl
source flow/settings_back.tcl

# Revision A's SS model written from the routed database with no parasitics
# read, into BAD_TARGET beside a link to the abstract, for the self-test of
# the models check.
set handoff $::env(BAD_HANDOFF)
set target $::env(BAD_TARGET)
file mkdir $target

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $handoff/$design.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_ss -cell_name $design $target/${design}_ss.lib

file delete $target/$design.lef
file link -symbolic $target/$design.lef [file normalize $handoff/$design.lef]

set reference [lindex $argv 0]
file mkdir [file dirname $reference]
set_thread_count $::env(THREADS)

source tools/libraries.tcl

# a hardened block inside the top stays a black box, compared at its pins
set blackboxes {}
if {[info exists ::env(EQUIV_BLOCKS)]} {
  foreach block $::env(EQUIV_BLOCKS) {
    lappend blackboxes -blackbox $block
  }
}

read_rtl -top $::env(EQUIV_TOP) {*}$blackboxes {*}$parameters {*}$sources

# the scan outputs are tied low in the RTL and driven by the chains after placement
remove_ports $::env(EQUIV_SCAN_OUT)

write_reference $reference

set reference [lindex $argv 0]
file mkdir [file dirname $reference]
set_thread_count $::env(THREADS)

source tools/libraries.tcl

read_rtl -top $::env(EQUIV_TOP) {*}$parameters {*}$sources

# the scan outputs are tied low in the RTL and driven by the chains after placement
remove_ports $::env(EQUIV_SCAN_OUT)

write_reference $reference

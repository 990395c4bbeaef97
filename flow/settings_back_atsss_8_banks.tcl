# the bank's own model at the fast corner
set bank_fast_liberty [file join [file dirname $bank_liberty] atsss_bank_ff.lib]
set corner_libs(fast) [lmap lib $fast_libs {expr {$lib eq $bank_liberty ? $bank_fast_liberty : $lib}}]

# the GDS takes the bank's layout in place of its abstract
lappend cell_gds $bank_gds
# The banks' clock pins need taps near the root, far from their pins, and
# more passes to find them.
set memory_tap_reach 400.0
set memory_tap_passes 6

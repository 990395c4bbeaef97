source $platform_dir/setRC.tcl

# The top's long nets run east and west over the banks, which keep M1 to M5
# for themselves, so on M6, and north and south in the channels mostly on M7,
# and they are estimated on those two layers rather than on the kit's mix of
# the lowest ones.
set_wire_rc -signal -layers {M6 M7}

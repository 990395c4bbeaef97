source $platform_dir/setRC.tcl

# The top's long nets run along the channel and over the banks, which keep
# M1 to M5 for themselves, so they are estimated on the middle layers that the
# router gives such runs rather than on the kit's mix of the lowest ones.
set_wire_rc -signal -layers {M4 M5}

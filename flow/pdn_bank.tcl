set block [ord::get_db_block]

# supplies
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The bank's grid ends at M5, whose straps are its supply pins: the top's M6
# straps cross them and join them by vias, and its buses pass above on M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 rails are joined by vias to the core straps that cross
# them. Straps of their own would be cut off from the core grid, which has no
# layer above M5 to join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $floorplan_database
  set standalone 1
} else {
  set standalone 0
}
set block [ord::get_db_block]

if {[$block findNet $power_net] ne "NULL" && [llength [[$block findNet $power_net] getSWires]] > 0} {
  puts "power grid already built"
} else {

  # supplies
  add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power $power_net -ground $ground_net

  # core grid, M7 straps are the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # default V6 arrays break the cut spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

  # macros: M4 rails tied to straps of their own, which reach the core grid
  define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  lassign $macro_m5_strap width spacing pitch offset
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

  pdngen

  if {$standalone} {
    write_db $floorplan_database
  }
}

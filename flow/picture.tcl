source flow/settings.tcl
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : $place_def}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$report_dir/3_place.png"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_def

# A pin is marked only while its net kind is shown, so the wires and vias are
# hidden instead of the nets.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer [expr {$layer in {M4 M5 M6}}]]
}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind [expr {$kind in {Signal Clock}}]]
}
lappend options -display_option {{Shape Types/Routing/Segments} false}
lappend options -display_option {{Shape Types/Routing/Vias} false}

# Rows under a pixel tall leave the cells undrawn, so the wiring demand of the
# nets (RUDY) stands for them, with filler cells hidden.
lappend options -display_option {{Instances/Physical/Fill cell} false}
lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
lappend options -display_option {Misc/Instances/Names false}

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $picture_width {*}$options $picture_file

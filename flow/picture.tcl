source flow/settings.tcl
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : $place_def}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$report_dir/3_place.png"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_def

# Cells are drawn only where a row is at least a pixel tall, hence the width.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {Misc/Instances/Names false}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $picture_width {*}$options $picture_file

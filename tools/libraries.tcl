set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_names {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

# the first library sets the units (ps, fF), the macros come last
set cell_libraries {}
foreach vt $::env(SYNTH_VT) {
  lappend cell_libraries \
    $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libraries {}
foreach macro $macro_names {
  lappend macro_libraries $library_dir/$macro.lib
}
read_liberty {*}$cell_libraries
read_liberty {*}$macro_libraries

# rtl/macros holds simulation models only, the macros come from Liberty
set sources [lsort [glob rtl/*.v]]
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}

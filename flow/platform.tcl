set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
if {[info exists ::env(DESIGN_SETTINGS)] && $::env(DESIGN_SETTINGS) ne ""} { source $::env(DESIGN_SETTINGS) }
source [file dirname [info script]]/../tools/pnr_options.tcl

set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach threshold $thresholds {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend liberty_files $lib_dir/asap7sc7p5t_[string map [list %s $threshold] $group]
  }
}
lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/fakeregfile_64x64.lib

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach threshold $thresholds {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $threshold]_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeregfile_64x64.lef
set dont_use_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

proc read_timing_views {} {
  foreach file $::liberty_files { read_liberty $file }
}

proc set_timing_model {} {
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

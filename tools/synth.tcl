lassign $argv out_dir file_list sdc_file
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# libraries: lvt ss first for the units, the rvt port driver, the macro view last
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# DFFHQx4 and the asynchronous flops have no scan twin; the x1p and xp cells are barred by the platform
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# registers stay by name and polarity so that the rtl check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
read_rtl -top vsq {*}$sources

set units {vsq_seq vsq_stores vsq_extract vsq_stq vsq_search vsq_coal vsq_l1out}
set present {}
foreach unit $units {
  foreach source $sources {
    set text [read [set channel [open $source]]]
    close $channel
    if {[regexp "module\\s+$unit\\M" $text]} { lappend present $unit; break }
  }
}
if {[llength $present]} { set_keep_hierarchy -in_place {*}$present }

read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/vsq.v

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage.tcl

set ::clock_tree_built 1
read_stage $build/9_groute.odb
free_scan_enable

route_until_clean $build/droute_drc.rpt
check_antennas -report_file $build/droute_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/10_route.odb
write_def $build/10_route.def

extract_stage 10_route
report_stage droute

source [file dirname [info script]]/platform.tcl

read_db $build/4_grid.odb

# Every flop becomes its scan twin with the same drive. SE goes to scan_en now, and SI
# stays open until the chains are stitched by place after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set twins {}
foreach {plain scan} $scan_pairs {
  dict set twins ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
}

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set flop [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins $name] "${flop}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $flop
    incr swapped
  } elseif {[string match DFF* $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}
global_connect
puts "scan: $swapped flops swapped"

write_db $build/5_scan.odb

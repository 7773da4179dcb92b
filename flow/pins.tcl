source [file dirname [info script]]/platform.tcl

read_db $build/2_floorplan.odb
source $::env(PIN_SCRIPT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $build/3_pins.odb

source [file dirname [info script]]/platform.tcl

read_db $build/3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps sit midway between the reserved M7 stripes, so that their via stacks up
# to M8 leave the stripes clear for the top level.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set pair_width [expr {2 * 0.12 + 0.072}]
set strap_offset [expr {$reserved_pitch - $pair_width / 2 - $core_x}]

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $reserved_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 3.5

# The queue banks cut the M6 mesh across their pin channel, so the channel's cells draw
# through its two M5 straps from M8 pairs 21.6 um apart. Over the banks' height an extra
# M8 pair midway between those halves the run.
set core_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set bank_low inf
set bank_high -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  if {![regexp {u_bank[0-9]} [$inst getName]]} { continue }
  set box [$inst getBBox]
  set bank_low [expr {min($bank_low, [$box yMin] / double([$block getDbUnitsPerMicron]))}]
  set bank_high [expr {max($bank_high, [$box yMax] / double([$block getDbUnitsPerMicron]))}]
}
if {$bank_low == inf} { error "no queue bank among the $macro_master instances" }
set channel_offset [expr {3.5 + $top_pitch / 2}]
set first_pair [expr {int(ceil(($bank_low - $core_y - $channel_offset) / $top_pitch))}]
set last_pair [expr {int(floor(($bank_high - $core_y - $channel_offset - $top_width - 1.0) / $top_pitch))}]
if {$last_pair < $first_pair} { error "no M8 pair fits over the queue banks ($bank_low to $bank_high um)" }
puts "grid: [expr {$last_pair - $first_pair + 1}] extra M8 pairs over the queue banks from y [expr {$core_y + $channel_offset + $first_pair * $top_pitch}] um"
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.0 -pitch $top_pitch \
  -offset [expr {$channel_offset + $first_pair * $top_pitch}] -number_of_straps [expr {$last_pair - $first_pair + 1}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 1.0 -pitch $pin_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries no straps. M6 and M8 both run east-west, so the M8 straps sit between the
# M6 pairs and join the M5 straps by stacks through M6 and M7. The cuts keep the wider
# pitch that V6 and V8 need on this kit.
# A stack from M5 to the 1.6 um M8 straps lands an M6 pad as tall as its via array,
# and M6 shapes may be at most 0.64 um across, so the array keeps four rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The sign-off analysis injects a macro's current at the middle of each of its M4 rails,
# so the macro grid puts close M5 straps across the whole macro and lifts them by stacks
# straight to M8 straps of its own, which meet the M9 pins above. The M9 pitch is below
# the macro width, so every macro is crossed by pins of both nets. Stacks that would fall
# in a reserved M7 stripe are left out by pdngen, and over the macros M6 keeps only the
# stack landings, so its tracks stay free for routing.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_stripe -grid macros -layer M8 -width $top_width -spacing 1.0 -pitch $macro_top_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

write_db $build/4_grid.odb

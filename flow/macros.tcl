set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}

# a column macro is u_col3 or, from a generate loop, g_column[3].u_col
proc find_macro {name} {
  set pattern "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|$)"
  if {[regexp {^u_col([0-9]+)$} $name -> column]} {
    set pattern "(u_col${column}|\\\[${column}\\\]\\.u_col)(\[^A-Za-z0-9_\]|$)"
  }
  foreach inst $::macros {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
  }
  error "no macro $name among [llength $::macros] $::macro_master instances"
}

proc snap {value step} { expr {round($value / $step) * $step} }

proc place {name x y orientation} {
  set inst [find_macro $name]
  set x [snap $x $::site_width]
  set y [snap $y $::row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $inst
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_object getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_object getHeight] / double($dbu)}]
set back_gap [expr {2 * [lindex $macro_halo 0]}]

# The pins lie on the macro's west edge. In each pair the west macro is mirrored (MY), so
# both face one channel that holds their wiring and hold buffers. The mask macro in the
# middle of the row faces a half-width channel of its own on its west side.
set row_plan {}
foreach name $coalescer_order {
  if {$name eq "u_mask"} {
    lset row_plan end 2 [expr {$pin_channel / 2}]
    lappend row_plan [list $name R0 $back_gap]
  } elseif {[string index $name end] % 2 == 0} {
    lappend row_plan [list $name MY $pin_channel]
  } else {
    lappend row_plan [list $name R0 $back_gap]
  }
}
set row_width [expr {[llength $row_plan] * $macro_width}]
foreach item [lrange $row_plan 0 end-1] { set row_width [expr {$row_width + [lindex $item 2]}] }

# coalescer row along the south edge
set x [expr {$core_x + $coalescer_row_centre * $core_width - $row_width / 2}]
set y [expr {$core_y + $macro_row_lift}]
foreach item $row_plan {
  lassign $item name orientation gap
  place $name $x $y $orientation
  set x [expr {$x + $macro_width + $gap}]
}
set row_east [expr {$x - [lindex $row_plan end 2]}]

# store-queue banks in the middle band, west of the search array, facing one channel
lassign $bank_channel_centre bank_x bank_y
set x [expr {$core_x + $bank_x * $core_width - $macro_width - $pin_channel / 2}]
set y [expr {$core_y + $bank_y * $core_height - $macro_height / 2}]
place [lindex $bank_order 0] $x $y MY
place [lindex $bank_order 1] [expr {$x + $macro_width + $pin_channel}] $y R0

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} { error "[$inst getName] is not placed" }
}

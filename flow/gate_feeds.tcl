# Each macro's clock gates hang on the tree buffer whose input arrival brings the macro
# pins to the registers' mean less an advance.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
set macro_gates {}
foreach item $macro_clocks {
  lassign $item iterm net_name
  set gated [$block findNet $net_name]
  $iterm connect $gated
  set gate [[$gated getFirstOutput] getInst]
  if {[$gate getMaster] ne $gate_master} { $gate swapMaster $gate_master }
  lappend macro_gates $gate
}

# the net at the head of a chain of clock buffers
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e5} { return "" }
  return $arrival
}

proc move_clock_pin {gate net} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# register clock pins, macros aside
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $macro_master} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && abs($arrival) < 1e5} { lappend arrivals $arrival }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set register_low [tcl::mathfunc::min {*}$arrivals]
set register_high [tcl::mathfunc::max {*}$arrivals]
set macro_target [expr {$register_mean - $macro_clock_advance}]
puts [format "gate_feeds: %d register clock pins, mean arrival %.1f ps, macro pins aimed at %.1f ps" \
  [llength $arrivals] $register_mean $macro_target]

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { lappend tree_buffers $inst }
}

# macro gates
# Each candidate is the input net of a tree buffer of the gate's own ungated tree within
# reach. The second round corrects each gate's delay by the arrival that the first gave.
set gate_delay [dict create]
set own_leaf [dict create]
foreach gate $macro_gates {
  set name [$gate getName]
  dict set own_leaf $name [[$gate findITerm CLK] getNet]
  dict set gate_delay $name [expr {[pin_arrival $name/GCLK] - [pin_arrival $name/CLK]}]
}
proc macro_pin_arrival {gate} {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::macro_master} {
      return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc choose_feed {gate} {
  global dbu tree_buffers feed_gates gate_delay macro_target macro_gate_reach macro_gates_per_feed macro_gate_wire_cost
  set name [$gate getName]
  set current [[$gate findITerm CLK] getNet]
  set root [tree_root $current]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / double($dbu)}]
    if {$distance > $macro_gate_reach} continue
    set feed [[$buffer findITerm A] getNet]
    if {[tree_root $feed] ne $root} continue
    set taken [expr {[dict exists $feed_gates [$feed getName]] ? [dict get $feed_gates [$feed getName]] : 0}]
    if {$feed ne $current && $taken >= $macro_gates_per_feed} continue
    set arrival [pin_arrival [$buffer getName]/A]
    if {$arrival eq ""} continue
    set expected [expr {$arrival + [dict get $gate_delay $name]}]
    set cost [expr {abs($expected - $macro_target) + $macro_gate_wire_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $feed
      set best_cost $cost
      set best_expected $expected
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "gate_feeds: $name has no feed within $macro_gate_reach um and stays where it is"
    return
  }
  if {[dict exists $feed_gates [$current getName]]} { dict incr feed_gates [$current getName] -1 }
  dict incr feed_gates [$best getName]
  move_clock_pin $gate $best
  puts [format "gate_feeds: %s on %s, %.1f um away, macro pin expected at %.1f ps" \
    $name [$best getName] $best_distance $best_expected]
}

# A gate that missed tries the feeds that the estimate ranks first, each timed in place,
# directly and through one or two clock buffers placed beside the gate, since the tree's
# levels near the macro row can lie far on either side of the target. It keeps the best
# of these and its own. A macro pin outside the registers' spread, less a guard band,
# counts as a miss of another order, by its distance from that band.
proc miss {arrival} {
  set low [expr {$::register_low + $::macro_spread_guard}]
  set high [expr {$::register_high - $::macro_spread_guard}]
  if {$arrival < $low} { return [expr {1000.0 + $low - $arrival}] }
  if {$arrival > $high} { return [expr {1000.0 + $arrival - $high}] }
  return [expr {abs($arrival - $::macro_target)}]
}

proc connect_chain {gate feed chain length} {
  [$gate findITerm CLK] disconnect
  foreach buffer $chain { [$buffer findITerm A] disconnect }
  set net $feed
  foreach buffer [lrange $chain 0 [expr {$length - 1}]] {
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  [$gate findITerm CLK] connect $net
}

proc try_feeds {gate arrival} {
  global block dbu tree_buffers feed_gates gate_delay own_leaf macro_target macro_trial_reach macro_gates_per_feed \
    macro_gate_wire_cost macro_feed_trials macro_feed_buffer macro_feed_chain
  set name [$gate getName]
  set current [[$gate findITerm CLK] getNet]
  set root [tree_root $current]
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / double($dbu)}]
    if {$distance > $macro_trial_reach} continue
    set feed [[$buffer findITerm A] getNet]
    if {$feed eq $current || [tree_root $feed] ne $root} continue
    if {[dict exists $feed_gates [$feed getName]] && [dict get $feed_gates [$feed getName]] >= $macro_gates_per_feed} continue
    set feed_arrival [pin_arrival [$buffer getName]/A]
    if {$feed_arrival eq ""} continue
    set expected [expr {$feed_arrival + [dict get $gate_delay $name]}]
    lappend ranked [list $feed [expr {abs($expected - $macro_target) + $macro_gate_wire_cost * $distance}]]
  }
  set feeds [lmap item [lrange [lsort -real -index 1 [lsort -unique -index 0 $ranked]] 0 [expr {$macro_feed_trials - 1}]] { lindex $item 0 }]
  if {[dict get $own_leaf $name] ne $current} { lappend feeds [dict get $own_leaf $name] }

  # the chain's buffers stand beside the gate, away from the macro
  set master [[ord::get_db] findMaster $macro_feed_buffer]
  set chain {}
  for {set index 0} {$index < $macro_feed_chain} {incr index} {
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_${::chain_count}_$index"]
    set net [odb::dbNet_create $block "clknet_macro_${::chain_count}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$gate_x + ($index + 1) * [[$gate getMaster] getWidth]}] $gate_y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  incr ::chain_count

  set best [list $current 0]
  set best_miss [miss $arrival]
  set best_arrival $arrival
  foreach feed $feeds {
    for {set length 0} {$length <= $macro_feed_chain} {incr length} {
      connect_chain $gate $feed $chain $length
      estimate_parasitics -placement
      set trial [macro_pin_arrival $gate]
      if {$trial ne "" && [miss $trial] < $best_miss} {
        set best [list $feed $length]
        set best_miss [miss $trial]
        set best_arrival $trial
      }
    }
  }
  lassign $best feed length
  connect_chain $gate $feed $chain $length
  foreach buffer [lrange $chain $length end] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {$feed ne $current} {
    dict incr feed_gates [$current getName] -1
    dict incr feed_gates [$feed getName]
  }
  puts [format "gate_feeds: %s on %s through %d buffers after %d trials, macro pin at %.1f ps" \
    $name [$feed getName] $length [expr {[llength $feeds] * ($macro_feed_chain + 1)}] $best_arrival]
}

set chain_count 0
# The second round takes again only the gates whose macro pins missed the target by
# more than the tolerance, with each gate's delay as the first round gave it.
set feed_gates [dict create]
foreach gate $macro_gates { choose_feed $gate }
estimate_parasitics -placement
foreach gate $macro_gates {
  set name [$gate getName]
  set arrival [macro_pin_arrival $gate]
  set feed [pin_arrival $name/CLK]
  if {$arrival eq "" || $feed eq ""} continue
  if {[miss $arrival] <= $macro_clock_tolerance} continue
  dict set gate_delay $name [expr {$arrival - $feed}]
  puts [format "gate_feeds: %s missed, macro pin at %.1f ps" $name $arrival]
  try_feeds $gate $arrival
}
estimate_parasitics -placement

# late leaves
# Where a leaf's registers sit more than the limit after the mean, its feed buffer is
# made stronger, once; a weak feed with long wires to its leaves is the usual cause.
set strong_master [[ord::get_db] findMaster $late_feed_buffer]
set upsized {}
foreach buffer $tree_buffers {
  if {![string match clkbuf_leaf_* [$buffer getName]]} continue
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set arrival [pin_arrival [[$iterm getInst] getName]/CLK]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0 || $sum / $count <= $register_mean + $late_leaf_limit} continue
  set feed [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {$feed in $upsized || ![string match BUF* [[$feed getMaster] getName]]} continue
  if {[[$feed getMaster] getWidth] >= [$strong_master getWidth]} continue
  puts [format "gate_feeds: %s, registers %.1f ps after the mean, feed %s made %s" [$buffer getName] \
    [expr {$sum / $count - $register_mean}] [$feed getName] $late_feed_buffer]
  $feed swapMaster $strong_master
  lappend upsized $feed
}
estimate_parasitics -placement

# leaf buffers left without a load
foreach buffer $tree_buffers {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  puts "gate_feeds: [$buffer getName] drives nothing and is removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

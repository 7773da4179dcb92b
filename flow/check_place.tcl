set platform $::env(PLATFORM_DIR)
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PLACED_DEF)
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]] {
  if {![string match *_FAKE.lib $file]} { read_liberty $file }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# constraints

# Every warning while the SDC is read fails the check, since most name an object or clock
# that was not found. SDC_ALLOWED lists the message IDs that are known to constrain nothing
# by design, such as an empty filter that the port budget procedure tests for.
set allowed [expr {[info exists ::env(SDC_ALLOWED)] ? $::env(SDC_ALLOWED) : {}}]
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
set unmatched {}
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level id]} {
    if {$id ni $allowed} { lappend unmatched $line }
  } elseif {[regexp -nocase {^(warning|error)} $line]} {
    lappend unmatched $line
  }
}
foreach line $unmatched { puts "      $line" }
check {[llength $unmatched] == 0} "[file tail $::env(SDC_FILE)] read with [llength $unmatched] warnings (objects or clocks not found)"

with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
set gaps [lsearch -all -inline -regexp [split $setup_messages \n] {^Warning}]

# Spare flops wait with their clock tied low, so they are the one kind of unclocked
# register allowed, and only when the warning lists nothing else.
set lines [split $setup_messages \n]
set first [lsearch -regexp $lines {^Warning: There are [0-9]+ unclocked register/latch pins\.$}]
if {$first >= 0} {
  regexp {There are ([0-9]+) } [lindex $lines $first] -> listed
  set pins [lmap line [lrange $lines [expr {$first + 1}] [expr {$first + $listed}]] { string trim $line }]
  set spares [lsearch -all -inline -regexp $pins {^spare_[0-9]+_[0-9]+_sdfhx1_[0-9]+/CLK$}]
  if {[llength $spares] == $listed && $listed == [llength $pins]} {
    set gaps [lsearch -all -inline -not -exact $gaps [lindex $lines $first]]
    puts "ok    $listed spare flops with the clock tied are not clocked"
  }
}
foreach line [lrange [split [string trim $setup_messages] \n] 0 19] { puts "      $line" }
check {[llength $gaps] == 0} "[file tail $::env(SDC_FILE)]: no unconstrained endpoint, unclocked register or missing port delay"

# macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]

# Off grid means an origin off the manufacturing grid or a signal pin off the tracks of its
# layer. Rows need not line up with a macro, because the placer snaps macros by their pins.
array set on_track {}
proc on_track {block layer coordinate} {
  set key "[$layer getName],$coordinate"
  if {![info exists ::on_track($key)]} {
    set grid [$block findTrackGrid $layer]
    set ::on_track($key) 0
    if {$grid ne "NULL"} {
      set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      set ::on_track($key) [expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}]
    }
  }
  return $::on_track($key)
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] > 0} "[llength $macros] macros"

set units [expr {double([$block getDefUnits])}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  check {[$macro isPlaced]} "$name is placed ([$macro getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name within the core"
  set off_track {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {![on_track $block $layer $centre]} { lappend off_track [$mterm getName] }
  }
  check {$x % $grid == 0 && $y % $grid == 0 && [llength $off_track] == 0} \
    "$name at ([expr {$x / $units}], [expr {$y / $units}]) on the grid, with [llength $off_track] pins off their tracks"
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
check {[llength $overlaps] == 0} "no macro overlaps another ([llength $overlaps] pairs: [join [lrange $overlaps 0 2] {, }])"

# supplies

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  check {$net ne "NULL" && [$net isSpecial]} "$supply is a special net"
  if {$net eq "NULL"} { continue }
  check {[llength [$net getBTerms]] > 0} "$supply has a supply pin"
  check {[llength [$net getSWires]] > 0} "$supply has a grid"
  if {[llength [$net getSWires]] > 0} {
    check {![catch {check_power_grid -net $supply} message]} "$supply grid is one connected supply"
  }
}

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $open_pins] == 0} "every supply pin on its supply ([llength $open_pins] open: [lrange $open_pins 0 4])"

if {$failures} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"

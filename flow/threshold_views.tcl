# A layout may hold SLVT cells that its settings do not offer to repair, such as the
# threshold swaps of a spare-cell base. Scripts that only read a layout take their
# Liberty too.
proc layout_liberty_files {} {
  if {"SLVT" in $::thresholds} { return $::liberty_files }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      set swapped 1
      break
    }
  }
  set files $::liberty_files
  if {$swapped} {
    foreach file $::liberty_files {
      if {[string match *_LVT_SS_* $file]} { lappend files [string map {_LVT_ _SLVT_} $file] }
    }
  }
  return $files
}

# SLVT Liberty of both corners, for a session whose settings offer LVT alone
proc read_slvt_corner_views {} {
  if {"SLVT" in $::thresholds} return
  foreach file $::liberty_files {
    if {[string match *_LVT_SS_* $file]} {
      set slvt [string map {_LVT_ _SLVT_} $file]
      read_liberty -corner slow $slvt
      read_liberty -corner fast [string map {_SS_ _FF_} $slvt]
    }
  }
}

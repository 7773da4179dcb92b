# options of the place-and-route program that OpenROAD lacks

# The tree builder spends skew on timing unless it is bounded.
set cts_limits [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# A short that the router left is reported by the route itself, so it does not stop
# the extraction.
set extraction_options {-allow_connection_faults}

# The router's estimates foretell its extraction only once its rules are read.
proc read_extraction_rules {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The hold repair pads ends that already meet its margin, for coupling that sign-off
# does not time. Without padding it repairs only the ends under the margin.
proc hold_padding_options {padding} {
  if {$padding} { return {} }
  return {-hold_missed_only}
}

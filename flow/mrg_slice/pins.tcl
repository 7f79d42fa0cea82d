source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_size {0.024 0.24}

# Pins go on M5 tracks, which start at 12 nm and repeat every 48 nm.
proc on_track {x} {
  expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}
}

# LANES
# North edge, lane 0 at the west, each lane's 66 pins together in a band of
# an eighth of the core's width.
set lane_width [expr {[ord::dbu_to_microns [$core dx]] / 8.0}]
set north [ord::dbu_to_microns [$die yMax]]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "lane_event\[[expr {64 * $lane + $bit}]\]"
  }
  lappend names "lane_credit\[$lane\]"
  set band_start [expr {[ord::dbu_to_microns [$core xMin]] + $lane * $lane_width}]
  set pitch [expr {$lane_width / [llength $names]}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$band_start + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# SOUTH EDGE
# Ring, scan, clocks, resets and the link to the top, together at the middle
# of the south edge with the clocks in the centre.
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set names [concat [bus ring_in 10] [bus ring_out 10] ring_rst_n ring_clk \
  [bus scan_in 9] scan_en clk rst_n [bus scan_out 9] out_credit out_valid [bus out_event 64]]
set pitch 0.24
set middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2.0}]
set clock_index [lsearch $names clk]
set south [ord::dbu_to_microns [$die yMin]]
set index 0
foreach name $names {
  set x [on_track [expr {$middle + ($index - $clock_index) * $pitch}]]
  place_pin -pin_name $name -layer M5 -location [list $x $south] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# Every port must have been placed by the lists above.
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no place"
  }
}

write_db $::env(OUTPUT)

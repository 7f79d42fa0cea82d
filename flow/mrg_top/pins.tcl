source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set south [ord::dbu_to_microns [$die yMin]]
set west [ord::dbu_to_microns [$die xMin]]
set vertical_size {0.024 0.24}
set horizontal_size {0.24 0.024}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# M5 tracks start at 12 nm and repeat every 48 nm, and M4 tracks likewise
# in y.
proc on_track {value} {
  expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}
}

# LANES
# Each lane pin stands on the north edge straight above the slice pin that
# its net reaches, so the lanes keep the matcher array's order and each
# slice sees the same short wire.
set lane_count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match lane_* $name]} continue
  set slice_pin ""
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "mrg_slice"} {
      set slice_pin $pin
    }
  }
  if {$slice_pin eq ""} {
    error "$name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size $vertical_size -force_to_die_boundary
  incr lane_count
}
if {$lane_count != 2112} {
  error "placed $lane_count lane pins, expected 2112"
}

# RESULT PORT
# South edge, centred in the gap between the two pairs of result banks, at
# three M5 tracks a pin.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set banks [lsort -real -index 0 $banks]
set result_middle [expr {([lindex $banks 1 1] + [lindex $banks 2 0]) / 2.0}]
set names [concat result_ready result_valid [bus result_event 64]]
set pitch 0.144
set start [expr {$result_middle - ([llength $names] - 1) * $pitch / 2.0}]
set index 0
foreach name $names {
  set x [on_track [expr {$start + $index * $pitch}]]
  place_pin -pin_name $name -layer M5 -location [list $x $south] -pin_size $vertical_size -force_to_die_boundary
  incr index
}

# CLOCKS, RESETS, RING AND SCAN
# West edge on M4, under the slice row, with clk in the middle so that the
# trunk runs east along the channel under u_slice0 and u_slice1.
set names [concat [bus ring_in 10] [bus ring_out 10] ring_rst_n ring_clk \
  [bus scan_in 14] scan_en clk rst_n [bus scan_out 14]]
set pitch 0.24
set slice_bottom [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
set clock_y [expr {$slice_bottom / 2.0}]
set clock_index [lsearch $names clk]
set index 0
foreach name $names {
  set y [on_track [expr {$clock_y + ($clock_index - $index) * $pitch}]]
  place_pin -pin_name $name -layer M4 -location [list $west $y] -pin_size $horizontal_size -force_to_die_boundary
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

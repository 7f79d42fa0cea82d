source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]

# LANE RECEIVERS
# Each lane's receiver (skid entries, parity check, progress key) must sit
# under its own pins. Left free, the placer mirrors the lanes, lane 0's
# receiver by about 100 um, and every lane event then crosses the slice in
# its arrival cycle. Each group is kept in the band under its lane's pins,
# as deep as the receiver's cells need at the band's density. The regions
# are not exclusive, so the merge leaves and buffers may share them.
set core [$block getCoreArea]
for {set lane 0} {$lane < 8} {incr lane} {
  set left [expr {[$core xMin] + $lane * [$core dx] / 8}]
  set right [expr {[$core xMin] + ($lane + 1) * [$core dx] / 8}]

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "g_lane\\\[$lane\\\].u_lane_rx/*" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {[llength $members] < 500} {
    error "lane group $lane holds [llength $members] cells"
  }
  set width [ord::dbu_to_microns [expr {$right - $left}]]
  set rows [expr {int(ceil($area / $width / $::env(LANE_BAND_DENSITY) / 0.27))}]
  set bottom [expr {[$core yMax] - $rows * [ord::microns_to_dbu 0.27]}]

  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region $left $bottom $right [$core yMax]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "lane %d: %d cells, %.1f um2, in %d rows from x %.2f to %.2f" $lane [llength $members] $area $rows \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

write_db $::env(OUTPUT)

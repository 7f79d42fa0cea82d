source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# A leaf of 40 SE pins (42 fF) and its wire within a 40 um half-perimeter
# stays under about 70 fF, where BUFx12_R switches in about 100 ps at SS. A
# trunk branch is at most 80 um long. On the estimate's wire that adds about
# 40 ps of slew at SS (ln 9 times 0.5 r c L^2), and 250 ps is reached near
# 200 um. The RVT buffer leaks a seventh of the LVT one, and the enable is
# static in mission mode.
set port_name [setting SCAN_ENABLE_PORT scan_en]
set buffer_cell [setting SCAN_ENABLE_BUFFER BUFx12_ASAP7_75t_R]
set leaf_sinks [setting SCAN_ENABLE_LEAF_SINKS 40]
set leaf_span [setting SCAN_ENABLE_LEAF_SPAN 40]
set fanout [setting SCAN_ENABLE_FANOUT 8]
set wire_limit [setting SCAN_ENABLE_WIRE 80]
set slew_limit [setting SCAN_ENABLE_SLEW_LIMIT 250]

set buffer_master [[ord::get_db] findMaster $buffer_cell]
if {$buffer_master eq "NULL"} {
  error "no cell $buffer_cell"
}
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no connected port $port_name"
}
set port_net [$port getNet]

# SINKS
# Every load of the port's net is a sink, and buffers already on it are
# followed and taken out, so the stage can run again on its own output.
proc location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      if {$net eq $port_net} {
        error "$port_name is also driven by [$inst getName]"
      }
      continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
      $inst setDoNotTouch 0
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending $output
      }
    } else {
      lappend sinks [concat [location $pin] [list $pin]]
    }
  }
}
if {[llength $sinks] == 0} {
  error "$port_name has no sinks"
}

foreach sink $sinks {
  [lindex $sink 2] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan enable: [llength $sinks] sinks, [llength $old_buffers] old buffers removed"

# TREE BUILDING
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set tree_buffers {}
set tree_nets {}
set targets [dict create]
set counts [dict create leaf 0 trunk 0 repeater 0 root 0]

# A buffer is centred on its target inside the core and legalized later.
proc add_buffer {kind x y} {
  global block buffer_master core_box buffer_width buffer_height tree_buffers targets counts
  lassign $core_box x_min y_min x_max y_max
  set left [expr {min(max($x - $buffer_width / 2, $x_min), $x_max - $buffer_width)}]
  set bottom [expr {min(max($y - $buffer_height / 2, $y_min), $y_max - $buffer_height)}]
  dict incr counts $kind
  set name scan_enable_$kind
  if {$kind ne "root"} {
    append name _[dict get $counts $kind]
  }
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus PLACED
  lappend tree_buffers $inst
  dict set targets $name [list $left $bottom]
  return $inst
}

proc output_net {inst} {
  global block tree_nets
  set net [odb::dbNet_create $block "[$inst getName]_net"]
  [$inst findITerm Y] connect $net
  lappend tree_nets $net
  return $net
}

# A load further than the wire limit from every tap is reached by a chain
# of repeaters, spaced evenly along the x-then-y path from the nearest tap.
# Each repeater becomes a tap, so far loads in one direction share a chain.
# Loads are taken nearest first, and a tap drives at most limit loads.
proc drive {inst x y loads limit} {
  global wire_limit
  set taps [list [list $x $y [output_net $inst] 0]]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] $load]
  }
  foreach item [lsort -real -index 0 $keyed] {
    lassign [lindex $item 1] load_x load_y pin
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] tap_x tap_y tap_net used
      set distance [expr {abs($load_x - $tap_x) + abs($load_y - $tap_y)}]
      if {$used < $limit && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "no free tap for [[$pin getInst] getName]"
    }
    lassign [lindex $taps $best] tap_x tap_y tap_net used
    set dx [expr {$load_x - $tap_x}]
    set dy [expr {$load_y - $tap_y}]
    set steps [expr {int(ceil($best_distance / $wire_limit))}]
    set from $best
    for {set step 1} {$step < $steps} {incr step} {
      set along [expr {$best_distance * $step / $steps}]
      if {$along <= abs($dx)} {
        set hop_x [expr {$tap_x + ($dx < 0 ? -$along : $along)}]
        set hop_y $tap_y
      } else {
        set rest [expr {$along - abs($dx)}]
        set hop_x $load_x
        set hop_y [expr {$tap_y + ($dy < 0 ? -$rest : $rest)}]
      }
      set repeater [add_buffer repeater $hop_x $hop_y]
      [$repeater findITerm A] connect [lindex $taps $from 2]
      lset taps $from 3 [expr {[lindex $taps $from 3] + 1}]
      lappend taps [list $hop_x $hop_y [output_net $repeater] 0]
      set from [expr {[llength $taps] - 1}]
    }
    $pin connect [lindex $taps $from 2]
    lset taps $from 3 [expr {[lindex $taps $from 3] + 1}]
  }
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Recursive bisection along the longer side until a group holds at most
# max_count items within a half-perimeter of max_span. A cut by count falls
# on a multiple of the group size, so most groups come out full.
proc bisect {items max_count max_span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $max_count && $width + $height <= $max_span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {max(2, ($count + $max_count - 1) / $max_count)}]
  set half [expr {(($parts + 1) / 2) * $count / $parts}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [bisect [lrange $sorted $half end] $max_count $max_span]
}

# LEAVES
set nodes {}
foreach group [bisect $sinks $leaf_sinks $leaf_span] {
  lassign [centroid $group] x y
  set leaf [add_buffer leaf $x $y]
  drive $leaf $x $y $group $leaf_sinks
  lappend nodes [list $x $y [$leaf findITerm A]]
}

# TRUNK
# Levels are added while nodes within the wire limit can still be grouped.
# Once none can, more than fanout nodes are grouped by count alone, and the
# rest hang from the root, through shared repeater chains where they lie far
# from the port.
while {[llength $nodes] > 1} {
  set groups [bisect $nodes $fanout $wire_limit]
  if {[llength $groups] == [llength $nodes]} {
    if {[llength $nodes] <= $fanout} break
    set groups [bisect $nodes $fanout 1e9]
  }
  set next {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
      continue
    }
    lassign [centroid $group] x y
    set trunk [add_buffer trunk $x $y]
    drive $trunk $x $y $group $fanout
    lappend next [list $x $y [$trunk findITerm A]]
  }
  set nodes $next
}

# ROOT
# The root buffer sits at the port, so the port sees one short net.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [add_buffer root $port_x $port_y]
[$root findITerm A] connect $port_net
drive $root $port_x $port_y $nodes $fanout

# SUPPLIES AND DONT_TOUCH
# The supplies are connected first, because global_connect skips a cell
# that is marked dont_touch. Repair and timing repair then leave the tree
# alone, and the port's net gets no input buffer in front of the root.
global_connect
foreach inst $tree_buffers {
  $inst setDoNotTouch 1
}
foreach net [concat $tree_nets [list $port_net]] {
  $net setDoNotTouch 1
}

# TREE CHECK
# Every sink must hang from the port exactly once, and every path must be
# buffered the whole way.
set reached 0
set depth_max 0
set pending [list [list $root 1]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] inst depth
  set pending [lrange $pending 1 end]
  set depth_max [expr {max($depth_max, $depth)}]
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    set load [$pin getInst]
    if {[lsearch -exact $tree_buffers $load] >= 0} {
      lappend pending [list $load [expr {$depth + 1}]]
    } else {
      incr reached
    }
  }
}
if {$reached != [llength $sinks]} {
  error "the tree reaches $reached of [llength $sinks] sinks"
}
foreach inst $tree_buffers {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no supply"
    }
  }
}

# LEGALIZE
detailed_placement
set moved_max 0.0
set moved_name ""
foreach inst $tree_buffers {
  lassign [dict get $targets [$inst getName]] left bottom
  lassign [$inst getLocation] x y
  set moved [expr {abs([ord::dbu_to_microns $x] - $left) + abs([ord::dbu_to_microns $y] - $bottom)}]
  if {$moved > $moved_max} {
    set moved_max $moved
    set moved_name [$inst getName]
  }
}
check_placement -verbose

# SLEW AT SS
# Every load pin of the tree is read, sinks included. The slow corner gives
# the largest slew of the loaded corners.
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set read 0
set over 0
foreach net $tree_nets {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    incr read
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$read != [llength $sinks] + [llength $tree_buffers] - 1} {
  error "slew read at $read pins, expected [expr {[llength $sinks] + [llength $tree_buffers] - 1}]"
}

# REPORTS
puts [format "scan enable: %d sinks, %d leaves, %d trunk buffers, %d repeaters, %d levels" \
  [llength $sinks] [dict get $counts leaf] [dict get $counts trunk] [dict get $counts repeater] $depth_max]
puts [format "scan enable: legalization moved %s by %.2f um at most" $moved_name $moved_max]
puts [format "scan enable: worst slew %.1f ps at %s, %d of %d pins over %s ps" \
  $worst $worst_pin $over $read $slew_limit]
report_slews -digits 1 [get_pins $worst_pin]
if {$over > 0} {
  error "scan enable slew $worst ps at $worst_pin, over $slew_limit ps"
}

write_db $::env(OUTPUT)

# CLOCK LEAVES
# Register clock pins are judged at the slow corner, against the typical
# limit less CLOCK_SLEW_MARGIN, times SLOW_SLEW_RATIO, the least ratio of
# slow to typical slew seen at the clock pins. Sign-off holds the limit at
# the typical corner.
proc clock_slew_target {} {
  expr {($::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)) * $::env(SLOW_SLEW_RATIO)}
}

proc pin_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes slow -digits 2 $pin
  set line [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[-0-9.]+:[-0-9.]+} $line] {
    foreach part [split $value :] {
      set worst [expr {max($worst, $part)}]
    }
  }
  return $worst
}

# Register clock pins over a limit, as {net {slew pin}} with the worst pin
# of each net. Clock pins of blocks and memories are left out.
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $limit} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [lindex [dict get $nets $net] 0] < $slew} {
      dict set nets $net [list $slew [get_full_name $pin]]
    }
  }
  return $nets
}

# A leaf whose sinks are over the target gets the next larger clock buffer.
# A leaf already on the largest one is split: a second buffer of that size
# takes about half of the sink capacitance, in parallel with the first.
proc split_leaf {block net_name master} {
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
      continue
    }
    set port [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    lappend sinks [list [get_property $port capacitance] $iterm]
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set source_net [$iterm getNet]
    }
  }
  set moved {}
  set kept 0.0
  set taken 0.0
  foreach sink [lsort -real -decreasing -index 0 $sinks] {
    lassign $sink capacitance iterm
    if {$taken < $kept} {
      lappend moved $iterm
      set taken [expr {$taken + $capacitance}]
    } else {
      set kept [expr {$kept + $capacitance}]
    }
  }
  if {[llength $moved] == 0} {
    puts "$net_name has one sink and is left as it is"
    return
  }
  set suffix split
  for {set count 2} {[$block findInst [$driver_inst getName]_$suffix] ne "NULL" || [$block findNet ${net_name}_$suffix] ne "NULL"} {incr count} {
    set suffix split$count
  }
  set name [$driver_inst getName]_$suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${net_name}_$suffix]
  $new_net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  puts "split $net_name: $name takes [llength $moved] of [llength $sinks] sinks"
}

# Up to three rounds over the leaves that are still over the target.
# REFRESH, where given, is run after each round, since the estimator does
# not follow leaves that were split in the database. Timing is brought up to
# date before it, or the estimate keeps the slews from before the round and
# the next round splits leaves already under the target. Returns the number
# of leaves changed.
proc repair_clock_leaves {block target clock_buffers refresh} {
  set changed 0
  for {set round 1} {$round <= 3} {incr round} {
    set slow_nets [slow_clock_nets $target]
    if {[dict size $slow_nets] == 0} {
      break
    }
    dict for {net_name worst} $slow_nets {
      set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]]
      set master [get_property [get_cells $driver] ref_name]
      set size [lsearch -exact $clock_buffers $master]
      puts "round $round: $net_name from $driver ($master), [lindex $worst 0] ps at [lindex $worst 1]"
      if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
        replace_cell $driver [lindex $clock_buffers [expr {$size + 1}]]
      } else {
        split_leaf $block $net_name [lindex $clock_buffers end]
      }
      incr changed
    }
    if {$refresh ne ""} {
      sta::worst_slack_cmd max
      uplevel #0 $refresh
    }
  }
  puts "clock leaves changed: $changed"
  return $changed
}

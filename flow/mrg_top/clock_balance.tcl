# CLOCK BALANCE
# The tree builder pads the top's branches with chains of delay buffers
# against the slices' own insertion delay, but it balances the branches
# behind the top's clock gates only coarsely, so some of the top's registers
# end up 90 ps later than the slices' registers. These procedures take
# delay buffers out of the branches that end after a window, as long as no
# register below them moves before it. The slice clock pins have a window
# of their own, since the slices' registers come a tree path later.

proc clock_pin_arrival {name clock} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found]} continue
    if {$found ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc is_tree_cell {master_name} {
  expr {[string match BUF* $master_name] || [string match INV* $master_name] ||
        [string match ICG* $master_name]}
}

# Fills the arrays children(INST) and sinks(INST) for the branch below a
# net, with the root's own sinks under the key "root".
proc walk_clock_tree {net parent} {
  upvar #0 clock_children children clock_sinks sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {![$master isBlock] && [is_tree_cell [$master getName]]} {
      set output [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
      lappend children($parent) $inst
      set children($inst) {}
      set sinks($inst) {}
      if {$output ne "NULL"} {
        walk_clock_tree $output $inst
      }
    } else {
      lappend sinks($parent) "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Returns {lowest_margin highest_excess} over the sinks below a tree cell:
# how far the branch may move earlier and how far it must.
proc branch_bounds {node} {
  upvar #0 clock_children children clock_sinks sinks clock_arrival arrival clock_window window
  set margin ""
  set excess ""
  foreach pin $sinks($node) {
    if {![info exists arrival($pin)]} continue
    lassign $window($pin) low high
    set pin_margin [expr {$arrival($pin) - $low}]
    set pin_excess [expr {$arrival($pin) - $high}]
    if {$margin eq "" || $pin_margin < $margin} { set margin $pin_margin }
    if {$excess eq "" || $pin_excess > $excess} { set excess $pin_excess }
  }
  foreach child $children($node) {
    lassign [branch_bounds $child] child_margin child_excess
    if {$child_margin eq ""} continue
    if {$margin eq "" || $child_margin < $margin} { set margin $child_margin }
    if {$excess eq "" || $child_excess > $excess} { set excess $child_excess }
  }
  return [list $margin $excess]
}

proc shift_branch {node delay} {
  upvar #0 clock_children children clock_sinks sinks clock_arrival arrival
  foreach pin $sinks($node) {
    if {[info exists arrival($pin)]} {
      set arrival($pin) [expr {$arrival($pin) - $delay}]
    }
  }
  foreach child $children($node) {
    shift_branch $child $delay
  }
}

# A delay buffer is taken out by moving its loads onto its input net.
proc remove_tree_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Top-down, so that one buffer high in a late branch is taken before many
# below it.
proc trim_branch {node removed_name} {
  upvar #0 clock_children children clock_sinks sinks
  upvar 1 $removed_name removed
  foreach child [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $children($node)] {
    set name [$child getName]
    if {[string match *delaybuf_* $name]} {
      lassign [branch_bounds $child] margin excess
      set delay $::clock_delay($name)
      if {$margin ne "" && $excess > 0 && $margin >= $delay} {
        shift_branch $child $delay
        set children($node) [concat [lsearch -all -inline -not -exact $children($node) $child] $children($child)]
        set sinks($node) [concat $sinks($node) $sinks($child)]
        remove_tree_buffer $child
        lappend removed [list $name [format %.1f $delay]]
        trim_branch $node removed
        return
      }
    }
    trim_branch $child removed
  }
}

proc balance_clock {block clock_net window slice_window} {
  global clock_children clock_sinks clock_arrival clock_window clock_delay clock_name
  set clock_name $clock_net
  foreach table {clock_children clock_sinks clock_arrival clock_window clock_delay} {
    array unset $table
  }
  set clock_children(root) {}
  set clock_sinks(root) {}
  walk_clock_tree [$block findNet $clock_net] root

  # Delays are read before any edit, since the timer's arrivals are stale
  # after the first one.
  sta::worst_slack_cmd max
  foreach node [array names clock_children] {
    if {$node eq "root"} continue
    set name [$node getName]
    if {![string match *delaybuf_* $name]} continue
    set input [clock_pin_arrival $name/A $clock_net]
    set output [clock_pin_arrival $name/Y $clock_net]
    if {$input eq "" || $output eq ""} {
      error "no $clock_net arrival at $name"
    }
    set clock_delay($name) [expr {$output - $input}]
  }

  foreach node [array names clock_sinks] {
    foreach pin $clock_sinks($node) {
      set time [clock_pin_arrival $pin $clock_net]
      if {$time eq ""} continue
      set clock_arrival($pin) $time
      set clock_window($pin) $window
      if {[string match u_slice*/$clock_net $pin]} {
        set clock_window($pin) $slice_window
      }
    }
  }
  report_clock_window "before"

  set removed {}
  trim_branch root removed
  puts "removed [llength $removed] delay buffers: $removed"
  report_clock_window "expected after"
  return [llength $removed]
}

proc report_clock_window {title} {
  upvar #0 clock_arrival arrival clock_window window clock_name clock
  set early 0
  set late 0
  set top_times {}
  set slice_times {}
  foreach pin [array names arrival] {
    lassign $window($pin) low high
    if {$arrival($pin) < $low} { incr early }
    if {$arrival($pin) > $high} { incr late }
    if {[string match u_slice*/$clock $pin]} {
      lappend slice_times $arrival($pin)
    } else {
      lappend top_times $arrival($pin)
    }
  }
  puts [format "%s window %s: top registers %.1f to %.1f ps, slice pins %.1f to %.1f ps, %d early, %d late of %d" \
    $clock $title [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times] \
    $early $late [array size arrival]]
}

# CLOCK LEAVES
# The builder leaves some sparse leaves with long wires, whose clock pins
# missed sign-off's slew limit by up to 54 ps at TT (run t7). A leaf whose
# estimated slew is over the limit gets the largest buffer, or when it has
# it already, a second one of that size beside it for the farther half of
# its sinks. A buffer with one sink moves toward it. Leaves behind a clock
# gate keep their gate alone and are reported. Slices and memories are
# left out, as sign-off's clock-pin slew leaves them out, and their pins
# stay on their buffer: a split buffer's input wire made the slices up to
# 32 ps later than their own window.
proc clock_pin_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $net] || [dict get $slews $net] < $slew} {
      dict set slews $net $slew
    }
  }
  return $slews
}

proc split_clock_leaf {block net master} {
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
  if {![llength $far]} {
    return 0
  }
  regsub -all {[^A-Za-z0-9_]} [$driver getName] _ base
  set count 1
  while {[$block findInst ${base}_split$count] ne "NULL" || [$block findNet ${base}_split${count}_net] ne "NULL"} {
    incr count
  }
  set name ${base}_split$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink distance iterm x y
    $iterm disconnect
    $iterm connect $split_net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  return [llength $far]
}

# A buffer with a single sink goes three quarters of the way to it.
proc move_toward_sink {net driver} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found sink_x sink_y
    }
  }
  lassign [$driver getLocation] x y
  $driver setLocation [expr {$x + 3 * ($sink_x - $x) / 4}] [expr {$y + 3 * ($sink_y - $y) / 4}]
}

proc repair_clock_leaves {block limit buffers} {
  set changed 0
  dict for {net slew} [clock_pin_slews] {
    if {$slew <= $limit} continue
    set net_name [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts [format "clock leaf %s: %.1f ps, driven by a port" $net_name $slew]
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {![string match BUF* $driver_master]} {
      puts [format "clock leaf %s: %.1f ps behind %s, left" $net_name $slew $driver_master]
      continue
    }
    set size [lsearch -exact $buffers $driver_master]
    if {$size >= 0 && $size < [llength $buffers] - 1} {
      replace_cell [$driver getName] [lindex $buffers end]
      puts [format "clock leaf %s: %.1f ps, %s to %s" $net_name $slew $driver_master [lindex $buffers end]]
    } elseif {[llength [$net getITerms]] < 3} {
      move_toward_sink $net $driver
      puts [format "clock leaf %s: %.1f ps, one sink, buffer moved toward it" $net_name $slew]
    } elseif {[split_clock_leaf $block $net $driver_master] == 0} {
      puts [format "clock leaf %s: %.1f ps, too few register sinks to split, left" $net_name $slew]
      continue
    } else {
      puts [format "clock leaf %s: %.1f ps, split with a second %s" $net_name $slew $driver_master]
    }
    incr changed
  }
  return $changed
}

# LATE SINKS
# A register that stays after the window, because the buffers above it
# also serve registers that would then come early, joins the nearest leaf
# on the same clock gates whose registers all lie inside the window. Run
# t8 had five such registers on a trunk net that the leaf repair split,
# 40 ps after the window at SS once routed.
proc clock_gates_above {inst} {
  set gates {}
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} break
    set inst [net_driver $net]
  }
  return $gates
}

proc node_output {block node} {
  if {$node eq "root"} {
    return [$block findNet clk]
  }
  set pin [expr {[string match ICG* [[$node getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$node findITerm $pin] getNet]
}

# The tree's nodes from the root, without those that the balance removed.
proc tree_nodes {} {
  upvar #0 clock_children children
  set nodes {}
  set queue {root}
  while {[llength $queue]} {
    set queue [lassign $queue node]
    lappend nodes $node
    lappend queue {*}$children($node)
  }
  return $nodes
}

proc move_late_sinks {block max_distance} {
  upvar #0 clock_sinks sinks clock_arrival arrival clock_window window
  set nodes [tree_nodes]
  set leaves {}
  foreach node $nodes {
    if {$node eq "root" || [llength $sinks($node)] == 0} continue
    set inside 1
    set earliest ""
    set latest ""
    foreach pin $sinks($node) {
      if {![info exists arrival($pin)]} continue
      lassign $window($pin) low high
      if {$arrival($pin) < $low || $arrival($pin) > $high - 10} {
        set inside 0
      }
      if {$earliest eq "" || $arrival($pin) < $earliest} { set earliest $arrival($pin) }
      if {$latest eq "" || $arrival($pin) > $latest} { set latest $arrival($pin) }
    }
    if {$inside && $earliest ne ""} {
      lappend leaves [list $node [clock_gates_above $node] $earliest $latest]
    }
  }

  set moved 0
  foreach node $nodes {
    set gates [expr {$node eq "root" ? {} : [clock_gates_above $node]}]
    foreach pin $sinks($node) {
      if {![info exists arrival($pin)] || [string match u_slice*/clk $pin]} continue
      lassign $window($pin) low high
      if {$arrival($pin) <= $high} continue
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf candidate candidate_gates earliest latest
        if {$candidate eq $node || $candidate_gates ne $gates} continue
        # The leaf must sit inside the moved pin's own window. A leaf of
        # slice clock pins is inside theirs, 200 ps before the top's: on
        # t16, five of the top's registers joined one and came 345.7 ps
        # after the clock pin, which made the flat skew 303.6 ps at SS.
        if {$earliest < $low || $latest > $high - 10} continue
        lassign [$candidate getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq "" || [ord::dbu_to_microns $best_distance] > $max_distance} {
        puts [format "late clock pin %s at %.1f ps: no leaf inside the window within %s um" $pin $arrival($pin) $max_distance]
        continue
      }
      $iterm disconnect
      $iterm connect [node_output $block $best]
      puts [format "late clock pin %s at %.1f ps joins the leaf of %s, %.1f um away" $pin $arrival($pin) \
        [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved
    }
  }
  return $moved
}

# RING CLOCK SLICE BRANCH
# The builder drove each pair of neighbouring slice ring_clk pins from one
# buffer beside the nearer pin, 130 to 145 um from the other, and took the
# eastern pair's branch 70 um south and back through a repeater. The four
# pins came 160 ps apart at SS (run t13), and the builder padded the
# register branch to the latest. Each chain of buffers from the branch
# point to a pair of pins is laid out again on a straight line, with the
# leaf buffer at the middle of its pins, and its repeaters are removed.
# Every buffer then drives at most 70 um of wire to each load, alike for
# every pin.
proc buffer_chain_above {net} {
  set chain {}
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set chain [linsert $chain 0 $driver]
    set input [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 1 || [llength [$input getBTerms]] > 0} {
      return [list [net_driver $input] $chain]
    }
    set driver [net_driver $input]
  }
  return [list NULL $chain]
}

proc straighten_slice_branch {block clock_net} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} continue
    set net [[$inst findITerm $clock_net] getNet]
    if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }

  foreach leaf $leaves {
    lassign [buffer_chain_above $leaf] root chain
    if {$root eq "NULL" || [llength $chain] == 0} {
      error "no branch point above [$leaf getName]"
    }
    foreach buffer $chain {
      if {[string match wire* [$buffer getName]] && [llength $chain] > 1} {
        puts "$clock_net slice branch: repeater [$buffer getName] removed"
        set chain [lsearch -all -inline -not -exact $chain $buffer]
        remove_tree_buffer $buffer
      }
    }
    set leaf [[[lindex $chain end] findITerm Y] getNet]

    set sum_x 0
    set low_y ""
    set pins {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      if {$low_y eq "" || $y < $low_y} { set low_y $y }
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set end_x [expr {$sum_x / [llength $pins]}]
    set y [expr {$low_y - [ord::microns_to_dbu 4]}]
    lassign [$root getLocation] root_x root_y
    set count [llength $chain]
    for {set i 1} {$i <= $count} {incr i} {
      set buffer [lindex $chain [expr {$i - 1}]]
      $buffer setLocation [expr {$root_x + ($end_x - $root_x) * $i / $count}] $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "%s slice branch: %s from %s to the middle of %s" $clock_net \
      [join [lmap buffer $chain {$buffer getName}] ", "] [$root getName] [join $pins ", "]]
  }
}

# RING CLOCK LEAF SPLITS
# The ring node's ring_out registers spread up to 200 um west of the other
# ring registers. The leaf repair gives the far half of their leaf a buffer
# of its own at those registers, driven from the leaf buffer's input net,
# so it gets that net's wire back east and a level of the tree more than
# it needs: ring_out[0] came 60 ps after the other ring registers at SS
# (run t13). Such a buffer joins the net one level up when that net's
# driver is nearer to it.
proc tree_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

proc lift_far_splits {block clock_net} {
  set splits {}
  set queue [list [$block findNet $clock_net]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match *_split* [$inst getName]]} {
        lappend splits $inst
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }

  set lifted 0
  foreach split $splits {
    set parent [net_driver [[$split findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set upper_net [[$parent findITerm A] getNet]
    set upper [net_driver $upper_net]
    if {$upper eq "NULL" || [tree_distance $split $upper] >= [tree_distance $split $parent]} continue
    [$split findITerm A] disconnect
    [$split findITerm A] connect $upper_net
    puts [format "%s leaf split %s: from the net of %s to that of %s, %.1f um nearer" $clock_net [$split getName] \
      [$parent getName] [$upper getName] \
      [ord::dbu_to_microns [expr {[tree_distance $split $parent] - [tree_distance $split $upper]}]]]
    incr lifted
  }
  return $lifted
}

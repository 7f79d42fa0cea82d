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
  global clock_children clock_sinks clock_arrival clock_window clock_delay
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
      if {[string match u_slice*/clk $pin]} {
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
  upvar #0 clock_arrival arrival clock_window window
  set early 0
  set late 0
  set top_times {}
  set slice_times {}
  foreach pin [array names arrival] {
    lassign $window($pin) low high
    if {$arrival($pin) < $low} { incr early }
    if {$arrival($pin) > $high} { incr late }
    if {[string match u_slice*/clk $pin]} {
      lappend slice_times $arrival($pin)
    } else {
      lappend top_times $arrival($pin)
    }
  }
  puts [format "clock window %s: top registers %.1f to %.1f ps, slice pins %.1f to %.1f ps, %d early, %d late of %d" \
    $title [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times] \
    $early $late [array size arrival]]
}

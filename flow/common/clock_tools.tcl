# MACRO CLOCK PINS
# Returns {iterm net} pairs for the clock pins of the kit's memories, which
# are taken off their nets before the tree is built.
proc detach_macro_clocks {block} {
  set detached {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
      }
      $iterm disconnect
      lappend detached [list $iterm [$net getName]]
    }
  }
  puts "detached [llength $detached] memory clock pins"
  return $detached
}

# Follows the tree's buffers down from a net and returns the nets that
# drive registers, which are the leaves of that branch.
proc clock_leaf_nets {block net_name} {
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        # Dummy loads that balance the tree drive nothing.
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each memory clock pin joins the leaf net whose buffer is nearest, on the
# branch that the pin was on before the tree was built.
proc attach_macro_clocks {block detached} {
  foreach pair $detached {
    lassign $pair iterm net_name
    set leaves [clock_leaf_nets $block $net_name]
    if {[llength $leaves] == 0} {
      error "no register leaf below $net_name"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} continue
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$best getName], driver [ord::dbu_to_microns $best_distance] um away"
  }
}

proc report_clock_arrivals {clock} {
  foreach scene {slow fast} {
    puts "clock $clock at $scene"
    report_clock_latency -clocks $clock -scenes $scene -digits 1
  }
}

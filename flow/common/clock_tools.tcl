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

# DELAY PADS
# The tree builder pads early branches with chains of its root buffer
# (delaybuf_*), which switch every cycle whether the registers below them
# are gated or not: on s19 the nineteen pads of a slice drew 0.20 of its
# 1.43 mW of idle power, read on the tree stage's placement estimate. Each
# pad becomes the first of CANDIDATES, in order of rising power, that keeps
# every clock pin below the net that feeds its chain within TOLERANCE ps of
# its arrival before, the latest at the slow corner and the earliest at the
# fast one; where none does, the one nearest. The pins below the feeding net
# count, not only those below the chain, because a pad's input load moves
# its neighbours on that net too. On s19's tree this kept every register
# within 1.8 ps and took the pads to 0.14 mW.
proc estimate_pad_nets {pad} {
  foreach term {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [$pad getName]/$term]]
  }
}

proc clock_pin_times {pins} {
  set times {}
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_min_rise} {
      set time [get_property $pin $property]
      if {![string is double -strict $time]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
  }
  return $times
}

proc clock_time_change {pins before} {
  set change 0.0
  foreach now [clock_pin_times $pins] then $before {
    set change [expr {max($change, abs($now - $then))}]
  }
  return $change
}

proc delay_pad_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match *delaybuf_* [$driver getName]]} continue
    set chain [list $inst]
    while {1} {
      set next ""
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

# The sink pins of the registers and macros below a net.
proc clock_sink_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set next [[$load findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $pins
}

proc resize_delay_pads {block candidates tolerance} {
  set resized 0
  set pads 0
  set worst 0.0
  foreach chain [delay_pad_chains $block] {
    set pins [clock_sink_pins [[[lindex $chain 0] findITerm A] getNet]]
    foreach pad $chain {
      estimate_pad_nets $pad
    }
    set before [clock_pin_times $pins]
    foreach pad $chain {
      incr pads
      set original [[$pad getMaster] getName]
      set cell [get_cells [$pad getName]]
      set best $original
      set best_change ""
      foreach candidate [concat $candidates [list $original]] {
        replace_cell $cell $candidate
        estimate_pad_nets $pad
        set change [clock_time_change $pins $before]
        if {$change <= $tolerance} {
          set best $candidate
          break
        }
        if {$best_change eq "" || $change < $best_change} {
          set best $candidate
          set best_change $change
        }
      }
      replace_cell $cell $best
      estimate_pad_nets $pad
      if {$best ne $original} {
        incr resized
      }
    }
    set worst [expr {max($worst, [clock_time_change $pins $before])}]
  }
  puts [format "delay pads: %d of %d resized, worst clock arrival change %.2f ps" $resized $pads $worst]
}

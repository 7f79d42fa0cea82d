source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set ring_chain $::env(SCAN_RING_CHAIN)

# The port that a clock pin hangs from, through clock gates, buffers and
# inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The flop that a synchronizer's first stage feeds, through at most one
# buffer or inverter.
proc next_stage {inst} {
  set loads {}
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]]} {
      lappend loads $load_inst
    } elseif {[regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
      foreach second [[[$load_inst findITerm Y] getNet] getITerms] {
        if {![$second isOutputSignal] && [string match SDFH* [[[$second getInst] getMaster] getName]]} {
          lappend loads [$second getInst]
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  return [lindex $loads 0]
}

# FLOPS BY CLOCK
set domains [dict create clk {} ring_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "[$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
  if {[regexp {(^|/)u_[a-z_]*(sync|reset)/meta} [$inst getName]]} {
    lappend first_stages $inst
  }
}

# SYNCHRONIZER PAIRS
# A first stage is always followed by its own second stage, so no chain
# ends on a first stage and the first stage feeds nothing but the second.
set follower [dict create]
foreach inst $first_stages {
  dict set follower $inst [next_stage $inst]
}
set followers [dict values $follower]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# ORDER BY LOCATION
# SCAN_ENDS names the edge near the scan ports, where both ends of every chain
# must lie. For the south edge (the slice) each chain takes a vertical strip of
# the core and runs north through its west half and back south through its
# east half, in bands of four rows. For the west edge (the top, whose eastmost
# flops are up to 560 um from its ports) each chain takes a horizontal band and
# runs east through its lower half and back west through its upper half, in
# columns of 5.4 um.
if {$::env(SCAN_ENDS) eq "south"} {
  set split_axis 0
  set sweep_axis 1
  set sweep_step 1.08
} elseif {$::env(SCAN_ENDS) eq "west"} {
  set split_axis 1
  set sweep_axis 0
  set sweep_step 5.4
} else {
  error "SCAN_ENDS must be south or west, not $::env(SCAN_ENDS)"
}

proc serpentine {flops forward} {
  global split_axis sweep_axis sweep_step
  set keyed {}
  foreach inst $flops {
    set place [location $inst]
    set band [expr {int(floor([lindex $place $sweep_axis] / $sweep_step))}]
    if {!$forward} {
      set band [expr {-$band}]
    }
    set across [lindex $place $split_axis]
    set along [expr {$band % 2 ? -$across : $across}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc sorted_across {flops} {
  global split_axis
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [location $inst] $split_axis] $inst]
  }
  lsort -real -index 0 $keyed
}

proc order_group {flops} {
  set keyed [sorted_across $flops]
  set half [expr {[llength $keyed] / 2}]
  set out {}
  set back {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend out [lindex $item 1] }
  foreach item [lrange $keyed $half end] { lappend back [lindex $item 1] }
  concat [serpentine $out 1] [serpentine $back 0]
}

proc split_groups {flops count} {
  set keyed [sorted_across $flops]
  set groups {}
  set total [llength $keyed]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $keyed $first $last] { lappend members [lindex $item 1] }
    lappend groups $members
  }
  return $groups
}

proc with_followers {ordered} {
  global follower followers
  set chain {}
  foreach inst $ordered {
    if {$inst in $followers} continue
    lappend chain $inst
    if {[dict exists $follower $inst]} {
      lappend chain [dict get $follower $inst]
    }
  }
  return $chain
}

set chains {}
set core_flops [dict get $domains clk]
foreach group [split_groups $core_flops [llength $core_chains]] {
  lappend chains [with_followers [order_group $group]]
}
lappend chains [with_followers [order_group [dict get $domains ring_clk]]]
set chain_ports [concat $core_chains [list $ring_chain]]

# A second stage left in another group's list is moved next to its first
# stage, so the chains must still hold every flop exactly once.
set placed 0
foreach chain $chains { incr placed [llength $chain] }
set expected [expr {[llength $core_flops] + [llength [dict get $domains ring_clk]]}]
if {$placed != $expected} {
  error "chains hold $placed flops, expected $expected"
}

# STITCH
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set report [open $::env(CHAINS) w]
foreach chain $chains index $chain_ports {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output is driven by a buffer from a tie cell in the netlist.
  # The buffer is kept as the port's driver and takes the chain instead.
  set out_net [port_net "scan_out\[$index\]"]
  set driver ""
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

set lengths {}
foreach chain $chains { lappend lengths [llength $chain] }
puts "scan: chains of $lengths flops"

write_db $::env(OUTPUT)

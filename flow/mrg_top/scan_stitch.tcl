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
# The top's scan ports are on the west edge, up to 560 um from its eastmost
# flops, and a chain that ends in the east misses the 400 ps port budget.
# Each chain therefore takes a horizontal band of the flops. It runs east
# through the band's lower half and back west through its upper half, in
# columns of 5.4 um, so both of its ends lie near the west edge.
proc serpentine {flops direction} {
  set column_width 5.4
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set column [expr {int(floor($x / $column_width))}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc order_band {flops} {
  set by_y {}
  foreach inst $flops {
    lappend by_y [list [lindex [location $inst] 1] $inst]
  }
  set by_y [lsort -real -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set lower {}
  set upper {}
  foreach item [lrange $by_y 0 [expr {$half - 1}]] { lappend lower [lindex $item 1] }
  foreach item [lrange $by_y $half end] { lappend upper [lindex $item 1] }
  concat [serpentine $lower east] [serpentine $upper west]
}

proc split_bands {flops count} {
  set by_y {}
  foreach inst $flops {
    lappend by_y [list [lindex [location $inst] 1] $inst]
  }
  set by_y [lsort -real -index 0 $by_y]
  set bands {}
  set total [llength $by_y]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $by_y $first $last] { lappend members [lindex $item 1] }
    lappend bands $members
  }
  return $bands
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
foreach band [split_bands $core_flops [llength $core_chains]] {
  lappend chains [with_followers [order_band $band]]
}
lappend chains [with_followers [order_band [dict get $domains ring_clk]]]
set chain_ports [concat $core_chains [list $ring_chain]]

# A second stage left in another strip's list is moved next to its first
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

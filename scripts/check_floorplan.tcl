set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} {
  ord::dbu_to_microns $value
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION AND OUTLINE
# The starting utilization is the synthesized cells and the register files
# over the core, read from the floorplan before taps and scan.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN)
set start_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
puts [format "starting utilization %.1f%% (target 54%%)" $start_utilization]
if {$start_utilization < 50.0 || $start_utilization > 58.0} {
  fail [format "starting utilization %.1f%% is not within 4 points of 54%%" $start_utilization]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {$aspect < 1.8 || $aspect > 2.2} {
  fail [format "die aspect %.2f is not about 2:1" $aspect]
}

set placed_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
puts [format "placed utilization %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# THRESHOLD VOLTAGE MIX
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_share]
if {$slvt_share > 28.0} {
  fail [format "SLVT is %.1f%% of the cells, above 28%%" $slvt_share]
}

# REGISTER FILES AND KEEP-OUTS
# Two banks in the south corners, flush with the core, the west one
# mirrored, and both with their pins towards the middle. No row and no cell
# comes within 2.16 um of a bank sideways or 1.08 um above it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  fail "expected two register files, found [llength $banks]"
}
set tolerance 0.05
set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  set west [expr {[microns [$box xMax]] < $middle}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {[$bank getOrient] ne $wanted} {
    fail "$name is [$bank getOrient], expected $wanted"
  }
  set side_gap [expr {$west ? [microns [$box xMin]] - [microns [$core xMin]] : [microns [$core xMax]] - [microns [$box xMax]]}]
  if {abs($side_gap) > $tolerance || abs([microns [$box yMin]] - [microns [$core yMin]]) > $tolerance} {
    fail "$name is not flush with the core's corner"
  }

  set pin_x 0.0
  set pin_count 0
  foreach pin [$bank getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set pin_x [expr {$pin_x + ([microns [$pin_box xMin]] + [microns [$pin_box xMax]]) / 2.0}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  if {($west && $pin_x < $centre) || (!$west && $pin_x > $centre)} {
    fail "$name has its pins away from the middle"
  }

  set keep_out [list [expr {[$box xMin] - [ord::microns_to_dbu 2.16]}] [$box yMin] \
    [expr {[$box xMax] + [ord::microns_to_dbu 2.16]}] [expr {[$box yMax] + [ord::microns_to_dbu 1.08]}]]
  lassign $keep_out x0 y0 x1 y1
  set shrink [ord::microns_to_dbu 0.01]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 - $shrink && $x0 + $shrink < [$row_box xMax] &&
        [$row_box yMin] < $y1 - $shrink && $y0 + $shrink < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $bank} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $x1 - $shrink && $x0 + $shrink < [$inst_box xMax] &&
        [$inst_box yMin] < $y1 - $shrink && $y0 + $shrink < [$inst_box yMax]} {
      fail "[$inst getName] enters the keep-out of $name"
    }
  }
}

# PIN SIDES
# Lane pins on the north edge in lane order, lane 0 at the west, each lane's
# 66 pins side by side. Every other port sits in the middle third of the
# south edge.
set north_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  if {[regexp {^lane_(valid|event|credit)\[(\d+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "event" ? $bit / 64 : $bit}]
    if {[$box yMax] != [$die yMax]} {
      fail "$name is not on the north edge"
    }
    lappend north_pins [list $x $lane $name]
  } else {
    set width [microns [$die dx]]
    if {[$box yMin] != [$die yMin]} {
      fail "$name is not on the south edge"
    } elseif {$x < $width / 3.0 || $x > 2.0 * $width / 3.0} {
      fail "$name is not in the middle of the south edge"
    }
  }
}
set order {}
foreach item [lsort -real -index 0 $north_pins] {
  lappend order [lindex $item 1]
}
set expected {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend expected {*}[lrepeat 66 $lane]
}
if {$order ne $expected} {
  fail "lane pins are not grouped by lane in lane order from the west"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins and QN outputs,
# across buffers and inverters, to its scan_out port.
proc sinks {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $pin
    }
  }
  foreach port [$net getBTerms] {
    lappend found $port
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
set core_lengths {}
dict for {index clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set ended 0
  while {!$ended} {
    set next {}
    set port_reached 0
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "scan_out\[$index\]"} { set port_reached 1 }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend next [$sink getInst]
      }
    }
    if {[llength $next] > 1} {
      fail "chain $index forks after [llength $chain] flops"
      break
    } elseif {[llength $next] == 0} {
      if {!$port_reached} {
        fail "chain $index stops after [llength $chain] flops without reaching scan_out\[$index\]"
      }
      set ended 1
    } else {
      set inst [lindex $next 0]
      set name [$inst getName]
      if {[dict get $scan_flops $name]} {
        fail "chain $index passes $name a second time"
        break
      }
      dict set scan_flops $name 1
      lappend chain $inst
      if {[clock_source $inst] ne $clock} {
        fail "chain $index ($clock) takes $name on '[clock_source $inst]'"
      }
      set net [[$inst findITerm QN] getNet]
    }
  }

  # A synchronizer's first stage is followed in its chain by the flop that
  # it feeds, so it is never the last and feeds nothing else.
  foreach inst $chain position [lrange $chain 1 end] {
    if {![regexp {(^|/)u_[a-z_]*(sync|reset)/meta} [$inst getName]]} continue
    if {$position eq ""} {
      fail "chain $index ends on synchronizer stage [$inst getName]"
      continue
    }
    set feeds {}
    foreach sink [sinks [[$inst findITerm QN] getNet]] {
      if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] ne "SI"} {
        lappend feeds [[$sink getInst] getName]
      }
    }
    if {$feeds ne [list [$position getName]]} {
      fail "synchronizer stage [$inst getName] is followed by [$position getName] but feeds $feeds"
    }
  }
  puts "chain $index ($clock): [llength $chain] flops"
  if {$clock eq "clk"} {
    lappend core_lengths [llength $chain]
  }
}
dict for {name seen} $scan_flops {
  if {!$seen} {
    fail "$name is on no chain"
  }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > 0.05 * $longest} {
  fail "clk chains range from $shortest to $longest flops"
}

# LAYERS
# Signals route on M2 to M6, and the supply pins are M6 straps. Nothing is
# drawn above M6.
if {$::env(SIGNAL_LAYERS) ne "M2-M6"} {
  fail "the flow routes signals on $::env(SIGNAL_LAYERS), not M2 to M6"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$port getNet] getSigType] in {POWER GROUND}}]
      if {$supply && [$layer getName] ne "M6"} {
        fail "supply pin [$port getName] is on [$layer getName]"
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "port [$port getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a supply wire on [$layer getName]"
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"

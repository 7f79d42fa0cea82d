# ECO STEPS
# The steps of an ECO on a routed database, as procedures, for the ECO
# stage (eco.tcl) and the hold pass after it (hold_eco.tcl).
#
# Extraction rewrites the wires and drops the router's patches, after which
# the router sees violations all over the block. Each database is therefore
# extracted in a session of its own (extract_in_session), which also loads
# the typical libraries, at which sign-off holds clock-pin slew, and
# reports the worst register clock pin and the count over CLOCK_SLEW_LIMIT.
# Nets that a repair adds or changes are estimated from the placement, the
# rest keep their extracted parasitics (read_parasitics).

proc eco_read_design {} {
  read_libraries
  read_db $::env(INPUT)
  set_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
}

# PARASITICS
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner [flow_corners] {
    read_spef -corner $corner $spef
  }
}

# PARASITICS AND TYPICAL CLOCK SLEW
proc extract_in_session {odb spef} {
  set script [string map [list @ODB@ $odb @SPEF@ $spef] {
    if {[catch {
      source flow/common/setup.tcl
      source $platform_dir/liberty_suppressions.tcl
      foreach flavour $vt_flavours {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
          lassign [split $group _] name date
          read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_TT_nldm_$date.lib.gz
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
      }
      foreach macro $::env(MACROS) {
        read_liberty [macro_view $macro typical]
      }
      read_db @ODB@
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef @SPEF@
      set ::clock_tree_built 1
      read_sdc $::env(SDC)
      set_propagated_clock [all_clocks]
      read_spef @SPEF@
      set worst 0.0
      set worst_pin none
      set over 0
      foreach pin [all_registers -clock_pins] {
        if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
          continue
        }
        sta::redirect_string_begin
        report_slews -digits 2 $pin
        set values [regexp -all -inline {[0-9.]+:[0-9.]+} [sta::redirect_string_end]]
        if {$values eq ""} {
          error "no slew at [get_full_name $pin]"
        }
        set slew [tcl::mathfunc::max {*}[split [join $values :] :]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
          incr over
        }
      }
      puts "TYPICAL CLOCK SLEW $worst $over $worst_pin"
    } message]} {
      puts stderr $message
      exit 1
    }
  }]
  file delete $spef
  set output [exec openroad -no_init -threads [thread_count] -exit << $script 2>@ stderr]
  if {![regexp {TYPICAL CLOCK SLEW ([0-9.]+) ([0-9]+) (\S+)} $output -> slew over pin]} {
    puts $output
    error "the session on $odb gave no typical clock slew"
  }
  read_parasitics $spef
  return [list $slew $over $pin]
}

# FIGURES
# With one corner loaded, its figures stand for both.
proc figures {typical} {
  set slow [sta::find_scene [lindex [flow_corners] 0]]
  set fast [sta::find_scene [lindex [flow_corners] end]]
  return [dict create \
    setup_wns [sta::format_time [sta::worst_slack_scene $slow max] 2] \
    setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 2] \
    hold_wns [sta::format_time [sta::worst_slack_scene $fast min] 2] \
    hold_wns_slow [sta::format_time [sta::worst_slack_scene $slow min] 2] \
    clock_slew [lindex $typical 0] clock_slew_over [lindex $typical 1] clock_slew_pin [lindex $typical 2] \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]]
}

proc print_figures {title values} {
  puts "\n$title"
  dict with values {
    puts "  setup at [lindex [flow_corners] 0]: WNS $setup_wns ps, TNS $setup_tns ps"
    puts "  hold: WNS $hold_wns ps at [lindex [flow_corners] end], $hold_wns_slow ps at [lindex [flow_corners] 0]"
    puts "  clock-pin slew at typical: $clock_slew ps at $clock_slew_pin, $clock_slew_over pins over $::env(CLOCK_SLEW_LIMIT) ps"
    puts "  max slew violations $slew_violations, max capacitance violations $cap_violations"
  }
}

# SNAPSHOT
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# WIRES ALONG SPLIT PINS
# The router works in windows bounded by gcell lines, and it splits its
# wires where they cross one. A kept wire that runs along its own pin's M2
# shape across such a line leaves a piece of the pin, with the wire's end
# on it, in a window that holds none of the pin's access points. When a
# fault in that window rips the net up, the route stops with DRT-1231, so
# these nets are routed again as well.
proc wires_along_split_pins {block skip} {
  set m2 [[$block getTech] findLayer M2]
  set lines [[$block getGCellGrid] getGridX]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set decoder [odb::dbWireDecoder]
  set has_m2 [dict create]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {![dict exists $has_m2 $mterm]} {
        dict set has_m2 $mterm 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m2} {
              dict set has_m2 $mterm 1
            }
          }
        }
      }
      if {[dict get $has_m2 $mterm]} {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer box
          if {$layer eq $m2} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {$pins eq {}} {
      continue
    }

    # M2 segments of the wire, decoded path by path
    set segments {}
    set layer NULL
    set previous {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 - 1 - 2 - 3 {
          set layer [$decoder getLayer]
          set previous {}
        }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne {} && $layer eq $m2} {
            lappend segments [list {*}$previous {*}$point]
          }
          set previous $point
        }
        6 - 7 {
          set layer [$decoder getLayer]
        }
      }
    }

    set split 0
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      foreach pin $pins {
        lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
        if {$y1 != $y2 || $y1 < $pin_y1 || $y1 > $pin_y2} {
          continue
        }
        set low [expr {max(min($x1, $x2), $pin_x1)}]
        set high [expr {min(max($x1, $x2), $pin_x2)}]
        if {$low <= $high && floor(double($high - $origin) / $step) >= ceil(double($low - $origin) / $step)} {
          set split 1
        }
      }
    }
    if {$split} {
      lappend found $net
    }
  }
  return $found
}

# LEGALIZE THE CHANGES
# Cells that kept their master are locked, so only new and resized cells
# move.
proc legalize_changes {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# CHANGED INSTANCES
proc changed_instances {cells_before cells_after} {
  set changed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changed [list added $name [lindex $cell 0]]
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      lappend changed [list resized $name "[lindex [dict get $cells_before $name] 0] -> [lindex $cell 0]"]
    } elseif {[dict get $cells_before $name] ne $cell} {
      lappend changed [list moved $name [lindex $cell 0]]
    }
  }
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend changed [list removed $name [lindex $cell 0]]
    }
  }
  return $changed
}

# REROUTE
# Every net whose pins changed or moved loses its wires. Every other net
# keeps its wires and also its guides, because the router rips up untouched
# nets beside a fault as well, and one without guides then stops it with
# DRT-1231 (no access point). Wires that run along a pin split by a gcell
# line are routed again too (wires_along_split_pins). The incremental
# global route, opened before the repairs, is closed here. Returns the
# counts of routing violations and antenna violations, and whether nets are
# left unrouted.
proc route_changes {block changed pins_before base} {
  set touched [dict create]
  foreach change $changed {
    set inst [$block findInst [lindex $change 1]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {net_name names} [net_pins $block] {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $names} {
      dict set touched $net_name 1
    }
  }
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "[llength $changed] instances changed, [dict size $touched] nets touched, $destroyed wires removed"

  set split_nets [wires_along_split_pins $block $touched]
  foreach net $split_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "[llength $split_nets] more wires removed along pins split by gcell lines"

  # The rerouted nets may leave a few gcells over capacity where the block
  # is dense (s19's ECO: 1,352 nets, GRT-0116 without this option). The
  # guides then still cover them, and the detailed router, whose faults fail
  # the stage, settles the rest.
  global_route -end_incremental -allow_congestion -congestion_report_file ${base}_congestion.rpt -verbose

  # The router judges the wires that it reads from the database by the
  # clock tree's non-default rules in full, and then sees spacing faults at
  # the pin vias of the tree's root nets all over the block, which no pass
  # can clear. The rules are taken off for the route and put back after it.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  detailed_route \
    -output_drc ${base}_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  check_antennas
  set report [open ${base}_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
  return [dict create violations $violations antennas [ant::antenna_violation_count] \
    unrouted [expr {![design_is_routed]}]]
}

# REPORT
# A routing fault fails the stage, and the database is kept under another
# name, because make removes the target of a failed stage. Timing left over
# is reported here and judged by sign-off.
proc eco_report {title name before after changed routed base} {
  print_figures "BEFORE $title" $before
  print_figures "AFTER $title" $after
  puts "\nCHANGED INSTANCES"
  foreach change [lsort -index 1 $changed] {
    puts "  [join $change]"
  }
  dict with routed {
    puts "\nrouting violations $violations, antenna violations $antennas, unrouted nets [expr {$unrouted ? "yes" : "none"}]"
    set left {}
    if {$violations > 0} {
      lappend left "$violations routing violations (${base}_drc.rpt)"
    }
    if {$antennas > 0} {
      lappend left "$antennas antenna violations"
    }
    if {$unrouted} {
      lappend left "unrouted nets"
    }
  }
  dict with after {
    set timing {}
    if {$setup_wns < 0} {
      lappend timing "setup WNS $setup_wns ps at [lindex [flow_corners] 0]"
    }
    if {$hold_wns < 0 || $hold_wns_slow < 0} {
      lappend timing "hold WNS $hold_wns ps at [lindex [flow_corners] end], $hold_wns_slow ps at [lindex [flow_corners] 0]"
    }
    if {$clock_slew_over > 0} {
      lappend timing "$clock_slew_over clock pins over $::env(CLOCK_SLEW_LIMIT) ps at typical"
    }
    if {$slew_violations > 0 || $cap_violations > 0} {
      lappend timing "$slew_violations slew and $cap_violations capacitance violations"
    }
    puts "timing left after the $name: [expr {[llength $timing] ? [join $timing {, }] : "none"}]"
  }
  if {[llength $left] > 0} {
    file rename -force $::env(OUTPUT) ${base}_failed.odb
    error "left after the $name: [join $left {, }]"
  }
}

set started [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set top_sdc constraints/mrg_top_$mode.sdc
set slice_sdc constraints/mrg_slice_$mode.sdc
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $top_sdc $slice_sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}

# LIBRARIES
source scripts/sta_inputs.tcl
read_design_libraries $corner

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mrg_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "mrg_slice"} {
    fail "no mrg_slice instance $slice"
  }
}

check_bound_cells

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
check_parasitic_annotation
puts "parasitics: every driver annotated, [expr {[clock seconds] - $started}] s"

# CONSTRAINTS
# Read as sign-off reads them after the tree, so port budgets count from the
# mean arrival at the registers. In the flat design that mean is taken over
# the slices' registers too.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $top_sdc
puts "constraints: $top_sdc read, [expr {[clock seconds] - $started}] s"

# SLICE EXCEPTIONS
# The top's SDC names only its own cells, so the bounds on each slice's own
# crossings come from the slice SDC of the same mode, set inside every
# instance. The slice SDC is evaluated in a separate interpreter that keeps
# only its exceptions. Its clocks, ports, loads and derates are the top's
# business in the flat design, and an exception that names a port is left
# out for the same reason.
proc collect_objects {kind args} {
  return [list OBJECTS $kind $args]
}

proc collect_exception {command args} {
  lappend ::slice_exceptions [list $command {*}$args]
}

set reader [interp create]
$reader eval {
  set ::clock_tree_built 1
  proc unknown {args} {}
  proc source {args} {}
}
foreach command {get_cells get_pins get_ports get_clocks all_inputs all_outputs all_clocks get_lib_cells} {
  $reader alias $command collect_objects $command
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing} {
  $reader alias $command collect_exception $command
}
set slice_exceptions {}
set channel [open $slice_sdc]
$reader eval [read $channel]
close $channel
interp delete $reader

# Objects as the slice SDC named them, found inside one instance
proc resolve_objects {slice kind arguments} {
  if {$kind in {get_clocks all_clocks get_lib_cells}} {
    return [$kind {*}$arguments]
  }
  set found {}
  foreach pattern [concat {*}$arguments] {
    if {[string match -* $pattern]} {
      fail "$kind $pattern in the slice SDC is not handled here"
    }
    set objects [$kind -quiet $slice/$pattern]
    if {![llength $objects]} {
      fail "$kind $pattern of the slice SDC matches nothing in $slice"
    }
    lappend found {*}$objects
  }
  return $found
}

set applied 0
set skipped 0
foreach slice $slices {
  foreach exception $slice_exceptions {
    set command {}
    foreach word $exception {
      if {[llength $word] == 3 && [lindex $word 0] eq "OBJECTS"} {
        lassign $word -> kind arguments
        if {$kind in {get_ports all_inputs all_outputs}} {
          set command {}
          break
        }
        set word [resolve_objects $slice $kind $arguments]
      } elseif {[string match *OBJECTS* $word]} {
        fail "cannot read '$exception' from the slice SDC"
      }
      lappend command $word
    }
    if {![llength $command]} {
      incr skipped
      continue
    }
    {*}$command
    incr applied
  }
}
puts "slice exceptions: $applied set in [llength $slices] instances, $skipped on ports left to the top's SDC"

# SCAN ENABLE IN SHIFT MODE
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# every register behind a clock gate would go untimed in shift mode. The
# case value is moved from the port to the scan flops' own SE pins, and the
# gates see a free enable.
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_full_name $flop]/SE
  }
  set_case_analysis 1 [get_pins $scan_enables]
  puts "scan_en: case value 1 set on [llength $scan_enables] scan flops in place of the port"
}

set_propagated_clock [all_clocks]

# CLOCK ARRIVAL AT THE REGISTERS
# The edge of a register's clock pin that launches its output.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock {min ps max ps}} for the active edge at a pin, counted from the
# clock's own edge at its source. Ideal arrivals are left out.
proc clock_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [sta::time_sta_ui [expr {[$path arrival] - $source}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Every register clock pin, SRAMs included, must see a propagated clock on
# its active edge.
sta::worst_slack_cmd max
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set arrivals {}
  if {$edge ne ""} {
    set arrivals [clock_arrivals $pin $edge]
  }
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set sinks [get_full_name $pin] $arrivals
}
puts "register clock pins: [dict size $sinks] with a propagated clock, [llength $unclocked] without"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no propagated clock, such as [lrange $unclocked 0 4]"
}
puts "design loaded in [expr {[clock seconds] - $started}] s"

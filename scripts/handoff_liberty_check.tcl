set design $::env(DESIGN)
set corner $::env(CORNER)
set side $::env(SIDE)
set inputs $::env(CHECK_INPUTS)
set outputs $::env(CHECK_OUTPUTS)
set load 4
set derate [expr {$::env(DERATE_PCT) / 100.0}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {$side ni {liberty layout}} {
  fail "unknown side $side"
}

# LIBERTY SIDE
# The view is read alone and instantiated once in a wrapper that brings
# the buses of the checked pins and both clocks out to ports of the same
# names. With the propagated clock and the derates below, every figure is
# the view's own at zero input slew and the given load, as the level above
# times it.
if {$side eq "liberty"} {
  if {![file readable $::env(LIBERTY)]} {
    fail "$::env(LIBERTY) is missing"
  }
  read_liberty $::env(LIBERTY)

  # Bus widths as the view declares them
  set channel [open $::env(LIBERTY)]
  set text [read $channel]
  close $channel
  set ranges [dict create]
  foreach {-> type from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set ranges $type "\[$from:$to\]"
  }
  set buses [dict create]
  foreach {-> bus type} [regexp -all -inline {bus\("(\w+)"\) \{\s*bus_type : (\w+);} $text] {
    if {![dict exists $ranges $type]} {
      fail "bus $bus has no type $type in $::env(LIBERTY)"
    }
    dict set buses $bus [dict get $ranges $type]
  }

  # Every pin but the clocks, where the ports are "all"
  if {$inputs eq "all"} {
    set inputs {}
    set outputs {}
    foreach {-> pin direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
      if {$pin in {clk ring_clk}} continue
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
  }

  set names {clk ring_clk}
  foreach pin [concat $inputs $outputs] {
    set name [regsub {\[\d+\]$} $pin {}]
    if {$name ni $names} {
      lappend names $name
    }
  }
  set wrapper $::env(WORK)/${design}_wrapper.v
  file mkdir $::env(WORK)
  set channel [open $wrapper w]
  puts $channel "module wrapper ([join $names {, }]);"
  set output_names [lmap pin $outputs {regsub {\[\d+\]$} $pin {}}]
  foreach name $names {
    set range [expr {[dict exists $buses $name] ? [dict get $buses $name] : ""}]
    puts $channel "  [expr {$name in $output_names ? "output" : "input"}] $range $name;"
  }
  set connections [lmap name $names {string cat . $name ( $name )}]
  puts $channel "  $design u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
  set port_of [dict create]
  foreach pin [concat clk ring_clk $inputs $outputs] {
    set port [get_ports -quiet $pin]
    if {![llength $port]} {
      fail "the view has no pin $pin"
    }
    dict set port_of $pin $port
  }
}

# LAYOUT SIDE
# The routed design with extracted parasitics, flat where the level holds
# hardened blocks. Clocks propagate from the pins, and the ports have no
# driver, as when the view was written.
if {$side eq "layout"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  suppress_msg 1212
  source scripts/cell_libraries.tcl
  read_cell_libraries $corner
  set typical_only {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}
  foreach macro $typical_only {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  foreach file [concat $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  set blocks [get_cells -quiet -filter "ref_name == mrg_slice" *]
  if {[info exists ::env(BLOCK_SPEF)]} {
    if {[llength $blocks] != 4} {
      fail "[llength $blocks] slices in $design, not 4"
    }
    foreach block $blocks {
      read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
  }
  set macros [get_lib_cells -quiet [lmap macro $typical_only {string cat */ $macro}]]
  if {$inputs eq "all"} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
      set pin [get_full_name $port]
      if {$pin in {clk ring_clk}} continue
      switch [get_property $port direction] {
        input {lappend inputs $pin}
        output {lappend outputs $pin}
      }
    }
  }
  set port_of [dict create]
  foreach pin [concat clk ring_clk $inputs $outputs] {
    dict set port_of $pin [get_ports $pin]
  }
}

# VARIATION
# The SDC's derates on both sides, and twice that on the SRAMs with only a
# typical view. DERATE_PCT=0 compares the view with the layout as
# write_timing_model sees it.
foreach kind {cell_delay net_delay} {
  set_timing_derate -early [expr {1 - $derate}] -$kind
  set_timing_derate -late [expr {1 + $derate}] -$kind
}
if {$side eq "layout" && $derate > 0} {
  set_timing_derate -early [expr {1 - 2 * $derate}] -cell_delay $macros
  set_timing_derate -late [expr {1 + 2 * $derate}] -cell_delay $macros
}

# CLOCKS AND PORTS
# Each checked port is timed against the clock of its own budget, with no
# outside delay and no uncertainty, so a slack turns straight into a setup
# time, a hold time or a clock-to-output figure.
create_clock -name clk -period 889 [dict get $port_of clk]
create_clock -name ring_clk -period 4000 [dict get $port_of ring_clk]
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
foreach pin [concat $inputs $outputs] {
  set clock [expr {[string match ring_* $pin] ? "ring_clk" : "clk"}]
  set port [dict get $port_of $pin]
  if {$pin in $inputs} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# FIGURES
# setup = period - slack and hold = -slack for an input, clock-to-output
# = period - slack for an output, each the worst over rise and fall, from
# the slack of the port's own pin. A listed port without a path fails; of
# all ports, one without a path is left out and counted.
set kinds [expr {[info exists ::env(KINDS)] ? $::env(KINDS) : ($corner eq "SS" ? {setup clock_to_output} : {hold})}]
set figures [open $::env(OUTPUT) w]
set found 0
set unconstrained 0
foreach pin [concat $inputs $outputs] {
  set port [dict get $port_of $pin]
  set period [expr {[string match ring_* $pin] ? 4000.0 : 889.0}]
  foreach kind $kinds {
    if {($kind eq "clock_to_output") != ($pin in $outputs)} continue
    set slack [get_property $port [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      if {$::env(CHECK_INPUTS) ne "all"} {
        fail "no $kind path at $pin"
      }
      incr unconstrained
      continue
    }
    set value [expr {$kind eq "hold" ? -$slack : $period - $slack}]
    puts $figures [format "%s\t%s\t%s\t%.2f" $pin $kind $corner $value]
    incr found
  }
}
close $figures
puts "$side $corner: $found figures in $::env(OUTPUT), $unconstrained without a path"

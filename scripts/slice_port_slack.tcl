set started [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set top_sdc constraints/mrg_top_$mode.sdc
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_LIBERTY) $top_sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set views {SS slow FF fast}
if {![dict exists $views $corner]} {
  fail "unknown corner $corner"
}

# The view's library name carries its corner, and a view of the other
# corner would time without complaint.
set channel [open $::env(SLICE_LIBERTY)]
set head [read $channel 4096]
close $channel
if {![regexp {library\s*\(\s*"?(\w+?)"?\s*\)} $head -> library]} {
  fail "no library name in $::env(SLICE_LIBERTY)"
}
if {$library ne "mrg_slice_[dict get $views $corner]"} {
  fail "$::env(SLICE_LIBERTY) is library $library, not the $corner view of mrg_slice"
}

# LIBRARIES
source scripts/sta_inputs.tcl
read_design_libraries $corner
read_liberty $::env(SLICE_LIBERTY)

# NETLIST
read_verilog $::env(TOP_NETLIST)
link_design mrg_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "mrg_slice"
      || [get_property $instance is_hierarchical]} {
    fail "no mrg_slice view instance $slice"
  }
}

check_bound_cells

# PARASITICS
read_spef $::env(TOP_SPEF)
check_parasitic_annotation

# CONSTRAINTS
# As sign-off reads them after the tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $top_sdc
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  puts [format "constraints: %s mean register arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "constraints: $clock budgets count from $pin"
}

# SLICE PINS
# An input's slack is that of the view's checks that end at the pin, and an
# output's that of the paths through the view's clock-to-output arc into it.
# Both come from path ends, so the reconvergence credit is that of the path
# itself. The view lists the supply pins as plain inputs, and the netlist
# leaves them open.
proc worst_path {pin side} {
  set through [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
  set worst ""
  foreach path_end [find_timing_paths $through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      fail "slack '$slack' at [get_full_name $pin]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
}

set rows {}
foreach slice $slices {
  set count 0
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    if {$port in {VDD VSS}} continue
    set direction [get_property $pin direction]
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      fail "$slice/$port is not connected"
    }
    if {[sta::is_clock $pin]} {
      set values {clock clock}
    } elseif {$direction in {input output}} {
      set values [list [slack_text [worst_path $pin max]] [slack_text [worst_path $pin min]]]
    } else {
      fail "$slice/$port has direction $direction"
    }
    lappend rows [list $port $slice $direction {*}$values]
    incr count
  }
  puts "$slice: $count pins"
}

file mkdir [file dirname $output]
set table [open $output w]
puts $table [join [list port instance direction ${mode}_${corner}_setup_ps ${mode}_${corner}_hold_ps] "\t"]
foreach row [lsort -dictionary -index 0 [lsort -index 1 $rows]] {
  puts $table [join $row "\t"]
}
close $table

puts [format "%s %s: %d slice pins in %s, worst setup %.1f ps, worst hold %.1f ps, %d s" $mode $corner \
  [llength $rows] $output [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]

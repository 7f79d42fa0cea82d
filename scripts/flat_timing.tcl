source scripts/flat_design.tcl

set output $::env(OUTPUT)
file mkdir $output

# DESIGN SLACK
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
set ths [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $output/setup.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $output/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $output/hold.rpt
report_checks -path_delay min -fields {cap slew fanout} -digits 1 >> $output/hold.rpt

# SLICE PORTS
# A path through a slice port ends at or passes a leaf pin on the far side
# of the port from its driver: inside the slice for an input, outside for an
# output. The port's slack is the worst of those pins. A port that carries
# a clock is marked as such.
proc far_side_loads {pin} {
  set slice [get_full_name [get_cells -of_objects $pin]]
  set inside [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {![$leaf is_leaf] || ![$leaf is_load]} continue
    if {[string match $slice/* [get_full_name $leaf]] == $inside} {
      lappend loads $leaf
    }
  }
  $pins finish
  return $loads
}

proc worst_slack_of {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set table [open $output/ports.tsv w]
puts $table "instance\tport\tdirection\tsetup_ps\thold_ps"
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set loads [far_side_loads $pin]
    set values [list [worst_slack_of $loads max] [worst_slack_of $loads min]]
    foreach load $loads {
      if {[sta::is_clock $load]} {
        set values {clock clock}
      }
    }
    puts $table [join [list $slice $port [get_property $pin direction] {*}$values] "\t"]
  }
}
close $table

# FIGURES
set runtime [expr {[clock seconds] - $started}]
set figures [open $output/figures.tsv w]
foreach {name value} [list wns_ps $wns tns_ps $tns hold_ps $whs hold_tns_ps $ths runtime_s $runtime] {
  puts $figures "$name\t$value"
}
close $figures
puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (hold TNS %.1f ps), %d s" \
  $mode $corner $wns $tns $whs $ths $runtime]

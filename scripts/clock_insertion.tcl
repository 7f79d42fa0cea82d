source scripts/flat_design.tcl

set output $::env(OUTPUT)
file mkdir $output

# LIMITS
# The specification's limits hold from a top clock pin to any register, at
# SS: for clk and for ring_clk, which enters at a top pin too. The fast
# corner is reported only.
set insertion_limit 595
set skew_limit 100
set judged [expr {$corner eq "SS"}]

# LATENCY AT EVERY REGISTER
# Counted from the clock's arrival at its own port, so the driving cell
# that the SDC puts outside the pin is left out. The late arrival includes
# the 5% derate.
set table [open $output/sinks.tsv w]
puts $table "pin\tclock\tearly_ps\tlate_ps"
set figures [open $output/figures.tsv w]
set failed 0
foreach clock {clk ring_clk} {
  set port [clock_arrivals [sta::get_port_pin [get_ports $clock]] rise]
  if {![dict exists $port $clock max]} {
    fail "no propagated arrival of $clock at its port"
  }
  set port_early [dict get $port $clock min]
  set port_late [dict get $port $clock max]

  set latencies {}
  dict for {pin arrivals} $sinks {
    if {![dict exists $arrivals $clock]} continue
    set early [expr {[dict get $arrivals $clock min] - $port_early}]
    set late [expr {[dict get $arrivals $clock max] - $port_late}]
    puts $table [format "%s\t%s\t%.1f\t%.1f" $pin $clock $early $late]
    lappend latencies [list $pin $late]
  }
  if {![llength $latencies]} {
    fail "$clock reaches no register"
  }

  set latencies [lsort -real -index 1 $latencies]
  lassign [lindex $latencies 0] first_pin first
  lassign [lindex $latencies end] last_pin last
  set skew [expr {$last - $first}]
  puts $figures [format "%s_sinks\t%d\n%s_insertion_ps\t%.1f\n%s_skew_ps\t%.1f" \
    $clock [llength $latencies] $clock $last $clock $skew]
  puts [format "%s %s: %d registers, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock $corner [llength $latencies] $last $last_pin $first $first_pin $skew]

  # Latest and earliest register of each level
  set levels {}
  foreach entry $latencies {
    lassign $entry pin late
    set level top
    regexp {^(u_slice\d)/} $pin -> level
    dict lappend levels $level $late
  }
  foreach level [lsort [dict keys $levels]] {
    set times [dict get $levels $level]
    puts [format "  %-8s %5d registers, %.1f to %.1f ps" $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  if {$judged} {
    if {$last > $insertion_limit} {
      puts [format "FAIL: %s insertion %.1f ps over %d ps" $clock $last $insertion_limit]
      set failed 1
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL: %s skew %.1f ps over %d ps" $clock $skew $skew_limit]
      set failed 1
    }
  }
}
close $table
close $figures
puts "clock insertion $corner: [expr {[clock seconds] - $started}] s"
exit $failed

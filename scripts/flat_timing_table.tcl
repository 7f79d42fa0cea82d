lassign $argv folder
set runs [lrange $argv 1 end]

proc read_rows {file} {
  if {![file readable $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
  set channel [open $file]
  set rows [lmap line [split [string trim [read $channel]] "\n"] {split $line "\t"}]
  close $channel
  return $rows
}

# FIGURES OF EACH RUN
set summary [list [format "%-12s %10s %12s %10s %12s %8s" run "WNS ps" "TNS ps" "hold ps" "hold TNS ps" "time s"]]
set misses {}
foreach run $runs {
  set figures [dict create {*}[concat {*}[read_rows $folder/timing_$run/figures.tsv]]]
  foreach name {wns_ps tns_ps hold_ps hold_tns_ps runtime_s} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
      puts "FAIL: $run has no figure $name"
      exit 1
    }
  }
  dict with figures {
    lappend summary [format "%-12s %10.1f %12.1f %10.1f %12.1f %8d" [string map {_ " "} $run] \
      $wns_ps $tns_ps $hold_ps $hold_tns_ps $runtime_s]
    if {$wns_ps < 0} {
      lappend misses "setup in $run"
    }
    if {$hold_ps < 0} {
      lappend misses "hold in $run"
    }
  }
}

# SLICE PORTS
# One row for each port of each instance, with its setup and hold slack in
# every run.
set order {}
foreach run $runs {
  foreach row [lrange [read_rows $folder/timing_$run/ports.tsv] 1 end] {
    lassign $row instance port direction setup hold
    if {![dict exists $order $port]} {
      dict set order $port $direction
    }
    dict set slack $port $instance $run [list $setup $hold]
  }
}

set table [open $folder/slice_ports.tsv w]
set header {port instance direction}
foreach run $runs {
  lappend header ${run}_setup_ps ${run}_hold_ps
}
puts $table [join $header "\t"]
set worst {}
foreach port [lsort -dictionary [dict keys $order]] {
  set direction [dict get $order $port]
  foreach instance [lsort [dict keys [dict get $slack $port]]] {
    set row [list $port $instance $direction]
    foreach run $runs {
      if {![dict exists $slack $port $instance $run]} {
        puts "FAIL: $run has no slack for $instance/$port"
        exit 1
      }
      lassign [dict get $slack $port $instance $run] setup hold
      lappend row $setup $hold
      foreach {side value} [list setup $setup hold $hold] {
        if {![string is double -strict $value]} continue
        if {![dict exists $worst $instance $side] || $value < [lindex [dict get $worst $instance $side] 1]} {
          dict set worst $instance $side [list "$port ($run)" $value]
        }
      }
    }
    puts $table [join $row "\t"]
  }
}
close $table

lappend summary "" "Worst slice port of each instance over all runs:"
dict for {instance sides} $worst {
  foreach side {setup hold} {
    if {[dict exists $sides $side]} {
      lassign [dict get $sides $side] where value
      lappend summary [format "  %-9s %-5s %8.1f ps  %s" $instance $side $value $where]
    }
  }
}

# VERDICT
if {[llength $misses]} {
  lappend summary "" "FAIL: the design misses [join $misses {, }]"
} else {
  lappend summary "" "PASS"
}
set channel [open $folder/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
exit [expr {[llength $misses] > 0}]

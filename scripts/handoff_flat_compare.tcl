set folder [lindex $argv 0]
set corners [lrange $argv 1 end]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_figures {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set figures [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name value
    dict set figures $name $value
  }
  close $channel
  return $figures
}

# FIGURES OF BOTH READS
# Every slack figure of the levels' own files and of the hand-off's must be
# equal to 0.01 ps. The run time is left out.
set rows [list [format "%-8s %-12s %12s %12s" corner figure "levels ps" "hand-off ps"]]
set differences 0
foreach corner $corners {
  set levels [read_figures $folder/levels_$corner/figures.tsv]
  set handoff [read_figures $folder/handoff_$corner/figures.tsv]
  foreach name {wns_ps tns_ps hold_ps hold_tns_ps} {
    foreach figures [list $levels $handoff] {
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        fail "no figure $name at $corner"
      }
    }
    set old [format %.2f [dict get $levels $name]]
    set new [format %.2f [dict get $handoff $name]]
    set mark ""
    if {$old ne $new} {
      set mark "  differs"
      incr differences
    }
    lappend rows [format "%-8s %-12s %12s %12s%s" $corner $name $old $new $mark]
  }
}

if {$differences} {
  lappend rows "" "FAIL: $differences figures differ between the levels' files and the hand-off"
} else {
  lappend rows "" "PASS: the hand-off's flat netlist and parasitics time as the levels' own files"
}
puts [join $rows "\n"]
exit [expr {$differences > 0}]

lassign $argv tolerance output
set files [lrange $argv 2 end]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# FIGURES OF BOTH SIDES
# Each file holds pin, kind, corner and value in ps, and its name starts
# with the side it comes from.
set figures [dict create]
foreach file $files {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set side [lindex [split [file tail $file] _] 0]
  if {$side ni {liberty layout}} {
    fail "$file is from no known side"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength [split $line "\t"]] != 4} {
      fail "cannot read '$line' in $file"
    }
    lassign [split $line "\t"] pin kind corner value
    if {![string is double -strict $value]} {
      fail "no value in '$line' in $file"
    }
    dict set figures [list $pin $kind $corner] $side $value
  }
  close $channel
}
if {![dict size $figures]} {
  fail "no figures in $files"
}

# COMPARISON
set rows [list [format "%-16s %-16s %-6s %10s %10s %8s" pin figure corner "view ps" "layout ps" "diff ps"]]
set misses 0
dict for {key sides} $figures {
  lassign $key pin kind corner
  foreach side {liberty layout} {
    if {![dict exists $sides $side]} {
      fail "$pin $kind at $corner has no $side figure"
    }
  }
  set view [dict get $sides liberty]
  set layout [dict get $sides layout]
  set difference [expr {$layout - $view}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  over $tolerance ps"
    incr misses
  }
  lappend rows [format "%-16s %-16s %-6s %10.1f %10.1f %8.1f%s" $pin $kind $corner $view $layout $difference $verdict]
}

if {$misses} {
  lappend rows "" "FAIL: $misses of [dict size $figures] figures differ by more than $tolerance ps"
} else {
  lappend rows "" "PASS: [dict size $figures] figures within $tolerance ps"
}
set channel [open $output w]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]
exit [expr {$misses > 0}]

set limit 28.0
set slice_odb [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "build/mrg_slice/final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/mrg_top/final.odb"}]
set failures {}

# Macros, taps, fill and decap are left out by their LEF class (BLOCK,
# CORE_WELLTAP, CORE_SPACER). Tie cells stay in.
proc count_cells {odb} {
  if {![file exists $odb]} {
    error "no database $odb"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set counts [dict create cells 0 slvt 0 macros 0 taps 0 fill 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -- [$master getType] {
      BLOCK {
        dict incr counts macros
        if {$name eq "mrg_slice"} {
          dict incr counts slices
        }
      }
      CORE_WELLTAP {
        dict incr counts taps
      }
      CORE_SPACER {
        dict incr counts fill
      }
      default {
        if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
          error "[$inst getName] is of $name ([$master getType]), not an ASAP7 standard cell"
        }
        dict incr counts cells
        if {$flavour eq "SL"} {
          dict incr counts slvt
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
  if {[dict get $counts cells] == 0} {
    error "no standard cells in $odb"
  }
  return $counts
}

proc judge {level slvt cells} {
  global limit failures
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-8s %7d SLVT of %7d cells  %5.1f%%" $level $slvt $cells $share]
  if {$share > $limit} {
    lappend failures [format "%s: SLVT share %.1f%% is above %.0f%%" $level $share $limit]
  }
}

# LEVELS
set slice [count_cells $slice_odb]
set top [count_cells $top_odb]
foreach {level counts odb} [list slice $slice $slice_odb top $top $top_odb] {
  puts [format "%s: %s (left out: %d macros, %d taps, %d fill and decap)" $level $odb \
    [dict get $counts macros] [dict get $counts taps] [dict get $counts fill]]
}
judge slice [dict get $slice slvt] [dict get $slice cells]
judge top [dict get $top slvt] [dict get $top cells]

# WHOLE DESIGN
if {[dict get $top slices] != 4} {
  error "$top_odb holds [dict get $top slices] instances of mrg_slice, not 4"
}
set design_slvt [expr {4 * [dict get $slice slvt] + [dict get $top slvt]}]
set design_cells [expr {4 * [dict get $slice cells] + [dict get $top cells]}]
judge design $design_slvt $design_cells

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL $message"
  }
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"

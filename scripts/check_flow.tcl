source flow/common/setup.tcl
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning that OpenSTA gives while it reads the SDC fails the check.
# A pattern that matches no object is one of them.
read_libraries
read_db $::env(INPUT)
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_logged $id $message
}
read_sdc $::env(SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn
foreach warning $sdc_warnings {
  lappend failures "sdc: $warning"
}
set_parasitics
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Also unclocked registers, inputs without a delay, loops and generated
# clocks. check_setup prints nothing when all is constrained.
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports unconstrained timing"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# MACROS
# Each macro is placed and fixed, inside the core, on the manufacturing
# grid, and overlaps no other macro. check_placement covers the cells.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind,
# and each supply net reaches its block pins.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] has no [string tolower $type] net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "$net_name: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_flow: [llength $failures] failures"
}
puts "check_flow: passed"

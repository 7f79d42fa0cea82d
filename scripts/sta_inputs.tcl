# LIBRARIES
# The same cells and SRAM views as the flow reads, one corner at a time. The
# SRAMs have only a typical view, which stands in at both corners.
proc read_design_libraries {corner} {
  global platform_dir
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  suppress_msg 1212
  source scripts/cell_libraries.tcl
  read_cell_libraries $corner
  foreach macro {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# BOUND CELLS
# Taps and fillers have no Liberty, and every other cell must have one.
proc check_bound_cells {} {
  set unbound {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set cell [get_property $instance ref_name]
    if {[llength [get_lib_cells -quiet */$cell]]} continue
    if {[regexp {^(TAPCELL|FILLER)} $cell]} continue
    lappend unbound "[get_full_name $instance] ($cell)"
  }
  if {[llength $unbound]} {
    fail "[llength $unbound] cells without Liberty, such as [lindex $unbound 0]"
  }
}

# PARASITIC ANNOTATION
# Every loaded net must have parasitics. A driver with no load (the tree's
# dummy loads, unused outputs) has no net to extract and is left out of the
# count.
proc check_parasitic_annotation {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail "report_parasitic_annotation gave no counts"
  }
  set missing {}
  set floating 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr floating
        continue
      }
    }
    lappend missing $name
  }
  if {[llength $missing] + $floating != $unannotated + $partial} {
    puts $annotation
    fail "the unannotated drivers could not be parsed"
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 20] "\n"]
    fail "[llength $missing] loaded nets without parasitics, or only partly annotated"
  }
  puts "parasitics: $floating drivers without a load left out"
}

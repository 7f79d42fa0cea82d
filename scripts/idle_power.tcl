package require json

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Typical corner (TT, 0.7 V, 25 C) for every activity.
foreach flavour {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_TT_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
# SPEF=estimate is for a placed database before extraction.
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
if {$::env(SPEF) eq "estimate"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  if {![file exists $::env(SPEF)]} {
    error "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
}

# POWER OF EACH SCOPE AND ACTIVITY
# Each activity covers the same pins, so each read replaces the last one
# whole. The standard cells' power is the total less the macro and pad
# groups. The report's default three digits left each scope's workload
# figure 0.05 mW coarse, which moved the design's share by up to 0.1 of a
# point (t10 read 14.99% so), hence six digits.
foreach scope $::env(SCOPES) {
  foreach {scenario vcd} $::env(ACTIVITIES) {
    read_vcd -scope $scope $vcd
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
      error "no annotation counts for $scope from $vcd"
    }
    set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$share < 95.0} {
      error [format "%s from %s: activity on %.1f%% of the pins" $scope $vcd $share]
    }

    set report [file rootname $vcd].[string map {/ .} $scope].power.json
    report_power -format json -digits 6 > $report
    set handle [open $report]
    set power [json::json2dict [read $handle]]
    close $handle
    set cells [expr {[dict get $power Total total] - [dict get $power Macro total] - [dict get $power Pad total]}]
    puts [format "POWER %s %s %.4f mW cells, %.4f mW macros, activity on %.1f%% of the pins" $scope $scenario \
      [expr {1000.0 * $cells}] [expr {1000.0 * [dict get $power Macro total]}] $share]
  }
}

source flow/common/setup.tcl

# ONE CORNER
# Each corner is written in a session of its own. With both corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# top.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach flavour $vt_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$date.lib.gz
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty -corner $corner [macro_view $macro $corner]
}
read_db $::env(INPUT)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the SDC without it. The
# top's own drivers stand in front of the slice pins instead.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set copy_name [file rootname $::env(OUTPUT)].sdc
set copy [open $copy_name w]
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr removed
    continue
  }
  puts $copy $line
}
close $copy
if {$removed == 0} {
  error "no set_driving_cell found in $::env(SDC)"
}
set ::clock_tree_built 1
read_sdc $copy_name
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name mrg_slice_$corner -cell_name mrg_slice $::env(OUTPUT)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

source flow/common/setup.tcl

# ONE CORNER
# Each corner is written in a session of its own. With both corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# top.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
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
read_sdc $copy_name
set_parasitics
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name mrg_slice_$corner -cell_name mrg_slice $::env(OUTPUT)

# The placed slice has no clock tree yet, and the model gives its clock pin
# a longest clock tree path of 2.3 ns at SS. A top with ideal clocks
# subtracts that path from every slice output arc, so it is set to zero. The arcs already hold the slice's 230 ps of ideal
# latency, which the top's SDC counts on.
set view [open $::env(OUTPUT)]
set text [read $view]
close $view
set tree_path {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
set count [regsub -all $tree_path $text {\10.00000\20.00000} text]
if {$count != 2} {
  error "found $count clock tree paths in the slice view, expected 2"
}
set view [open $::env(OUTPUT) w]
puts -nonewline $view $text
close $view
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

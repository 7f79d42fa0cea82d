source flow/common/setup.tcl

# ONE CORNER
# As for the slice's own views, each corner is written in a session of its
# own, because with several corners loaded every view takes the slow
# clock-to-output. A hardened block and the SRAMs are read at the same
# corner through BLOCK_VIEWS and macro_view.
set design $::env(DESIGN)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
source $platform_dir/liberty_suppressions.tcl
source scripts/cell_libraries.tcl
define_corners $corner
read_cell_libraries $process $corner
foreach macro $::env(MACROS) {
  set view [macro_view $macro $corner]
  if {![file readable $view]} {
    error "no $corner view of $macro ($view)"
  }
  read_liberty -corner $corner $view
}
read_db $::env(INPUT)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
# The copy is kept outside the hand-off folder.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell found in $::env(SDC)"
}
set copy_name $::env(WORK)/${design}_$corner.sdc
file mkdir $::env(WORK)
set copy [open $copy_name w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $copy_name
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

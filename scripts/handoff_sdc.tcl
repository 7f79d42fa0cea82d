source flow/common/setup.tcl

# DATABASE AS SIGN-OFF TIMES IT
# Both corners and the extracted parasitics are loaded before the SDC, so
# that each port budget takes as its reference the register nearest the
# mean clock arrival over both corners.
read_libraries
read_db $::env(INPUT)
read_spef $::env(SPEF)

set mode $::env(MODE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS
# write_sdc resolves the budget references to register clock pins, so the
# file needs neither the sign-off helpers nor the flow's variables.
write_sdc -no_timestamp $::env(OUTPUT)

set written [open $::env(OUTPUT)]
set text [read $written]
close $written
foreach command {create_clock set_propagated_clock set_input_delay set_output_delay set_timing_derate} {
  if {![regexp -line "^$command\\M" $text]} {
    error "$::env(OUTPUT) has no $command"
  }
}
if {[regexp -line {^set_clock_latency\M} $text]} {
  error "$::env(OUTPUT) still has the ideal latency of the flow before the tree"
}

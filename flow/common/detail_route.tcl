set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage $::env(INPUT)

set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# DETAILED ROUTE
detailed_route \
  -output_drc [file rootname $::env(OUTPUT)]_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $::env(OUTPUT)

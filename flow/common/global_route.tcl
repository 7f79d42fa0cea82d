set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage $::env(INPUT)

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS ON ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# picked when the SDC is read. The SDC was read with the database, before
# any wire was estimated, so it is read again on the global route's wires,
# as the ECO stage reads it on the extracted ones.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED WIRES
# Each repair is followed by an incremental route of the nets that it
# touched, so the next estimate is read from real guides.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
global_connect
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT)

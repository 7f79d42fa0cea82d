source flow/common/setup.tcl
load_stage $::env(INPUT)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGAL PLACEMENT AND SETUP REPAIR
# The first repair swaps freely to SLVT. Power recovery then moves every cell
# with slack back to a slower flavour, and the second repair may only size
# and buffer, which keeps SLVT under 28% of the cells.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -recover_power 100
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap

# Buffer removal and power recovery can leave long nets too slow again, the
# scan enable among them, so the electrical repair runs once more.
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
check_setup

write_db $::env(OUTPUT)

set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage $::env(INPUT)
set_propagated_clock [all_clocks]

# FILL
# Filler cells only: decap cells placed after routing can break the
# spacing to wires.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog -remove_cells {FILLER*} $base.v

# EXTRACTION
# ASAP7 has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
  read_spef -corner $corner $base.spef
}

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

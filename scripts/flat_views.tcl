source flow/common/setup.tcl

# SLOW CORNER ONLY
# The estimate does not depend on the corner, and with two corners loaded
# estimate_parasitics writes one file for each.
source $platform_dir/liberty_suppressions.tcl
define_corners slow
foreach flavour $vt_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_db $::env(INPUT)

# NETLIST AND ESTIMATED PARASITICS
write_verilog $::env(NETLIST_OUT)
set_parasitics
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

# CELL LIBRARIES
# The kit's cells in the three flavours the flow uses, at one process
# corner (SS, TT or FF), into a named analysis corner or the default one.
proc read_cell_libraries {process {corner ""}} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
}

# LIBRARIES AND VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}

# A hardened block names its own views in BLOCK_VIEWS as a dict of
# {macro {lef FILE slow FILE fast FILE}}. Kit SRAMs have one typical view,
# which stands in at both corners.
proc macro_view {macro kind} {
  global platform_dir
  if {[info exists ::env(BLOCK_VIEWS)] && [dict exists $::env(BLOCK_VIEWS) $macro $kind]} {
    return [dict get $::env(BLOCK_VIEWS) $macro $kind]
  }
  if {$kind eq "lef"} {
    return $platform_dir/lef/$macro.lef
  }
  return $platform_dir/lib/NLDM/$macro.lib
}

proc read_lefs {} {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef [macro_view $macro lef]
  }
}

# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. A stage
# loads both unless FLOW_CORNERS names fewer.
proc flow_corners {} {
  if {[info exists ::env(FLOW_CORNERS)]} {
    return $::env(FLOW_CORNERS)
  }
  return {slow fast}
}

proc read_libraries {} {
  global platform_dir vt_flavours
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[flow_corners]
  foreach corner [flow_corners] {
    set process [dict get {slow SS fast FF} $corner]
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
  }
}

# WIRE PARASITICS
# Clock nets are estimated on M5, which the tree is built on, in place of
# the platform's clock figure of about 51 mohm/um.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC)
  set_parasitics
}

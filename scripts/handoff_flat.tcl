proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# LIBRARIES
# The slow corner is enough to link, and the SRAMs have one view.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach flavour {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# BOTH LEVELS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mrg_top

set slices [get_cells -quiet -filter "ref_name == mrg_slice" *]
if {[llength $slices] != 4} {
  fail "[llength $slices] instances of mrg_slice in mrg_top, not 4"
}
set inside [llength [get_cells -quiet [get_full_name [lindex $slices 0]]/*]]
if {$inside == 0} {
  fail "mrg_slice is still a black box"
}
puts "flat netlist: [llength $slices] slices of $inside cells each"

# NETLIST
write_verilog $::env(OUTPUT)

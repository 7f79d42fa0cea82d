source flow/common/setup.tcl
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design mrg_slice
read_sdc $::env(SDC)

# OUTLINE
# The core holds the synthesized cells and both register files at 54%,
# at 2:1. The bottom margin is a multiple of the M4 pitch, so the register
# files' pins land on tracks when they sit flush with the core's edge.
set core_width 126.36
set core_height 59.94
set margin_x 1.08
set margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
# One tie cell for each load, so no tie net crosses the slice.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $::env(OUTPUT)

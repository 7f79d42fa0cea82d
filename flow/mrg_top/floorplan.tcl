source flow/common/setup.tcl
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design mrg_top
read_sdc $::env(SDC)

# OUTLINE
# The four slices stand in one row under the north edge, 138.24 um apart,
# and the rule table fills the height at the east end. The side margins and
# the slice pitch are multiples of both the 54 nm site and the 48 nm M5
# pitch, so the slices' pins land on the top's M5 tracks. The bottom margin
# is a multiple of the 48 nm M4 pitch for the SRAM pins.
set core_width 573.318
set core_height 170.1
set margin_x 1.296
set margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $::env(OUTPUT)

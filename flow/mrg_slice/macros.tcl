source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]

# REGISTER FILES
# The two queue banks sit in the south-west and south-east corners, flush
# with the core's edges. Their pins are on the west side of the abstract, so
# the west bank is mirrored and both face the middle.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2} {
  error "expected two register files, found [llength $banks]"
}
lassign $banks west_bank east_bank

set west_inst [$block findInst $west_bank]
set bank_width [ord::dbu_to_microns [[$west_inst getMaster] getWidth]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
place_macro -macro_name $west_bank -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name $east_bank -location [list [expr {$core_right - $bank_width}] $core_bottom] -orientation R0 -exact
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
# Rows stop 2 um from each bank, which leaves the pin side free for the
# hold buffers that its inputs will need.
cut_rows -halo_width_x 2.16 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUTPUT)

source flow/common/setup.tcl
source flow/common/clock_tools.tcl
source flow/common/clock_leaves.tcl
load_stage $::env(INPUT)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]

# PLACEMENT REGIONS
# Regions have done their work once the cells are placed. They are removed
# so the tree's buffers and the repairs below can use the space around
# them, rather than push cells across a full region.
foreach region [$block getRegions] {
  puts "removing region [$region getName]"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ROOT GATE AT THE CLOCK PIN
# The placer leaves a root gate where its enable register pulls it. It is
# moved to the row above the clock pin, so the gated tree and the ungated
# branch part at the pin.
if {[info exists ::env(ROOT_GATE)]} {
  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
  set core [$block getCoreArea]
  set root_gate [$block findInst $::env(ROOT_GATE)]
  $root_gate setLocation [expr {$pin_x - [[$root_gate getMaster] getWidth] / 2}] [expr {[$core yMin] + 2 * 270}]
  $root_gate setPlacementStatus PLACED
  detailed_placement
}

# MEMORY CLOCKS
# The tree builder would give the memories a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off before the
# tree is built and joined to the nearest leaf of the register tree after.
set macro_clocks [detach_macro_clocks $block]

# TREE
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
attach_macro_clocks $block $macro_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DELAY PADS
# The tree builder's delay pads become the smallest buffers that keep every
# clock arrival within 1.5 ps (flow/common/clock_tools.tcl).
if {[info exists ::env(CLOCK_PAD_BUFFERS)]} {
  resize_delay_pads $block $::env(CLOCK_PAD_BUFFERS) 1.5
  detailed_placement
  estimate_parasitics -placement
}

# CLOCK LEAVES
# A leaf that takes a memory's two clock pins drives them beside its own
# registers. On s11's tree the two such leaves, on BUFx8, read 90 ps at the
# slow corner on the placement estimate, against 23 ps or less on every
# other leaf, and 67 ps at the typical corner once routed, over the limit
# of 60. Leaves over the target are sized or split here; the ECO stage
# mends only what the routed wire adds.
repair_clock_leaves $block [clock_slew_target] $::env(CLOCK_BUFFERS) {estimate_parasitics -placement}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again, so the port budgets take the tree's mean arrival in
# place of the ideal latency. They count from the register nearest the mean
# arrival, picked as the SDC is read, so every net is estimated first, on
# the legalized placement.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals clk
report_clock_arrivals ring_clk

# TIMING REPAIR
# Each repair is legalized before the next one is judged, because the cells
# that it grows can move several microns. The last setup pass may only size
# and buffer, which holds the SLVT share.
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
check_setup

write_db $::env(OUTPUT)

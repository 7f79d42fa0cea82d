source flow/common/setup.tcl
source flow/common/clock_tools.tcl
load_stage $::env(INPUT)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# PLACEMENT REGIONS
# The landing registers are in place under their slices. The regions are
# removed so the tree's buffers and the repairs can use the space.
foreach region [$block getRegions] {
  puts "removing region [$region getName]"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# MEMORY CLOCKS
# The memories are taken off the clock before the tree is built and joined
# to the register tree after it. The rule table stands at the east end, far
# from any leaf buffer, so each pin joins the leaf net that has a pin
# nearest to it, which is where the router will branch off.
proc attach_to_nearest_leaf {block detached} {
  foreach pair $detached {
    lassign $pair iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $block $net_name] {
      foreach other [$leaf getITerms] {
        lassign [$other getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no register leaf below $net_name"
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$best getName], [ord::dbu_to_microns $best_distance] um from its nearest pin"
  }
}
set macro_clocks [detach_macro_clocks $block]

# TREE
# The trunk starts at the west clock pin. The slice clock pins are sinks
# whose views give their own insertion delay, which the builder balances
# against the top's registers.
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
attach_to_nearest_leaf $block $macro_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals clk
report_clock_arrivals ring_clk

# TIMING REPAIR
# As in the slice: legalized after each repair, Vt swaps only in the first
# setup pass.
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

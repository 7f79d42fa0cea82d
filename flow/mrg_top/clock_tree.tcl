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
# to the register tree after it. Each pin gets a buffer of its own, driven
# from the net above the leaf that has a pin nearest to it and placed
# halfway between that leaf's buffer and the pin. Joined to the leaf itself,
# the rule table's pin put 87 um of wire and its pin load on a leaf of
# registers and made them up to 70 ps late.
proc attach_to_nearest_leaf {block detached buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach pair $detached {
    lassign $pair iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $block $net_name] {
      if {[string match memory_clock_* [$leaf getName]]} continue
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

    # A leaf driven by a clock gate keeps the gate in the memory's path.
    set driver [net_driver $best]
    set source $best
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master memory_clock_$name]
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    # A net and an instance of one name stop OpenSTA's SPEF reader.
    set net [odb::dbNet_create $block memory_clock_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets [$buffer getName] on [$source getName], [ord::dbu_to_microns $best_distance] um from the nearest pin of [$best getName]"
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
attach_to_nearest_leaf $block $macro_clocks $::env(CLOCK_ROOT_BUFFER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The window is in placement estimates, which read the routed tree 10 to
# 20% late.
source flow/mrg_top/clock_balance.tcl
for {set round 1} {$round <= 3} {incr round} {
  set removed [balance_clock $block clk $::env(CLOCK_WINDOW) $::env(CLOCK_SLICE_WINDOW)]
  estimate_parasitics -placement
  if {$removed == 0} break
}
detailed_placement
estimate_parasitics -placement

# CLOCK LEAVES
# The limit is in placement estimates at SS. The worst pin of run t7 at
# sign-off (113.8 ps at TT, against 60 ps) reads 115.4 ps in them, and the
# others read more here than at sign-off.
set leaf_slew_limit 55
for {set round 1} {$round <= 6} {incr round} {
  set changed [repair_clock_leaves $block $leaf_slew_limit $::env(CLOCK_BUFFERS)]
  detailed_placement
  estimate_parasitics -placement
  if {$changed == 0} break
}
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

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
source flow/mrg_top/clock_balance.tcl
straighten_slice_branch $block ring_clk
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC's port budgets count from the register nearest the mean clock
# arrival, picked as the SDC is read, so every net is estimated first, on
# the legalized placement.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DELAY BUFFERS
# The builder pads branches with chains of its root buffer, which run every
# cycle whether their registers are gated or not. In run t8's idle power the
# chains took 42% of the top's own share, so each pad inside a chain
# becomes the smaller CLOCK_DELAY_BUFFER, and the balance below trims the
# chains again. The last pad of a chain drives the branch and keeps its size.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set pads 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set inside 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![string match *delaybuf_* [[$iterm getInst] getName]]} {
      set inside 0
    }
  }
  if {$inside} {
    $inst swapMaster $delay_master
    incr pads
  }
}
puts "$pads delay buffers now $::env(CLOCK_DELAY_BUFFER)"
detailed_placement
estimate_parasitics -placement

# BALANCE AND CLOCK LEAVES
# One step, repeated until neither changes anything: a leaf repair can make
# its registers late, and a trimmed chain changes the leaves' slew. Both are
# judged in placement estimates at SS. The window reads the routed tree 10
# to 20% late. The leaf limit stands for sign-off's 60 ps at TT: the worst
# pin of run t7 (113.8 ps at TT) read 115.4 ps in these estimates, and the
# others more.
set leaf_slew_limit 55
for {set round 1} {$round <= 8} {incr round} {
  set removed [balance_clock $block clk $::env(CLOCK_WINDOW) $::env(CLOCK_SLICE_WINDOW)]
  set moved [move_late_sinks $block 40]
  estimate_parasitics -placement
  set changed [repair_clock_leaves $block $leaf_slew_limit $::env(CLOCK_BUFFERS)]
  detailed_placement
  estimate_parasitics -placement
  puts "balance round $round: $removed delay buffers removed, $moved late pins moved, $changed leaves repaired"
  if {$removed == 0 && $moved == 0 && $changed == 0} break
}

# RING CLOCK BALANCE
# The ring registers' window holds the slices' ring registers too, which
# come the slice view's 55 to 65 ps after their pins.
lift_far_splits $block ring_clk
estimate_parasitics -placement
balance_clock $block ring_clk $::env(RING_CLOCK_WINDOW) $::env(RING_CLOCK_SLICE_WINDOW)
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

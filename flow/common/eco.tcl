set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clock_leaves.tcl
source flow/common/eco_steps.tcl

# The SDC is read once the extracted parasitics are in: its port budgets
# count from the register nearest the mean clock arrival, picked when the
# SDC is read. Picked from clock arrivals without wire, t9's reference
# register sat 12 ps before the extracted mean, and the ECO read +1.6 ps on
# result_ready where sign-off read -10.4 ps.
eco_read_design
set block [ord::get_db_block]
set base [file rootname $::env(OUTPUT)]

set typical_before [extract_in_session $::env(INPUT) ${base}_input.spef]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set before [figures $typical_before]
print_figures "BEFORE ECO" $before

set cells_before [placement_snapshot $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# The tree stage sizes the leaves on its placement estimates. What the
# routed wire adds is mended here (flow/common/clock_leaves.tcl).
repair_clock_leaves $block [clock_slew_target] $::env(CLOCK_BUFFERS) {}

# The leaves were edited in the database, which leaves the estimator's
# state stale (EST-0104), so the parasitics are read again. The split
# leaves keep their old extracted wire until they are routed.
read_parasitics ${base}_input.spef

# SIGNAL NETS AND TIMING
# SLEW_MARGIN, where set, is the design repair's margin in percent of the
# slew limit. Nets that the repair splits are judged from placement
# estimates: on t9's routing it buffered the net from an inverter in the
# rule check to five result-queue gates and sized up one in the ring node,
# and once routed they were still 9% and 4% over the limit.
# The new nets have no parasitics until they are routed, so the repairs
# keep margins. The setup repair works to SETUP_MARGIN: with 10 ps, the
# slice's core reset into the watermark unit, which the stage did not
# touch, read 8 ps above the margin before and -2.0 ps once the changes
# were routed (s14). Hold repair keeps HOLD_SETUP_MARGIN of setup slack:
# without it, a hold buffer on a lane input left another endpoint of that
# input 0.9 ps short of setup once routed.
# Setup repair only sizes and swaps flavours here: with the incremental
# route open, its buffering moves stop on nets whose routes they cannot
# rebuild (GRT-0703).
proc repair_slew {} {
  if {[info exists ::env(SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  } else {
    repair_design
  }
}
repair_slew
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
}
repair_setup
# Gates that the setup repair makes larger load their drivers more, so the
# design repair runs again after it where a slew or capacitance limit is now
# exceeded, and where it changes anything, the setup repair as well. It
# runs only then because a resized gate's pins move and the design repair
# builds every net's tree from its global route: on s19 it stopped with
# RSZ-0074 on a net whose route no longer reached its resized driver, also
# with the incremental route closed and opened again before it.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set sized [placement_snapshot $block]
  repair_slew
  if {[placement_snapshot $block] ne $sized} {
    repair_setup
  }
}
repair_timing -hold -setup_margin $::env(HOLD_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

legalize_changes $block $cells_before
set changed [changed_instances $cells_before [placement_snapshot $block]]
set routed [route_changes $block $changed $pins_before $base]
write_db $::env(OUTPUT)
set after [figures [extract_in_session $::env(OUTPUT) ${base}.spef]]
eco_report ECO ECO $before $after $changed $routed $base

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/eco_steps.tcl

# HOLD PASS AFTER THE ECO
# The ECO stage judges its repairs with the coupling extracted before them.
# Once its changes are routed, the nets beside them lose or gain coupling:
# on t12 the net from g_link[0]'s landing_event[42] kept its cells, sinks
# and wires through the ECO, but its coupling to two rerouted neighbours
# fell from 5.7 to 0.5 fF, and hold from landing_event[42] to hop_event[42]
# went from +5.4 to -4.3 ps at FF. This pass reads the ECO's routed and
# extracted result and repairs hold alone, to HOLD_MARGIN at both corners
# with HOLD_SETUP_MARGIN of setup kept, so that it changes only the few
# endpoints that the routing of the ECO uncovered. It does not run the
# design repair: on a database that an incremental route has already
# changed, that stops with RSZ-0074 (global routes of some nets left
# incomplete; the slice run record, s15, and t13's first trial).
# The pass repeats, each time in a session of its own on the result of the
# one before (flow/mrg_top/top.mk), until no endpoint is under
# HOLD_CLEAN_MARGIN at either corner, as read on the extracted result of a
# pass or before the first one. A pass then prints HOLD PASS CLEAN, and one
# that finds nothing under that margin writes its database unchanged and
# routes nothing. A pass that finds endpoints under it and changes nothing
# fails, since repeating it would not help.
#
# The repair works to HOLD_MARGIN, but a pass is judged against the smaller
# HOLD_CLEAN_MARGIN. The routing of each pass's own buffers costs the
# repaired endpoints 1 to 2.5 ps, so judged against HOLD_MARGIN the passes
# crept up by about 1 ps each (t14: +2.46, +3.59, +4.72, +4.52 and +5.05 ps
# at FF, five passes). Nothing is routed after the last pass, and the one
# known difference from sign-off is the budget register, 1.5 ps at FF on
# t13 (the top floorplan notes), which HOLD_CLEAN_MARGIN covers.
#
# The slice also runs it in shift mode on the fast corner alone, from its
# shift-mode SDC less the case analysis on scan_en (Makefile).
eco_read_design
set block [ord::get_db_block]
set base [file rootname $::env(OUTPUT)]

# The SDC is read after the extracted parasitics, as in the ECO stage, so
# that its port budgets count from the same register as sign-off's.
set typical_before [extract_in_session $::env(INPUT) ${base}_input.spef]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set before [figures $typical_before]
print_figures "BEFORE HOLD PASS" $before

if {[dict get $before hold_wns] >= $::env(HOLD_CLEAN_MARGIN) && [dict get $before hold_wns_slow] >= $::env(HOLD_CLEAN_MARGIN)} {
  puts "no endpoint under the clean margin of $::env(HOLD_CLEAN_MARGIN) ps: the database is written unchanged"
  write_db $::env(OUTPUT)
  puts "HOLD PASS CLEAN"
} else {
  set cells_before [placement_snapshot $block]
  set pins_before [net_pins $block]

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -setup_margin $::env(HOLD_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
  legalize_changes $block $cells_before
  set changed [changed_instances $cells_before [placement_snapshot $block]]

  if {[llength $changed] == 0} {
    error "endpoints under the clean margin of $::env(HOLD_CLEAN_MARGIN) ps, and the hold repair changed nothing"
  }

  set routed [route_changes $block $changed $pins_before $base]
  write_db $::env(OUTPUT)
  set after [figures [extract_in_session $::env(OUTPUT) ${base}.spef]]
  eco_report "HOLD PASS" "hold pass" $before $after $changed $routed $base
  if {[dict get $after hold_wns] >= $::env(HOLD_CLEAN_MARGIN) && [dict get $after hold_wns_slow] >= $::env(HOLD_CLEAN_MARGIN)} {
    puts "HOLD PASS CLEAN"
  }
}

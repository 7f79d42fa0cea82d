source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Block instances of one master, sorted by name.
proc instances_of {master_name count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master_name, found [llength $names]"
  }
  lsort -dictionary $names
}

proc master_size {name} {
  global block
  set master [[$block findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Lower-left corner snapped down to the site grid of the core.
proc on_site {x} {
  global core_left
  expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}
}

proc place {name x y orientation} {
  global block
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name at $x $y $orientation"
}

# SLICES
# One row under the north edge, u_slice0 at the west, 9.72 um channels.
# The band of 4.32 um above them holds the lane port buffers.
set slice_pitch 138.24
set port_band 4.32
set slices [instances_of mrg_slice 4]
lassign [master_size [lindex $slices 0]] slice_width slice_height
set slice_y [expr {$core_top - $port_band - $slice_height}]
set index 0
foreach name $slices {
  place $name [expr {$core_left + $index * $slice_pitch}] $slice_y R0
  incr index
}

# RULE TABLE
# East end, flush with the core's south edge. Its pins are on the west side
# of the abstract, so R0 faces the rule check logic.
set rule_table [instances_of fakeram7_2048x39 1]
lassign [master_size $rule_table] rule_width rule_height
set rule_x [on_site [expr {$core_right - $rule_width}]]
place $rule_table $rule_x $core_bottom R0

# COUNT REGISTER FILES
# Stacked in a column west of the rule table, mirrored so their pins face
# east across a 25 um channel that holds the count read-modify-write logic.
set check_channel 25.0
set count_files [instances_of fakeregfile_128x64 2]
lassign [master_size [lindex $count_files 0]] count_width count_height
set count_x [on_site [expr {$rule_x - $check_channel - $count_width}]]
# The second file starts on the next multiple of 2.16 um, which is on both
# the row grid and the M4 pitch.
set count_y $core_bottom
foreach name $count_files {
  place $name $count_x $count_y MY
  set count_y [expr {$count_y + ceil(($count_height + 4.32) / 2.16) * 2.16}]
}

# RESULT BANKS
# Along the south edge west of the register files, in two pairs. The banks
# of a pair face each other across a 12 um channel with their read and
# write logic. The output buffer and the result port sit in the 12 um
# between the pairs.
set bank_channel 12.0
set bank_gap 12.0
set banks [instances_of fakeram_256x64 4]
lassign [master_size [lindex $banks 0]] bank_width bank_height
set east_edge [expr {$count_x - $bank_gap}]
set bank_x {}
foreach pair {1 0} {
  set east_x [on_site [expr {$east_edge - $bank_width}]]
  set west_x [on_site [expr {$east_x - $bank_channel - $bank_width}]]
  set bank_x [concat [list $west_x $east_x] $bank_x]
  set east_edge [expr {$west_x - $bank_gap}]
}
foreach name $banks x $bank_x orientation {MY R0 MY R0} {
  place $name $x $core_bottom $orientation
}

# KEEP-OUTS AND TAPS
# Rows stop 2.16 um beside each macro and 1.08 um above and below it, which
# leaves room for the hold buffers at the SRAM pins.
cut_rows -halo_width_x 2.16 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUTPUT)

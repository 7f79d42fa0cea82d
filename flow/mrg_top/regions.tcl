source flow/common/setup.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]

# LANDING REGISTERS
# Each slice's landing register, its clock gate and the credit register
# must sit right under the slice's out_ pins, because the slice's port
# budgets count on one buffer and a short wire there. Left free, the placer
# pulls them toward the merge, slice 0's by about 120 um. Each group is kept
# in a band 6.48 um deep under its slice's halo and 3 um wider than the pins
# on each side. The region is not exclusive, so other cells may share it.
set band_depth 6.48
set halo 1.08
set margin 3.0
for {set link 0} {$link < 4} {incr link} {
  set slice [$block findInst u_slice$link]
  set x_min 1e9
  set x_max -1e9
  foreach pin [$slice getITerms] {
    if {![string match out_* [[$pin getMTerm] getName]]} continue
    set box [$pin getBBox]
    set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
    set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
  }
  set slice_bottom [ord::dbu_to_microns [[$slice getBBox] yMin]]
  set top [expr {$slice_bottom - $halo}]
  set bottom [expr {$top - $band_depth}]

  set region [odb::dbRegion_create $block landing_$link]
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$x_min - $margin}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$x_max + $margin}]] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region landing_$link]

  set members 0
  set pattern "^g_link\\\\\\\[$link\\\\\\\]\\.u_link_rx/(landing_|u_landing_gate/|out_credit)"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  # 64 event bits, the gate and the credit register
  if {$members < 66} {
    error "landing group $link holds $members cells, expected at least 66"
  }
  puts [format "landing %d: %d cells in x %.2f to %.2f, y %.2f to %.2f" $link $members \
    [expr {$x_min - $margin}] [expr {$x_max + $margin}] $bottom $top]
}

write_db $::env(OUTPUT)

source flow/common/setup.tcl
load_stage $::env(INPUT)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# GLOBAL PLACEMENT
# The cells sit where the timing and the congestion estimate want them,
# before the scan chains are stitched by location.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -skip_io

write_db $::env(OUTPUT)

# SCAN SHIFT SIMULATION
# Each level's netlist is written from its database. SCAN_DB stands for the
# database of the target's own level, and the top's run also reads the slice
# database. The broken run must fail on two faulty copies of the slice
# netlist.
SCAN_SLICE_DB ?= build/mrg_slice/final.odb
SCAN_TOP_DB ?= build/mrg_top/final.odb
SCAN_SLICE_CHAINS ?= build/mrg_slice/scan_chains.txt
SCAN_TOP_CHAINS ?= build/mrg_top/scan_chains.txt
SCAN_JOBS ?= 4
SCAN_SETTINGS = SCAN_SLICE_DB=$(SCAN_SLICE_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) SCAN_SLICE_CHAINS=$(SCAN_SLICE_CHAINS) \
  SCAN_TOP_CHAINS=$(SCAN_TOP_CHAINS) SCAN_JOBS=$(SCAN_JOBS) SCAN_DB=$(SCAN_DB)

.PHONY: scan-shift-slice scan-shift-top scan-shift-broken

scan-shift-slice:
	$(SCAN_SETTINGS) bash scripts/scan_shift.sh mrg_slice

scan-shift-top:
	$(SCAN_SETTINGS) bash scripts/scan_shift.sh mrg_top

scan-shift-broken:
	$(SCAN_SETTINGS) bash scripts/scan_shift.sh broken

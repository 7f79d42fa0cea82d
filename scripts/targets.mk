# OWN CHECKS OF TARGETS
# The targets that sign-off does not measure, on the final databases. Every
# path can be set on the command line, for example OWN_SLICE_ODB for a placed
# database and OWN_SLICE_SPEF=estimate before extraction.
OWN_CHECKS := build/own_checks
OWN_SLICE_ODB ?= $(SLICE)/final.odb
OWN_SLICE_NETLIST ?= $(SLICE)/final.v
OWN_SLICE_SPEF ?= $(SLICE)/final.spef
OWN_TOP_ODB ?= $(TOP)/final.odb
OWN_TOP_NETLIST ?= $(TOP)/final.v
OWN_TOP_SPEF ?= $(TOP)/final.spef
OWN_CHECK_PATHS := SLICE_ODB=$(OWN_SLICE_ODB) SLICE_NETLIST=$(OWN_SLICE_NETLIST) SLICE_SPEF=$(OWN_SLICE_SPEF) \
  TOP_ODB=$(OWN_TOP_ODB) TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF)

.PHONY: slvt-share idle-power latency

slvt-share:
	mkdir -p $(OWN_CHECKS)
	$(OWN_CHECK_PATHS) openroad -no_init -threads 4 -exit scripts/slvt_share.tcl 2>&1 | tee $(OWN_CHECKS)/slvt_share.log

# The slice alone, since idle slices matter most, then the whole design on
# the top bench. Both run even when the first fails.
idle-power:
	status=0; \
	$(OWN_CHECK_PATHS) LEVEL=mrg_slice OUT=$(OWN_CHECKS)/idle_power/mrg_slice bash scripts/idle_power.sh || status=1; \
	$(OWN_CHECK_PATHS) LEVEL=mrg_top OUT=$(OWN_CHECKS)/idle_power/mrg_top bash scripts/idle_power.sh || status=1; \
	exit $$status

latency:
	OUT=$(OWN_CHECKS)/latency bash scripts/latency.sh

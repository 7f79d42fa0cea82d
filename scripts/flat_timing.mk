# FLAT TIMING
# Both levels timed flat from their netlists and SPEFs, one sta session for
# each mode and corner, and the clock insertion delay and skew from the
# top's clk pin to every register. FLAT_FROM=placed reads the netlists and
# estimated SPEFs that flat-placed writes from the placed databases.
FLAT := build/flat_timing
FLAT_PLACED := $(FLAT)/placed
ifeq ($(FLAT_FROM),placed)
FLAT_TOP_NETLIST ?= $(FLAT_PLACED)/mrg_top.v
FLAT_TOP_SPEF ?= $(FLAT_PLACED)/mrg_top.spef
FLAT_SLICE_NETLIST ?= $(FLAT_PLACED)/mrg_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_PLACED)/mrg_slice.spef
endif
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef

FLAT_ENV := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF)
FLAT_STA := sta -no_init -threads 1 -exit
FLAT_RESULTS := '^(FAIL|[a-z_]+ (SS|FF):|  (top|u_slice)|parasitics:|constraints:|slice exceptions|register clock|scan_en:|design loaded)'

# One thread a session and four sessions at a time.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TIMING_RUNS := $(addprefix flat-timing-,$(FLAT_RUNS))
FLAT_CLOCK_RUNS := clock-insertion-SS clock-insertion-FF

$(FLAT_TIMING_RUNS): flat-timing-%:
	rm -rf $(FLAT)/timing_$*
	mkdir -p $(FLAT)/timing_$*
	status=0; \
	$(FLAT_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUTPUT=$(FLAT)/timing_$* \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/timing_$*.log 2>&1 || status=$$?; \
	grep -E $(FLAT_RESULTS) $(FLAT)/timing_$*.log || true; \
	exit $$status

flat-timing:
	rm -f $(FLAT)/summary.txt $(FLAT)/slice_ports.tsv
	$(MAKE) --no-print-directory -j 4 -k $(FLAT_TIMING_RUNS)
	tclsh scripts/flat_timing_table.tcl $(FLAT) $(FLAT_RUNS)

# The port table that the budget table reads comes from a whole flat timing
# run on the final databases.
$(FLAT)/slice_ports.tsv: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
	$(MAKE) --no-print-directory flat-timing

$(FLAT_CLOCK_RUNS): clock-insertion-%:
	rm -rf $(FLAT)/clock_$*
	mkdir -p $(FLAT)/clock_$*
	status=0; \
	$(FLAT_ENV) MODE=func CORNER=$* OUTPUT=$(FLAT)/clock_$* \
	  $(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT)/clock_$*.log 2>&1 || status=$$?; \
	grep -E $(FLAT_RESULTS) $(FLAT)/clock_$*.log || true; \
	exit $$status

clock-insertion:
	$(MAKE) --no-print-directory -j 2 -k $(FLAT_CLOCK_RUNS)

# PROTOTYPE INPUTS
# Netlists and estimated parasitics of the placed levels, so that both
# checks can run before the final databases exist.
flat-placed:
	mkdir -p $(FLAT_PLACED)
	INPUT=$(SLICE)/placed.odb \
	  NETLIST_OUT=$(FLAT_PLACED)/mrg_slice.v SPEF_OUT=$(FLAT_PLACED)/mrg_slice.spef \
	  openroad -no_init -threads 4 -exit scripts/flat_views.tcl > $(FLAT_PLACED)/mrg_slice.log 2>&1
	INPUT=$(TOP)/placed.odb \
	  NETLIST_OUT=$(FLAT_PLACED)/mrg_top.v SPEF_OUT=$(FLAT_PLACED)/mrg_top.spef \
	  openroad -no_init -threads 4 -exit scripts/flat_views.tcl > $(FLAT_PLACED)/mrg_top.log 2>&1

.PHONY: flat-timing clock-insertion flat-placed $(FLAT_TIMING_RUNS) $(FLAT_CLOCK_RUNS)

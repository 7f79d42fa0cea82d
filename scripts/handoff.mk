# HAND-OFF VIEWS
# One folder for each level under HANDOFF, written from the final databases.
# HANDOFF_SLICE and HANDOFF_TOP name the folders that hold each level's
# final.odb, final.v, final.spef, final.gds and scan_chains.txt, and the
# slice's Liberty and LEF views. With the defaults, make rebuilds what is
# out of date there first.
HANDOFF ?= build/handoff
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_THREADS ?= 1
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RAW := $(HANDOFF_WORK)/raw
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := sta -no_init -threads 1 -exit

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
OUT_SLICE := $(HANDOFF)/mrg_slice
OUT_TOP := $(HANDOFF)/mrg_top

HANDOFF_SLICE_FILES := $(OUT_SLICE)/mrg_slice.gds $(OUT_SLICE)/mrg_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(OUT_SLICE)/mrg_slice_$(corner).lib) \
  $(OUT_SLICE)/mrg_slice.v $(OUT_SLICE)/mrg_slice.spef $(OUT_SLICE)/scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(OUT_SLICE)/mrg_slice_$(mode).sdc)
HANDOFF_TOP_FILES := $(OUT_TOP)/mrg_top.gds $(OUT_TOP)/mrg_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(OUT_TOP)/mrg_top_$(corner).lib) \
  $(OUT_TOP)/mrg_top.v $(OUT_TOP)/mrg_top.spef $(OUT_TOP)/scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(OUT_TOP)/mrg_top_$(mode).sdc) \
  $(OUT_TOP)/mrg_top_flat.v $(OUT_TOP)/mrg_slice.spef

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-flat-check handoff-liberty-check budget-table \
  budget-table-check

handoff: handoff-slice handoff-top budget-table
handoff-slice: $(HANDOFF_SLICE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff-check: handoff-flat-check handoff-liberty-check

# SLICE
# The slice's LEF is the one that the top was built and signed off with.
# Its Liberty is the split view that the top was built from (flow/mrg_top/top.mk).
$(OUT_SLICE)/mrg_slice.gds: $(HANDOFF_SLICE)/final.gds
$(OUT_SLICE)/mrg_slice.v: $(HANDOFF_SLICE)/final.v
$(OUT_SLICE)/mrg_slice.spef: $(HANDOFF_SLICE)/final.spef
$(OUT_SLICE)/scan_chains.txt: $(HANDOFF_SLICE)/scan_chains.txt
$(OUT_SLICE)/mrg_slice.lef: $(HANDOFF_SLICE)/mrg_slice.lef

$(OUT_SLICE)/mrg_slice.gds $(OUT_SLICE)/mrg_slice.v $(OUT_SLICE)/mrg_slice.spef $(OUT_SLICE)/scan_chains.txt \
  $(OUT_SLICE)/mrg_slice.lef:
	mkdir -p $(@D)
	cp $< $@


# Each mode's SDC as sign-off reads it on the final database.
$(OUT_SLICE)/mrg_slice_%.sdc: $(HANDOFF_SLICE)/final.odb $(HANDOFF_SLICE)/final.spef constraints/mrg_slice_%.sdc \
  scripts/handoff_sdc.tcl flow/common/setup.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	MACROS=fakeregfile_128x64 INPUT=$(HANDOFF_SLICE)/final.odb SPEF=$(HANDOFF_SLICE)/final.spef \
	  SDC=constraints/mrg_slice_$*.sdc MODE=$* OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/mrg_slice_$*_sdc.log 2>&1

# TOP
# The top's views read the slice's views of the same corner for the four
# instances. The SRAMs have only a typical view, which stands in at every
# corner.
HANDOFF_TOP_MACROS := mrg_slice fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
HANDOFF_BLOCK_VIEWS := mrg_slice {lef $(OUT_SLICE)/mrg_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_SLICE)/mrg_slice_$(corner).lib)}
HANDOFF_TOP_ENV := MACROS='$(HANDOFF_TOP_MACROS)' BLOCK_VIEWS='$(HANDOFF_BLOCK_VIEWS)' \
  INPUT=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef

$(OUT_TOP)/mrg_top.gds: $(HANDOFF_TOP)/final.gds
$(OUT_TOP)/mrg_top.v: $(HANDOFF_TOP)/final.v
$(OUT_TOP)/mrg_top.spef: $(HANDOFF_TOP)/final.spef
$(OUT_TOP)/scan_chains.txt: $(HANDOFF_TOP)/scan_chains.txt
$(OUT_TOP)/mrg_slice.spef: $(HANDOFF_SLICE)/final.spef

$(OUT_TOP)/mrg_top.gds $(OUT_TOP)/mrg_top.v $(OUT_TOP)/mrg_top.spef $(OUT_TOP)/scan_chains.txt $(OUT_TOP)/mrg_slice.spef:
	mkdir -p $(@D)
	cp $< $@

# The top's model is written from the slice's own views, and then gets its
# derate split like the slice's (below).
$(HANDOFF_RAW)/mrg_top_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_SLICE)/mrg_slice_%.lib \
  $(OUT_SLICE)/mrg_slice.lef constraints/mrg_top_func.sdc scripts/handoff_views.tcl flow/common/setup.tcl
	mkdir -p $(@D) $(OUT_TOP) $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) DESIGN=mrg_top SDC=constraints/mrg_top_func.sdc CORNER=$* OUTPUT=$@ WORK=$(HANDOFF_WORK) \
	  $(if $(filter slow,$*),LEF=$(OUT_TOP)/mrg_top.lef) \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/mrg_top_$*_views.log 2>&1

$(OUT_TOP)/mrg_top.lef: $(HANDOFF_RAW)/mrg_top_slow.lib

$(OUT_TOP)/mrg_top_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(OUT_SLICE)/mrg_slice_slow.lib \
  $(OUT_SLICE)/mrg_slice_fast.lib $(OUT_SLICE)/mrg_slice.lef constraints/mrg_top_%.sdc scripts/handoff_sdc.tcl \
  flow/common/setup.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) SDC=constraints/mrg_top_$*.sdc MODE=$* OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/mrg_top_$*_sdc.log 2>&1

# FLAT NETLIST
# mrg_top with the slice's netlist under its four instances. Its parasitics
# are the top's SPEF and the slice's, read once for each instance with
# read_spef -path.
$(OUT_TOP)/mrg_top_flat.v: $(HANDOFF_SLICE)/final.v $(HANDOFF_TOP)/final.v scripts/handoff_flat.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	SLICE_NETLIST=$(HANDOFF_SLICE)/final.v TOP_NETLIST=$(HANDOFF_TOP)/final.v OUTPUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_flat.tcl > $(HANDOFF_LOGS)/mrg_top_flat.log 2>&1

# FLAT READ-BACK
# The flat timing script runs in func mode at SS and FF twice: on the
# levels' own netlists and SPEFs, and on the hand-off's flat netlist (read
# as both netlists) and its two SPEFs. Every figure must be the same.
HANDOFF_FLAT := $(HANDOFF_WORK)/flat
HANDOFF_FLAT_RUNS := $(foreach source,levels handoff,$(foreach corner,SS FF,$(HANDOFF_FLAT)/$(source)_$(corner)/figures.tsv))
HANDOFF_FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_design.tcl constraints/mrg_top_func.sdc constraints/mrg_slice_func.sdc

$(HANDOFF_FLAT)/levels_%/figures.tsv: $(HANDOFF_SLICE)/final.v $(HANDOFF_SLICE)/final.spef $(HANDOFF_TOP)/final.v \
  $(HANDOFF_TOP)/final.spef $(HANDOFF_FLAT_SCRIPTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	TOP_NETLIST=$(HANDOFF_TOP)/final.v TOP_SPEF=$(HANDOFF_TOP)/final.spef \
	  SLICE_NETLIST=$(HANDOFF_SLICE)/final.v SLICE_SPEF=$(HANDOFF_SLICE)/final.spef \
	  MODE=func CORNER=$* OUTPUT=$(@D) $(HANDOFF_STA) scripts/flat_timing.tcl > $(@D).log 2>&1

$(HANDOFF_FLAT)/handoff_%/figures.tsv: $(OUT_TOP)/mrg_top_flat.v $(OUT_TOP)/mrg_top.spef $(OUT_TOP)/mrg_slice.spef \
  $(HANDOFF_FLAT_SCRIPTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	TOP_NETLIST=$(OUT_TOP)/mrg_top_flat.v TOP_SPEF=$(OUT_TOP)/mrg_top.spef \
	  SLICE_NETLIST=$(OUT_TOP)/mrg_top_flat.v SLICE_SPEF=$(OUT_TOP)/mrg_slice.spef \
	  MODE=func CORNER=$* OUTPUT=$(@D) $(HANDOFF_STA) scripts/flat_timing.tcl > $(@D).log 2>&1

handoff-flat-check: $(HANDOFF_FLAT_RUNS)
	tclsh scripts/handoff_flat_compare.tcl $(HANDOFF_FLAT) SS FF | tee $(HANDOFF_FLAT)/summary.txt

# DERATE SPLIT
# As for the slice's views (flow/mrg_top/top.mk, where SDC_DERATE_PCT,
# PAD_CORNER and PAD_ALL are set): write_timing_model leaves the derates
# out, so every port is timed at the view's corner with the derates,
# through the written model and through the routed layout (the top flat),
# and each arc is raised by the difference. The top's outputs that leave a
# slice gain the slice's clock-pin slew, which the slice's view does not
# see. The slice's hand-off Liberty is the split view that the top was
# built from.
HANDOFF_PAD := $(HANDOFF_WORK)/liberty_pad
.PRECIOUS: $(HANDOFF_RAW)/mrg_top_%.lib $(foreach side,liberty layout,$(HANDOFF_PAD)/mrg_top/$(side)_%.tsv)

$(OUT_SLICE)/mrg_slice_%.lib: $(HANDOFF_SLICE)/mrg_slice_%.lib
	mkdir -p $(@D)
	cp $< $@


$(OUT_TOP)/mrg_top_%.lib: $(HANDOFF_RAW)/mrg_top_%.lib $(HANDOFF_PAD)/mrg_top/liberty_%.tsv \
  $(HANDOFF_PAD)/mrg_top/layout_%.tsv scripts/handoff_liberty_pad.py
	mkdir -p $(@D)
	python3 scripts/handoff_liberty_pad.py --liberty $< --view-figures $(word 2,$^) \
	  --layout-figures $(word 3,$^) --derate-pct $(SDC_DERATE_PCT) --output $@ | tee $(HANDOFF_PAD)/mrg_top/pad_$*.txt

$(HANDOFF_PAD)/mrg_top/liberty_%.tsv: $(HANDOFF_RAW)/mrg_top_%.lib scripts/handoff_liberty_check.tcl
	mkdir -p $(@D)
	DESIGN=mrg_top SIDE=liberty CORNER=$(call PAD_CORNER,$*) $(PAD_ALL) LIBERTY=$< WORK=$(@D) OUTPUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_liberty_check.tcl > $(basename $@).log 2>&1

$(HANDOFF_PAD)/mrg_top/layout_%.tsv: $(OUT_TOP)/mrg_top_flat.v $(OUT_TOP)/mrg_top.spef $(OUT_TOP)/mrg_slice.spef \
  scripts/handoff_liberty_check.tcl
	mkdir -p $(@D)
	DESIGN=mrg_top SIDE=layout CORNER=$(call PAD_CORNER,$*) $(PAD_ALL) $(TOP_CHECK_LAYOUT) WORK=$(@D) OUTPUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_liberty_check.tcl > $(basename $@).log 2>&1

# LIBERTY AGAINST LAYOUT
# A few ports of each level, timed through its Liberty in a wrapper and in
# its routed layout (the top flat), at SS for setup and clock-to-output and
# at FF for hold. DERATE_PCT=0 takes out the derates on both sides and
# reads the views as written, before their derate split.
HANDOFF_TOLERANCE_PS ?= 5
DERATE_PCT ?= $(SDC_DERATE_PCT)
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty_check
SLICE_CHECK_PORTS := CHECK_INPUTS='lane_valid[0] lane_event[0] out_credit ring_in[0]' \
  CHECK_OUTPUTS='lane_credit[0] out_valid out_event[0] ring_out[0]'
TOP_CHECK_PORTS := CHECK_INPUTS='result_ready lane_valid[0] lane_event[0] lane_valid[31] lane_event[2047] ring_in[0]' \
  CHECK_OUTPUTS='result_valid result_event[63] lane_credit[0] lane_credit[31] ring_out[0]'
SLICE_CHECK_LAYOUT := NETLIST=$(OUT_SLICE)/mrg_slice.v SPEF=$(OUT_SLICE)/mrg_slice.spef
TOP_CHECK_LAYOUT := NETLIST=$(OUT_TOP)/mrg_top_flat.v SPEF=$(OUT_TOP)/mrg_top.spef BLOCK_SPEF=$(OUT_TOP)/mrg_slice.spef
HANDOFF_LIBERTY_FILES := $(foreach level,mrg_slice mrg_top,$(foreach side,liberty layout,$(foreach corner,SS FF,\
  $(HANDOFF_LIBERTY)/$(level)/$(side)_$(corner).tsv)))

# The sessions run on every call, since DERATE_PCT is a setting.
# $(1) level, $(2) side, $(3) ports, $(4) inputs
define liberty_check
$(HANDOFF_LIBERTY)/$(1)/$(2)_%.tsv: scripts/handoff_liberty_check.tcl FORCE
	mkdir -p $$(@D)
	DESIGN=$(1) SIDE=$(2) CORNER=$$* DERATE_PCT=$(DERATE_PCT) WORK=$$(@D) OUTPUT=$$@ $(3) $(4) \
	  $(HANDOFF_STA) scripts/handoff_liberty_check.tcl > $$(basename $$@).log 2>&1
endef

CHECK_SLICE_VIEWS := $(if $(filter 0,$(DERATE_PCT)),$(HANDOFF_SLICE)/views,$(OUT_SLICE))
CHECK_TOP_VIEWS := $(if $(filter 0,$(DERATE_PCT)),$(HANDOFF_RAW),$(OUT_TOP))
$(eval $(call liberty_check,mrg_slice,liberty,$(SLICE_CHECK_PORTS),LIBERTY=$(CHECK_SLICE_VIEWS)/mrg_slice_$$(if $$(filter SS,$$*),slow,fast).lib))
$(eval $(call liberty_check,mrg_top,liberty,$(TOP_CHECK_PORTS),LIBERTY=$(CHECK_TOP_VIEWS)/mrg_top_$$(if $$(filter SS,$$*),slow,fast).lib))
$(eval $(call liberty_check,mrg_slice,layout,$(SLICE_CHECK_PORTS),$(SLICE_CHECK_LAYOUT)))
$(eval $(call liberty_check,mrg_top,layout,$(TOP_CHECK_PORTS),$(TOP_CHECK_LAYOUT)))

$(HANDOFF_LIBERTY)/mrg_slice/liberty_SS.tsv: $(CHECK_SLICE_VIEWS)/mrg_slice_slow.lib
$(HANDOFF_LIBERTY)/mrg_slice/liberty_FF.tsv: $(CHECK_SLICE_VIEWS)/mrg_slice_fast.lib
$(HANDOFF_LIBERTY)/mrg_top/liberty_SS.tsv: $(CHECK_TOP_VIEWS)/mrg_top_slow.lib
$(HANDOFF_LIBERTY)/mrg_top/liberty_FF.tsv: $(CHECK_TOP_VIEWS)/mrg_top_fast.lib
$(addprefix $(HANDOFF_LIBERTY)/mrg_slice/layout_,SS.tsv FF.tsv): $(OUT_SLICE)/mrg_slice.v $(OUT_SLICE)/mrg_slice.spef
$(addprefix $(HANDOFF_LIBERTY)/mrg_top/layout_,SS.tsv FF.tsv): $(OUT_TOP)/mrg_top_flat.v $(OUT_TOP)/mrg_top.spef \
  $(OUT_TOP)/mrg_slice.spef

handoff-liberty-check: $(HANDOFF_LIBERTY_FILES)
	status=0; \
	for level in mrg_slice mrg_top; do \
	  echo "$$level, derates $(DERATE_PCT)%:"; \
	  tclsh scripts/handoff_liberty_compare.tcl $(HANDOFF_TOLERANCE_PS) $(HANDOFF_LIBERTY)/$$level/summary.txt \
	    $(HANDOFF_LIBERTY)/$$level/liberty_SS.tsv $(HANDOFF_LIBERTY)/$$level/liberty_FF.tsv \
	    $(HANDOFF_LIBERTY)/$$level/layout_SS.tsv $(HANDOFF_LIBERTY)/$$level/layout_FF.tsv || status=1; \
	done; \
	exit $$status

# BUDGET TABLE
# Every slice port budget before and after the rebudget, beside each port
# group's worst flat slack in every instance, from the committed flat port
# tables (scripts/flat_timing_table.tcl): the first routed pair after the
# rebudget (t7) and the pair that BUDGET_RUN names. The constraints note
# includes doc/budget_table.rst, and the hand-off carries the same table.
# make budget-table-check fails when the committed table of BUDGET_RUN
# differs from the flat timing run in build/.
BUDGET_BEFORE ?= 9da65c1^
BUDGET_RUN ?= t17
BUDGET_RUN_PORTS := runs/flat_slice_ports_$(BUDGET_RUN).tsv
BUDGET_FLAT_PORTS ?= runs/flat_slice_ports_t7.tsv $(BUDGET_RUN_PORTS)

budget-table: doc/budget_table.rst $(HANDOFF)/budget_table.rst

doc/budget_table.rst: scripts/budget_table.py signoff/mrg_slice.toml constraints/mrg_slice_func.sdc $(BUDGET_FLAT_PORTS)
	python3 scripts/budget_table.py --before $(BUDGET_BEFORE) --output $@ $(BUDGET_FLAT_PORTS)

$(HANDOFF)/budget_table.rst: doc/budget_table.rst
	mkdir -p $(@D)
	cp $< $@

budget-table-check: $(FLAT)/slice_ports.tsv $(BUDGET_RUN_PORTS)
	@grep -v '^#' $(BUDGET_RUN_PORTS) | cmp -s - $(FLAT)/slice_ports.tsv || \
	  { echo "FAIL: $(BUDGET_RUN_PORTS) differs from $(FLAT)/slice_ports.tsv"; exit 1; }
	@echo "$(BUDGET_RUN_PORTS) equals $(FLAT)/slice_ports.tsv"

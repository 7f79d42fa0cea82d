SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# The platform's list plus DFFHQx4, which has no scan twin. It is given on
# ORFS's command line because the platform's config overwrites it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*


.PHONY: signoff signoff-slice signoff-top signoff-own-checks signoff-handoff own-checks
.PHONY: four-state model all synth-slice floorplan-slice place-slice check-slice early-slice picture-slice gds-slice \
  synth-top early-top ci clean-slice clean-top FORCE
all: place-slice

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates. Each
# stamp holds the hash of its files, its settings and the previous stamp, so
# a change reruns its own stage and every stage after it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(subst ",,$(subst ',,$(2)))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# HOLD PASSES
# $(1) input database, $(2) pass folder, $(3) log prefix, $(4) settings,
# $(5) most passes, $(6) title. Each pass runs flow/common/hold_eco.tcl in a
# session of its own on the result of the one before, and the first pass
# that prints HOLD PASS CLEAN gives the target; the recipe fails when none
# does.
define hold_passes
	input=$(1); \
	for pass in $$(seq 1 $(5)); do \
	  output=$(2)/pass_$$pass.odb; \
	  $(4) INPUT=$$input OUTPUT=$$output $(OPENROAD) flow/common/hold_eco.tcl 2>&1 \
	    | tee $(3)_$$pass.log > /dev/null; \
	  if grep -q '^HOLD PASS CLEAN' $(3)_$$pass.log; then \
	    echo "$(6): clean at pass $$pass"; cp $$output $@; exit 0; \
	  fi; \
	  input=$$output; \
	done; \
	echo "$(6): endpoints under the clean margin after $(5) passes ($(3)_*.log)"; exit 1
endef

# SLICE SYNTHESIS
SLICE := build/mrg_slice
STAMPS := $(SLICE)/stamps
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mrg_slice.json"))["files"]))')
SLICE_ORFS := $(CURDIR)/$(SLICE)/orfs

$(STAMPS)/mrg_slice_synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) flow/mrg_slice/config.mk designs/mrg_slice.json,$(DONT_USE_CELLS))

$(SLICE)/synth.v: $(STAMPS)/mrg_slice_synth.sha
	mkdir -p $(SLICE)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mrg_slice/config.mk \
	  WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  do-yosys-canonicalize do-yosys > $(SLICE)/logs/0_synth.log 2>&1
	cp $(SLICE_ORFS)/results/asap7/mrg_slice/base/1_2_yosys.v $@
	cp $(SLICE_ORFS)/reports/asap7/mrg_slice/base/synth_stat.txt $(SLICE)/synth_stat.txt

synth-slice: $(SLICE)/synth.v

# SLICE STAGES
# Each stage reads the previous database and writes its own. The settings
# below reach the Tcl scripts through the environment.
SLICE_PLACE_SETTINGS := DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=0.68 SIGNAL_LAYERS=M2-M6
SLICE_SCAN_SETTINGS := SCAN_CORE_CHAINS='0 1 2 3 4 5 6 7' SCAN_RING_CHAIN=8 SCAN_ENDS=south
SLICE_REGION_SETTINGS := LANE_BAND_DENSITY=0.6
SLICE_CLOCK_SETTINGS := ROOT_GATE=u_root_gate/u_icg CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_SL \
  CLOCK_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL' HOLD_MARGIN=5 \
  CLOCK_SLEW_LIMIT=60 CLOCK_SLEW_MARGIN=5 SLOW_SLEW_RATIO=1.25 \
  CLOCK_PAD_BUFFERS='BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL'
SLICE_ROUTE_SETTINGS := CLOCK_LAYERS=M4-M6 ROUTING_ADJUSTMENT=0.25
SLICE_ECO_SETTINGS := SETUP_MARGIN=20 HOLD_SETUP_MARGIN=10
SLICE_ENV := MACROS=fakeregfile_128x64 SDC=constraints/mrg_slice_func.sdc \
  NETLIST=$(SLICE)/synth.v CHAINS=$(SLICE)/scan_chains.txt \
  $(SLICE_REGION_SETTINGS) $(SLICE_PLACE_SETTINGS) $(SLICE_SCAN_SETTINGS) $(SLICE_CLOCK_SETTINGS) \
  $(SLICE_ROUTE_SETTINGS) $(SLICE_ECO_SETTINGS)
SLICE_SDC := constraints/mrg_slice_func.sdc

# $(1) stage, $(2) previous stage, $(3) script, $(4) other inputs, $(5) settings
define slice_stage
$(STAMPS)/mrg_slice_$(1).sha: $(STAMPS)/mrg_slice_$(2).sha FORCE
	$$(call stamp,$(3) $(4) flow/common/setup.tcl $(STAMPS)/mrg_slice_$(2).sha,$(5))

$(SLICE)/$(1).odb: $(STAMPS)/mrg_slice_$(1).sha $(if $(filter synth,$(2)),$(SLICE)/synth.v,$(SLICE)/$(2).odb)
	mkdir -p $(SLICE)/logs
	$(SLICE_ENV) INPUT=$(SLICE)/$(2).odb OUTPUT=$$@ $(OPENROAD) $(3) 2>&1 | tee $(SLICE)/logs/$(1).log > /dev/null
endef

$(eval $(call slice_stage,1_floorplan,synth,flow/mrg_slice/floorplan.tcl))
$(eval $(call slice_stage,2_pins,1_floorplan,flow/mrg_slice/pins.tcl))
$(eval $(call slice_stage,3_macros,2_pins,flow/mrg_slice/macros.tcl))
$(eval $(call slice_stage,4_pdn,3_macros,flow/mrg_slice/pdn.tcl))
$(eval $(call slice_stage,5_scan_swap,4_pdn,flow/common/scan_swap.tcl))
$(eval $(call slice_stage,6_regions,5_scan_swap,flow/mrg_slice/regions.tcl,,$(SLICE_REGION_SETTINGS)))
$(eval $(call slice_stage,7_global_place,6_regions,flow/common/global_place.tcl,$(SLICE_SDC),$(SLICE_PLACE_SETTINGS)))
$(eval $(call slice_stage,8_scan_stitch,7_global_place,flow/common/scan_stitch.tcl,,$(SLICE_SCAN_SETTINGS)))
# The scan stitch stage also writes the chain list that the scan shift
# check and the hand-off read.
$(SLICE)/scan_chains.txt: $(SLICE)/8_scan_stitch.odb
# The scan enable gets a buffered tree of its own before the repairs, as at
# the top, so no scan-enable net depends on them.
$(eval $(call slice_stage,8_scan_enable,8_scan_stitch,flow/common/scan_enable.tcl,$(SLICE_SDC)))
$(eval $(call slice_stage,9_place,8_scan_enable,flow/common/place.tcl,$(SLICE_SDC),$(SLICE_PLACE_SETTINGS)))
$(eval $(call slice_stage,10_clock_tree,9_place,flow/common/clock_tree.tcl,flow/common/clock_tools.tcl flow/common/clock_leaves.tcl $(SLICE_SDC),$(SLICE_CLOCK_SETTINGS)))
$(eval $(call slice_stage,11_global_route,10_clock_tree,flow/common/global_route.tcl,$(SLICE_SDC),$(SLICE_ROUTE_SETTINGS)))
$(eval $(call slice_stage,12_detail_route,11_global_route,flow/common/detail_route.tcl,,$(SLICE_ROUTE_SETTINGS)))
# The ECO stage repairs the routed database from its extracted parasitics
# and routes the changed nets again (the slice run record).
$(eval $(call slice_stage,13_eco,12_detail_route,flow/common/eco.tcl,flow/common/eco_steps.tcl flow/common/clock_leaves.tcl $(SLICE_SDC),$(SLICE_ECO_SETTINGS) $(SLICE_CLOCK_SETTINGS) $(SLICE_ROUTE_SETTINGS)))
# SHIFT-MODE HOLD PASS
# The stages above time the functional mode, where rst_n is asynchronous
# and has no hold check. The shift mode times it against the port budget
# like any input, and on s19 its path into the core reset synchronizer
# missed hold there by 2.5 ps at FF. A hold pass with the shift-mode SDC
# (flow/common/hold_eco.tcl) repairs what is under HOLD_CLEAN_MARGIN in that
# mode, and writes the database unchanged when nothing is. It repeats, each
# pass on the result of the one before, until a pass finds nothing under
# that margin, and the stage fails after three passes without that.
#
# The pass loads the fast corner alone, as sign-off times it, so that the
# port budgets count from the same register (the slow corner's shift-mode
# hold had 13.8 ps on s19). It reads the SDC without the case analysis on
# scan_en: OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so the gated registers would drop out of the mean clock
# arrival and of the repair, where sign-off times them. With both, the pass
# read rst_n's hold on s19 as sign-off did, -2.50 ps from the same
# reference register; with neither, +6.9 ps.
SLICE_SHIFT_SDC := constraints/mrg_slice_shift.sdc
SLICE_SHIFT_FLOW_SDC := $(SLICE)/shift_hold/flow_shift.sdc
SLICE_SHIFT_SETTINGS := SDC=$(SLICE_SHIFT_FLOW_SDC) FLOW_CORNERS=fast HOLD_CLEAN_MARGIN=2
SCAN_CASE := ^set_case_analysis 1 \[get_ports scan_en\]$$
$(STAMPS)/mrg_slice_14_shift_hold.sha: $(STAMPS)/mrg_slice_13_eco.sha FORCE
	$(call stamp,flow/common/hold_eco.tcl flow/common/eco_steps.tcl $(SLICE_SHIFT_SDC) flow/common/setup.tcl \
	  $(STAMPS)/mrg_slice_13_eco.sha,$(SLICE_SHIFT_SETTINGS))

$(SLICE)/14_shift_hold.odb: $(STAMPS)/mrg_slice_14_shift_hold.sha $(SLICE)/13_eco.odb
	mkdir -p $(SLICE)/logs $(SLICE)/shift_hold
	rm -f $(SLICE)/shift_hold/pass_* $(SLICE)/logs/14_shift_hold_*.log
	[ "$$(grep -c '$(SCAN_CASE)' $(SLICE_SHIFT_SDC))" = 1 ] \
	  || { echo "no single scan_en case analysis in $(SLICE_SHIFT_SDC)"; exit 1; }
	grep -v '$(SCAN_CASE)' $(SLICE_SHIFT_SDC) > $(SLICE_SHIFT_FLOW_SDC)
	$(call hold_passes,$(SLICE)/13_eco.odb,$(SLICE)/shift_hold,$(SLICE)/logs/14_shift_hold,$(SLICE_ENV) $(SLICE_SHIFT_SETTINGS),3,shift-mode hold passes)

$(eval $(call slice_stage,final,14_shift_hold,flow/common/finish.tcl,$(SLICE_SDC)))
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# GDS
# The cells' layouts are merged under the routed DEF. The register files
# have no layout in the kit and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(1) level folder, $(2) design, $(3) macro LEFs, $(4) macro GDS
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(CELL_LEFS) $(3) --reference-dir $(1) > $(1)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1
endef

$(SLICE)/final.gds: $(SLICE)/final.odb
	$(call stream_gds,$(SLICE),mrg_slice,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,)

gds-slice: $(SLICE)/final.gds

floorplan-slice: $(SLICE)/4_pdn.odb

# The placed database passes only with the flow's own checks, which fail on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
$(SLICE)/placed.odb: $(SLICE)/9_place.odb scripts/check_flow.tcl $(SLICE_SDC)
	$(SLICE_ENV) INPUT=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(SLICE)/logs/check_flow.log
	cp $< $@

place-slice: $(SLICE)/placed.odb

# CHECKS
check-slice: $(SLICE)/placed.odb
	$(SLICE_ENV) INPUT=$< FLOORPLAN=$(SLICE)/1_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log

early-slice: $(SLICE)/placed.odb
	signoff run signoff/mrg_slice.toml --early $<

# LAYOUT PICTURE
runs/mrg_slice_placed.png: $(SLICE)/placed.odb scripts/layout_picture.py
	echo 'read_db $<; write_def $(SLICE)/placed.def' > $(SLICE)/write_def.tcl
	$(OPENROAD) $(SLICE)/write_def.tcl > $(SLICE)/logs/write_def.log 2>&1
	MACROS=fakeregfile_128x64 DEF=$(SLICE)/placed.def PNG=$@ klayout -b -r scripts/layout_picture.py

runs/mrg_slice_routed.png: $(SLICE)/final.gds scripts/layout_picture.py
	GDS=$< PNG=$@ klayout -b -r scripts/layout_picture.py

picture-slice: runs/mrg_slice_placed.png runs/mrg_slice_routed.png

# TOP SYNTHESIS
# The slices are black boxes here. The top's own flow after synthesis
# follows once the slice's views exist.
TOP := build/mrg_top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mrg_top.json"))["files"]))')
TOP_ORFS := $(CURDIR)/$(TOP)/orfs

$(TOP)/stamps/mrg_top_synth.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/mrg_top/config.mk flow/mrg_top/synth_canonicalize.tcl designs/mrg_top.json,$(DONT_USE_CELLS))

$(TOP)/synth.v: $(TOP)/stamps/mrg_top_synth.sha
	mkdir -p $(TOP)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mrg_top/config.mk \
	  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  do-yosys-canonicalize do-yosys > $(TOP)/logs/0_synth.log 2>&1
	cp $(TOP_ORFS)/results/asap7/mrg_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/mrg_top/base/synth_stat.txt $(TOP)/synth_stat.txt

synth-top: $(TOP)/synth.v

early-top: $(TOP)/synth.v
	signoff run signoff/mrg_top.toml --early $<

ci: check-slice early-slice early-top

# SIGN-OFF
# Every level is built to GDS from the checkout, the slice first, and each
# level gets a whole sign-off run in every mode and corner. The project's own
# checks follow. Use make -k to see every failure in one run.
# Each level's run leaves its exit status in build/signoff/status, so the
# top's run follows the slice's whatever its outcome (the top's levels check
# reads the slice's report), and each target then fails on its own status.
# With make -j2 the slice's run overlaps the top's flow. Each run writes its
# figures to runs/signoff.csv, which the record check compares.
SIGNOFF_STATUS := build/signoff/status
SLICE_SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 12
signoff: signoff-slice signoff-top signoff-own-checks signoff-handoff

# The own checks read both levels' final databases, so under make -j they
# wait for the top's run. Their exit status is kept like the sign-off runs',
# and the hand-off views follow them, since the budget table reads the flat
# timing run that the own checks make (the two never run flat timing at once).
$(SIGNOFF_STATUS)/own-checks: $(SIGNOFF_STATUS)/mrg_top FORCE
	mkdir -p $(@D)
	rc=0; $(MAKE) --no-print-directory -k own-checks || rc=$$?; echo $$rc > $@

signoff-own-checks: $(SIGNOFF_STATUS)/own-checks
	@test "$$(cat $<)" = 0 || { echo "own checks: make exited $$(cat $<)"; exit 1; }

signoff-handoff: $(SIGNOFF_STATUS)/own-checks
	$(MAKE) --no-print-directory -k handoff

$(SIGNOFF_STATUS)/mrg_slice: $(SLICE)/final.gds $(SLICE)/final.odb $(SLICE)/synth.v FORCE
	mkdir -p $(@D)
	rc=0; signoff run -j $(SLICE_SIGNOFF_CORES) --record signoff/mrg_slice.toml || rc=$$?; echo $$rc > $@

$(SIGNOFF_STATUS)/mrg_top: $(SIGNOFF_STATUS)/mrg_slice $(TOP)/final.gds $(TOP)/final.odb $(TOP)/synth.v $(SLICE_VIEWS) FORCE
	mkdir -p $(@D)
	rc=0; signoff run -j $(TOP_SIGNOFF_CORES) --record signoff/mrg_top.toml || rc=$$?; echo $$rc > $@

signoff-slice signoff-top: signoff-%: $(SIGNOFF_STATUS)/mrg_%
	@test "$$(cat $<)" = 0 || { echo "mrg_$*: signoff run exited $$(cat $<)"; exit 1; }

own-checks: scan-shift-slice scan-shift-top flat-timing clock-insertion slvt-share idle-power latency

# FOUR-STATE RESET CHECK
four-state:
	bash scripts/four_state.sh

# PROTOCOL MODELS
# Outside CI: the two Murphi models take about 12 minutes on 2 threads.
model:
	bash model/run_models.sh

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)
include flow/mrg_top/top.mk
-include $(sort $(wildcard scripts/*.mk))

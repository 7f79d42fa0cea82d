# SLICE VIEWS
# The views of the routed slice, which the top is built and signed off
# from. Each corner's Liberty is written in a session of its own
# (flow/mrg_slice/views.tcl) under views/, and then gets the derate split
# below; the split views are the ones that the top reads.
TOP_STAMPS := $(TOP)/stamps
TOP_SLICE_SDC := constraints/mrg_slice_func.sdc
SLICE_VIEWS := $(foreach corner,slow fast typical,$(SLICE)/mrg_slice_$(corner).lib) $(SLICE)/mrg_slice.lef
SLICE_RAW_VIEWS := $(SLICE)/views
SLICE_PAD := $(SLICE)/views/derate_split
SDC_DERATE_PCT := 5
VIEW_STA := sta -no_init -threads 1 -exit
PAD_CORNER = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
PAD_ALL := CHECK_INPUTS=all CHECK_OUTPUTS=all KINDS='setup hold clock_to_output' DERATE_PCT=$(SDC_DERATE_PCT)
SLICE_VIEW_SCRIPTS := flow/mrg_slice/views.tcl flow/common/setup.tcl $(TOP_SLICE_SDC) scripts/handoff_liberty_check.tcl \
  scripts/handoff_liberty_pad.py
.PRECIOUS: $(SLICE_RAW_VIEWS)/mrg_slice_%.lib $(SLICE_PAD)/liberty_%.tsv $(SLICE_PAD)/layout_%.tsv

# The slice's SPEF counts without its date line, which the final stage
# writes anew whenever it runs: with it, a rerun of that stage that changed
# nothing built the top again from its floorplan.
$(SLICE)/final.spef.sha: $(SLICE)/final.odb FORCE
	@grep -v '^\*DATE' $(SLICE)/final.spef | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/mrg_top_abstract.sha: $(SLICE)/final.odb $(SLICE)/final.spef.sha FORCE
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final.spef.sha $(SLICE_VIEW_SCRIPTS),$(SDC_DERATE_PCT))

# The views follow the stamp alone, so a slice database written again with
# the same content keeps them and the top.
$(SLICE_RAW_VIEWS)/mrg_slice_slow.lib: $(TOP_STAMPS)/mrg_top_abstract.sha
	mkdir -p $(@D)
	MACROS=fakeregfile_128x64 SDC=$(TOP_SLICE_SDC) INPUT=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef CORNER=slow \
	  OUTPUT=$@ LEF=$(SLICE)/mrg_slice.lef $(OPENROAD) flow/mrg_slice/views.tcl > $(SLICE)/logs/views_slow.log 2>&1

$(SLICE)/mrg_slice.lef: $(SLICE_RAW_VIEWS)/mrg_slice_slow.lib

$(SLICE_RAW_VIEWS)/mrg_slice_%.lib: $(SLICE_RAW_VIEWS)/mrg_slice_slow.lib
	MACROS=fakeregfile_128x64 SDC=$(TOP_SLICE_SDC) INPUT=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef CORNER=$* \
	  OUTPUT=$@ $(OPENROAD) flow/mrg_slice/views.tcl > $(SLICE)/logs/views_$*.log 2>&1

# DERATE SPLIT
# write_timing_model leaves the derates out, so each input's setup and hold
# constraints miss the split of the 5% early and late derates over the
# slice's own clock tree and paths: up to 27.2 ps of setup at SS and 12.5 ps
# of hold at FF (s17). Every port is timed at the view's corner with the derates,
# through the written model in a wrapper and through the routed layout, and
# each arc is raised by the difference. Both sides read the slice alone
# (its netlist and SPEF), so the top's stages, its sign-off and its own
# hand-off views read the paths into the slices as they are.
# The scripts of these steps count in the views' stamp, not by their dates,
# so a checkout written again does not build the top again.
$(SLICE_PAD)/liberty_%.tsv: $(SLICE_RAW_VIEWS)/mrg_slice_%.lib
	mkdir -p $(@D)/liberty_$*
	DESIGN=mrg_slice SIDE=liberty CORNER=$(call PAD_CORNER,$*) $(PAD_ALL) LIBERTY=$< WORK=$(@D)/liberty_$* OUTPUT=$@ \
	  $(VIEW_STA) scripts/handoff_liberty_check.tcl > $(basename $@).log 2>&1

$(SLICE_PAD)/layout_%.tsv: $(SLICE_RAW_VIEWS)/mrg_slice_%.lib
	mkdir -p $(@D)/layout_$*
	DESIGN=mrg_slice SIDE=layout CORNER=$(call PAD_CORNER,$*) $(PAD_ALL) NETLIST=$(SLICE)/final.v SPEF=$(SLICE)/final.spef \
	  WORK=$(@D)/layout_$* OUTPUT=$@ $(VIEW_STA) scripts/handoff_liberty_check.tcl > $(basename $@).log 2>&1

$(SLICE)/mrg_slice_%.lib: $(SLICE_RAW_VIEWS)/mrg_slice_%.lib $(SLICE_PAD)/liberty_%.tsv $(SLICE_PAD)/layout_%.tsv
	python3 scripts/handoff_liberty_pad.py --liberty $< --view-figures $(word 2,$^) \
	  --layout-figures $(word 3,$^) --derate-pct $(SDC_DERATE_PCT) --output $@ > $(SLICE_PAD)/pad_$*.txt
	cat $(SLICE_PAD)/pad_$*.txt

views-slice: $(SLICE_VIEWS)

# TOP STAGES
# The same stages as the slice's, with the top's own floorplan, pins,
# macros, grid and chain order. Chains 0 to 8 run through the slices as
# the netlist connects them, and the stitcher builds chains 9 to 13.
TOP_MACROS := mrg_slice fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
TOP_BLOCK_VIEWS := mrg_slice {lef $(SLICE)/mrg_slice.lef slow $(SLICE)/mrg_slice_slow.lib fast $(SLICE)/mrg_slice_fast.lib \
  typical $(SLICE)/mrg_slice_typical.lib}
TOP_SDC := constraints/mrg_top_func.sdc
TOP_PLACE_SETTINGS := DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=0.6 SIGNAL_LAYERS=M2-M7
TOP_SCAN_SETTINGS := SCAN_CORE_CHAINS='9 10 11 12' SCAN_RING_CHAIN=13 SCAN_ENDS=west
TOP_CLOCK_SETTINGS := CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_SL \
  CLOCK_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL' HOLD_MARGIN=5 \
  CLOCK_WINDOW='560 625' CLOCK_SLICE_WINDOW='330 355' CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  RING_CLOCK_WINDOW='370 430' RING_CLOCK_SLICE_WINDOW='310 370'
TOP_ROUTE_SETTINGS := CLOCK_LAYERS=M4-M7 ROUTING_ADJUSTMENT=0.25
TOP_ECO_SETTINGS := CLOCK_SLEW_LIMIT=60 CLOCK_SLEW_MARGIN=5 SLOW_SLEW_RATIO=1.25 SETUP_MARGIN=20 HOLD_SETUP_MARGIN=20 SLEW_MARGIN=20
TOP_ENV := MACROS='$(TOP_MACROS)' BLOCK_VIEWS='$(TOP_BLOCK_VIEWS)' SDC=$(TOP_SDC) \
  NETLIST=$(TOP)/synth.v CHAINS=$(TOP)/scan_chains.txt \
  $(TOP_PLACE_SETTINGS) $(TOP_SCAN_SETTINGS) $(TOP_CLOCK_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS)

$(TOP_STAMPS)/mrg_top_views.sha: $(TOP_STAMPS)/mrg_top_synth.sha $(TOP_STAMPS)/mrg_top_abstract.sha FORCE
	$(call stamp,$(TOP_STAMPS)/mrg_top_synth.sha $(TOP_STAMPS)/mrg_top_abstract.sha,)

# $(1) stage, $(2) previous stage, $(3) script, $(4) other inputs, $(5) settings
define top_stage
$(TOP_STAMPS)/mrg_top_$(1).sha: $(TOP_STAMPS)/mrg_top_$(2).sha FORCE
	$$(call stamp,$(3) $(4) flow/common/setup.tcl $(TOP_STAMPS)/mrg_top_$(2).sha,$(5))

$(TOP)/$(1).odb: $(TOP_STAMPS)/mrg_top_$(1).sha $(if $(filter views,$(2)),$(TOP)/synth.v $(SLICE_VIEWS),$(TOP)/$(2).odb)
	mkdir -p $(TOP)/logs
	$(TOP_ENV) INPUT=$(TOP)/$(2).odb OUTPUT=$$@ $(OPENROAD) $(3) 2>&1 | tee $(TOP)/logs/$(1).log > /dev/null
endef

$(eval $(call top_stage,1_floorplan,views,flow/mrg_top/floorplan.tcl,$(TOP_SDC)))
$(eval $(call top_stage,2_macros,1_floorplan,flow/mrg_top/macros.tcl))
$(eval $(call top_stage,3_pins,2_macros,flow/mrg_top/pins.tcl))
$(eval $(call top_stage,4_pdn,3_pins,flow/mrg_top/pdn.tcl))
$(eval $(call top_stage,5_scan_swap,4_pdn,flow/common/scan_swap.tcl))
$(eval $(call top_stage,6_regions,5_scan_swap,flow/mrg_top/regions.tcl))
$(eval $(call top_stage,7_global_place,6_regions,flow/common/global_place.tcl,$(TOP_SDC),$(TOP_PLACE_SETTINGS)))
$(eval $(call top_stage,8_scan_stitch,7_global_place,flow/common/scan_stitch.tcl,,$(TOP_SCAN_SETTINGS)))
# The scan stitch stage also writes the chain list.
$(TOP)/scan_chains.txt: $(TOP)/8_scan_stitch.odb
# The scan enable gets a buffered tree of its own before the repairs, so no
# scan-enable net depends on them (run t8 broke the slew limit on one).
$(eval $(call top_stage,8_scan_enable,8_scan_stitch,flow/common/scan_enable.tcl,$(TOP_SDC)))
$(eval $(call top_stage,9_place,8_scan_enable,flow/common/place.tcl,$(TOP_SDC),$(TOP_PLACE_SETTINGS)))

$(TOP)/placed.odb: $(TOP)/9_place.odb scripts/check_flow.tcl $(TOP_SDC)
	$(TOP_ENV) INPUT=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(TOP)/logs/check_flow.log
	cp $< $@

place-top: $(TOP)/placed.odb

$(eval $(call top_stage,10_clock_tree,9_place,flow/mrg_top/clock_tree.tcl,flow/common/clock_tools.tcl flow/mrg_top/clock_balance.tcl $(TOP_SDC),$(TOP_CLOCK_SETTINGS)))
$(eval $(call top_stage,11_global_route,10_clock_tree,flow/common/global_route.tcl,$(TOP_SDC),$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stage,12_detail_route,11_global_route,flow/common/detail_route.tcl,,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stage,13_eco,12_detail_route,flow/common/eco.tcl,flow/common/eco_steps.tcl flow/common/clock_leaves.tcl $(TOP_SDC),$(TOP_ECO_SETTINGS) $(TOP_CLOCK_SETTINGS) $(TOP_ROUTE_SETTINGS)))
# HOLD PASSES
# A hold pass on the ECO's routed and extracted result repairs the hold
# endpoints that the routing of the ECO's changes uncovered (run t12). The
# routing of its own changes can uncover more, though fewer: on t12's ECO
# result the first pass added 24 buffers and left one endpoint at -0.48 ps
# at FF, in the same bundle of landing-to-hop paths, and a second pass
# closed it (run t13). So the pass repeats, each on the result of the one
# before, until no endpoint is under HOLD_CLEAN_MARGIN at either corner on a
# pass's extracted result (or on the ECO's, before the first pass). The
# stage fails after HOLD_PASSES_MAX passes without that.
HOLD_PASSES_MAX := 6
HOLD_CLEAN_MARGIN := 2
HOLD_STAGE_INPUTS := flow/common/hold_eco.tcl flow/common/eco_steps.tcl $(TOP_SDC) flow/common/setup.tcl
HOLD_STAGE_SETTINGS := $(TOP_ECO_SETTINGS) $(TOP_CLOCK_SETTINGS) $(TOP_ROUTE_SETTINGS) HOLD_PASSES_MAX=$(HOLD_PASSES_MAX) \
  HOLD_CLEAN_MARGIN=$(HOLD_CLEAN_MARGIN)

$(TOP_STAMPS)/mrg_top_14_hold.sha: $(TOP_STAMPS)/mrg_top_13_eco.sha FORCE
	$(call stamp,$(HOLD_STAGE_INPUTS) $(TOP_STAMPS)/mrg_top_13_eco.sha,$(HOLD_STAGE_SETTINGS))

$(TOP)/14_hold.odb: $(TOP_STAMPS)/mrg_top_14_hold.sha $(TOP)/13_eco.odb
	mkdir -p $(TOP)/logs $(TOP)/hold
	rm -f $(TOP)/hold/pass_* $(TOP)/logs/14_hold_*.log
	$(call hold_passes,$(TOP)/13_eco.odb,$(TOP)/hold,$(TOP)/logs/14_hold,$(TOP_ENV) HOLD_CLEAN_MARGIN=$(HOLD_CLEAN_MARGIN),$(HOLD_PASSES_MAX),hold passes)

$(eval $(call top_stage,final,14_hold,flow/common/finish.tcl,$(TOP_SDC)))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# The slices' own GDS is merged under their instances. It counts by its
# content without the dates that every write of the stream records.
TOP_MACRO_LEFS := $(SLICE)/mrg_slice.lef $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
$(SLICE)/final.gds.sha: $(SLICE)/final.gds scripts/gds_digest.py FORCE
	@python3 scripts/gds_digest.py $(SLICE)/final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds.sha
	$(call stream_gds,$(TOP),mrg_top,$(TOP_MACRO_LEFS),$(SLICE)/final.gds)

gds-top: $(TOP)/final.gds

# LAYOUT PICTURES
# The placed DEF is written beside the slice's LEF, because klayout reads
# every LEF in the DEF's folder and the picture script knows only the kit's.
runs/mrg_top_placed.png: $(TOP)/placed.odb scripts/layout_picture.py $(SLICE)/mrg_slice.lef
	echo 'read_db $<; write_def $(SLICE)/top_placed.def' > $(TOP)/write_def.tcl
	$(OPENROAD) $(TOP)/write_def.tcl > $(TOP)/logs/write_def.log 2>&1
	MACROS='fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64' DEF=$(SLICE)/top_placed.def PNG=$@ \
	  klayout -b -r scripts/layout_picture.py

runs/mrg_top_routed.png: $(TOP)/final.gds scripts/layout_picture.py
	GDS=$< PNG=$@ klayout -b -r scripts/layout_picture.py

picture-top: runs/mrg_top_placed.png runs/mrg_top_routed.png

.PHONY: views-slice place-top gds-top picture-top

# SLICE VIEWS FOR THE TOP
# The top places the slices from an abstract of the placed slice. Each
# corner's Liberty is written in a session of its own.
TOP_VIEWS := $(TOP)/views
TOP_STAMPS := $(TOP)/stamps
TOP_SLICE_SDC := constraints/mrg_slice_func.sdc

$(TOP_STAMPS)/mrg_top_abstract.sha: FORCE
	$(call stamp,$(SLICE)/placed.odb flow/mrg_top/abstract.tcl flow/common/setup.tcl $(TOP_SLICE_SDC),)

$(TOP_VIEWS)/mrg_slice_slow.lib: $(TOP_STAMPS)/mrg_top_abstract.sha $(SLICE)/placed.odb
	mkdir -p $(TOP_VIEWS) $(TOP)/logs
	MACROS=fakeregfile_128x64 SDC=$(TOP_SLICE_SDC) INPUT=$(SLICE)/placed.odb CORNER=slow \
	  OUTPUT=$@ LEF=$(TOP_VIEWS)/mrg_slice.lef $(OPENROAD) flow/mrg_top/abstract.tcl > $(TOP)/logs/abstract_slow.log 2>&1

$(TOP_VIEWS)/mrg_slice_fast.lib: $(TOP_VIEWS)/mrg_slice_slow.lib
	MACROS=fakeregfile_128x64 SDC=$(TOP_SLICE_SDC) INPUT=$(SLICE)/placed.odb CORNER=fast \
	  OUTPUT=$@ $(OPENROAD) flow/mrg_top/abstract.tcl > $(TOP)/logs/abstract_fast.log 2>&1

abstract-slice: $(TOP_VIEWS)/mrg_slice_fast.lib

# TOP STAGES
# The same stages as the slice's, with the top's own floorplan, pins,
# macros, grid and chain order. Chains 0 to 8 run through the slices as
# the netlist connects them, and the stitcher builds chains 9 to 13.
TOP_MACROS := mrg_slice fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
TOP_BLOCK_VIEWS := mrg_slice {lef $(TOP_VIEWS)/mrg_slice.lef slow $(TOP_VIEWS)/mrg_slice_slow.lib fast $(TOP_VIEWS)/mrg_slice_fast.lib}
TOP_SDC := constraints/mrg_top_func.sdc
TOP_PLACE_SETTINGS := DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=0.6 SIGNAL_LAYERS=M2-M7
TOP_SCAN_SETTINGS := SCAN_CORE_CHAINS='9 10 11 12' SCAN_RING_CHAIN=13 SCAN_ENDS=west
TOP_ENV := MACROS='$(TOP_MACROS)' BLOCK_VIEWS='$(TOP_BLOCK_VIEWS)' SDC=$(TOP_SDC) \
  NETLIST=$(TOP)/synth.v CHAINS=$(TOP)/scan_chains.txt \
  $(TOP_PLACE_SETTINGS) $(TOP_SCAN_SETTINGS)

$(TOP_STAMPS)/mrg_top_views.sha: $(TOP_STAMPS)/mrg_top_synth.sha $(TOP_STAMPS)/mrg_top_abstract.sha FORCE
	$(call stamp,$(TOP_STAMPS)/mrg_top_synth.sha $(TOP_STAMPS)/mrg_top_abstract.sha,)

# $(1) stage, $(2) previous stage, $(3) script, $(4) other inputs, $(5) settings
define top_stage
$(TOP_STAMPS)/mrg_top_$(1).sha: $(TOP_STAMPS)/mrg_top_$(2).sha FORCE
	$$(call stamp,$(3) $(4) flow/common/setup.tcl $(TOP_STAMPS)/mrg_top_$(2).sha,$(5))

$(TOP)/$(1).odb: $(TOP_STAMPS)/mrg_top_$(1).sha $(if $(filter views,$(2)),$(TOP)/synth.v $(TOP_VIEWS)/mrg_slice_fast.lib,$(TOP)/$(2).odb)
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
$(eval $(call top_stage,9_place,8_scan_stitch,flow/common/place.tcl,$(TOP_SDC),$(TOP_PLACE_SETTINGS)))

$(TOP)/placed.odb: $(TOP)/9_place.odb scripts/check_flow.tcl $(TOP_SDC)
	$(TOP_ENV) INPUT=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(TOP)/logs/check_flow.log
	cp $< $@

place-top: $(TOP)/placed.odb

# LAYOUT PICTURE
# The DEF is written beside the slice abstract, because klayout reads every
# LEF in the DEF's folder and the picture script knows only the kit's.
runs/mrg_top_placed.png: $(TOP)/placed.odb scripts/layout_picture.py $(TOP_VIEWS)/mrg_slice.lef
	echo 'read_db $<; write_def $(TOP_VIEWS)/placed.def' > $(TOP)/write_def.tcl
	$(OPENROAD) $(TOP)/write_def.tcl > $(TOP)/logs/write_def.log 2>&1
	MACROS='fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64' DEF=$(TOP_VIEWS)/placed.def PNG=$@ \
	  klayout -b -r scripts/layout_picture.py

picture-top: runs/mrg_top_placed.png

.PHONY: abstract-slice place-top picture-top

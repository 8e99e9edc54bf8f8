# Top level stc_top
# The partition is placed from its abstract in build/stc_part/abstract, which a placed
# partition writes (part-abstract). PART_ABSTRACT may point elsewhere.

TOP := $(BUILD)/stc_top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC := $(filter-out %/abstract.sdc,$(wildcard constraints/stc_top/*.sdc))
TOP_FLOW := tools/tools.mk tools/top.mk flow/stc_top/config.mk $(TOP_SDC)
PART_ABSTRACT ?= $(BUILD)/stc_part/abstract
override PART_ABSTRACT := $(abspath $(PART_ABSTRACT))
PART_GDS ?= $(BUILD)/stc_part/stc_part.gds
override PART_GDS := $(abspath $(PART_GDS))
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
TOP_LIBS := $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ss_100C_1v60.lib

# Every layout stage times and repairs against the partition's views of all corners, so each
# runs again when one of them changes.
PART_VIEWS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PART_ABSTRACT)/stc_part_$(corner).lib)
export PART_ABSTRACT PART_GDS

include tools/top.mk

.PHONY: top-views top-synth top-floorplan top-place top-place-timing top-congestion top-picture
.PHONY: top-cts top-grt top-route top-finish top-gds top-routed-picture top-spares-picture top-power-sources top-congestion-map
top-views: $(TOP)/views/stc_part.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-place-timing: $(TOP)/reports/place_func_ss.rpt $(TOP)/reports/place_scan_ss.rpt
top-congestion: $(TOP)/reports/place_congestion.rpt
top-picture: $(TOP)/stc_top_placed.png
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-finish: $(TOP)/6_final.def
top-gds: $(TOP)/stc_top.gds
top-routed-picture: $(TOP)/stc_top_routed.png
top-spares-picture: $(TOP)/stc_top_spares.png
top-congestion-map: $(TOP)/congestion_map.png

# Run-time copies of the macro views
$(TOP)/views/stc_part.lef $(TOP)/views/$(SRAM).lef $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib &: \
		$(PART_ABSTRACT)/stc_part.lef flow/stc_top/macro_views.py
	python3 flow/stc_top/macro_views.py --out $(TOP)/views \
		--lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --lef $(SRAM_DIR)/lef/$(SRAM).lef --lef $<

$(TOP)/views/sky130_fd_sc_hd_merged.lef: $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds flow/common/cell_contacts.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/cell_contacts.py --lef $< --gds $(word 2,$^) --out $@

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_LIBS) tools/synth_top.tcl tools/top.mk $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call synthesize_top,$(TOP_LIBS) $(TOP_RTL))
	grep -E 'FLOW-04[0-6]' $(TOP)/logs/synth.log

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP)/views/stc_part.lef $(TOP)/views/sky130_fd_sc_hd_merged.lef $(PART_VIEWS) $(TOP_FLOW) flow/stc_top/die.tcl flow/stc_top/sram_rows.tcl \
		flow/stc_top/floorplan.tcl flow/stc_top/regions.tcl \
		flow/stc_top/pins.tcl flow/stc_top/pdn.tcl flow/stc_top/post_floorplan.tcl \
		flow/common/scan_swap.tcl FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call flow,stc_top,do-yosys do-1_synth do-floorplan)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(PART_VIEWS) $(TOP_FLOW) flow/common/scan_stitch.tcl \
		flow/stc_top/read_registers.tcl flow/stc_top/post_global_place.tcl \
		flow/stc_top/input_buffers.tcl flow/stc_top/place_repair.tcl flow/common/tie_padding.tcl \
		flow/common/spares.tcl flow/common/spares_fixed.tcl FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call flow,stc_top,do-place)

# Clock tree, routing and finishing
$(TOP)/cts.stamp: $(TOP)/3_place.odb $(PART_VIEWS) $(TOP_FLOW) flow/stc_top/pre_cts.tcl flow/stc_top/post_cts.tcl flow/common/post_cts.tcl \
		flow/common/power_recovery.tcl flow/common/tie_padding.tcl FORCE
	$(stamp)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call flow,stc_top,$(TOP_CTS_VARS) do-cts)

$(TOP)/grt.stamp: $(TOP)/4_cts.odb $(PART_VIEWS) $(TOP_FLOW) flow/stc_top/pre_global_route.tcl flow/stc_top/global_route.tcl \
		flow/common/antennas.tcl FORCE
	$(stamp)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call flow,stc_top,do-grt)

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb $(TOP_FLOW) flow/common/route_repair.tcl flow/common/power_recovery.tcl \
		flow/common/dead_buffers.tcl flow/common/tie_padding.tcl FORCE
	$(stamp)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call flow,stc_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(TOP)/6_final.def: $(TOP)/5_route.odb
	$(call flow,stc_top,do-finish)

# The partition's GDS is merged as its own run signed it off, and the top's pin shapes are
# copied to drawn metal, as for the partition.
$(TOP)/stc_top.gds: $(TOP)/6_final.def $(PART_GDS) flow/common/pin_shapes.py
	$(call flow,stc_top,do-gds)
	$(PYTHON_EXE) flow/common/pin_shapes.py $(TOP)/6_final.gds $@

# Feed points of the IR analysis, printed as the [power] sources of signoff/stc_top.toml
top-power-sources: $(TOP)/6_final.def
	@SOURCES_DB=$(TOP)/6_final.odb $(call layout,flow/stc_top/power_sources.tcl) | grep -v '^read '

$(TOP)/stc_top_routed.png: $(TOP)/6_final.def $(TOP)/views/stc_part.lef flow/stc_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1400 \
		PICTURE_LEFS="$(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef" \
		openroad -gui -no_init flow/stc_top/picture.tcl > $(TOP)/logs/routed_picture.log 2>&1

# The routed top with its spare clusters marked
$(TOP)/stc_top_spares.png: $(TOP)/6_final.def $(TOP)/views/stc_part.lef flow/common/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
		PICTURE_LEFS="$(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef" \
		openroad -no_init -exit flow/common/spares_picture.tcl > $(TOP)/logs/spares_picture.log 2>&1

# Tracks over capacity per gcell at the first global route, with the macros outlined
$(TOP)/congestion_map.png: $(TOP)/5_1_grt.odb $(TOP)/3_place.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(TOP)/reports/congestion.rpt --def $(TOP)/3_place.def \
		--lef $(TOP)/views/$(SRAM).lef --lef $(TOP)/views/stc_part.lef --out $@

# Placed views: timing in each mode at ss, a DEF and a picture
$(TOP)/reports/place_%_ss.rpt: $(TOP)/3_place.odb constraints/stc_top/%.sdc flow/stc_top/report_timing.tcl
	CLOCK_TREE_BUILT=0 TIMING_DB=$< TIMING_SDC=constraints/stc_top/$*.sdc \
		TIMING_LIBERTY="$(SS_LIB) $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ss_100C_1v60.lib" \
		$(call layout,flow/stc_top/report_timing.tcl) > $@

$(TOP)/reports/place_congestion.rpt: $(TOP)/3_place.odb flow/stc_top/congestion.tcl flow/stc_top/pre_global_route.tcl
	CONGESTION_DB=$< CONGESTION_REPORT=$(TOP)/reports/place_congestion_cells.rpt \
		$(call layout,flow/stc_top/congestion.tcl) > $(TOP)/logs/congestion.log
	grep -A12 'Final congestion report' $(TOP)/logs/congestion.log > $@
	grep -E 'GRT-90(11|12)|GRT-0018' $(TOP)/logs/congestion.log >> $@

$(TOP)/3_place.def: $(TOP)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_def.tcl)

$(TOP)/stc_top_placed.png: $(TOP)/3_place.def $(TOP)/views/stc_part.lef flow/stc_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=600 \
		PICTURE_LEFS="$(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef" \
		openroad -gui -no_init flow/stc_top/picture.tcl > $(TOP)/logs/picture.log 2>&1

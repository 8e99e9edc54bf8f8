# Functional ECO 1 on the routed top: the truncated-frame counter
# The RTL, model, vectors and testbench of the ECO are the committed sources with the patches of
# eco/eco1 applied, in a copy under build/stc_top_eco1/src.

ECO1 := $(BUILD)/stc_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(shell find rtl tb tests model -type f 2>/dev/null | sort)

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/applied

$(ECO1)/source.stamp: $(ECO1_BASE) $(ECO1_PATCHES) FORCE
	$(stamp)

$(ECO1_SRC)/applied: $(ECO1)/source.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(ECO1_PATCHES) > $@

# Reference netlist: the patched RTL through the top's synthesis
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv $(ECO1_SRC)/rtl/top/*.sv))

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth.v

$(ECO1)/synth.stamp: $(ECO1_SRC)/applied $(TOP_LIBS) tools/synth_top.tcl tools/top.mk $(TOP_SDC) FORCE
	$(stamp)

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	@mkdir -p $(ECO1)/logs
	$(call synthesize_top_into,$(ECO1),$(TOP_LIBS) $(ECO1_RTL))
	grep -E 'FLOW-04[0-6]' $(ECO1)/logs/synth.log

# The ECO's layout stages, each in a session of its own on the flow's settings for the top
# Stage 1 patches the netlist and places and stitches the new cells, stage 2 repairs timing on
# the nets it touched and routes them globally, stage 3 routes them in detail, repairs
# antennas and puts fill back.
ECO1_FLOW = ECO_DIR=$(PROJECT_DIR)/flow/stc_top_eco1 START_DIR=$(abspath $(TOP))
ECO1_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: eco1-patch eco1-grt eco1-route eco1-gds
eco1-patch: $(ECO1)/1_patch.odb
eco1-grt: $(ECO1)/2_grt.odb
eco1-route: $(ECO1)/6_final.def
eco1-gds: $(ECO1)/stc_top.gds

$(ECO1)/cone.tcl: $(ECO1)/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py $< --registers '^u_regs\.trunc_count\[' --lef $(ECO1_LEF) --out $@

# The start: release 1.1's routed top, with the views that its flow settings name
$(ECO1)/0_start.odb: $(TOP)/6_final.odb $(TOP)/6_final.sdc $(TOP)/views/stc_part.lef
	@mkdir -p $(ECO1)/logs
	rm -rf $(ECO1)/views
	cp -r $(TOP)/views $(ECO1)/views
	cp $(TOP)/6_final.sdc $(ECO1)/0_start.sdc
	cp $< $@

$(ECO1)/patch.stamp: $(ECO1)/0_start.odb $(ECO1)/cone.tcl $(TOP)/scan_chains.txt $(TOP_FLOW) \
		flow/stc_top_eco1/patch.tcl flow/stc_top_eco1/patch_procs.tcl flow/stc_top_eco1/rectify.tcl \
		flow/common/tie_padding.tcl FORCE
	$(stamp)

$(ECO1)/1_patch.odb: $(ECO1)/patch.stamp
	$(ECO1_FLOW) $(call flow_at,stc_top,$(ECO1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/stc_top_eco1/patch.tcl RUN_LOG_NAME_STEM=1_patch)

$(ECO1)/route.stamp: $(ECO1)/1_patch.odb $(TOP_FLOW) flow/stc_top_eco1/route.tcl flow/common/tie_padding.tcl FORCE
	$(stamp)

$(ECO1)/2_route.odb: $(ECO1)/route.stamp
	$(ECO1_FLOW) $(call flow_at,stc_top,$(ECO1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/stc_top_eco1/route.tcl RUN_LOG_NAME_STEM=2_route)

# Finishing as the flow finishes the base layout: the routed ECO database stands in for the
# flow's fill stage, and the flow's report stage writes the final database, DEF and netlist.
$(ECO1)/6_final.def: $(ECO1)/2_route.odb
	cp $< $(ECO1)/6_1_fill.odb
	cp $(ECO1)/0_start.sdc $(ECO1)/6_1_fill.sdc
	cp $(ECO1)/0_start.sdc $(ECO1)/6_final.sdc
	$(call flow_at,stc_top,$(ECO1),do-6_report)

$(ECO1)/stc_top.gds: $(ECO1)/6_final.def $(PART_GDS) flow/common/pin_shapes.py
	$(call flow_at,stc_top,$(ECO1),do-gds)
	$(PYTHON_EXE) flow/common/pin_shapes.py $(ECO1)/6_final.gds $@

# Picture of the ECO top with the patch's cells marked
$(ECO1)/stc_top_routed.png: $(ECO1)/6_final.def $(TOP)/views/stc_part.lef flow/stc_top_eco1/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=600 \
		PICTURE_CELLS=$(ECO1)/eco_cells_final.txt PICTURE_ZOOM=$(ECO1)/stc_top_patch.png \
		PICTURE_LEFS="$(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef" \
		openroad -gui -no_init flow/stc_top_eco1/picture.tcl > $(ECO1)/logs/routed_picture.log 2>&1

# The ECO's own targets: no start cell moved, only fill removed, at most 400 logic cells added
.PHONY: eco1-targets fourstate-eco1
eco1-targets: $(TOP)/6_final.def $(ECO1)/6_final.def
	python3 scripts/eco_targets.py $^ --max-added 400

# Four-state reset on the patched RTL and on the ECO top's netlist
fourstate-eco1: $(ECO1_SRC)/applied $(ECO1)/6_final.def
	@status=0; \
	FOURSTATE_VERSION=2 FOURSTATE_DIR=$(BUILD)/fourstate_eco1/rtl FOURSTATE_RTL=$(ECO1_SRC)/rtl bash tools/fourstate.sh || status=1; \
	FOURSTATE_VERSION=2 FOURSTATE_DIR=$(BUILD)/fourstate_eco1/netlist FOURSTATE_NETLISTS="$(PART)/6_final.v $(ECO1)/6_final.v" \
		bash tools/fourstate.sh 1 || status=1; \
	exit $$status

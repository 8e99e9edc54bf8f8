# Release 2.2: version 3 of the function as a metal-only fix on release 2.1's routed top
# The RTL, model and benches of version 3 are the committed sources with the patches of
# eco/eco2 applied, in a copy under build/stc_top_eco2/src. doc/plan.rst, "Functional ECO",
# describes the stages.

ECO2 := $(BUILD)/stc_top_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_BASE := $(shell find rtl tb tests model -type f 2>/dev/null | sort)

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/applied

$(ECO2)/source.stamp: $(ECO2_BASE) $(ECO2_PATCHES) FORCE
	$(stamp)

$(ECO2_SRC)/applied: $(ECO2)/source.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(ECO2_PATCHES) > $@

# Reference netlist: the patched RTL through the top's synthesis
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/common/*.sv $(ECO2_SRC)/rtl/top/*.sv))

.PHONY: eco2-synth
eco2-synth: $(ECO2)/synth.v

# The patched RTL follows from the RTL and its patch alone.
$(ECO2)/synth.stamp: $(TOP_RTL) eco/eco2/rtl.patch $(TOP_LIBS) tools/synth_top.tcl tools/top.mk $(TOP_SDC) FORCE | $(ECO2_SRC)/applied
	$(stamp)

$(ECO2)/synth.v: $(ECO2)/synth.stamp
	@mkdir -p $(ECO2)/logs
	$(call synthesize_top_into,$(ECO2),$(TOP_LIBS) $(ECO2_RTL))
	grep -E 'FLOW-04[0-6]' $(ECO2)/logs/synth.log

# The start: release 2.1's routed top, with the views that its flow settings name
ECO2_FLOW = ECO_DIR=$(PROJECT_DIR)/flow/stc_top_eco2
ECO2_STAGES := flow/stc_top_eco2/fix.tcl

# The fix takes no flop into a chain, so the chains are those of release 2.1.
$(ECO2)/0_start.odb: $(TOP)/6_final.odb $(TOP)/6_final.sdc $(TOP)/views/stc_part.lef $(TOP)/scan_chains.txt
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	rm -rf $(ECO2)/views
	cp -r $(TOP)/views $(ECO2)/views
	cp $(TOP)/6_final.sdc $(ECO2)/0_start.sdc
	cp $(TOP)/scan_chains.txt $(ECO2)/scan_chains.txt
	cp $< $@

# Stage 1: the netlist edits on the spares, and the estimate of each new branch's slew
.PHONY: eco2-patch eco2-route eco2-gds
eco2-patch: $(ECO2)/1_patch.def

$(ECO2)/patch.stamp: $(ECO2)/0_start.odb $(TOP_FLOW) $(ECO2_STAGES) flow/stc_top_eco2/patch.tcl FORCE
	$(stamp)

$(ECO2)/1_patch.def: $(ECO2)/patch.stamp
	$(ECO2_FLOW) $(call flow_at,stc_top,$(ECO2),run RUN_SCRIPT=$(PROJECT_DIR)/flow/stc_top_eco2/patch.tcl RUN_LOG_NAME_STEM=1_patch)

# Stage 2: the new wiring, routed in a scratch session with every other net held, and spliced
# into the patched DEF
eco2-route: $(ECO2)/2_route.def

$(ECO2)/route.stamp: $(ECO2)/1_patch.def flow/stc_top_eco2/route.tcl FORCE
	$(stamp)

# A branch's old pin that the router cannot reach is left out, and the next nearest taken.
$(ECO2)/2_scratch.def: $(ECO2)/route.stamp
	rm -f $(ECO2)/eco_exclude.txt
	for attempt in 1 2 3 4 5; do \
		if $(ECO2_FLOW) $(call flow_at,stc_top,$(ECO2),run RUN_SCRIPT=$(PROJECT_DIR)/flow/stc_top_eco2/route.tcl RUN_LOG_NAME_STEM=2_route); then \
			exit 0; \
		fi; \
		grep -oE 'DRT-007[34]\] No access point for [^ ]+' $(ECO2)/logs/2_route.log | awk '{print $$NF}' | \
			grep -Ff <(cut -d' ' -f4 $(ECO2)/eco_branches.txt) >> $(ECO2)/eco_exclude.txt || exit 1; \
		echo "ECO route: attempt $$attempt left out $$(sort -u $(ECO2)/eco_exclude.txt | tr '\n' ' ')"; \
	done; \
	exit 1

$(ECO2)/2_route.def: $(ECO2)/2_scratch.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO2)/1_patch.def $< $(ECO2)/eco_nets.txt $(ECO2)/eco_joins.txt \
		$(ECO2)/eco_branches.txt $@

# Stage 3: the spliced layout stands in for the flow's fill stage, and the flow's report
# stage writes the final database, DEF, netlist and parasitics
$(ECO2)/6_1_fill.odb: $(ECO2)/2_route.def flow/stc_top_eco2/finish.tcl
	$(ECO2_FLOW) $(call flow_at,stc_top,$(ECO2),run RUN_SCRIPT=$(PROJECT_DIR)/flow/stc_top_eco2/finish.tcl RUN_LOG_NAME_STEM=3_finish)

$(ECO2)/6_final.def: $(ECO2)/6_1_fill.odb
	cp $(ECO2)/0_start.sdc $(ECO2)/6_1_fill.sdc
	cp $(ECO2)/0_start.sdc $(ECO2)/6_final.sdc
	$(call flow_at,stc_top,$(ECO2),do-6_report)

eco2-gds: $(ECO2)/stc_top.gds

$(ECO2)/stc_top.gds: $(ECO2)/6_final.def $(PART_GDS) flow/common/pin_shapes.py
	$(call flow_at,stc_top,$(ECO2),do-gds)
	$(PYTHON_EXE) flow/common/pin_shapes.py $(ECO2)/6_final.gds $@

$(ECO2)/6_final.v: $(ECO2)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_verilog.tcl)

# Picture of the fixed top with the used spares and the routed nets marked
.PHONY: eco2-picture
eco2-picture: $(ECO2)/stc_top_routed.png

$(ECO2)/stc_top_routed.png: $(ECO2)/6_final.def $(TOP)/views/stc_part.lef flow/stc_top_eco2/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=800 \
		PICTURE_GATES=$(ECO2)/eco_gates.txt PICTURE_NETS=$(ECO2)/eco_nets.txt PICTURE_ZOOM=$(ECO2)/stc_top_fix.png \
		PICTURE_LEFS="$(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef" \
		openroad -gui -no_init flow/stc_top_eco2/picture.tcl > $(ECO2)/logs/routed_picture.log 2>&1

# Slack and slew of the new paths at the slow and fast corners, from the hand-off parasitics
.PHONY: eco2-paths
ECO2_PATH_CORNERS := ss_100C_1v60 ff_n40C_1v95
eco2-paths: $(foreach corner,$(ECO2_PATH_CORNERS),$(ECO2)/reports/eco_paths_$(corner).rpt)

$(ECO2)/reports/eco_paths_%.rpt: $(ECO2)/6_final.odb $(HANDOFF_TOP)/stc_top_%.spef flow/stc_top_eco2/paths.tcl
	PATHS_LIBERTY="$(call kit_lib,$*) $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_$*.lib" \
		PATHS_DB=$< PATHS_SPEF=$(HANDOFF_TOP)/stc_top_$*.spef PATHS_GATES=$(ECO2)/eco_gates.txt \
		PATHS_NETS=$(ECO2)/eco_nets.txt PATHS_REPORT=$@ \
		$(call layout,flow/stc_top_eco2/paths.tcl) > $(ECO2)/logs/paths_$*.log

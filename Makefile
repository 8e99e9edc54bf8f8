# Pilotfish-STC build
# Each stage saves its database under build/LEVEL/. A stage runs again when the content of one
# of its inputs changes: its stamp holds their hashes and is rewritten only when one differs.

PROJECT_DIR := $(CURDIR)
export PROJECT_DIR
BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all FORCE
all: part-place-timing part-picture part-abstract

include tools/tools.mk

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(PROJECT_DIR)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Partition stc_part

PART := $(BUILD)/stc_part
PART_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv))
PART_SDC := $(wildcard constraints/stc_part/*.sdc)
PART_FLOW_SDC := $(filter-out %/abstract.sdc,$(PART_SDC))
PART_FLOW := tools/tools.mk flow/stc_part/config.mk $(PART_FLOW_SDC)

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-finish part-gds part-clean
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-place: $(PART)/3_place.odb $(PART)/3_place.def
part-cts: $(PART)/4_cts.odb
part-grt: $(PART)/5_1_grt.odb
part-route: $(PART)/5_route.odb
part-finish: $(PART)/6_final.odb $(PART)/6_final.def
part-gds: $(PART)/stc_part.gds
part-clean:
	rm -rf $(PART)

$(PART)/synth.stamp: $(PART_RTL) tools/synth_stc_part.tcl tools/tools.mk $(PART_FLOW_SDC) FORCE
	$(stamp)

$(PART)/synth.v: $(PART)/synth.stamp
	@mkdir -p $(PART)/logs $(PART)/reports
	$(call synthesize,stc_part,$(PART_RTL))
	grep -E 'FLOW-04[0-6]' $(PART)/logs/synth.log

$(PART)/floorplan.stamp: $(PART)/synth.v $(PART_FLOW) flow/stc_part/floorplan.mk \
		flow/stc_part/floorplan.tcl flow/stc_part/pins.tcl flow/stc_part/pdn.tcl flow/common/scan_swap.tcl FORCE
	$(stamp)

$(PART)/2_floorplan.odb: $(PART)/floorplan.stamp
	$(call flow,stc_part,do-yosys do-1_synth do-floorplan)

$(PART)/place.stamp: $(PART)/2_floorplan.odb $(PART_FLOW) flow/stc_part/place.mk \
		flow/common/scan_stitch.tcl flow/common/tie_padding.tcl flow/common/spares.tcl \
		flow/common/spares_fixed.tcl FORCE
	$(stamp)

$(PART)/3_place.odb: $(PART)/place.stamp
	$(call flow,stc_part,do-place)

$(PART)/cts.stamp: $(PART)/3_place.odb $(PART_FLOW) flow/stc_part/cts.mk \
		flow/common/post_cts.tcl flow/common/power_recovery.tcl flow/common/tie_padding.tcl FORCE
	$(stamp)

$(PART)/4_cts.odb: $(PART)/cts.stamp
	$(call flow,stc_part,do-cts)

$(PART)/grt.stamp: $(PART)/4_cts.odb $(PART_FLOW) flow/stc_part/route.mk flow/stc_part/global_route.tcl \
		flow/common/tie_padding.tcl flow/common/antennas.tcl FORCE
	$(stamp)

$(PART)/5_1_grt.odb: $(PART)/grt.stamp
	$(call flow,stc_part,do-5_1_grt)

$(PART)/route.stamp: $(PART)/5_1_grt.odb $(PART_FLOW) flow/stc_part/route.mk flow/common/route_repair.tcl \
		flow/common/power_recovery.tcl flow/common/dead_buffers.tcl flow/common/tie_padding.tcl FORCE
	$(stamp)

$(PART)/5_route.odb: $(PART)/route.stamp
	$(call flow,stc_part,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(PART)/6_final.odb $(PART)/6_final.def &: $(PART)/5_route.odb
	$(call flow,stc_part,do-finish)

# The flow streams pin shapes on the pin datatype alone. They are copied to the drawing datatype,
# since the top's wires end on the pin shapes and must meet drawn metal there.
$(PART)/stc_part.gds: $(PART)/6_final.def flow/common/pin_shapes.py
	$(call flow,stc_part,do-gds)
	$(PYTHON_EXE) flow/common/pin_shapes.py $(PART)/6_final.gds $@

# Placed views: a DEF, timing in each mode at ss and a picture

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
kit_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
SS_LIB := $(call kit_lib,ss_100C_1v60)

.PHONY: part-place-timing part-picture part-routed-picture part-spares-picture part-abstract
part-place-timing: $(PART)/reports/place_func_ss.rpt $(PART)/reports/place_scan_ss.rpt
part-picture: $(PART)/stc_part_placed.png
part-routed-picture: $(PART)/stc_part_routed.png
part-spares-picture: $(PART)/stc_part_spares.png
part-abstract: $(PART)/abstract/stc_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/abstract/stc_part_$(corner).lib \
	$(PART)/parasitics/stc_part_$(corner).spef)

$(PART)/3_place.def: $(PART)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(call layout,$(FLOW_HOME)/scripts/write_def.tcl)

$(PART)/reports/place_%_ss.rpt: $(PART)/3_place.odb $(PART_SDC) flow/common/report_timing.tcl
	CLOCK_TREE_BUILT=0 TIMING_DB=$< TIMING_SDC=constraints/stc_part/$*.sdc TIMING_LIBERTY=$(SS_LIB) \
		$(call layout,flow/common/report_timing.tcl) > $@

$(PART)/stc_part_placed.png: $(PART)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 \
		openroad -no_init -exit flow/common/picture.tcl > $(PART)/logs/picture.log 2>&1

# The routed partition with its cells coloured by unit and its pins
$(PART)/stc_part_routed.png: $(PART)/6_final.def flow/stc_part/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=700 \
		openroad -no_init -exit flow/stc_part/picture.tcl > $(PART)/logs/routed_picture.log 2>&1

# The routed partition with its spare clusters marked
$(PART)/stc_part_spares.png: $(PART)/6_final.def flow/common/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=600 \
		openroad -no_init -exit flow/common/spares_picture.tcl > $(PART)/logs/spares_picture.log 2>&1

# Views of the routed partition, which the top reads from abstract/
# Each timing view is written in a session of its own, since a session with several corners
# would give every view the slow corner's clock to output. Each corner is timed on the
# parasitics of its own corner of wire, as sign-off extracts them.
kit_rc_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
VIEW_RC_ss_100C_1v60 := max
VIEW_RC_tt_025C_1v80 := nom
VIEW_RC_ff_n40C_1v95 := min

# Parasitics of the routed partition at each corner, extracted as sign-off extracts them: from
# the DEF with the platform's LEFs and the cut resistances of the kit's technology LEF.
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

$(PART)/parasitics/stc_part_%.spef: $(PART)/6_final.def flow/common/parasitics.tcl
	@mkdir -p $(@D)
	VIEW_LEFS="$(PLATFORM_LEFS)" VIEW_DEF=$< VIEW_CUT_LEF=$(KIT_TECH_LEF) \
		VIEW_RULES=$(call kit_rc_rules,$(VIEW_RC_$*)) VIEW_FILE=$@ \
		$(call extract,flow/common/parasitics.tcl) > $(PART)/logs/spef_$*.log

$(PART)/abstract/stc_part_%.lib: $(PART)/6_final.odb $(PART)/parasitics/stc_part_%.spef $(PART_SDC) \
		flow/common/timing_view.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_SDC=constraints/stc_part/abstract.sdc VIEW_LIBERTY=$(call kit_lib,$*) \
		VIEW_SPEF=$(PART)/parasitics/stc_part_$*.spef \
		VIEW_NAME=stc_part_$* VIEW_FILE=$@ $(call layout,flow/common/timing_view.tcl) > $(PART)/logs/view_$*.log

$(PART)/abstract/stc_part.lef: $(PART)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_FILE=$@ $(call layout,flow/common/abstract_lef.tcl) > $(PART)/logs/view_lef.log

FORCE:

# Top level
-include flow/stc_top/top.mk

# The top as it is handed over and judged by the checks of the assembled core
TOP_FINAL ?= $(BUILD)/stc_top

# Checks of the project and continuous integration
-include tools/checks.mk

# Hand-off views of both levels
-include flow/handoff.mk

# Detours on the partitions' port nets in the routed top
-include flow/detours.mk

# Power by level, unit and register group of the sign-off runs
-include flow/power.mk

# Vectors of the top bench
# The top bench reads its vectors from build/stc_top_eco2/src/tests/cases, the folder in which
# release 2.2 kept its patched copy of tests/. The bench is fixed at that release, so the
# vectors of tests/cases are copied there before every run of it.
BENCH_CASES := build/stc_top_eco2/src/tests/cases

.PHONY: bench-vectors
bench-vectors:
	@mkdir -p $(BENCH_CASES)
	@rsync -a --delete --checksum tests/cases/ $(BENCH_CASES)/

# Sign-off of every level from a clean build: each level to GDS, the hand-off views, the
# sign-off command on the partition and the top, with their figures recorded, the project's own
# checks of the assembled core and the whole hand-off. Every step runs, and the target fails if
# any did. Both levels are built before either sign-off, because the partition's pin plan, which
# its sign-off compares with the committed one, is read from the routed top.
SIGNOFF_RECORD ?= --record

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory bench-vectors || status=1; \
	$(MAKE) --no-print-directory part-place part-gds part-abstract part-routed-picture || status=1; \
	$(MAKE) --no-print-directory $(TOP)/3_place.def top-gds top-routed-picture || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	signoff run signoff/stc_part.toml -j 4 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/stc_part || status=1; \
	signoff run signoff/stc_top.toml -j 4 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/stc_top || status=1; \
	for step in flat-timing flat-timing-fault clock-insertion scan-shift fourstate fourstate-netlist port-detours \
		spare-check-routed part-eq part-eq-routed top-eq-layout f4-fault; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory partition-budgets FLAT_DONE=1 || status=1; \
	for step in handoff handoff-parasitics handoff-timing pin-plan-check pin-plan-fault \
		pin-positions-check pin-positions-fault; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

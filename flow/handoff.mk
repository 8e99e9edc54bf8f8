# Hand-off views of both levels and the flat timing of the assembled core
# Everything is copied or written from the routed layouts into build/handoff, with a manifest.
# The small views (LEF, Liberty, SDC, pin plan) are also committed under views/ by make views,
# and sign-off compares the committed copies with these.

HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/stc_part
HANDOFF_TOP := $(HANDOFF)/stc_top
HANDOFF_FLAT := $(HANDOFF)/flat_timing
HANDOFF_MODES := func scan
SRAM_LIB := $(TOP)/views/$(SRAM)_TT_1p8V_25C.lib

# The parasitics are extracted from the DEF with the LEFs that sign-off reads, and the cut
# resistances of the kit's own technology LEF (PLATFORM_LEFS and KIT_TECH_LEF in the Makefile).
TOP_MACRO_LEFS := $(TOP)/views/$(SRAM).lef $(TOP)/views/stc_part.lef

# The mode constraints are written for each corner, because the register nearest the mean
# clock arrival, which the port budgets count from, differs between corners. A file is named
# after its mode and corner, such as stc_top_func_ss_100C_1v60.sdc.
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(patsubst $(call sdc_mode,$(1))_%,%,$(1))

# The views are handed over without the writer's stamp on their first line, which carries the
# tool's version and would make the committed views differ after every tool update.
unstamp = sed -i '1{/generated-by:/d}' $(1)

PART_HANDOFF_FILES := stc_part.gds stc_part.def stc_part.lef stc_part.v stc_part_power.v stc_part_pins.tsv \
	$(foreach corner,$(VIEW_CORNERS),stc_part_$(corner).lib stc_part_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),stc_part_$(mode)_$(corner).sdc))
TOP_HANDOFF_FILES := stc_top.gds stc_top.def stc_top.lef stc_top.v stc_top_power.v \
	$(foreach corner,$(VIEW_CORNERS),stc_top_$(corner).lib stc_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),stc_top_$(mode)_$(corner).sdc))

FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := setup.rpt hold.rpt boundary_setup.rpt boundary_hold.rpt violators.rpt summary.txt \
	clock_arrivals.tsv partition_budgets.rpt
FLAT_FILES := $(foreach run,$(FLAT_RUNS),$(foreach report,$(FLAT_REPORTS),$(run)/$(report))) \
	clock_insertion.txt partition_budgets.txt

HANDOFF_FILES := $(addprefix $(HANDOFF_PART)/,$(PART_HANDOFF_FILES)) \
	$(addprefix $(HANDOFF_TOP)/,$(TOP_HANDOFF_FILES)) \
	$(addprefix $(HANDOFF_FLAT)/,$(FLAT_FILES))

# The views that are also committed, which sign-off compares
HANDOFF_VIEWS := $(addprefix $(HANDOFF_PART)/,$(filter %.lef %.lib %.sdc %.tsv,$(PART_HANDOFF_FILES))) \
	$(addprefix $(HANDOFF_TOP)/,$(filter %.lef %.lib %.sdc,$(TOP_HANDOFF_FILES)))

.PHONY: handoff handoff-views handoff-timing handoff-parasitics views pin-plan-check pin-plan-fault
handoff: $(HANDOFF)/MANIFEST.tsv
handoff-views: $(HANDOFF_VIEWS)

# The manifest is written on every call, so that it names the commit of the tree that ran it.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF)

# Partition

$(HANDOFF_PART)/stc_part.gds: $(PART)/stc_part.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/stc_part.def: $(PART)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/stc_part.lef: $(PART)/abstract/stc_part.lef
	@mkdir -p $(@D)
	cp $< $@
	$(call unstamp,$@)

$(HANDOFF_PART)/stc_part_%.lib: $(PART)/abstract/stc_part_%.lib
	@mkdir -p $(@D)
	cp $< $@
	$(call unstamp,$@)

$(HANDOFF_PART)/stc_part.v $(HANDOFF_PART)/stc_part_power.v &: $(PART)/6_final.def flow/common/netlist.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(PART)/6_final.odb VIEW_NETLIST=$(HANDOFF_PART)/stc_part.v \
		VIEW_POWER_NETLIST=$(HANDOFF_PART)/stc_part_power.v \
		$(call layout,flow/common/netlist.tcl) > $(PART)/logs/handoff_netlist.log

$(HANDOFF_PART)/stc_part_%.spef: $(PART)/parasitics/stc_part_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/stc_part_%.sdc: $(PART)/6_final.def $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART)/stc_part_$(corner).spef) \
		$(PART_SDC) flow/common/mode_sdc.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(PART)/6_final.odb VIEW_SDC=constraints/stc_part/$(call sdc_mode,$*).sdc \
		VIEW_LIBERTY=$(call kit_lib,$(call sdc_corner,$*)) \
		VIEW_SPEF=$(HANDOFF_PART)/stc_part_$(call sdc_corner,$*).spef VIEW_FILE=$@ \
		$(call layout,flow/common/mode_sdc.tcl) > $(PART)/logs/handoff_sdc_$*.log
	$(call unstamp,$@)

# Pin plan, checked against the LEF and the routed top as it is written
$(HANDOFF_PART)/stc_part_pins.tsv: $(PART)/6_final.def $(TOP_FINAL)/6_final.def $(HANDOFF_PART)/stc_part.lef \
		scripts/pin_plan.py scripts/check_pin_plan.py scripts/layout_text.py
	@mkdir -p $(@D)
	python3 scripts/pin_plan.py --part-def $(PART)/6_final.def --top-def $(TOP_FINAL)/6_final.def --out $@
	python3 scripts/check_pin_plan.py --plan $@ --lef $(HANDOFF_PART)/stc_part.lef --top-def $(TOP_FINAL)/6_final.def

# Top level
# The top's database holds the partition's and the SRAM's LEF views as its flow read them.

$(HANDOFF_TOP)/stc_top.gds: $(TOP_FINAL)/stc_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/stc_top.def: $(TOP_FINAL)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/stc_top.lef: $(TOP)/6_final.def flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(TOP)/6_final.odb VIEW_FILE=$@ $(call layout,flow/common/abstract_lef.tcl) > $(TOP)/logs/handoff_lef.log
	$(call unstamp,$@)

# Each corner reads the partition's view of that corner and the SRAM's typical view, the only
# one the kit has.
$(HANDOFF_TOP)/stc_top_%.lib: $(TOP_FINAL)/6_final.def $(HANDOFF_TOP)/stc_top_%.spef $(SRAM_LIB) \
		$(PART_ABSTRACT)/stc_part_%.lib constraints/stc_top/abstract.sdc $(TOP_SDC) flow/common/timing_view.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_SDC=constraints/stc_top/abstract.sdc \
		VIEW_LIBERTY="$(call kit_lib,$*) $(SRAM_LIB) $(PART_ABSTRACT)/stc_part_$*.lib" \
		VIEW_SPEF=$(HANDOFF_TOP)/stc_top_$*.spef \
		VIEW_NAME=stc_top_$* VIEW_FILE=$@ $(call layout,flow/common/timing_view.tcl) > $(TOP_FINAL)/logs/handoff_view_$*.log
	$(call unstamp,$@)

$(HANDOFF_TOP)/stc_top.v $(HANDOFF_TOP)/stc_top_power.v &: $(TOP_FINAL)/6_final.def flow/common/netlist.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_NETLIST=$(HANDOFF_TOP)/stc_top.v \
		VIEW_POWER_NETLIST=$(HANDOFF_TOP)/stc_top_power.v \
		$(call layout,flow/common/netlist.tcl) > $(TOP_FINAL)/logs/handoff_netlist.log

$(HANDOFF_TOP)/stc_top_%.spef: $(TOP_FINAL)/6_final.def $(TOP_MACRO_LEFS) flow/common/parasitics.tcl
	@mkdir -p $(@D)
	VIEW_LEFS="$(PLATFORM_LEFS) $(TOP_MACRO_LEFS)" VIEW_DEF=$(TOP_FINAL)/6_final.def VIEW_CUT_LEF=$(KIT_TECH_LEF) \
		VIEW_RULES=$(call kit_rc_rules,$(VIEW_RC_$*)) VIEW_FILE=$@ \
		$(call extract,flow/common/parasitics.tcl) > $(TOP_FINAL)/logs/handoff_spef_$*.log

$(HANDOFF_TOP)/stc_top_%.sdc: $(TOP_FINAL)/6_final.def $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/stc_top_$(corner).spef \
		$(PART_ABSTRACT)/stc_part_$(corner).lib) $(SRAM_LIB) $(TOP_SDC) flow/common/mode_sdc.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_SDC=constraints/stc_top/$(call sdc_mode,$*).sdc \
		VIEW_LIBERTY="$(call kit_lib,$(call sdc_corner,$*)) $(SRAM_LIB) $(PART_ABSTRACT)/stc_part_$(call sdc_corner,$*).lib" \
		VIEW_SPEF=$(HANDOFF_TOP)/stc_top_$(call sdc_corner,$*).spef VIEW_FILE=$@ \
		$(call layout,flow/common/mode_sdc.tcl) > $(TOP_FINAL)/logs/handoff_sdc_$*.log
	$(call unstamp,$@)

# Flat timing of the assembled core
# The reports are copied as make flat-timing left them, and it runs only where they are missing,
# since it takes both levels' sign-off parasitics where those are current.

FLAT := $(BUILD)/flat_timing
FLAT_OUTPUTS := $(foreach run,$(FLAT_RUNS),$(foreach report,$(FLAT_REPORTS),$(FLAT)/$(run)/$(report)))

$(FLAT_OUTPUTS) &: | $(PART)/6_final.def $(TOP_FINAL)/6_final.def part-abstract
	$(MAKE) --no-print-directory flat-timing

$(FLAT)/partition_budgets.txt: | $(FLAT_OUTPUTS)
	$(MAKE) --no-print-directory partition-budgets FLAT_DONE=1

$(HANDOFF_FLAT)/%: $(FLAT)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_FLAT)/clock_insertion.txt: $(FLAT_OUTPUTS) scripts/clock_insertion.py
	@mkdir -p $(@D)
	python3 scripts/clock_insertion.py $(FLAT) > $@

# Committed views

views: $(HANDOFF_VIEWS)
	@mkdir -p views/stc_part views/stc_top
	cp $(filter $(HANDOFF_PART)/%,$^) views/stc_part/
	cp $(filter $(HANDOFF_TOP)/%,$^) views/stc_top/

# The committed pin plan against the built LEF and the routed top, and once against a LEF with
# one pin moved by 2 um, which the check must refuse.

pin-plan-check: $(PART)/abstract/stc_part.lef $(TOP_FINAL)/6_final.def
	python3 scripts/check_pin_plan.py --plan views/stc_part/stc_part_pins.tsv \
		--lef $(PART)/abstract/stc_part.lef --top-def $(TOP_FINAL)/6_final.def

PIN_FAULT := $(BUILD)/checks/pin_plan

pin-plan-fault: $(PART)/abstract/stc_part.lef $(TOP_FINAL)/6_final.def
	@mkdir -p $(PIN_FAULT)
	awk '/^  PIN cell_in\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 2; $$4 += 2; pin = 0 } { print }' \
		$(PART)/abstract/stc_part.lef > $(PIN_FAULT)/moved_pin.lef
	! cmp -s $(PART)/abstract/stc_part.lef $(PIN_FAULT)/moved_pin.lef
	if python3 scripts/check_pin_plan.py --plan views/stc_part/stc_part_pins.tsv \
			--lef $(PIN_FAULT)/moved_pin.lef --top-def $(TOP_FINAL)/6_final.def > $(PIN_FAULT)/moved_pin.log; then \
		echo "FAIL pin plan fault: the check passed a LEF with cell_in[0] moved"; exit 1; \
	fi
	grep -F 'FAIL pin plan: cell_in[0] is at' $(PIN_FAULT)/moved_pin.log
	@echo "PASS pin plan fault: the check refused a LEF with cell_in[0] moved by 2 um"

# Pin positions against release 2.2
# The chip's floorplan holds the partition's pins, so every pin keeps the direction, side, layer
# and position that it had in release 2.2. The fault moves one pin of a copy of the plan by
# 0.46 um, two tracks, which the check must refuse.
PIN_REFERENCE := tests/pins/stc_part_pins_2.2.tsv

.PHONY: pin-positions-check pin-positions-fault
pin-positions-check: $(HANDOFF_PART)/stc_part_pins.tsv $(PIN_REFERENCE) scripts/compare_pin_positions.py
	python3 scripts/compare_pin_positions.py --reference $(PIN_REFERENCE) --plan $<

pin-positions-fault: $(HANDOFF_PART)/stc_part_pins.tsv $(PIN_REFERENCE) scripts/compare_pin_positions.py
	@mkdir -p $(PIN_FAULT)
	awk -F '\t' -v OFS='\t' '$$1 == "cell_in[3]" { $$5 = sprintf("%.3f", $$5 + 0.46) } { print }' $< \
		> $(PIN_FAULT)/moved_plan.tsv
	if python3 scripts/compare_pin_positions.py --reference $(PIN_REFERENCE) --plan $(PIN_FAULT)/moved_plan.tsv \
			> $(PIN_FAULT)/moved_plan.log; then \
		echo "FAIL pin positions fault: the check passed a plan with cell_in[3] moved"; exit 1; \
	fi
	grep -F 'cell_in[3] is input south met2' $(PIN_FAULT)/moved_plan.log
	@echo "PASS pin positions fault: the check refused a plan with cell_in[3] moved by 0.46 um"

# Hand-off parasitics against sign-off's
# Each SPEF must hold the same nets as sign-off's of that level and corner, and a total
# capacitance within 1% of it.

SIGNOFF_OUT := $(BUILD)/signoff
SPEF_PAIRS := $(foreach corner,$(VIEW_CORNERS), \
	--pair stc_part_$(corner) $(HANDOFF_PART)/stc_part_$(corner).spef $(SIGNOFF_OUT)/stc_part/parasitics/$(corner).spef \
	--pair stc_top_$(corner) $(HANDOFF_TOP)/stc_top_$(corner).spef $(SIGNOFF_OUT)/$(notdir $(TOP_FINAL))/parasitics/$(corner).spef)

handoff-parasitics: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART)/stc_part_$(corner).spef \
		$(HANDOFF_TOP)/stc_top_$(corner).spef) scripts/compare_spef.py
	python3 scripts/compare_spef.py $(SPEF_PAIRS)

# Flat timing from the hand-off alone
# The assembled core is timed as a chip team would time it: the hand-off netlists, parasitics
# and written mode constraints, with the kit's own Liberty, in the project's flat timing session.
# Its flat verdict and its port budget lines are judged alike, and any FAIL line fails it.

# It also runs at tt, which the integration notes quote for the clock insertion.

HANDOFF_TIMING := $(BUILD)/checks/handoff_timing
HANDOFF_TIMING_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING_FILES := $(HANDOFF_PART)/stc_part.v $(HANDOFF_TOP)/stc_top.v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PART)/stc_part_$(corner).spef $(HANDOFF_TOP)/stc_top_$(corner).spef) \
	$(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_TOP)/stc_top_$(run).sdc)

handoff-timing: $(HANDOFF_TIMING_FILES)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			reports=$(HANDOFF_TIMING)/$${mode}_$$corner; \
			mkdir -p $$reports; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(HANDOFF_TOP)/stc_top_$${mode}_$$corner.sdc \
				FLAT_LIBERTY="$(call kit_lib,$$corner) $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib" \
				FLAT_TOP_NETLIST=$(HANDOFF_TOP)/stc_top.v FLAT_PART_NETLIST=$(HANDOFF_PART)/stc_part.v \
				FLAT_TOP_SPEF=$(HANDOFF_TOP)/stc_top_$$corner.spef FLAT_PART_SPEF=$(HANDOFF_PART)/stc_part_$$corner.spef \
				FLAT_REPORTS=$$reports $(call layout,scripts/flat_timing.tcl) > $$reports/flat_timing.log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL) (flat timing|partition budgets)' $$reports/flat_timing.log; \
			grep -q '^PASS flat timing' $$reports/flat_timing.log || status=1; \
			grep -q '^PASS partition budgets' $$reports/flat_timing.log || status=1; \
			! grep -q '^FAIL' $$reports/flat_timing.log || status=1; \
		done; \
	done; \
	exit $$status

# Clock insertion of each clock at ss, tt and ff, from the hand-off's flat timing
.PHONY: insertion-stats
insertion-stats: handoff-timing scripts/insertion_stats.py
	python3 scripts/insertion_stats.py $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TIMING)/func_$(corner))

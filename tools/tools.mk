# Tools of the flow
# gatesyn synthesises, and laypnr runs every layout step under the flow's make and writes DEF
# for the pictures, which openroad draws.
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
NUM_CORES ?= 8

# Synthesis of a level: $(call synthesize,LEVEL,FILES)
synthesize = NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth_$(1).tcl $(BUILD)/$(1) $(2) \
	> $(BUILD)/$(1)/logs/synth.log 2>&1

# Stages of the flow's make on a level: $(call flow,LEVEL,TARGETS)
# The make goes straight to the do- targets, because the top-level Makefile decides by content
# which stages are out of date.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	WORK_HOME=$(abspath $(BUILD)/$(1)) \
	RESULTS_DIR=$(abspath $(BUILD)/$(1)) \
	LOG_DIR=$(abspath $(BUILD)/$(1)/logs) \
	REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	OBJECTS_DIR=$(abspath $(BUILD)/$(1)/objects) \
	$(2)

# The same in another folder: $(call flow_at,LEVEL,DIR,TARGETS)
flow_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(2)/synth.v) \
	WORK_HOME=$(abspath $(2)) \
	RESULTS_DIR=$(abspath $(2)) \
	LOG_DIR=$(abspath $(2)/logs) \
	REPORTS_DIR=$(abspath $(2)/reports) \
	OBJECTS_DIR=$(abspath $(2)/objects) \
	$(3)

# A layout script on a saved database: $(call layout,SCRIPT)
layout = $(LAYPNR) -exit -no_init -no_splash -threads $(NUM_CORES) $(1)

# Parasitics for the hand-off: $(call extract,SCRIPT)
# The router's own extraction reads about 9% more capacitance on the partition than sign-off's
# extractor, so the hand-off takes OpenROAD's, which sign-off runs, on one thread.
EXTRACTOR := openroad
extract = $(EXTRACTOR) -exit -no_init -no_splash -threads 1 $(1)

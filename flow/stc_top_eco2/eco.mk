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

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

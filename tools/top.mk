# Synthesis of the top: $(call synthesize_top,FILES)
# FILES are the macros' Liberty views, then the RTL.
synthesize_top = NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth_top.tcl $(BUILD)/stc_top $(1) \
	> $(BUILD)/stc_top/logs/synth.log 2>&1

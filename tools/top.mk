# Synthesis of the top: $(call synthesize_top,FILES)
# FILES are the macros' Liberty views, then the RTL.
synthesize_top = NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth_top.tcl $(BUILD)/stc_top $(1) \
	> $(BUILD)/stc_top/logs/synth.log 2>&1

# The same synthesis into another folder: $(call synthesize_top_into,DIR,FILES)
synthesize_top_into = NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth_top.tcl $(1) $(2) \
	> $(1)/logs/synth.log 2>&1

# Clock tree options of laypnr's tree builder, which replace the flow's own
# Without a bound the builder spends skew on setup, while the specification holds the skew
# between partitions and macros to 0.7 ns. Where blocks with an insertion delay cover over a
# quarter of the core, the builder rules every level of the tree by default; on half of them
# the tree leaves the global router the few tracks that the south band lacked otherwise.
TOP_CTS_VARS = CTS_ARGS="-max_skew 0.3 -apply_ndr half"

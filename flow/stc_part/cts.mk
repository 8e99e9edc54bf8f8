# Clock tree
# Timing repair after the tree runs in the post-tree hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Power recovery after the tree (flow/common/power_recovery.tcl)
# Cells on paths with 0.6 ns of setup slack are made smaller as long as every path keeps 0.5 ns
# at this stage, which detailed routing then spends, and no output slew passes 0.6 ns.
export POWER_RECOVERY_SLACK = 0.6
export POWER_RECOVERY_CTS_MARGIN = 0.5
export POWER_RECOVERY_SLEW = 0.6
export POWER_RECOVERY_ROUNDS = 4
export POWER_RECOVERY_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Leaves sized to the clock slew
# The stock tree drove the leaves at about 106 ps of slew at tt against the limit of 150 ps. With
# a slew aim of 0.21 ns at ss and clusters of 32 sinks the partition's clock power fell from
# 5.27 to 4.97 mW on estimated wires, at 140 ps of slew and 81 ps of skew.
export CTS_ARGS = -max_slew 0.21 -sink_clustering_size 32

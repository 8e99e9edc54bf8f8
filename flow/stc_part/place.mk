# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk {0 1}
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl

# Spare cells for metal-only fixes, a cluster within SPARE_REACH um of every logic cell
# (flow/common/spares.tcl, doc/plan.rst "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_MIX = dfrtp_1 1 nand2_1 1 nor2_1 1 xor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1 \
  inv_2 1 inv_4 1 buf_2 1 buf_4 1
export SPARE_REACH = 100
export SPARE_PITCH = 20
export SPARE_CHANNEL = 55
export SPARE_CLEARANCE = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares_fixed.tcl

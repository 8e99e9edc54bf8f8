# Partition stc_part
export DESIGN_NAME = stc_part
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_DIR)/constraints/stc_part/flow.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/stc_part/flow.sdc

# Slow corner for setup, fast corner for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The top routes over the partition on met5.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

include $(PROJECT_DIR)/flow/stc_part/floorplan.mk
include $(PROJECT_DIR)/flow/stc_part/place.mk
include $(PROJECT_DIR)/flow/stc_part/cts.mk
include $(PROJECT_DIR)/flow/stc_part/route.mk

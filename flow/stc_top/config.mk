# Top level stc_top
export DESIGN_NAME = stc_top
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_DIR)/constraints/stc_top/flow.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/stc_top/flow.sdc

# Macros
# The partition is a hardened block and the SRAMs are hard macros. Their LEF views and the
# SRAM's Liberty view are run-time copies made by macro_views.py.
TOP_VIEWS = $(RESULTS_DIR)/views
PART_ABSTRACT ?= $(PROJECT_DIR)/build/stc_part/abstract
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/stc_part.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_tt_025C_1v80.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ss_100C_1v60.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ff_n40C_1v95.lib

# Floorplan
# The die follows from the partition and SRAM outlines and these bands and gaps, in um
# (die.tcl). The floorplan script places the macros with the same figures.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/stc_top/die.tcl
export TOP_SOUTH_BAND = 240
export TOP_ROW_CHANNEL = 100
export TOP_COLUMN_GAP = 90
export TOP_NORTH_BAND = 130
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/stc_top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/stc_top/floorplan.tcl
# A small halo keeps the dout1 registers at the SRAM edge and the input buffers in the six
# rows below the partitions.
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/stc_top/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/stc_top/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Placement
# Chains 8 and 9 take the core_clk flops and chain 10 the hclk flops. Chains 0 to 7 are the
# partitions' own and pass through their ports.
export PLACE_DENSITY = 0.40
# Global placement ends at 5% overflow in place of 10%. At 10% it left cells over the SRAMs,
# which legalisation then moved past them, 200 um and more from their nets.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/stc_top/input_buffers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk {8 9} hclk {10}
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/stc_top/place_repair.tcl

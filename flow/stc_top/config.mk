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
PART_GDS ?= $(PROJECT_DIR)/build/stc_part/stc_part.gds
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/stc_part.lef
# The standard cells' LEF is a run-time copy too, with the contacts under met1 pins as
# obstructions (flow/common/cell_contacts.py). It replaces the platform's.
override export SC_LEF := $(TOP_VIEWS)/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_tt_025C_1v80.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ss_100C_1v60.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PART_ABSTRACT)/stc_part_ff_n40C_1v95.lib

# Floorplan
# The die follows from the partition and SRAM outlines and these bands and gaps, in um
# (die.tcl). The floorplan script places the macros with the same figures. The south band
# carries about 650 nets across its centre, and takes the height that the channel and the
# north band can spare under the die goal. The channel between the SRAM rows held most of the
# global route's overflow (1,016 of 1,400 tracks, 82 gcell edges short of free tracks), so it
# takes 13.6 um of the south band: row A moves down by two of its grid steps, the channel is
# 75.8 um, every macro keeps 60 um, and the die stays as it was.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/stc_top/die.tcl
export TOP_SOUTH_BAND = 240
export TOP_ROW_CHANNEL = 70
export TOP_COLUMN_GAP = 150
export TOP_NORTH_BAND = 60
# The side pins are centred 130 um above the partitions, the middle of release 2.0's south
# band, and keep their positions of that release, which the chip's floorplan holds.
export TOP_SIDE_PIN_HEIGHT = 130
# 1 fences each unit at its data for global placement (regions.tcl). The fences keep every
# other cell out, and global routing then overflowed in all the arrangements tried, so they
# stay off.
export TOP_UNIT_REGIONS = 0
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
# At 0.55 the compaction packs too tightly for its wiring, and at 0.30 the top logic spreads
# over the whole free core. Routability-driven placement aims at 80% of the global router's
# capacity.
export PLACE_DENSITY = 0.40
# Global placement ends at 5% overflow in place of 10%. At 10% it left cells over the SRAMs,
# which legalisation then moved past them, 200 um and more from their nets.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05 -routability_target_rc_metric 0.8
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/stc_top/read_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/stc_top/post_global_place.tcl
# Spare cells for metal-only fixes, added at the end of that hook (flow/common/spares.tcl,
# doc/plan.rst "Spare cells"). Gaps between macros under 55 um are the partitions' gaps.
export SPARE_MIX = dfrtp_1 1 nand2_1 1 nor2_1 1 xor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1 \
  inv_2 1 inv_4 1 buf_2 1 buf_4 1
export SPARE_REACH = 150
export SPARE_PITCH = 20
export SPARE_CHANNEL = 55
export SPARE_CLEARANCE = 20
# Chains 8, 9 and 11 take the core_clk flops and chain 10 the hclk flops. Chains 0 to 7 are
# the partitions' own and pass through their ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk {8 9 11} hclk {10}
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/stc_top/place_repair.tcl

# Clock tree
# The partitions' timing views give the insertion delay inside them, which the tree
# balances, and the SRAM clock pins are sinks like the registers. Timing is repaired after the
# tree in our own hook, once the port budgets follow the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/stc_top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/stc_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Repair keeps half a nanosecond of setup in hand, the margin that the partitions' port budgets
# must keep in all four copies. With 0.05 the obj_data paths of one copy kept 0.04 ns of their
# budget in one layout and 0.76 ns in another.
export SETUP_SLACK_MARGIN = 0.5
# Setup closes with margin, and rebuilt cones of logic only added cells.
export SKIP_PIN_SWAP = 1
# Power recovery after the tree (flow/common/power_recovery.tcl) keeps the same half nanosecond
# on every path, for the partitions' budgets. It does not run again on the routed top: there it
# made 6,610 cells smaller, and route repair was still changing cells after six rounds.
export POWER_RECOVERY_SLACK = 0.6
export POWER_RECOVERY_CTS_MARGIN = 0.5
export POWER_RECOVERY_SLEW = 0.6
export POWER_RECOVERY_ROUNDS = 4
export POWER_RECOVERY_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Routing
# Antenna diodes at the SRAM and partition pins raise the slew of long nets, so repair keeps
# a fifth of each limit in hand. Antennas are repaired after global routing in our own hook,
# with a margin on the ratio, in place of the flow's pass without one. The flow's passes
# after detailed routing stay.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/stc_top/pre_global_route.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/stc_top/global_route.tcl

# Nets that detailed routing left over a limit are repaired on their extracted wires, with a
# tenth of each limit in hand, and routed again (route_repair.tcl).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_repair.tcl
export ROUTE_REPAIR_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_REPAIR_MARGIN = 10
# Setup is repaired there too, to 0.2 ns. Without it the version 3 top routed with a path
# 0.45 ns short at ss in sign-off, and a top with the power recovery after its tree one 0.22 ns
# short. A repair to the tree's 0.5 ns took ten rounds, chasing 15 compaction paths near 0.42 ns
# with 1,498 buffers in its first round.
export ROUTE_REPAIR_SETUP_MARGIN = 0.2
# Route repair alone also holds the south band's signals into the partitions to a bound.
export ROUTE_REPAIR_SDC = $(PROJECT_DIR)/constraints/stc_top/route.sdc

# Finishing
# The GDS takes the SRAM from the kit and the partition from its own signed-off run.
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(PART_GDS)

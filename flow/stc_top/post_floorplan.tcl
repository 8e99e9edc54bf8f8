# Scan flops, then the constraints once more
# The swap makes every flop anew, which drops the exceptions that name flops of the
# synchronisers and the handshake, so the constraints are read again onto the new flops.
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
read_sdc $::env(CONSTRAINTS_SDC)

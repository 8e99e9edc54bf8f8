# Timing views keep the shift paths for the top's scan mode, and leave the drivers to the top.
set core_period 12.5
source constraints/stc_part/clocks.sdc

# The top derates the block's arcs as it does its own cells, so the views are written without
# the on-chip variation, which would otherwise count twice.
unset_timing_derate

source constraints/stc_part/ports.sdc

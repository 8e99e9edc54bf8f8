# Timing views keep the shift paths for the top's scan mode, and leave the drivers to the top.
set core_period 12.5
source constraints/stc_part/clocks.sdc
source constraints/stc_part/ports.sdc

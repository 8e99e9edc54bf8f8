# Layout runs at the functional clock with scan_en and test_mode left free, so that the
# scan enable gets a buffer tree and the shift paths get hold repair. The mode files hold both.
set core_period 12.5
source constraints/stc_part/clocks.sdc
source constraints/stc_part/drivers.sdc
source constraints/stc_part/ports.sdc

# Detours on the partitions' port nets, in the routed top as it is handed over

.PHONY: port-detours
port-detours:
	python3 scripts/port_detours.py --def $(TOP_FINAL)/6_final.def

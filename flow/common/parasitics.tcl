# Parasitics of a routed block at one corner of wire
read_db $::env(VIEW_DB)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_FILE)

# Extraction of a saved copy of the ECO's layout, read for nets in pieces

read_db $::env(OPENS_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(OPENS_SPEF)

source [file join [file dirname [info script]] load.tcl]

# Extraction runs in a session of its own, because it drops the router's patches from the database
# that it reads.
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef

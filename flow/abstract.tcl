source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/final.odb

# Every layer that the partition routes on is blocked over its whole area, so the top routes over
# it on M7 alone and reaches the pins on the spine edge.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

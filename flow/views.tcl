# One corner is loaded in each session. With several, every view takes the slow corner's clock to
# output, which hides hold at the top.
set corners [list $::env(VIEW_CORNER)]
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage final
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_NAME)_$::env(VIEW_TAG) \
  -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_TAG).lib

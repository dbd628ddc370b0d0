set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

read_def $::env(METAL_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_clock_wire_rc
set block [ord::get_db_block]
set tag $::env(METAL_TAG)

# The DEF holds no dont_touch: spare gates and tie cells get it back as the spare stage gave it.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

if {$tag eq "final"} {
  write_db $::env(RESULTS_DIR)/final.odb
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(RESULTS_DIR)/final.v
}

# checks of the wiring
drt::check_drc -output_file $::env(RESULTS_DIR)/${tag}_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/${tag}_antenna.rpt
puts "wiring faults: [check_wiring -verbose]"

# figures on extracted wires, read back for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$tag.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$tag.spef
}
read_sdc $::env(SDC_FILE)
report_figures $tag
set report $::env(RESULTS_DIR)/${tag}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# paths through the spares that the change uses
if {$tag eq "final"} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      set iterm [$inst findITerm Y]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [$inst getName]/Y
      }
    }
  }
  set report $::env(RESULTS_DIR)/final_spare_paths.rpt
  file delete -force $report
  set pins [get_pins $outputs]
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -through $pins -group_path_count 3 -digits 1 >> $report
    report_checks -path_delay min -corner $corner -through $pins -group_path_count 3 -digits 1 >> $report
  }
}

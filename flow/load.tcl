foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# A stage that names its corners (slow, fast, typical) gets each corner's libraries, the others the
# slow corner alone.
if {[info exists ::corners]} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Clock wires are estimated as M5, where the tree's trunks run, in place of the platform's mean
# for clock wires, which is about three times as resistive.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_clock_wire_rc
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# figures of a stage: standard cells without taps, fill and decaps, utilization of cells, taps and
# macros, and slack at each corner
proc report_figures {name} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set figures [list cells $cells cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $other_area) / $core_area}]]]
  set names [expr {[info exists ::corners] ? $::corners : {{}}}]
  foreach corner $names {
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set tag [expr {$corner eq "" ? "" : "_$corner"}]
    foreach side {max min} check {setup hold} {
      lappend figures ${check}_wns${tag}_ps [format %.1f [worst_slack -$side {*}$where]] \
        ${check}_tns${tag}_ps [format %.1f [total_negative_slack -$side {*}$where]]
    }
  }
  set report [open $::env(RESULTS_DIR)/$name.rpt w]
  foreach {key value} $figures {
    puts $report "$key $value"
    puts "$name: $key $value"
  }
  close $report
}

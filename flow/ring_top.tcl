# The top's own station changes with release 1.1. Its edits go into the top's database after the late
# change, which is timed with the partition views of release 1.1 and repaired only where that asks.
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_clock_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set block [ord::get_db_block]

proc time_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# worst setup and hold of each sign-off mode and corner
# Each mode is read from the constraints with its own settings, and the flow's constraints, with
# scan_en free, are read back at the end.
proc mode_figures {name} {
  set figures [dict create]
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
      foreach side {max min} check {setup hold} {
        dict set figures ${mode}_${check}_wns_${corner}_ps [format %.1f [worst_slack -$side -corner $corner]]
      }
    }
    puts [format "top ring %s: %s mode, setup %.1f ps, hold %.1f ps" $name $mode \
      [worst_slack -max] [worst_slack -min]]
  }
  unset ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set report [open $::env(RESULTS_DIR)/$name.rpt w]
  dict for {key value} $figures {
    puts $report "$key $value"
  }
  close $report
  return $figures
}

proc worst {figures check} {
  set values {}
  dict for {key value} $figures {
    if {[string match *_${check}_* $key]} {
      lappend values $value
    }
  }
  return [tcl::mathfunc::min {*}$values]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells move: every other placed cell is locked around legalization.
proc legalize_changed {cells} {
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
}

proc unroute {nets} {
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc cell_nets {cells types} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in $types && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# start figures on the start's own wires
time_routed $::env(RESULTS_DIR)/eco_start.spef
set before_figures [mode_figures eco_start]

# edits
remove_fillers
set before [cell_masters]
global_route -start_incremental
source $::env(ECO_EDITS)

# new cells beside their signal pins
# A cell whose pins all lead to other new cells waits until those are placed. Clock pins do not
# count, because a leaf of the tree spans more than the cells that its sinks talk to.
set waiting [lmap name $eco_added_cells {$block findInst $name}]
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach net [cell_nets [list $inst] SIGNAL] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    error "no placed neighbour for [lmap inst $still {$inst getName}]"
  }
  set waiting $still
}
# The clock nets of the new registers lose their wires too, so that the router reaches the new sinks.
set edited [changed_cells $before]
legalize_changed $edited
unroute [concat [cell_nets $edited {SIGNAL CLOCK}] [lmap name $eco_touched_nets {$block findNet $name}]]
global_route -end_incremental

# repair only where the edit needs it
# Each sign-off mode is repaired in turn. Hold is repaired only where it fails, and setup only where
# the edit made it worse than at the start.
set before [cell_masters]
global_route -start_incremental
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[worst_slack -min] < 0} {
    puts "top ring: hold repair in $mode mode"
    repair_timing -hold -hold_margin 0
  }
  set start_setup [tcl::mathfunc::min [dict get $before_figures ${mode}_setup_wns_slow_ps] \
    [dict get $before_figures ${mode}_setup_wns_fast_ps]]
  if {[worst_slack -max] < min(0.0, $start_setup)} {
    puts "top ring: setup repair in $mode mode"
    repair_timing -setup -setup_margin 0
  }
}
unset ::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set repaired [changed_cells $before]
if {[llength $repaired] > 0} {
  legalize_changed $repaired
  unroute [cell_nets $repaired {SIGNAL CLOCK}]
}
global_route -end_incremental
puts "top ring: [llength $eco_added_cells] cells added, [llength $eco_removed_cells] removed by the edit,\
  [llength $repaired] added or resized by repair"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt
set violations 0
if {[file exists $::env(RESULTS_DIR)/eco_drc.rpt]} {
  set file [open $::env(RESULTS_DIR)/eco_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $file
}

# fill every row, as the top's final stage does
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# figures on extracted wires
time_routed $::env(RESULTS_DIR)/final.spef
set after_figures [mode_figures final]
set report $::env(RESULTS_DIR)/final_timing.rpt
set paths $::env(RESULTS_DIR)/final_eco_paths.rpt
close [open $report w]
close [open $paths w]
set new_pins [get_pins -of_objects [get_cells $eco_added_cells] -filter "direction == output"]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -group_path_count 3 -digits 1 >> $report
      report_checks -path_delay $side -corner $corner -through $new_pins -group_path_count 3 -digits 1 >> $paths
    }
  }
}
unset ::env(SIGNOFF_MODE)

set report [open $::env(RESULTS_DIR)/eco.rpt w]
foreach {key value} [list \
    setup_before_ps [worst $before_figures setup] \
    hold_before_ps [worst $before_figures hold] \
    cells_added [llength $eco_added_cells] \
    cells_removed [llength $eco_removed_cells] \
    repaired [llength $repaired] \
    router_violations $violations \
    setup_ps [worst $after_figures setup] \
    hold_ps [worst $after_figures hold]] {
  puts $report "$key $value"
  puts "top ring: $key $value"
}
close $report

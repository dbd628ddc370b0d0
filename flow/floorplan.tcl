source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

proc snap {value pitch {mode nearest}} {
  set steps [expr {$value / $pitch}]
  switch $mode {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $pitch}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# outline on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set core_width [snap $::env(CORE_WIDTH) $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]
set core_left $margin
set core_bottom $margin
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "outline: die $die_width x $die_height um, core $core_width x $core_height um"

# Macro origins sit on the 48 nm M4 track pitch so that their M4 pins lie on tracks.
set track_pitch 0.048
set halo $::env(MACRO_PLACE_HALO)

# SRAM row along the north edge
# Each pair faces its pins (the left edge at R0) across its own channel: the west one of a pair is
# mirrored (MY). The table pair is nearest the spine (east) edge, the context pair beyond it.
set table_pattern $::env(TABLE_SRAMS)
set sram_channel 20.0
lassign [master_size fakeram_256x128] sram_width sram_height
set table_srams {}
set context_srams {}
foreach inst [instances_of fakeram_256x128] {
  if {[string match $table_pattern [$inst getName]]} {
    lappend table_srams $inst
  } else {
    lappend context_srams $inst
  }
}
if {[llength $table_srams] != 2 || [llength $context_srams] != 2} {
  error "expected two table and two context SRAMs, found [llength $table_srams] and [llength $context_srams]"
}
set sram_y [snap [expr {$core_top - $sram_height}] $track_pitch down]
# Macros stand one halo apart where they meet back to back. Abutted, the M4 supply pins of one end
# 20 nm from the M4 obstruction of the next, which breaks M4 spacing along the whole edge.
set pair_gap $halo
set x $core_left
foreach inst [concat $context_srams $table_srams] orient {MY R0 MY R0} {
  set x [snap $x $site_width up]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  if {$orient eq "MY"} {
    set x [expr {$x + $sram_width + $sram_channel}]
  } else {
    set x [expr {$x + $sram_width + $pair_gap}]
  }
}

# register files in the south-west corner
# A 2 x 2 block: the west column is mirrored so that both columns face the sweeper channel.
set sweeper_channel 20.0
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
set regfiles [instances_of fakeregfile_64x64]
if {[llength $regfiles] != 4} {
  error "expected four register files, found [llength $regfiles]"
}
set east_column_x [snap [expr {$core_left + $regfile_width + $sweeper_channel}] $site_width up]
set lower_y [snap $core_bottom $track_pitch up]
set upper_y [snap [expr {$lower_y + $regfile_height + $pair_gap}] $track_pitch up]
foreach inst $regfiles x [list $core_left $core_left $east_column_x $east_column_x] \
    y [list $lower_y $upper_y $lower_y $upper_y] orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# keep-outs around every macro
foreach inst [concat $context_srams $table_srams $regfiles] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $halo, $core_left)}]
  set y0 [expr {max([ord::dbu_to_microns [$box yMin]] - $halo, $core_bottom)}]
  set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $halo, $core_right)}]
  set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $halo, $core_top)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
  puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

foreach pair [list $context_srams $table_srams] {
  set west_edge [ord::dbu_to_microns [[[lindex $pair 0] getBBox] xMax]]
  set east_edge [ord::dbu_to_microns [[[lindex $pair 1] getBBox] xMin]]
  puts [format "channel %8.3f to %8.3f, %6.3f um between macros" $west_edge $east_edge \
    [expr {$east_edge - $west_edge}]]
}
set spine_strip [expr {$core_right - [ord::dbu_to_microns [[[lindex $table_srams 1] getBBox] xMax]]}]
puts [format "spine strip beside the table pair %6.3f um" $spine_strip]

# pins on the spine edge
# For u_shard0 at R0 the spine is east. Groups run from the north end, which meets the die's
# middle in every instance, down to the clocks and resets, with clk at the middle of the edge and
# the scan pins below it.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_down {names y step} {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $::die_width $y] \
      -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  return $y
}

set data_groups [list \
  [ports_matching {req_valid req_src* req_data* req_ready}] \
  [ports_matching {rsp_valid rsp_dst* rsp_data* rsp_ready}] \
  [ports_matching {exp_valid exp_data* exp_ready exp_ack}] \
  [ports_matching {tick*}] \
  [ports_matching {ring_in* ring_out*}]]
set clock_ports [ports_matching {ring_clk ring_rst_n clk rst_n}]
set scan_ports [ports_matching {scan_en scan_in* scan_out*}]
set placed [concat {*}$data_groups $clock_ports $scan_ports]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed] || [llength $placed] != $signal_ports} {
  error "pin groups hold [llength $placed] names for $signal_ports ports"
}

# Data pins share the north half evenly, a gap of four places between groups. The clock and reset
# pins stand four tracks apart around the middle.
suppress_message PPL 70
set middle [snap [expr {$die_height / 2}] $track_pitch]
set clock_step [expr {4 * $track_pitch}]
set clock_index [lsearch $clock_ports clk]
set corner_gap 2.0
set group_gap 4
set data_top [expr {$die_height - $corner_gap}]
set data_bottom [expr {$middle + ($clock_index + 1) * $clock_step}]
set places [expr {[llength [concat {*}$data_groups]] + $group_gap * [llength $data_groups]}]
set data_step [expr {max(2, int(($data_top - $data_bottom) / $track_pitch / $places)) * $track_pitch}]
set y $data_top
foreach group $data_groups {
  set y [expr {[place_down $group $y $data_step] - $group_gap * $data_step}]
}
set y [place_down $clock_ports [expr {$middle + $clock_index * $clock_step}] $clock_step]
place_down $scan_ports [expr {$y - $group_gap * $data_step}] $data_step
puts [format "pins: %.3f um apart, clk at %.3f um of %.3f" $data_step $middle $die_height]

# taps, with rows cut back from the macros by the halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

save_stage 1_floorplan

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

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

# outline from the partition's abstract
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set shard_master [[ord::get_db] findMaster icm_shard]
set shard_width [ord::dbu_to_microns [$shard_master getWidth]]
set shard_height [ord::dbu_to_microns [$shard_master getHeight]]

set margin $::env(TOP_MARGIN)
set strip $::env(TOP_PIN_STRIP)
set channel $::env(TOP_PAIR_CHANNEL)
set spine $::env(TOP_SPINE_WIDTH)
set core_width [snap [expr {2 * $shard_width + $spine}] $site_width up]
set core_height [snap [expr {$strip + 2 * $shard_height + $channel}] $row_height up]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "outline: die $die_width x $die_height um, partition $shard_width x $shard_height um"

# partitions
# Every copy turns its spine edge (east at R0) toward the spine: the west pair at R0 and MX, the east
# pair at MY and R180, the north copies mirrored about x so that all data pins meet at the middle.
set west_x $margin
set east_x [expr {$margin + $shard_width + $spine}]
set south_y [expr {$margin + $strip}]
set north_y [expr {$south_y + $shard_height + $channel}]
set places [dict create \
  0 [list $west_x $south_y R0] \
  1 [list $west_x $north_y MX] \
  2 [list $east_x $south_y MY] \
  3 [list $east_x $north_y R180]]
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icm_shard"} {
    if {![regexp {^u_shard([0-3])$} [$inst getName] -> number]} {
      error "unexpected partition instance [$inst getName]"
    }
    lassign [dict get $places $number] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend shards $inst
  }
}
if {[llength $shards] != 4} {
  error "expected four partitions, found [llength $shards]"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $shards] {
  set box [$inst getBBox]
  puts [format "partition %-9s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Measure what was placed: the channel in each pair and the spine between the pairs.
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [box_of u_shard0] - - spine_left south_top
lassign [box_of u_shard1] - north_bottom - -
lassign [box_of u_shard2] spine_right - - -
set pair_gap [expr {$north_bottom - $south_top}]
set spine_gap [expr {$spine_right - $spine_left}]
puts [format "pair channel %.3f um, spine %.3f um from %.3f to %.3f" $pair_gap $spine_gap $spine_left $spine_right]
if {$pair_gap > 10.0} {
  error "the channel in a pair is $pair_gap um"
}

# pins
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

proc place_along {names x step y} {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(TOP_PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# Pins sit on the layer's tracks, so every position is a whole number of track pitches from the first.
set track_pitch 0.048
set track_offset 0.012
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# south edge: requests to the west of the spine's middle, responses and expiries to the east
suppress_message PPL 70
set group_gap 4
set south_groups [list \
  [ports_matching {req_ins_valid req_ins_data* req_ins_ready}] \
  [ports_matching {req_cmp_valid req_cmp_data* req_cmp_ready}] \
  [ports_matching {req_evt_valid req_evt_data* req_evt_ready}] \
  [ports_matching {rsp_ins_valid rsp_ins_data* rsp_ins_ready}] \
  [ports_matching {rsp_cmp_valid rsp_cmp_data* rsp_cmp_ready}] \
  [ports_matching {rsp_evt_valid rsp_evt_data* rsp_evt_ready}] \
  [ports_matching {exp_valid exp_data* exp_ready}]]
set south_step $::env(TOP_SOUTH_PIN_PITCH)
set south_count [llength [concat {*}$south_groups]]
set south_span [expr {($south_count + $group_gap * ([llength $south_groups] - 1)) * $south_step}]
set x [expr {$track_offset + [snap [expr {$spine_middle - $south_span / 2 - $track_offset}] $track_pitch]}]
foreach group $south_groups {
  set x [expr {[place_along $group $x $south_step 0] + $group_gap * $south_step}]
}
puts [format "south pins: %d, %.3f um apart over %.1f um" $south_count $south_step $south_span]

# north edge: clk at the spine's middle, the ring's input and scan inputs west of it, outputs east
set north_step $::env(TOP_NORTH_PIN_PITCH)
set clock_x [expr {$track_offset + [snap [expr {$spine_middle - $track_offset}] $track_pitch]}]
place_along clk $clock_x $north_step $die_height
set west_names [ports_matching {rst_n ring_clk ring_rst_n ring_in* scan_in*}]
set east_names [ports_matching {scan_en ring_out* scan_out*}]
place_along $west_names [expr {$clock_x - $north_step * [llength $west_names]}] $north_step $die_height
place_along $east_names [expr {$clock_x + $north_step}] $north_step $die_height
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set north_count [expr {1 + [llength $west_names] + [llength $east_names]}]
if {$south_count + $north_count != $signal_ports} {
  error "placed [expr {$south_count + $north_count}] pins of $signal_ports ports"
}
puts [format "north pins: %d, clk at %.3f um" $north_count $clock_x]

# taps
# Rows stop short of the partitions by the halo beside the spine, and the channel in each pair
# keeps no rows at all.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TOP_SHARD_HALO) -halo_width_y [expr {$channel / 2}]

save_stage 1_floorplan

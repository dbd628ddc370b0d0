source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

load_stage 3_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# a buffer at every port
buffer_ports -inputs -outputs

# port registers
# The request, response and expiry ports are registered at the spine's south end. A port reaches
# its register through the port buffer and at most a few gates (an enable multiplexer, say).
proc register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[register $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc registers_before {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[register $inst]} {
    return [list $inst]
  }
  set found {}
  if {$depth > 0 && ![[$inst getMaster] isBlock]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(req|rsp|exp)_} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_registers {*}[registers_after $net 3]
  } else {
    lappend port_registers {*}[registers_before $net 2]
  }
}
set port_registers [lsort -unique $port_registers]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [ord::microns_to_dbu $::env(TOP_SHARD_HALO)]
lassign [box_of u_shard0] - south_y spine_left -
lassign [box_of u_shard2] spine_right - - -
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$spine_left + $halo}] [$core yMin] [expr {$spine_right - $halo}] \
  [expr {$south_y + [ord::microns_to_dbu $::env(TOP_PORT_REGION_HEIGHT)]}]
foreach inst $port_registers {
  $region addInst $inst
}
puts "port registers: [llength $port_registers] at the spine's south end"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 4_global_place

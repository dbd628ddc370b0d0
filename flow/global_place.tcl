source [file join [file dirname [info script]] load.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# port registers
# Every data port is registered next to its pin, through at most the buffer that synthesis put
# on the port. Clocks, resets and scan ports are left out.
proc repeater {inst} {
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}
}

proc register_at {iterm} {
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D QN Q}} {
    return $inst
  }
  return {}
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"
      || [regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*)$} $name]} {
    continue
  }
  set nets [list $net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[repeater [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach each $nets {
      foreach iterm [$each getITerms] {
        lappend port_registers {*}[register_at $iterm]
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [repeater [$driver getInst]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
      lappend port_registers {*}[register_at $driver]
    }
  }
}
set port_registers [lsort -unique $port_registers]

# The strip runs beside the data pins, from the middle of the edge to its north end.
set spine_strip $::env(PORT_REGISTER_STRIP)
set core [$block getCoreArea]
set region [odb::dbRegion_create $block spine_edge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu $spine_strip]}] \
  [expr {([$core yMin] + [$core yMax]) / 2}] [$core xMax] [$core yMax]
foreach inst $port_registers {
  $region addInst $inst
}
puts "port registers: [llength $port_registers] in the $spine_strip um strip along the spine edge"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 4_global_place

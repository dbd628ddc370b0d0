source [file join [file dirname [info script]] load.tcl]

# a layout with spare cells stitches the stage that added them
set source 4_global_place
if {[info exists ::env(STITCH_SOURCE)]} {
  set source $::env(STITCH_SOURCE)
}
load_stage $source
set block [ord::get_db_block]

# clock port behind a register, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers along a path that sweeps east and west in turn through bands of this height.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# scan registers by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan registers on clocks other than clk and ring_clk: [dict keys $domains]"
}

# Chains 0 to 4 share the clk registers in bands from south to north, chain 5 takes ring_clk. The
# top level gives its own chain numbers.
set clock_chains {0 1 2 3 4}
set ring_chain 5
if {[info exists ::env(SCAN_CLOCK_CHAINS)]} {
  set clock_chains $::env(SCAN_CLOCK_CHAINS)
  set ring_chain $::env(SCAN_RING_CHAIN)
}
set band [ord::microns_to_dbu 2.7]
set clk_flops [dict get $domains clk]
set per_chain [expr {int(ceil([llength $clk_flops] / double([llength $clock_chains])))}]
set by_height {}
foreach inst $clk_flops {
  lappend by_height [list [lindex [location $inst] 1] $inst]
}
set by_height [lsort -integer -index 0 $by_height]
set chains {}
set first 0
foreach chain $clock_chains {
  set members {}
  foreach item [lrange $by_height $first [expr {$first + $per_chain - 1}]] {
    lappend members [lindex $item 1]
  }
  lappend chains [list $chain clk [serpentine $members $band]]
  incr first $per_chain
}
lappend chains [list $ring_chain ring_clk [serpentine [dict get $domains ring_clk] $band]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $qn connect $net
  }
  return $net
}

# a driver left without loads goes, with the tie or buffer before it
proc remove_unloaded {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Stitch QN to SI. Every register inverts, so a chain with an odd count of inversions gets an
# inverter before its scan output, and every chain then passes its input unchanged. A buffer that
# synthesis put before the scan output stays and takes the chain's end.
set report [open $::env(RESULTS_DIR)/5_scan_stitch.chains w]
foreach entry $chains {
  lassign $entry chain clock members
  if {[llength $members] == 0 || [llength $members] >= 1200} {
    error "chain $chain on $clock has [llength $members] registers"
  }
  set net [port_net scan_in\[$chain\]]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set last [lindex $members end]
  set port [$block findBTerm scan_out\[$chain\]]
  set port_driver NULL
  set old [$port getNet]
  if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
    set port_driver [[$old getFirstOutput] getInst]
    if {[$port_driver findITerm A] eq "NULL" || [$port_driver findITerm Y] eq "NULL"} {
      set port_driver NULL
    }
  }
  set inversions [llength $members]
  if {$port_driver ne "NULL" && [string match INV* [[$port_driver getMaster] getName]]} {
    incr inversions
  }
  if {$inversions % 2} {
    set vt [lindex [split [[$last getMaster] getName] _] end]
    set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt]
    set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$chain]
    lassign [location $last] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_inverted_$chain]
    [$inverter findITerm Y] connect $net
  }
  if {$port_driver ne "NULL"} {
    set tie [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] connect $net
    if {$tie ne "NULL"} {
      remove_unloaded $tie
    }
  } else {
    if {$old ne "NULL"} {
      $port disconnect
      remove_unloaded $old
    }
    $port connect $net
  }
  puts $report "chain $chain clock $clock length [llength $members] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: $clock, [llength $members] registers, ends at [$last getName]"
}
close $report
global_connect

save_stage 5_scan_stitch

source [file join [file dirname [info script]] load.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# First stages of the synchronizers stay plain flops, found by their register name less the
# suffixes that synthesis adds. Reset synchronizers have asynchronous resets, and the kit has no
# scan flop of that kind.
proc first_stage {name} {
  set base [lindex [split $name ./] end]
  regsub {(\$.*|_reg.*|\[.*)$} $base {} base
  return [expr {$base eq $::env(SYNC_FIRST_STAGE)}]
}

proc move_net {from_inst from_pin to_inst to_pin} {
  set net [[$from_inst findITerm $from_pin] getNet]
  if {$net ne "NULL"} {
    [$to_inst findITerm $to_pin] connect $net
  }
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge inverting drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[first_stage $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  move_net $inst CLK $scan_inst CLK
  move_net $inst D $scan_inst D
  [$scan_inst findITerm SE] connect $scan_enable

  # Scan flops only have QN: a flop with Q gets an inverter after it.
  if {$inverting eq "N"} {
    move_net $inst QN $scan_inst QN
  } else {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    set complement [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $complement
    [$inverter findITerm A] connect $complement
    move_net $inst Q $inverter Y
    incr inverted
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, $inverted of them with Q, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}

save_stage 3_scan_swap

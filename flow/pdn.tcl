source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pitch is half the M6 pitch, because the macros take their supply from their M4 pins only
# where M5 straps cross them: at 5.4 um a register file had one pair of straps and dropped 1.47%.
# This offset keeps every M5 strap clear of the ends of the macros' M4 supply pins, where a strap
# that covers a pin only in part gets no via.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.322

# M6 straps are symmetric about the horizontal center line of the partition, VSS on it and VDD half
# a pitch away, so that a copy mirrored about x (MX) has every strap of each net at the same height.
# The offset places the center line of the first strap.
set strap_width 0.288
set strap_pitch 5.4
set die [$block getDieArea]
set core [$block getCoreArea]
set center [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
foreach net {VSS VDD} shift [list 0.0 [expr {$strap_pitch / 2}]] {
  set room [expr {$center + $shift - $core_bottom - $strap_width / 2}]
  set lowest [expr {$center + $shift - $strap_pitch * floor($room / $strap_pitch)}]
  set offset [format %.3f [expr {$lowest - $core_bottom}]]
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch -offset $offset -nets $net
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply pins run on M4 across each macro: the M5 straps over them take vias down
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

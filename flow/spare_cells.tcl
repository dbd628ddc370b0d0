source [file join [file dirname [info script]] load.tcl]

load_stage 4_global_place
set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers and their places
# The scan swap has run, so every register is a scan flop with a clock pin.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[center $inst] $inst]
  }
}
puts "spare cells: [llength $registers] registers"

# group places
# The core is cut into squares of SPARE_PITCH. A square that holds registers gets one group, at the
# register nearest to the registers' mean place, so that the group stands among logic and never on a
# macro or in a channel without cells.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set core [$block getCoreArea]
set squares [dict create]
foreach item $registers {
  lassign $item x y inst
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend squares $key [list $x $y]
}

proc nearest {points x y} {
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set places {}
foreach key [lsort [dict keys $squares]] {
  set points [dict get $squares $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  lappend places [lindex [nearest $points [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 0]
}

# reach
# A register farther than SPARE_REACH from every group gets a group of its own, so that a change
# at any register finds spares within that distance.
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set farthest 0
foreach item $registers {
  lassign $item x y inst
  set distance [lindex [nearest $places $x $y] 1]
  if {$distance > $reach} {
    lappend places [list $x $y]
    set distance 0
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts "spare cells: [llength $places] groups, every register within [format %.1f [microns [expr {round($farthest)}]]] um of one"

# groups
# SPARE_GROUP lists each master with its count and a short name. Gate inputs and the flop's data
# input are tied low by the group's own tie cell, outputs stay open, and each cell keeps its name
# through repair. The flop's clock is the core clock port's net, so the tree balances it as a sink,
# and its scan input is stitched into a chain by the next stage.
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [$tie_master getHeight]
set spares 0
set index 0
foreach place $places {
  lassign $place x y
  set group [format spare_g%02d $index]
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set cells [list $tie]
  foreach {master_name count kind} $::env(SPARE_GROUP) {
    set master [[ord::get_db] findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${group}_${kind}$n]
      lappend cells $inst
      incr spares
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin ne "SI"} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1

  # two rows of cells side by side, from the group's place to the east
  set next_x [list $x $x]
  set row 0
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation [lindex $next_x $row] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset next_x $row [expr {[lindex $next_x $row] + [$master getWidth]}]
    set row [expr {1 - $row}]
  }
  incr index
}
global_connect
puts "spare cells: $spares spares in [llength $places] groups"

save_stage 4_spare_cells

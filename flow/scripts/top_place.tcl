# ============================================================================
# top_place.tcl : port and boundary registers to their pins, scan chains
# ============================================================================
# Global placement balances each link register between its two ends, which
# leaves the 400 ps port budgets short. Registers at a top port and at a
# lane pin are moved beside that pin before repair and legalization, as the
# floorplan intends.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set step  [expr {round(2.0 * $dbu)}]

proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc input_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Cells from a net back to the register that drives it, or nothing.
proc chain_back {net} {
  set chain {}
  while {$net ne "NULL" && [llength [input_loads $net]] + [llength [$net getBTerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain $inst
    if {[is_register $inst]} {
      return $chain
    }
    if {![passes_through $inst]} break
    set net [input_net $inst]
  }
  return {}
}

# Cells from a net forward to the one register that it feeds, or nothing.
proc chain_forward {net} {
  set chain {}
  while {$net ne "NULL"} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    if {[is_register $inst]} {
      return $chain
    }
    if {![passes_through $inst]} break
    set net [[$inst getFirstOutput] getNet]
  }
  return {}
}

# The top input port within a few gates before a register's D pin, and the
# gates on the way, or nothing.
proc port_in_cone {inst depth} {
  set frontier [list [list [[$inst findITerm D] getNet] {}]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list $port $gates]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      if {[is_register $gate] || [[$gate getMaster] isBlock]} continue
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [list [$pin getNet] [concat $gates [list $gate]]]
        }
      }
    }
    set frontier $next
  }
  return {}
}

proc port_location {port core step} {
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [clamp $x [expr {[$core xMin] + $step}] [expr {[$core xMax] - 2 * $step}]] \
               [clamp $y [expr {[$core yMin] + $step}] [expr {[$core yMax] - 2 * $step}]]]
}

proc move_beside {chain x y} {
  global placed_by_script
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_by_script [$inst getName] 1
  }
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Output registers go to their pins, and so does every register whose D is
# within six gates of a top input, with those gates, because a 400 or
# 500 ps input budget leaves no time to cross the die.
set ::placed_by_script {}
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} continue
  set chain [chain_back $net]
  if {![llength $chain]} continue
  move_beside $chain {*}[port_location $port $core $step]
  incr moved
}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $::placed_by_script [$inst getName]]} continue
  set found [port_in_cone $inst 6]
  if {![llength $found]} continue
  lassign $found port gates
  move_beside [concat $gates [list $inst]] {*}[port_location $port $core $step]
  incr moved
}
utl::info FLW 909 "Port registers: $moved moved beside their pins."

# ----------------------------------------------------------------------------
# Lane boundary registers
# ----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aic_lane"} continue
  set lane_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set chain [expr {[$pin isOutputSignal] ? [chain_forward $net] : [chain_back $net]}]
    if {![llength $chain]} continue

    # A register placed at a top port stays there: the lane chains' scan
    # flops and the start and credit registers.
    if {[dict exists $::placed_by_script [[lindex $chain end] getName]]} continue

    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs([$box xMax] - [$lane_box xMax]) < abs([$box xMin] - [$lane_box xMin])} {
      set x [expr {[$lane_box xMax] + $step}]
    } else {
      set x [expr {[$lane_box xMin] - 2 * $step}]
    }
    move_beside $chain $x $y
    incr moved
  }
}
utl::info FLW 910 "Lane boundary registers: $moved moved beside the lane pins."

source [file join [file dirname [info script]] scan_stitch.tcl]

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

# Cells from an output port's net back to its register, or nothing.
# Buffers and inverters on the way are taken even where their nets have
# other loads, because timing-driven placement has already buffered the
# port nets, and a port register often feeds logic of its own as well.
proc port_chain_back {net} {
  set chain {}
  while {$net ne "NULL"} {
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

# The top input port within a few logic gates before a register's D pin,
# and the cells on the way, or nothing. Buffers and inverters do not count
# as gates, so that those of timing-driven placement leave the depth alone.
proc port_in_cone {inst depth} {
  set frontier [list [list [[$inst findITerm D] getNet] {} 0]]
  for {set hop 0} {$hop < 3 * $depth && [llength $frontier]} {incr hop} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates level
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
      set gate_level [expr {[passes_through $gate] ? $level : $level + 1}]
      if {$gate_level >= $depth} continue
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [list [$pin getNet] [concat $gates [list $gate]] $gate_level]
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
# within five logic gates of a top input, with those gates, because a 400
# or 500 ps input budget leaves no time to cross the die.
set ::placed_by_script {}
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} continue
  set chain [port_chain_back $net]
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

# A register at an output port can also take an input within a few gates,
# as llr_avail takes llr_start. Those gates go to the input pin, beside the
# other registers that they feed, unless the input reaches more than four
# output registers. res_tready selects the whole residual bus, and its
# multiplexers beside the pin drew every canceller's power bus into the
# south ring, whose gcells then overflowed at global route.
set cones {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set chain [port_chain_back [$port getNet]]
  if {![llength $chain]} continue
  set found [port_in_cone [lindex $chain end] 6]
  if {[llength $found]} {
    dict lappend cones [[lindex $found 0] getName] [lindex $found 1]
  }
}
set moved 0
dict for {input paths} $cones {
  if {[llength $paths] > 4} continue
  foreach gates $paths {
    move_beside $gates {*}[port_location [$block findBTerm $input] $core $step]
    incr moved [llength $gates]
  }
}
utl::info FLW 911 "Output registers' input gates: $moved moved beside their input pins."

# A gate whose loads and sources all stand at a port now follows them, so
# that none is left in the arm between two cells of the ring. The start
# logic of the llr2 link stayed there once, and its nets crossed the
# southeast lane twice in one cycle. A gate with a source elsewhere stays,
# because a gate that merges a bus is best left beside its sources.
proc follows_loads {gate} {
  set net [[$gate getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [input_loads $net] {
    if {![dict exists $::placed_by_script [[$pin getInst] getName]]} {
      return 0
    }
  }
  return [llength [input_loads $net]]
}

proc sources_placed {gate} {
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $::placed_by_script [[$driver getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc pull_cone {inst depth} {
  set location [$inst getLocation]
  set pulled   0
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      if {[is_register $gate] || [[$gate getMaster] isBlock]} continue
      if {![dict exists $::placed_by_script [$gate getName]]} {
        if {![follows_loads $gate] || ![sources_placed $gate]} continue
        move_beside [list $gate] {*}$location
        incr pulled
      }
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set frontier $next
  }
  return $pulled
}

set pulled 0
foreach name [dict keys $::placed_by_script] {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    incr pulled [pull_cone $inst 6]
  }
}
utl::info FLW 912 "Gates between port cells only: $pulled moved beside them."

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

# ----------------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------------
# The top's own chains end on scan_out only once they are stitched, after
# the flow has buffered the ports, so each of those ports gets its buffer
# here, beside its pin.
set buffered 0
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach chain $::env(AIC_SCAN_CHAINS) {
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set source [$port getNet]
  set driver [$source getFirstOutput]
  if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
  set net  [odb::dbNet_create $block scan_out_$chain]
  set inst [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  $port disconnect
  $port connect $net
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  move_beside [list $inst] {*}[port_location $port $core $step]
  incr buffered
}
global_connect
utl::info FLW 944 "Scan outputs: $buffered buffered beside their pins."

# ============================================================================
# cts_gate_balance.tcl : late clocks for early gated branches
# ============================================================================
# The tree builder balances the branches below the clock gates coarsely:
# on the lane the gated groups reached their registers 50 ps ahead of the
# mean, and the gates themselves 150 ps ahead, which cost the enables and
# the paths into those registers. Each gate whose registers arrive early
# gets a chain of buffers ahead of its clock pin, sized by the delay that
# one buffer measures in place.

# Registers below a net, through the tree's buffers and inverters
proc gate_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $sinks
}

proc gate_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [bank_arrival $pin] slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# One buffer more between a gate's clock pin and its driver
proc gate_delay_stage {block gate index cell} {
  set db    [ord::get_db]
  set clock [$gate findITerm CLK]
  set net   [$clock getNet]
  lassign [$clock getAvgXY] ok x y
  set buffer [odb::dbInst_create $block [$db findMaster $cell] "gate_delay_$index"]
  set output [odb::dbNet_create $block "gate_delay_net_$index"]
  $output setSigType CLOCK
  $clock disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc balance_gates {margin_ps cell} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set flops {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops $pin
    }
  }
  set target [expr {[gate_mean $flops] - $margin_ps}]

  set early {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set mean [gate_mean $sinks]
    if {$mean < $target - $margin_ps} {
      lappend early [list $inst $sinks $mean]
    }
  }
  if {![llength $early]} {
    utl::info FLW 940 "No gated branch arrives more than [expr {2 * $margin_ps}] ps ahead of the mean."
    return
  }

  # The first gate's step gives the delay of one stage.
  set index 0
  lassign [lindex $early 0] inst sinks before
  gate_delay_stage $block $inst [incr index] $cell
  estimate_parasitics -placement
  set step [expr {[gate_mean $sinks] - $before}]
  if {$step < 5.0} {
    utl::error FLW 941 [format "A %s stage delays a gated branch by %.1f ps only." $cell $step]
  }

  foreach entry $early {
    lassign $entry inst sinks mean
    set stages [expr {int(round(($target - $mean) / $step))}]
    if {[$inst getName] eq [[lindex [lindex $early 0] 0] getName]} {
      incr stages -1
    }
    for {set stage 0} {$stage < $stages && $stage < 3} {incr stage} {
      gate_delay_stage $block $inst [incr index] $cell
    }
  }
  estimate_parasitics -placement

  set worst 0.0
  foreach entry $early {
    lassign $entry inst sinks mean
    set after [gate_mean $sinks]
    set worst [expr {max($worst, $target - $after)}]
  }
  utl::info FLW 942 [format "%d gated branches delayed by %d %s stages of %.1f ps toward %.1f ps at slow, latest still %.1f ps short." \
    [llength $early] $index $cell $step $target $worst]
}

# ============================================================================
# route_clock_slew.tcl : clock nets with slow edges at their sinks
# ============================================================================
# The specification limits the slew at clock pins to 60 ps at TT. On the
# rebuilt lane 24 register clock pins and one gate were over it after
# detailed route, on four nets whose driver stood far from its sinks: a
# delay buffer of the tree builder 100 um from the clock gate it feeds
# (173 ps), a leaf buffer 50 um from the six registers it clocks (126 ps),
# and three slot leaves of 14 to 16 registers spread over 25 um (61 to
# 77 ps). The tree step's placement estimate showed none of them over
# 50 ps; the router's estimate at global route showed all of them (worst
# 213 ps at TT), so the repair runs here, on the router's estimate.
#
# Each net whose worst sink is over the limit is mended at its driver:
# - sinks spread over more than 20 um (width plus height) are split in two
#   halves along the longer side, and a copy of the driver, fed from the
#   same net, takes one half; each driver then stands at its half's centre;
# - otherwise the driver moves to the midpoint between its own driver and
#   its sinks' centre, so that neither wire keeps the whole distance.
# Drivers other than buffers (clock gates, inverters) and the nets to the
# banks, whose lead the bank hang sets (cts_bank_offset.tcl), are reported
# and left.

# Location of an instance terminal, in database units
proc clock_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

# Worst slew, in ps, over the sinks of a net that are not tree buffers
proc clock_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  set n [llength $points]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc clock_place {inst xy} {
  set master [$inst getMaster]
  set x [expr {[lindex $xy 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  # PLACED first: the route hook holds clock cells FIRM, and odb refuses
  # to move a FIRM instance (ODB-0359)
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

# Clock nets whose worst sink is over the limit, as {net slew} pairs
proc slow_clock_nets {limit_ps} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_sink_slew $net]
    if {$slew > $limit_ps} {
      lappend slow [list $net $slew]
    }
  }
  return $slow
}

# Mends the nets found by slow_clock_nets; returns the nets it changed,
# copies included
proc mend_clock_slew {slow index_var} {
  upvar $index_var index
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set touched {}
  foreach entry $slow {
    lassign $entry net slew
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[clock_iterm_xy $iterm]]
      }
    }
    if {$driver eq "" || ![llength $sinks]} {
      utl::warn FLW 961 [format "Clock net %s (%.1f ps) has no driving cell; left." [$net getName] $slew]
      continue
    }
    set to_bank 0
    foreach sink $sinks {
      if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
        set to_bank 1
      }
    }
    if {$to_bank} {
      utl::warn FLW 967 [format "Clock net %s (%.1f ps) feeds a bank, whose lead the bank hang set; left." \
        [$net getName] $slew]
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      utl::warn FLW 962 [format "Clock net %s (%.1f ps) is driven by %s (%s); left." \
        [$net getName] $slew [$inst getName] [$master getName]]
      continue
    }
    set input_net [[$inst findITerm A] getNet]

    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    if {[llength $sinks] >= 2 && ($width + $height) > 20 * $dbu} {
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      incr index
      set copy [odb::dbInst_create $block $master "clock_split_$index"]
      set copy_net [odb::dbNet_create $block "clock_split_net_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach sink $second {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      clock_place $inst [clock_centre $first]
      clock_place $copy [clock_centre $second]
      lappend touched $net $copy_net
      utl::info FLW 963 [format "Clock net %s (%.1f ps, %d sinks over %.1f x %.1f um) split with %s." \
        [$net getName] $slew [llength $sinks] [expr {$width / double($dbu)}] \
        [expr {$height / double($dbu)}] [$copy getName]]
    } else {
      set centre [clock_centre $sinks]
      set from [clock_iterm_xy [$inst findITerm A]]
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set from [clock_iterm_xy $iterm]
        }
      }
      set mid [list [expr {([lindex $from 0] + [lindex $centre 0]) / 2}] \
                    [expr {([lindex $from 1] + [lindex $centre 1]) / 2}]]
      lassign [clock_iterm_xy $driver] dx dy
      set now   [expr {abs($dx - [lindex $centre 0]) + abs($dy - [lindex $centre 1])}]
      set after [expr {abs([lindex $mid 0] - [lindex $centre 0]) + abs([lindex $mid 1] - [lindex $centre 1])}]
      if {$after > $now - 2 * $dbu} {
        utl::warn FLW 965 [format "Clock net %s (%.1f ps, %d sinks): %s already stands by its sinks; left." \
          [$net getName] $slew [llength $sinks] [$inst getName]]
        continue
      }
      clock_place $inst $mid
      lappend touched $net
      utl::info FLW 964 [format "Clock net %s (%.1f ps, %d sinks): %s moved %.1f um toward them." \
        [$net getName] $slew [llength $sinks] [$inst getName] \
        [expr {(abs($dx - [lindex $mid 0]) + abs($dy - [lindex $mid 1])) / double($dbu)}]]
    }
  }
  return $touched
}

# Slews of the changed nets on the new routes. Each is timed on its own
# before any other query: in scratch sessions a scan over all clock nets as
# the first query after the incremental route kept the old routes' slews
# for the mended nets, while a query of single nets first gave the new ones
# and the scan after it agreed with them.
proc report_mended_clocks {touched} {
  foreach net $touched {
    utl::info FLW 969 [format "Clock net %s: %.1f ps after the mend." [$net getName] [clock_sink_slew $net]]
  }
}

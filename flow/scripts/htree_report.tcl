# ============================================================================
# htree_report.tcl : clock arrivals at the lane taps, spine and SRAMs
# ============================================================================

# Arrival of the rising clock at a pin in ps, midway between the early and
# the late arrival at one corner, as sign-off takes it.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Clock pins of the spine's flops, without clock gates and macros.
proc spine_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell in {aic_lane fakeram_256x128}} continue
    lappend pins $pin
  }
  return $pins
}

proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_clock_pins {master} {
  return [lmap inst [macro_insts $master] {sta::find_pin [$inst getName]/clk}]
}

# Clock pins of the registers that drive an SRAM's inputs, through buffers
# and inverters only.
proc sram_input_registers {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk"} continue
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[[$source getMaster] isSequential]} {
        dict set found [$source getName] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return [lmap name [dict keys $found] {sta::find_pin $name/CLK}]
}

# Register clock pins below a clock net, through buffers and inverters.
proc tree_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set inst   [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend pins [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Register clock pins on the three ring branches, each with its ring.
proc ring_clock_pins {} {
  set found {}
  foreach ring {east north south} {
    set head [[ord::get_db_block] findInst htree_${ring}_0]
    if {$head eq "NULL"} continue
    foreach pin [tree_clock_pins [[$head findITerm Y] getNet]] {
      dict set found $pin $ring
    }
  }
  return $found
}

# Trunk and branch buffers, and the nets that they drive, with the clock
# port's net.
proc htree_drivers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^htree_(trunk|branch)_} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc htree_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  foreach inst [htree_drivers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Guide length of a net on each routing layer in um, from its global route.
proc guide_lengths {net} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    set span  [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr lengths $layer [expr {round($span / double($dbu))}]
  }
  return [lsort -stride 2 -index 0 $lengths]
}

# Latest arrival of the rising clock at a pin in ps at one corner.
proc latest_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  return [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
}

# The lane's own insertion at one corner in ps, as the clock tree paths of
# its view state it (min or max). The timer leaves these out of the arrival
# at the lane's clock pin.
proc lane_tree_path {corner side} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *aic_lane_* [file tail $file]]} continue
    set stream [open $file]
    set text   [read $stream]
    close $stream
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> delay]} {
      return $delay
    }
  }
  utl::error FLW 933 "No $side clock tree path in the lane's $corner view"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Each lane's clock pin is its tap. The timer leaves the lane's own tree out
# of the arrival at the pin, so the insertion to the latest lane flop adds
# the latest clock tree path of the lane's view.
proc write_htree_report {path} {
  sta::worst_slack_cmd max
  set corners $::env(CORNERS)
  set slow    [lindex $corners 0]
  set stream  [open $path w]
  set format  "%-26s %10s %10s %12s"
  puts $stream [format $format "Lane tap (ps)" "mean $slow" "mean [lindex $corners 1]" "latest $slow"]
  set pins   {}
  set latest {}
  foreach lane [macro_insts aic_lane] {
    set pin [sta::find_pin [$lane getName]/clk]
    set row {}
    foreach corner $corners {
      set time [clock_arrival $pin $corner]
      dict lappend pins $corner $time
      lappend row [format %.1f $time]
    }
    set time [latest_arrival $pin $slow]
    lappend latest $time
    lappend row [format %.1f $time]
    puts $stream [format $format [get_full_name $pin] {*}$row]
  }
  set row {}
  foreach values [list [dict get $pins $slow] [dict get $pins [lindex $corners 1]] $latest] {
    lappend row [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts $stream [format $format "spread" {*}$row]
  puts $stream ""

  # Insertion over both levels, against the specification's 595 ps
  set top       [tcl::mathfunc::max {*}$latest]
  set inside    [lane_tree_path $slow max]
  set insertion [expr {$top + $inside}]
  puts $stream [format "%-36s %8.1f ps at %s" "Top, clk to the latest lane tap" $top $slow]
  puts $stream [format "%-36s %8.1f ps at %s" "Lane tree, view's latest path" $inside $slow]
  puts $stream [format "%-36s %8.1f ps at %s, limit 595.0 ps (%s)" "Insertion to the latest lane flop" \
    $insertion $slow [expr {$insertion <= 595.0 ? "met" : "missed"}]]
  puts $stream ""

  # Stage by stage along the trunk and H-tree
  puts $stream [format "%-26s %-22s %10s %10s" "Trunk and H-tree buffer" "cell" "latest $slow" "worst slew"]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [htree_drivers]] {
    set output [sta::find_pin [$inst getName]/Y]
    puts $stream [format "%-26s %-22s %10.1f %10.1f" [$inst getName] [[$inst getMaster] getName] \
      [latest_arrival $output $slow] [get_property $output slew_max]]
  }
  puts $stream ""

  puts $stream [format "%-28s %s" "Trunk and H-tree net" "guide length (um) by layer"]
  foreach net [htree_nets] {
    puts $stream [format "%-28s %s" [$net getName] [guide_lengths $net]]
  }
  puts $stream ""

  # The lanes' flops at their mean from the routed lane where it was read,
  # else at the midpoint of the view's paths
  set spine [spine_clock_pins]
  set rings [ring_clock_pins]
  set lines {}
  foreach corner $corners {
    set times      [lmap pin $spine {clock_arrival $pin $corner}]
    set lane_pin   [mean [dict get $pins $corner]]
    set lane_early [expr {$lane_pin + [lane_tree_path $corner min]}]
    set lane_late  [expr {$lane_pin + [lane_tree_path $corner max]}]
    set lane_flops [expr {($lane_early + $lane_late) / 2.0}]
    if {[info exists ::lane_flop_arrival] && [dict exists $::lane_flop_arrival $corner]} {
      set lane_flops [expr {$lane_pin + [dict get $::lane_flop_arrival $corner]}]
    }
    set sram_times [lmap pin [macro_clock_pins fakeram_256x128] {clock_arrival $pin $corner}]
    set low  [tcl::mathfunc::min {*}$times $lane_early {*}$sram_times]
    set high [tcl::mathfunc::max {*}$times $lane_late {*}$sram_times]
    dict set lines "top flops, mean" $corner [format %.1f [mean $times]]
    dict set lines "top flops, earliest" $corner [format %.1f [tcl::mathfunc::min {*}$times]]
    dict set lines "top flops, latest" $corner [format %.1f [tcl::mathfunc::max {*}$times]]
    set core       {}
    set ring_times {}
    foreach pin $spine time $times {
      if {[dict exists $rings $pin]} {
        dict lappend ring_times [dict get $rings $pin] $time
      } else {
        lappend core $time
      }
    }
    dict set lines "spine flops, mean" $corner [format %.1f [mean $core]]
    foreach ring {east north south} {
      if {[dict exists $ring_times $ring]} {
        dict set lines "$ring ring flops, mean" $corner [format %.1f [mean [dict get $ring_times $ring]]]
      }
    }
    dict set lines "lane pins, mean" $corner [format %.1f $lane_pin]
    dict set lines "lane flops, mean" $corner [format %.1f $lane_flops]
    dict set lines "latest sink" $corner [format %.1f $high]
    dict set lines "spread over all sinks" $corner [format %.1f [expr {$high - $low}]]
  }
  puts $stream [format "%-28s %10s %10s" "Sinks (ps)" {*}$corners]
  dict for {label values} $lines {
    puts $stream [format "%-28s %10s %10s" $label {*}[dict values $values]]
  }
  puts $stream ""

  puts $stream [format "%-28s %10s %10s %10s %10s" "SRAM clock pin (ps)" "clock" "registers" "offset" "corner"]
  foreach sram [macro_insts fakeram_256x128] {
    set pin       [sta::find_pin [$sram getName]/clk]
    set registers [sram_input_registers $sram]
    foreach corner $corners {
      set clock [clock_arrival $pin $corner]
      set ahead [mean [lmap register $registers {clock_arrival $register $corner}]]
      puts $stream [format "%-28s %10.1f %10.1f %10.1f %10s" [get_full_name $pin] $clock $ahead \
        [expr {$ahead - $clock}] $corner]
    }
  }
  close $stream
  utl::info FLW 925 "Clock arrivals written to $path"
}

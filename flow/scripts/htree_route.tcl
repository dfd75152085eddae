# ============================================================================
# htree_route.tcl : trunk and H-tree nets rerouted on M6 and M7
# ============================================================================
source [file join [file dirname [info script]] htree_report.tcl]

# Guide length of a net off M6 and M7 in um, via stacks at its pins aside.
proc length_off_htree_layers {net} {
  set length 0
  dict for {layer microns} [guide_lengths $net] {
    if {$layer ni {M6 M7}} {
      incr length $microns
    }
  }
  return $length
}

# ----------------------------------------------------------------------------
# Slew repair on the last routes
# ----------------------------------------------------------------------------
# The flow repairs slew only on its first route, and the nets that timing
# repair changed are routed after it. Eight buffer inputs then ended over
# the Liberty limit, up to 625 ps against 320. Their nets cross an eastern
# lane or the channel to the east ring (180 to 225 um between pins), and the
# last incremental route took them on M2 and M3 or in steps between M6 and
# M7, on up to 613 um of guides. They are repaired here, at most three
# rounds while the count falls, before the H-tree nets are replaced, because
# repair_design stopped with EST-0104 once they had been.
#
# After detailed route, 51 pins on such nets were over the limit, on nets of
# about 220 um between pins on M4 and M5 or across a lane, whose slew came
# out up to 2.1 times that of the global route. The first round therefore
# runs whatever the count, with the slew and capacitance margins of the
# stage, and cuts every net longer than 200 um.
set max_wire_length 200
estimate_parasitics -global_routing
set slew_misses [sta::max_slew_violation_count]
for {set round 1} {$round <= 3 && ($round == 1 || $slew_misses > 0)} {incr round} {
  utl::info FLW 947 "Slew repair round $round: $slew_misses violations"
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_$round.rpt
  estimate_parasitics -global_routing
  set before $slew_misses
  set slew_misses [sta::max_slew_violation_count]
  if {$slew_misses >= $before} break
}

# ----------------------------------------------------------------------------
# Trunk and H-tree nets
# ----------------------------------------------------------------------------
# The global router takes one clock layer range for every clock net that
# reaches no register, the spine tree's upper levels and pad chains too, and
# those overflowed on M6 and M7 alone. So the whole design is routed with
# the clock on M4 to M7 first, and only the nets driven by the trunk and
# branch buffers are then routed again on M6 and M7.
set htree_nets [lmap inst [htree_drivers] {[$inst findITerm Y] getNet}]
set before     0
foreach net $htree_nets {
  incr before [length_off_htree_layers $net]
}
utl::info FLW 931 "Rerouting [llength $htree_nets] trunk and H-tree nets on M6 and M7, $before um off them"

# The incremental router takes a net again only if its pins have moved, and
# a swapped master keeps them in place (GRT-0009 with 0 nets). Each net is
# therefore replaced by a new one with the same name, rule and pins, which
# the router routes as new.
global_route -start_incremental
set block [ord::get_db_block]
foreach net $htree_nets {
  set name  [$net getName]
  set rule  [$net getNonDefaultRule]
  set pins  [$net getITerms]
  set fresh [odb::dbNet_create $block ${name}_htree]
  $fresh setSigType CLOCK
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}

# The branch nets end on the lanes' clock pins, which the router counts as
# register clocks, so it gives them the signal range. Only these nets are
# routed in this pass, and the signal range is set back afterwards.
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_htree.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set after 0
foreach net [lmap inst [htree_drivers] {[$inst findITerm Y] getNet}] {
  incr after [length_off_htree_layers $net]
}
if {$after > 0} {
  utl::warn FLW 935 "Trunk and H-tree nets keep $after um of guides off M6 and M7"
} else {
  utl::info FLW 936 "Trunk and H-tree nets routed on M6 and M7 only"
}

# ----------------------------------------------------------------------------
# Slew after the H-tree route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  utl::warn FLW 940 "Slew violations after the last incremental route: $slew_misses"
  report_check_types -max_slew -violators
} else {
  utl::info FLW 941 "No slew violations after the last incremental route"
}

# ----------------------------------------------------------------------------
# Clock estimate
# ----------------------------------------------------------------------------
# The router's estimate takes one set of layer values for every net, so the
# balance reads every net at the clock fit of top_rc.tcl, which only the
# clock arrivals are taken from.
proc clock_estimate {} {
  use_layer_rc clock
  estimate_parasitics -global_routing
  use_layer_rc signal
  sta::worst_slack_cmd max
}

# For the report, every net is estimated twice and written out, and one
# file per corner is read back with the clock nets at the clock fit and the
# rest at the platform's values. A file with the clock nets alone would
# leave the other nets without parasitics, because reading a file drops the
# estimate.
proc mixed_estimate {} {
  set stem    $::env(RESULTS_DIR)/5_1_parasitics
  set corners $::env(CORNERS)
  use_layer_rc clock
  estimate_parasitics -global_routing -spef_file ${stem}_clock.spef
  use_layer_rc signal
  estimate_parasitics -global_routing -spef_file ${stem}_signal.spef

  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  foreach corner $corners {
    set suffix [expr {[llength $corners] > 1 ? "_$corner" : ""}]

    # Clock nets' sections at the clock fit
    set sections {}
    set input [open ${stem}_clock$suffix.spef]
    set name  ""
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set name [lindex [split $line] 1]
        if {![dict exists $clock_nets $name]} {
          set name ""
        }
      }
      if {$name ne ""} {
        dict append sections $name "$line\n"
      }
      if {[string match {\*END*} $line]} {
        set name ""
      }
    }
    close $input

    # Every other net at the platform's values
    set input  [open ${stem}_signal$suffix.spef]
    set output [open ${stem}_mixed$suffix.spef w]
    set skip 0
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set name [lindex [split $line] 1]
        set skip [dict exists $sections $name]
        if {$skip} {
          puts -nonewline $output [dict get $sections $name]
        }
      }
      if {!$skip} {
        puts $output $line
      }
      if {[string match {\*END*} $line]} {
        set skip 0
      }
    }
    close $input
    close $output
    file delete ${stem}_clock$suffix.spef ${stem}_signal$suffix.spef
    read_spef -corner $corner ${stem}_mixed$suffix.spef
  }
  sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Clock balance on the guides
# ----------------------------------------------------------------------------
# The tree step pads the spine's root, each ring branch and each hold SRAM's
# chain on placement estimates. They are padded again here on the guides,
# with the clock fit: the spine and the rings to the lanes' flops at the
# slow corner, and each SRAM 45 ps ahead of its input registers at the fast
# corner. Pads are added or taken out at the centre end of each chain, so
# only short nets at the centre are routed again.
source $::env(AIC_LANE_CLOCK)
set corner      [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::route_pads 0
set lead 45.0

proc mean_arrival {pins corner} {
  return [mean [lmap pin $pins {clock_arrival $pin $corner}]]
}

# Delay of one pad at a corner, read on the spine root's chain.
proc pad_delay {corner} {
  set pad [[ord::get_db_block] findInst htree_pad_0]
  if {$pad eq "NULL"} {
    return [expr {$corner eq [lindex $::env(CORNERS) 0] ? 18.0 : 11.0}]
  }
  return [expr {[clock_arrival [sta::find_pin htree_pad_0/Y] $corner] - [clock_arrival [sta::find_pin htree_pad_0/A] $corner]}]
}

# Adds pads ahead of a load pin, beside the chain's last driver, or takes
# pads out of the chain ahead of it, by a signed count.
proc retune_chain {load count} {
  set block [ord::get_db_block]
  for {} {$count > 0} {incr count -1} {
    set source [$load getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    set name   htree_route_pad_[incr ::route_pads]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set inst   [odb::dbInst_create $block $::pad_master $name]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    $load disconnect
    $load connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
  }
  for {} {$count < 0} {incr count} {
    set output [$load getNet]
    set pad    [$output getFirstOutput]
    if {$pad eq "NULL"} break
    set pad [$pad getInst]
    if {[[$pad getMaster] getName] ne [$::pad_master getName] || ![string match htree_*pad_* [$pad getName]]} break
    set input [[$pad findITerm A] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getInst] ne $pad} {
        $pin disconnect
        $pin connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
}

proc apply_chains {changes} {
  if {![llength $changes]} return
  global_route -start_incremental
  foreach {load count} $changes {
    retune_chain $load $count
  }
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
}

# The last pad of the spine's and each ring's chain, and each SRAM's own
# driver, are then sized for the arrival closest to the goal, because one
# pad moves a chain by about 18 ps at the slow corner and 11 ps at the fast
# one. Every candidate size is tried on all chains at once, since the
# chains do not load each other.
proc size_chain_ends {ends sizes measure} {
  set best {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    dict for {group inst} $ends {
      $inst swapMaster $master
    }
    clock_estimate
    dict for {group inst} $ends {
      set miss [expr {abs([{*}$measure $group])}]
      if {![dict exists $best $group] || $miss < [lindex [dict get $best $group] 1]} {
        dict set best $group [list $master $miss $size]
      }
    }
  }
  dict for {group inst} $ends {
    $inst swapMaster [lindex [dict get $best $group] 0]
  }
  return $best
}

set block     [ord::get_db_block]
set ring_pins [ring_clock_pins]
set ::group_pins [dict create spine {}]
foreach pin [spine_clock_pins] {
  if {[dict exists $ring_pins $pin]} {
    dict lappend ::group_pins [dict get $ring_pins $pin] $pin
  } else {
    dict lappend ::group_pins spine $pin
  }
}
set heads [list htree_root spine]
foreach ring {east north south} {
  lappend heads htree_${ring}_0 $ring
}
set srams {}
foreach sram [macro_insts fakeram_256x128] {
  set name [string map {\\ {} [ _ ] _ . _} [$sram getName]]
  dict set srams [$sram getName] [list [$block findInst htree_sram_$name] [sram_input_registers $sram]]
}

# Misses of a group against its goal in ps, late positive
proc lane_flops {} {
  set corner [lindex $::env(CORNERS) 0]
  return [expr {[mean_arrival [macro_clock_pins aic_lane] $corner] + [dict get $::lane_flop_arrival $corner]}]
}
proc group_miss {group} {
  return [expr {[mean_arrival [dict get $::group_pins $group] [lindex $::env(CORNERS) 0]] - [lane_flops]}]
}
proc sram_miss {sram} {
  set corner [lindex $::env(CORNERS) end]
  set clock  [clock_arrival [sta::find_pin $sram/clk] $corner]
  set ahead  [mean_arrival [lindex [dict get $::sram_chains $sram] 1] $corner]
  return [expr {$ahead - $clock - $::sram_lead}]
}
set ::sram_chains $srams
set ::sram_lead   $lead

for {set round 1} {$round <= 2} {incr round} {
  clock_estimate
  set step    [pad_delay $corner]
  set changes {}
  foreach {head group} $heads {
    set miss  [group_miss $group]
    set count [expr {round(-$miss / $step)}]
    utl::info FLW 953 [format "Round %d, %s: %+.1f ps against the lanes' flops at %.1f ps at %s, %+d pads of %.1f ps" \
      $round $group $miss [lane_flops] $corner $count $step]
    if {$count != 0} {
      lappend changes [[$block findInst $head] findITerm A] $count
    }
  }
  apply_chains $changes

  clock_estimate
  set step    [pad_delay $hold_corner]
  set changes {}
  dict for {sram chain} $srams {
    set miss  [sram_miss $sram]
    set count [expr {round($miss / $step)}]
    utl::info FLW 954 [format "Round %d, %s: lead %+.1f ps against %.1f ps at %s, %+d pads of %.1f ps" \
      $round $sram $miss $lead $hold_corner $count $step]
    if {$count != 0} {
      lappend changes [[lindex $chain 0] findITerm A] $count
    }
  }
  apply_chains $changes
}

set ends {}
foreach {head group} $heads {
  set driver [[[[$block findInst $head] findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match htree_*pad_* [[$driver getInst] getName]]} {
    dict set ends $group [$driver getInst]
  }
}
dict for {group result} [size_chain_ends $ends {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} group_miss] {
  utl::info FLW 957 [format "%s: last pad %s, %.1f ps off the lanes' flops at %s" $group [lindex $result 2] \
    [lindex $result 1] $corner]
}
set ends {}
dict for {sram chain} $srams {
  dict set ends $sram [lindex $chain 0]
}
dict for {sram result} [size_chain_ends $ends {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} sram_miss] {
  utl::info FLW 958 [format "%s: driver %s, lead %.1f ps off %.1f ps at %s" $sram [lindex $result 2] \
    [lindex $result 1] $lead $hold_corner]
}

# A swapped master keeps its pins in place, so only the cells that
# legalization moves are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# As on the lane (route_clock_slew.tcl): the top routed on the rebuilt
# lane's views had 23 register clock pins over 60 ps at TT after detailed
# route (worst 83.9 ps at g_link[3].u_link.spine_data[118]). Nets to the
# lanes and hold SRAMs, whose leads the tree sets, are left, and so are the
# trunk and H-tree nets, which end on buffers. The mend edits the database
# directly, like the balance, so it runs ahead of the repair on the balanced
# clock, whose placement estimate clears the estimator's pending nets.
source [file join [file dirname [info script]] route_clock_slew.tcl]
proc feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set clock_slew_limit_ps 50.0
set clock_split_index 0
for {set round 1} {$round <= 3} {incr round} {
  set slow {}
  foreach entry [slow_clock_nets $clock_slew_limit_ps] {
    if {[feeds_macro [lindex $entry 0]]} {
      utl::info FLW 970 [format "Clock net %s (%.1f ps) feeds a lane or hold SRAM; left to the tree." \
        [[lindex $entry 0] getName] [lindex $entry 1]]
    } else {
      lappend slow $entry
    }
  }
  utl::info FLW 966 "Clock slew round $round: [llength $slow] nets over $clock_slew_limit_ps ps."
  if {![llength $slow]} break
  global_route -start_incremental
  set touched [mend_clock_slew $slow clock_split_index]
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_$round.rpt
  estimate_parasitics -global_routing
  report_mended_clocks $touched
  if {![llength $touched]} break
}
utl::info FLW 968 "Clock slew: [llength [slow_clock_nets $clock_slew_limit_ps]] nets over $clock_slew_limit_ps ps after the rounds, macro nets included."

# ----------------------------------------------------------------------------
# Repair on the balanced clock
# ----------------------------------------------------------------------------
# The route's repair ran before the balance, so setup and hold are repaired
# again, and the slew after the incremental route is checked once more. The
# repair reads the platform's values on every net, and runs ahead of the
# incremental route as in the flow's own step. The clock fit is read again
# for the report.
#
# The net replacement, pads and size trials above edit the database
# directly, and the estimator keeps every net that they touch as pending.
# Only a placement estimate empties that list, and repair_timing stops with
# EST-0104 (inconsistent parasitics state) while it holds any net, so the
# placement estimate runs first and the guides' estimate then replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
mixed_estimate

set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  utl::warn FLW 955 "Slew violations after the repair on the balanced clock: $slew_misses"
  report_check_types -max_slew -violators
} else {
  utl::info FLW 956 "No slew violations after the repair on the balanced clock"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
write_htree_report $::env(REPORTS_DIR)/5_htree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

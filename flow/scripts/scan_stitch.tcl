# ============================================================================
# scan_stitch.tcl : chain the scan flops by location
# ============================================================================
# Every scan flop's SE pin joins scan_en here, and each chain k runs from
# scan_in[k] to scan_out[k], for k in AIC_SCAN_CHAINS.
# The flops are cut into one band per chain, each band into an even number
# of strips, and the strips are walked back and forth, so that every chain
# starts and ends on the side of its ports. SDFH has only QN, so every
# chain inverts at each stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
    $pin connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Ports, flops and scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set chains      $::env(AIC_SCAN_CHAINS)
set port_buffer BUFx4_ASAP7_75t_R
set flops  {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    [$inst findITerm SE] connect $enable_net
  }
}
set first_port [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]

# Ports on the east or west edge take bands by height and strips walked
# across. Ports on the north or south edge take the transpose.
set port_x [expr {([$first_port xMin] + [$first_port xMax]) / 2}]
set port_y [expr {([$first_port yMin] + [$first_port yMax]) / 2}]
if {$port_x <= [$die xMin] || $port_x >= [$die xMax]} {
  set band_axis  1
  set walk_axis  0
  set port_side  [expr {$port_x >= [$die xMax] ? "high" : "low"}]
} else {
  set band_axis  0
  set walk_axis  1
  set port_side  [expr {$port_y >= [$die yMax] ? "high" : "low"}]
}

# ----------------------------------------------------------------------------
# Bands, strips and order
# ----------------------------------------------------------------------------
set by_band  [lsort -integer -index 1 [lmap inst $flops {
  list $inst [lindex [center $inst] $band_axis]}]]
set bands    [llength $chains]
set count    [llength $by_band]
set strip_um 5.0

# The band nearest each chain's input port is its own.
set ports_by_band [lsort -integer -index 1 [lmap chain $chains {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  list $chain [expr {$band_axis ? [$box yMin] : [$box xMin]}]}]]

set band 0
foreach entry $ports_by_band {
  set chain  [lindex $entry 0]
  set first  [expr {$band * $count / $bands}]
  set last   [expr {($band + 1) * $count / $bands - 1}]
  set members [lrange $by_band $first $last]
  if {![llength $members]} continue

  set extent [expr {([lindex [lindex $members end] 1] - [lindex [lindex $members 0] 1]) / double($dbu)}]
  set strips [expr {max(2, 2 * int(round($extent / (2 * $strip_um))))}]
  set order  {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members \
      [expr {$strip * [llength $members] / $strips}] \
      [expr {($strip + 1) * [llength $members] / $strips - 1}]]
    set walked [lsort -integer -index 1 [lmap item $part {
      list [lindex $item 0] [lindex [center [lindex $item 0]] $walk_axis]}]]
    # Even strips walk away from the ports and odd strips come back.
    set away [expr {$strip % 2 == 0}]
    if {($port_side eq "high") == $away} {
      set walked [lreverse $walked]
    }
    foreach item $walked {
      lappend order [lindex $item 0]
    }
  }

  # --------------------------------------------------------------------------
  # Connect
  # --------------------------------------------------------------------------
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties each scan output low. Its tie cell goes once it drives nothing.
  # The flow buffered the ports while the tie still drove them, and the last
  # QN net often feeds logic as well, so each chain ends on a port buffer of
  # its own.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set port_box [$scan_out getBBox]
  $buffer setLocation [expr {min(max([$port_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $dbu)}] \
    [expr {min(max([$port_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers [lmap pin [$tied getITerms] {$pin getInst}]
    if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 904 "Scan chain $chain: [llength $order] flops."
  incr band
}

# Buffers from timing-driven placement still lack supply pins.
global_connect

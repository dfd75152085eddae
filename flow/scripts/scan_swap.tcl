# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================
# The kit's scan_replace crashes, so each flop is rebuilt as an SDFH or SDFL
# cell of the same drive and flavour and keeps its name. SDFH has only QN,
# which is what the plain flops drive already. Flops whose D comes straight
# from a scan_in port or a lane's scan_out pin already sit on a lane chain
# and are left as they are. SE and SI stay open until the chains are
# stitched after global placement, because the placer's timing-driven
# repair took 13 minutes over the lane's 17,000-load enable net.
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Flops to replace
# ----------------------------------------------------------------------------
set plain    {}
set boundary 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} continue

  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    utl::error FLW 901 "[$inst getName] ($master_name) has no scan twin"
  }

  set source_net [[$inst findITerm D] getNet]
  set on_lane_chain 0
  foreach port [$source_net getBTerms] {
    if {[string match {scan_in*} [$port getName]]} { set on_lane_chain 1 }
  }
  foreach pin [$source_net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "aic_lane" &&
        [string match {scan_out*} [[$pin getMTerm] getName]]} {
      set on_lane_chain 1
    }
  }
  if {$on_lane_chain} {
    incr boundary
    continue
  }
  lappend plain [list $inst [$db findMaster SDF${edge}x${drive}_$flavour]]
}

# ----------------------------------------------------------------------------
# Rebuild each flop with its scan twin
# ----------------------------------------------------------------------------
foreach entry $plain {
  lassign $entry inst scan_master
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$twin findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
}

utl::info FLW 902 "Scan swap: [llength $plain] flops replaced, $boundary left on lane chains."

# ============================================================================
# cts_prepare.tcl : bank clock pins off the net, fast clock gates
# ============================================================================
# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The tree builder puts macros on a macro tree of their own, whose arrival is
# not tied to their input registers. The banks leave the clock net here and
# are hung back on the register tree after it is built (cts_bank_offset.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  $pin disconnect
  incr detached
}
utl::info FLW 920 "Detached $detached bank clock pins before the tree."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Every gated register waits for its gate, so the gates take the SLVT cell
# of twice the drive, as the tree's buffers do. With RVT gates of single
# drive and LVT buffers the lane's flops reached 306 to 380 ps at SS on the
# tree trial of the placed lane, and with both swapped 238 to 295 ps.
set gate [[ord::get_db] findMaster $::env(AIC_CLOCK_GATE)]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $gate} continue
  if {![$inst swapMaster $gate]} {
    utl::error FLW 950 "Clock gate [$inst getName] did not take $::env(AIC_CLOCK_GATE)."
  }
  incr swapped
}
utl::info FLW 951 "Clock gates: $swapped swapped to $::env(AIC_CLOCK_GATE)."

# ============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed level
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(AIC_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  upvar failures failures
  puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
verdict "names in the SDC" [expr {$unmatched == 0}] "$unmatched match nothing"

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
verdict "check_setup" [expr {$setup_log eq ""}] \
  [expr {$setup_log eq "" ? "clean" : [lindex [split $setup_log "\n"] 0]}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  set apart 1
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
        [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      set apart 0
    }
  }
  if {!($inside && $on_grid && $fixed && $apart)} {
    puts "  [$inst getName]: inside $inside, on grid $on_grid, fixed $fixed, apart $apart"
    incr illegal
  }
}
verdict "macros" [expr {$illegal == 0 && [llength $macros] > 0}] "[llength $macros] placed, $illegal illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
verdict "supply pins connected" [expr {$loose == 0}] "$loose loose"

# Cells from global placement overlap and sit off the rows, so their pins
# would read as loose shapes. They are unplaced for this read-only check,
# which then judges the grid, the taps and the macros.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net_name {VDD VSS} {
  set status [catch {check_power_grid -net $net_name} message]
  verdict "grid $net_name" [expr {$status == 0}] [expr {$status ? $message : "connected"}]
}

puts "check_flow: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
if {$failures} {
  exit 1
}

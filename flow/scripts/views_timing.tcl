# ============================================================================
# views_timing.tcl : block timing model at one corner
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {AIC_VIEWS_ODB AIC_VIEWS_SPEF AIC_VIEWS_SDC} {
  if {![file readable $::env($name)]} {
    error "views_timing: $name $::env($name) is missing"
  }
}
read_db   $::env(AIC_VIEWS_ODB)
read_spef $::env(AIC_VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Flow constraints without port drivers
# ----------------------------------------------------------------------------
# write_timing_model adds the clock port's driving cell to every arc. The
# lane's SDC leaves its drivers out when ::aic_views is set, but the top's
# has no such switch, so every set_driving_cell line is dropped here.
set ::aic_views 1
set ::clock_tree_built 1
set channel [open $::env(AIC_VIEWS_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
uplevel #0 [join $kept "\n"]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# One corner per session, so that the view keeps its own clock to output.
set corner $::env(CORNERS)
set design [[ord::get_db_block] getName]
set output $::env(AIC_VIEWS_OUT)
write_timing_model -library_name ${design}_$corner -cell_name $design $output

if {![file exists $output] || [file size $output] == 0} {
  error "views_timing: $output was not written"
}

# The SRAMs have a typical view only, so the model says so in its first line.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $srams} {
    lappend srams $master
  }
}
if {[llength $srams]} {
  set channel [open $output]
  set text [read $channel]
  close $channel
  set channel [open $output w]
  puts $channel "/* Timing through the SRAMs ([join [lsort $srams] {, }]) rests on the kit's typical-only\n\
    macro view, derated by 10%, so every such figure here is an estimate. */"
  puts -nonewline $channel $text
  close $channel
}
utl::info FLW 941 "Timing model of $design at $corner written to $output"

# ============================================================================
# lane_views.tcl : lane abstract and one-corner timing view
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# With ::aic_views set the SDC has no driver, because write_timing_model
# would add the clock driver's delay to every arc of the view.
set ::aic_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner per session, so the fast view keeps its own clock to output.
set corner $::env(CORNERS)
file mkdir $::env(AIC_VIEWS)
write_timing_model -library_name aic_lane_$corner -cell_name aic_lane \
  $::env(AIC_VIEWS)/aic_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(AIC_VIEWS)/aic_lane.lef
}

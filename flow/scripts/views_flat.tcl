# ============================================================================
# views_flat.tcl : both levels in one linked netlist
# ============================================================================
# Run in sta. The lane is linked from its own netlist at every instance, so
# the lane's timing model must not be among the libraries.
foreach name {AIC_VIEWS_LANE_NETLIST AIC_VIEWS_TOP_NETLIST} {
  if {![file readable $::env($name)]} {
    error "views_flat: $name $::env($name) is missing"
  }
}
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(AIC_VIEWS_LANE_NETLIST)
read_verilog $::env(AIC_VIEWS_TOP_NETLIST)
link_design aic

# Every lane instance must be the lane's netlist, not a black box.
set lanes [get_cells -filter "ref_name == aic_lane" *]
if {[llength $lanes] != 4} {
  error "views_flat: [llength $lanes] lane instances, 4 expected"
}
foreach lane $lanes {
  if {[get_property $lane is_hierarchical] ne "1" || [llength [get_cells -quiet [get_full_name $lane]/*]] == 0} {
    error "views_flat: [get_full_name $lane] is not linked to the lane netlist"
  }
}

set output $::env(AIC_VIEWS_OUT)
write_verilog $output
if {![file exists $output] || [file size $output] == 0} {
  error "views_flat: $output was not written"
}
puts "views_flat: [sta::network_leaf_instance_count] leaf instances, written to $output"

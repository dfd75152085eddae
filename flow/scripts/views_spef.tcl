# ============================================================================
# views_spef.tcl : extracted parasitics of the routed block
# ============================================================================
if {![file readable $::env(AIC_VIEWS_ODB)]} {
  error "views_spef: $::env(AIC_VIEWS_ODB) is missing"
}
read_db $::env(AIC_VIEWS_ODB)

# Extraction leaves a .totCap file in the working folder, which is the
# flow's own, so it runs from the objects folder.
cd $::env(OBJECTS_DIR)

# The kit's rules file holds one extraction corner (DensityRate 1), so one
# SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set output $::env(AIC_VIEWS_OUT)
write_spef $output
file delete [[ord::get_db_block] getName].totCap

if {![file exists $output] || [file size $output] == 0} {
  error "views_spef: $output was not written"
}
utl::info FLW 943 "Parasitics of [[ord::get_db_block] getName] written to $output"

# ============================================================================
# views_abstract.tcl : block abstract LEF
# ============================================================================
if {![file readable $::env(AIC_VIEWS_ODB)]} {
  error "views_abstract: $::env(AIC_VIEWS_ODB) is missing"
}
read_db $::env(AIC_VIEWS_ODB)

set output $::env(AIC_VIEWS_OUT)
write_abstract_lef -bloat_occupied_layers $output

if {![file exists $output] || [file size $output] == 0} {
  error "views_abstract: $output was not written"
}
utl::info FLW 942 "Abstract of [[ord::get_db_block] getName] written to $output"

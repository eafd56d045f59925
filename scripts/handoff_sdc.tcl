# one mode's constraints written out on the final database, with the port
# budgets' reference pins resolved, so that the file needs no helper
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
write_sdc -no_timestamp $::env(SDC_OUT)
utl::info FLW 321 "wrote $::env(SDC_OUT) from [file tail $::env(SDC_MODE)]"

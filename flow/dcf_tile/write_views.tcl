source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DESIGN_ODB)

# CONSTRAINTS
set ::timing_views 1
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
# The routed tile is timed on its extracted SPEF, read for the one corner of this session.
set stem [file rootname $::env(DESIGN_ODB)]
if { [file exists $stem.spef] } {
  read_spef -corner $::env(CORNERS) $stem.spef
} else {
  estimate_parasitics -placement
}

# A placed tile has no tree yet, so its clock stays ideal and the view carries no insertion delay.
if { ![string match 3_* [file tail $stem]] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
if { [env_var_equals WRITE_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}

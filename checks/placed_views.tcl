set check placed_views
source [file join [file dirname [info script]] common.tcl]

# INPUT
# A placed level gets a netlist and parasitics estimated from its placement, so that the flat checks can be
# developed before any level is routed. ESTIMATED=1 reads them and says that its figures are not extracted.
set database [require_file [path_setting DATABASE ""] "database"]
set output [path_setting CHECKS_OUT build/checks]/placed
file mkdir $output

foreach file [kit_liberty slow] {
  read_liberty $file
}
read_db $database
set design [[ord::get_db_block] getName]

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
if {$design eq "recorder_dcf"} {
  source $::project/flow/recorder_dcf/layer_rc.tcl
} else {
  source $::project/flow/common/wire_rc.tcl
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/$design.v
estimate_parasitics -placement -spef_file $output/$design.spef
puts "$check: $design from [file tail $database] written to $output"

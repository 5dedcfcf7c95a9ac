set check handoff_readback
source [file join [file dirname [info script]] common.tcl]
set handoff $::env(HANDOFF)
set corner $::env(CORNER)

foreach file [kit_liberty $corner] {
  read_liberty $file
}

# TILE
# The block's own Liberty is parsed here, where it does not meet the top's netlist of the same name.
if {$::env(SCOPE) eq "tile"} {
  read_liberty $handoff/recorder_dcf_$corner.lib
  puts "LIBERTY recorder_dcf_$corner.lib [llength [get_lib_pins */recorder_dcf/*]] pins"
  read_verilog $handoff/dcf_tile.v
  link_design dcf_tile
  read_spef $handoff/dcf_tile.spef
  report_parasitic_annotation
  exit
}

# TOP
set mode $::env(MODE)
read_liberty $handoff/dcf_tile_$corner.lib
read_verilog $handoff/recorder_dcf.v
link_design recorder_dcf
read_spef $handoff/recorder_dcf_$corner.spef
report_parasitic_annotation
read_sdc $handoff/recorder_dcf_${mode}_$corner.sdc
lassign [setup_warnings] setup_lines spare_pins
foreach line $setup_lines {
  puts $line
}
puts "check_setup: $spare_pins pins of cells matching $spare_pattern left out, because $spare_reason"
puts [format "SLACK %s %s setup %.1f hold %.1f" $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

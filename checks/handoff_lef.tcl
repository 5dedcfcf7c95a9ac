set handoff $::env(HANDOFF)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach design {recorder_dcf dcf_tile} {
  read_lef $handoff/$design.lef
}

set units [[ord::get_db] getDbuPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    puts [format "MACRO %s %.4f %.4f %d %s" [$master getName] [expr {double([$master getWidth]) / $units}] \
      [expr {double([$master getHeight]) / $units}] [llength $pins] [join $pins ,]]
  }
}

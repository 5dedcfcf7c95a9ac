source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/6_eco_start.tcl

# PICTURE
# The top after the ECO with its kept cells in grey and the cells that the ECO added drawn large in red,
# since a single cell is smaller than a pixel. The routes of the ECO's own nets are drawn in their layer's colour.
proc microns_box {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set shapes_file $::env(REPORTS_DIR)/recorder_dcf_eco_shapes.txt
set shapes [open $shapes_file w]
puts $shapes [microns_box die [$block getDieArea]]
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master isBlock]} {
    puts $shapes [microns_box sram [$inst getBBox]]
  } elseif {[dict exists $cells_before_eco [$inst getName]]} {
    puts $shapes [microns_box [expr {[$master getType] eq "CORE_WELLTAP" ? "tap" : "cell"}] [$inst getBBox]]
  } else {
    lappend added $inst
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![$shape isVia]} {
          puts $shapes [microns_box [[$shape getTechLayer] getName] $shape]
        }
      }
    }
  }
}
foreach inst $added {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $shapes [format "pin %.3f %.3f %.3f %.3f" [expr {$x - 0.75}] [expr {$y - 0.75}] [expr {$x + 0.75}] [expr {$y + 0.75}]]
}
close $shapes
utl::info FLW 1120 "ECO picture: [llength $added] added cells."
exec -ignorestderr $::env(PYTHON_EXE) $::env(COMMON_DIR)/layout_image.py $shapes_file \
  $::env(REPORTS_DIR)/recorder_dcf_eco.png

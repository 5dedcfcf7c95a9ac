source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DESIGN_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  utl::warn FLW 940 $text
}

# MACROS
set tiles [dict create]
set srams {}
set grid [[$block getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$master getName] eq "dcf_tile"} {
    regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> k
    dict set tiles $k $inst
  } else {
    lappend srams $inst
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid."
  }
}

# TILE ROW
# One row in index order from west to east, all R0 at one y, on the 1.728 by 8.64 um grid, channels of 10 um at most.
set channels {}
set row_bottom [[[dict get $tiles 0] getBBox] yMin]
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $tiles $k]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box yMin] != $row_bottom} {
    fail "[$inst getName] is not in R0 at the row's y."
  }
  if {[$box yMin] % [ord::microns_to_dbu 8.64] || [$box xMin] % [ord::microns_to_dbu 1.728]} {
    fail "[$inst getName] is off the 1.728 by 8.64 um tile grid."
  }
  if {$k > 0} {
    set channel [expr {[$box xMin] - [[[dict get $tiles [expr {$k - 1}]] getBBox] xMax]}]
    lappend channels [microns $channel]
    if {$channel <= 0 || $channel > [ord::microns_to_dbu 10]} {
      fail "Channel west of [$inst getName] is [microns $channel] um."
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set k 1} {$k < 8} {incr k} {
    set west [[dict get $tiles [expr {$k - 1}]] getBBox]
    set east [[dict get $tiles $k] getBBox]
    if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] && [$box yMin] < [$east yMax] && [$box yMax] > [$east yMin]} {
      fail "Row [$row getName] reaches into the channel west of tile $k."
    }
  }
}

# FACING PINS
# Every link pin on a tile's east edge must meet its partner on the next tile's west edge at the same y on
# the same layer, so that the link is one straight wire.
proc pin_shape {inst name} {
  set iterm [$inst findITerm $name]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  return [list [$box yMin] [$box yMax] [$layer getName]]
}

set facing_pairs 0
set links {ps1_out ps1_in ps2_out ps2_in bs_in bs_out cf_in cf_out}
for {set k 1} {$k < 8} {incr k} {
  set west [dict get $tiles [expr {$k - 1}]]
  set east [dict get $tiles $k]
  foreach {east_edge west_edge} $links {
    foreach mterm [[$west getMaster] getMTerms] {
      if {![regexp "^${east_edge}\\\[(\[0-9\]+)\\\]\$" [$mterm getName] -> bit]} continue
      set partner "${west_edge}\[$bit\]"
      if {[pin_shape $west [$mterm getName]] ne [pin_shape $east $partner]} {
        fail "[$west getName]/[$mterm getName] does not face [$east getName]/$partner."
      }
      incr facing_pairs
    }
  }
}

# SRAM PAIRS
# Each SRAM stands on the south edge and faces a logic channel with its pin edge: mirrored west of it, upright east.
set logic_channels {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] > [ord::microns_to_dbu 0.048]} {
    fail "[$inst getName] does not stand on the south edge."
  }
  set facing 0
  foreach other $srams {
    set other_box [$other getBBox]
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap > 0 && $gap < [ord::microns_to_dbu 20]} {
      set facing 1
      if {[$inst getOrient] eq "MY"} {
        lappend logic_channels [format %.3f [microns $gap]]
      }
    }
  }
  if {!$facing} {
    fail "[$inst getName] faces no logic channel."
  }
}

# FIGURES
# Utilization counts tile and SRAM outlines and the top's cells over the core less the tile channels. Spare
# cells count as cells, and spare flops are left out of the flops.
set spare_pattern [expr {[env_var_exists_and_non_empty SPARE_EXCLUDE] ? $::env(SPARE_EXCLUDE) : "spare_*"}]
set cell_count 0
set flop_count 0
set spare_count 0
set spare_flops 0
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[string match $spare_pattern [$inst getName]]} {
    incr spare_count
    if {[$master isSequential]} {
      incr spare_flops
    }
  } elseif {[$master isSequential]} {
    incr flop_count
  }
  if {[regexp {_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set channel_area [expr {[tcl::mathop::+ {*}$channels] * [microns [[[dict get $tiles 0] getMaster] getHeight]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($core_area - $channel_area)}]

estimate_parasitics -placement
utl::info FLW 943 [format "Top cells %d (%d sequential), %.0f um2 with taps; macros %.0f um2." \
  $cell_count $flop_count $cell_area $macro_area]
utl::info FLW 948 "$spare_count spare cells match $spare_pattern, and their $spare_flops flops are left out of the\
  sequential count, because spare flops have their clock, data and scan pins tied low, so they have no clock and no chain."
utl::info FLW 944 [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% of the core less the tile channels." \
  [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] [microns [$core dx]] [microns [$core dy]] $utilization]
utl::info FLW 945 [format "Threshold voltage: %.1f%% RVT, %.1f%% LVT, %.1f%% SLVT of the top cells." \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cell_count}}]]
utl::info FLW 946 "Tile channels [lsort -unique $channels] um, $facing_pairs facing link pin pairs aligned, SRAM logic channels [lsort $logic_channels] um."
utl::info FLW 947 [format "Worst setup slack %.1f ps at slow, worst hold slack %.1f ps at fast." \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}

# PICTURE
# Pins are far smaller than a pixel, so each is drawn as a square of 1.5 um.
set shapes [open $::env(RESULTS_DIR)/3_place_shapes.txt w]
set die [$block getDieArea]
puts $shapes "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dcf_tile"} {
    set kind tile
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $shapes "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set kind [expr {[$bterm getName] eq "clk" ? "clock" : "pin"}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $shapes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x - 0.75}] [expr {$y - 0.75}] [expr {$x + 0.75}] [expr {$y + 0.75}]]
  }
}
set bumps [open $::env(REPORTS_DIR)/bumps.txt]
foreach line [split [string trim [read $bumps]] "\n"] {
  lassign $line net x y size
  set half [expr {$size / 2}]
  puts $shapes [format "bump_%s %.3f %.3f %.3f %.3f" [string tolower $net] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
close $bumps
close $shapes
exec -ignorestderr $::env(PYTHON_EXE) [file join [file dirname [info script]] .. common layout_image.py] \
  $::env(RESULTS_DIR)/3_place_shapes.txt $::env(WORK_HOME)/recorder_dcf_placed.png

if {[llength $failures]} {
  utl::error FLW 941 "[llength $failures] floorplan checks failed."
}
utl::info FLW 942 "Floorplan checks passed."

set check utilization
source [file join [file dirname [info script]] common.tcl]

# The plan's figures are starting utilizations, so the placed databases are read. The outlines move on the
# 8.64 um tile grid, which lands the first placement within 2 points of the plan. A larger difference means
# that the area has changed and the outline must be sized again.
set tile_plan 62.0
set top_plan 56.0
set tolerance 2.0

set tile_results [path_setting TILE_RESULTS build/dcf_tile/results/asap7/dcf_tile/base]
set tile_database [require_file [path_setting TILE_DB $tile_results/3_place.odb] "tile database"]
set top_results [path_setting TOP_RESULTS build/recorder_dcf/results/asap7/recorder_dcf/base]
set top_database [require_file [path_setting TOP_DB $top_results/3_place.odb] "top database"]
open_report [path_setting REPORT [path_setting CHECKS_OUT build/checks]/$check.rpt]

proc load_block {path design} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    stop "$path holds [$block getName], not $design"
  }
  return $block
}

proc square_microns {block width height} {
  return [expr {double($width) * $height / [$block getDbUnitsPerMicron] ** 2}]
}

# Standard cells include taps, tie cells and spares. Fillers and decaps take free space, so they count as
# free. Returns the area of all standard cells, the area of the spares and the number of spares.
proc cell_area {block} {
  set area 0.0
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell [square_microns $block [$master getWidth] [$master getHeight]]
    set area [expr {$area + $cell}]
    if {[is_spare [$inst getName]]} {
      set spare_area [expr {$spare_area + $cell}]
      incr spares
    }
  }
  return [list $area $spare_area $spares]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# The plan's figure includes the spares, and the figure without them is given beside it.
proc check_figure {level utilization plan without spares spare_area} {
  report [format "%s: utilization %.1f%%, planned %.0f%%" $level $utilization $plan]
  report [format "%s: utilization %.1f%% without its %d cells matching %s (%.1f um2)" $level $without $spares \
    $::spare_pattern $spare_area]
  if {abs($utilization - $plan) > $::tolerance} {
    fail [format "%s: utilization %.1f%% is more than %.0f points from the planned %.0f%%" $level $utilization $::tolerance $plan]
  }
}

# TILE
set tile [load_block $tile_database dcf_tile]
set core [$tile getCoreArea]
set tile_core [square_microns $tile [$core dx] [$core dy]]
lassign [cell_area $tile] tile_cells tile_spare_area tile_spares
report "tile database [shown_path $tile_database]"
report [format "tile: standard cells with taps %.1f um2, core %.3f x %.3f um = %.1f um2" $tile_cells \
  [microns $tile [$core dx]] [microns $tile [$core dy]] $tile_core]
check_figure dcf_tile [expr {100.0 * $tile_cells / $tile_core}] $tile_plan \
  [expr {100.0 * ($tile_cells - $tile_spare_area) / $tile_core}] $tile_spares $tile_spare_area

# TOP
# Channels are the gaps between neighbouring tiles, over the tiles' height.
set top [load_block $top_database recorder_dcf]
set core [$top getCoreArea]
set top_core [square_microns $top [$core dx] [$core dy]]
set tiles [dict create]
set tile_outlines 0.0
set sram_outlines 0.0
set srams 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set area [square_microns $top [$master getWidth] [$master getHeight]]
  if {[$master getName] eq "dcf_tile"} {
    if {![regexp {g_tile\\?\[([0-7])\\?\]} [$inst getName] -> k]} {
      stop "tile instance [$inst getName] has no index"
    }
    dict set tiles $k [$inst getBBox]
    set tile_outlines [expr {$tile_outlines + $area}]
  } else {
    incr srams
    set sram_outlines [expr {$sram_outlines + $area}]
  }
}
if {[dict size $tiles] != 8 || $srams != 6} {
  stop "the top holds [dict size $tiles] tiles and $srams SRAMs, not 8 and 6"
}
set channels 0.0
for {set k 1} {$k < 8} {incr k} {
  set west [dict get $tiles [expr {$k - 1}]]
  set east [dict get $tiles $k]
  set width [expr {[$east xMin] - [$west xMax]}]
  if {$width <= 0} {
    stop "tiles [expr {$k - 1}] and $k overlap or abut"
  }
  set channels [expr {$channels + [square_microns $top $width [expr {[$east yMax] - [$east yMin]}]]}]
}
lassign [cell_area $top] top_cells top_spare_area top_spares
set used [expr {$tile_outlines + $sram_outlines + $top_cells}]
set free [expr {$top_core - $channels}]
report "top database [shown_path $top_database]"
report [format "top: tile outlines %.1f um2, SRAM outlines %.1f um2, standard cells with taps %.1f um2, together %.1f um2" \
  $tile_outlines $sram_outlines $top_cells $used]
report [format "top: core %.3f x %.3f um = %.1f um2, less seven channels of %.1f um2, leaves %.1f um2" \
  [microns $top [$core dx]] [microns $top [$core dy]] $top_core $channels $free]
check_figure recorder_dcf [expr {100.0 * $used / $free}] $top_plan \
  [expr {100.0 * ($used - $top_spare_area) / $free}] $top_spares $top_spare_area
finish

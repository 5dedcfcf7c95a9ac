# SPARE CELLS AND REVISION TIES OF THE TOP
# Runs after global placement (POST_GLOBAL_PLACE_TCL), when the scan chains are stitched. The port and
# scan buffers that global placement added get their supplies, the revision field's tie pairs are fixed
# next to the register file's read multiplexer, and the spare clusters are made. The cells take the
# level's first threshold voltage (RVT) and its scan flop, SDFHx1.
#
# Clusters, by name:
# - spare_gXY: a regular grid of 40 x 35 um under the tile row, from x = 20 um and y = 19 um up to
#   y = 124 um, the feeder band under the row. It covers the three SRAM logic channels, the calibration
#   and register file area and the AXI and adc/dac port areas. A node is kept when a standard cell or a
#   signal pin lies within 30 um of it at global placement; a node on an SRAM moves to the nearest free
#   spot.
# - spare_nK: six along the band of dec_* port buffers between the tiles and the north edge.
# - spare_w, spare_e: the west and east margins beside tiles 0 and 7, at the mean height of the cells
#   placed there (the middle of the margin if there are none).
# - spare_aK: added where a standard cell or a signal pin is still more than 29 um from every cluster,
#   which keeps 1 um of the 30 um limit for the cells that detailed placement and the repairs move or add.
# - spare_bK: a bank of eight, two columns of four, around the mean place of the register file's cells,
#   for one new 16-bit field with its logic and hold delay.
set here [file dirname [info script]]
source $here/../common/connect_supplies.tcl
source $here/../common/spares.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]

# PLACED LOGIC
# Centres of the movable standard cells at global placement, and the tile outlines.
set cells {}
set tiles {}
set register_file {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr { ([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0 }]
  set y [expr { ([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0 }]
  if { [$master getName] eq "dcf_tile" } {
    lappend tiles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] \
      [spare_um [$box yMax]]]
    continue
  }
  if { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" } continue
  lappend cells [list $x $y]
  if { [string match u_register_file.* [$inst getName]] } {
    lappend register_file [list $x $y]
  }
}
# Signal pins too, because the repair after global placement buffers a long port net next to its pin,
# where no cell may stand yet (the scan_en pin's wire buffers at the south edge).
set reach $cells
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  set box [$bterm getBBox]
  lappend reach [list [expr { ([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0 }] \
    [expr { ([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0 }]]
}

if { [llength $tiles] != 8 } {
  utl::error FLW 1210 "spare cells: [llength $tiles] tiles, not 8"
}
set tiles [lsort -real -index 0 $tiles]
lassign [lindex $tiles 0] west_x0 row_y0 west_x1 row_y1
lassign [lindex $tiles end] east_x0 - east_x1

proc mean_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr { $sx + [lindex $point 0] }]
    set sy [expr { $sy + [lindex $point 1] }]
  }
  return [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
}

proc near_any {x y points limit} {
  foreach point $points {
    if { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# REVISION TIES
# The tie pairs of the revision field go side by side in one row next to the mean place of the cells
# that read them, and are fixed. PRE_FLOORPLAN_TCL made them dont_touch, so global_connect has skipped
# them until now; spare_create connects their supplies with the spares'.
set ties {}
set readers {}
foreach inst [$block getInsts] {
  if { [string match u_register_file.u_revision.* [$inst getName]] } {
    lappend ties $inst
  }
}
if { [llength $ties] != 16 } {
  utl::error FLW 1211 "revision ties: [llength $ties] cells, not 16"
}
set pairs {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  set pair {}
  foreach side {hi lo} {
    set found ""
    foreach inst $ties {
      if { [regexp "g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_tie_$side\$" [$inst getName]] } {
        set found $inst
      }
    }
    if { $found eq "" } {
      utl::error FLW 1212 "revision ties: no u_tie_$side for bit $bit"
    }
    lappend pair $found
    foreach iterm [$found getITerms] {
      set net [$iterm getNet]
      if { [$iterm getSigType] ne "SIGNAL" || $net eq "NULL" } continue
      foreach load [$net getITerms] {
        if { [$load getInst] ne $found } {
          set box [[$load getInst] getBBox]
          lappend readers [list [expr { ([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0 }] \
            [expr { ([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0 }]]
        }
      }
    }
  }
  lappend pairs {*}$pair
}
if { [llength $readers] == 0 } {
  utl::error FLW 1213 "revision ties: no cell reads them"
}
lassign [mean_of $readers] tie_x tie_y
spare_rows_init
set width 0
foreach inst $pairs {
  set width [expr { $width + [[$inst getMaster] getWidth] }]
}
set spot [spare_find_spot [spare_dbu $tie_x] [spare_dbu $tie_y] [list $width]]
set x [lindex $spot 1]
foreach inst $pairs {
  spare_place $inst [lindex $spot 0] $x
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}
set location [[lindex $pairs 0] getLocation]
set tie_record [open $::env(RESULTS_DIR)/revision_ties.tsv w]
puts $tie_record "instance\tmaster\tx_um\ty_um\torient"
foreach inst $pairs {
  set location [$inst getLocation]
  puts $tie_record [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [spare_um [lindex $location 0]] [spare_um [lindex $location 1]] [$inst getOrient]]
}
close $tie_record
utl::info FLW 1214 [format "revision ties: 8 pairs at (%.3f, %.3f), %d reading pins around (%.1f, %.1f)" \
  [spare_um [lindex $spot 1]] [spare_um [lindex [lindex $::spare_rows [lindex $spot 0]] 0]] [llength $readers] \
  $tie_x $tie_y]

# CLUSTER CENTRES
set centres {}
set kept {}
set xs {}
for { set x 20.0 } { $x <= $core_x1 - 10.0 } { set x [expr { $x + 40.0 }] } {
  lappend xs $x
}
set ys {}
for { set y 124.0 } { $y >= $core_y0 + 10.0 } { set y [expr { $y - 35.0 }] } {
  lappend ys $y
}
set ys [lsort -real $ys]
set ix 0
foreach x $xs {
  set iy 0
  foreach y $ys {
    if { [near_any $x $y $reach 30.0] } {
      lappend centres [list [format spare_g%d%d $ix $iy] $x $y]
    }
    incr iy
  }
  incr ix
}
set north_y [expr { ($row_y1 + $core_y1) / 2.0 }]
for { set k 0 } { $k < 6 } { incr k } {
  lappend centres [list spare_n$k [expr { $west_x0 + ($east_x1 - $west_x0) * ($k + 0.5) / 6.0 }] $north_y]
}
foreach side {w e} x0 [list $core_x0 $east_x1] x1 [list $west_x0 $core_x1] {
  set margin {}
  foreach cell $cells {
    lassign $cell x y
    if { $x >= $x0 && $x <= $x1 && $y >= $row_y0 && $y <= $row_y1 } {
      lappend margin $cell
    }
  }
  if { [llength $margin] } {
    set y [lindex [mean_of $margin] 1]
  } else {
    set y [expr { ($row_y0 + $row_y1) / 2.0 }]
  }
  lappend centres [list spare_$side [expr { ($x0 + $x1) / 2.0 }] $y]
}

lassign [mean_of $register_file] bank_x bank_y
set k 0
foreach dx {-5.0 5.0} {
  foreach dy {-6.0 -2.0 2.0 6.0} {
    lappend centres [list spare_b$k [expr { $bank_x + $dx }] [expr { $bank_y + $dy }]]
    incr k
  }
}

# Greedy cover of what the grid, the band, the margins and the bank leave out, worst cell or pin first.
set points {}
foreach centre $centres {
  lappend points [lrange $centre 1 2]
}
set added 0
while 1 {
  set worst ""
  set worst_distance 29.0
  foreach cell $reach {
    lassign $cell x y
    set nearest 1e9
    foreach point $points {
      set nearest [expr { min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y)) }]
    }
    if { $nearest > $worst_distance } {
      set worst $cell
      set worst_distance $nearest
    }
  }
  if { $worst eq "" } break
  lappend centres [list spare_a$added {*}$worst]
  lappend points $worst
  incr added
  if { $added > 20 } {
    utl::error FLW 1215 "spare cells: more than 20 clusters added to the grid"
  }
}
utl::info FLW 1216 [format "spare cells: %d clusters with %d added and the bank around (%.1f, %.1f)" \
  [llength $centres] $added $bank_x $bank_y]

# The bank goes first, so that it takes the places nearest the register file.
set bank [lsearch -all -inline -glob -index 0 $centres spare_b*]
set ordered [concat $bank [lsearch -all -inline -not -glob -index 0 $centres spare_b*]]
spare_create $ordered R $::env(RESULTS_DIR)/spares.tsv $pairs

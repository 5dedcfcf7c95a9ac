# SPARE CELLS OF THE TILE
# Runs after global placement (POST_GLOBAL_PLACE_TCL), when the scan chains are stitched. The port and
# scan buffers that global placement added get their supplies, and 18 spare clusters are made: two columns
# of nine along the tile's height, at a quarter and three quarters of the core's width, so that every
# point of the core is within 11.8 um of a cluster's centre (15 um allowed). The cells take the level's
# first threshold voltage (LVT) and its scan flop, SDFHx1.
set here [file dirname [info script]]
source $here/../common/connect_supplies.tcl
source $here/../common/spares.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [spare_um [$core xMin]]
set y0 [spare_um [$core yMin]]
set width [spare_um [$core dx]]
set height [spare_um [$core dy]]
set centres {}
set k 0
foreach column {0 1} {
  for { set row 0 } { $row < 9 } { incr row } {
    incr k
    lappend centres [list [format spare_c%02d $k] [expr { $x0 + $width * (0.25 + 0.5 * $column) }] \
      [expr { $y0 + $height * ($row + 0.5) / 9.0 }]]
  }
}
spare_create $centres L $::env(RESULTS_DIR)/spares.tsv

# The flow sources this hook inside a procedure, so what the procedures below share is global.
global block clock_master rows_at fixed_at

# CELLS
# The trunk, the port buffers and the taps all use the tile's own clock buffer in LVT, so that the
# strip's delay follows the tile's insertion delay from corner to corner.
set block [ord::get_db_block]
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc make_buffer {name input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::clock_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# FREE SITES
# Rows and the taps, endcaps and fixed cells in them, by the rows' y.
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set fixed_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The left edge of a cell of this width centred near x in a row at y, on the site grid, or "" where no
# row holds it or it would overlap a fixed cell.
proc free_left {x y width} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
    if {[dict exists $::fixed_at $y]} {
      foreach span [dict get $::fixed_at $y] {
        lassign $span x0 x1
        if {$left < $x1 && $x0 < $left + $width} {
          return ""
        }
      }
    }
    return [list $left [$row getOrient]]
  }
  return ""
}

proc fix_at {inst left bottom orient} {
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::fixed_at $bottom [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
}

proc row_pitch {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

proc nearest_row_y {y} {
  set bottom [[[ord::get_db_block] getCoreArea] yMin]
  return [expr {$bottom + round(double($y - $bottom) / [row_pitch]) * [row_pitch]}]
}

# Places cells centred on their x values, all in one row: the row at y if every cell finds free sites
# there, else the nearest row up or down where they all do. A trunk level is placed together, so that
# its cells keep their symmetry in x.
proc place_level {insts xs y} {
  set base [nearest_row_y $y]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set bottom [expr {$base + $step * [row_pitch]}]
    set places [lmap inst $insts x $xs {free_left $x $bottom [[$inst getMaster] getWidth]}]
    if {"" ni $places} {
      foreach inst $insts place $places {
        fix_at $inst [lindex $place 0] $bottom [lindex $place 1]
      }
      return
    }
  }
  utl::error FLW 951 "No free row near y [microns $y] um for [[lindex $insts 0] getName]."
}

# Places one cell on the free sites nearest x and y, for the taps, which need no symmetry.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set base [nearest_row_y $y]
  set best {}
  for {set step -40} {$step <= 40} {incr step} {
    set bottom [expr {$base + $step * [row_pitch]}]
    for {set shift 0} {$shift <= 400} {incr shift} {
      set place [free_left [expr {$x + $shift * $site}] $bottom $width]
      if {$place eq ""} {
        set place [free_left [expr {$x - $shift * $site}] $bottom $width]
      }
      if {$place ne ""} {
        set cost [expr {abs([lindex $place 0] + $width / 2 - $x) + abs($bottom - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost [lindex $place 0] $bottom [lindex $place 1]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 952 "No free site near [microns $x] [microns $y] um for [$inst getName]."
  }
  fix_at $inst {*}[lrange $best 1 end]
}

# SINKS
# The tile clock pins are the trunk's sinks. The SRAM clock pins leave the clock now and join the
# register tree after it is built, so that the tree builder gives them no macro tree of their own.
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "dcf_tile"} {
    lappend tile_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend strip_sinks $iterm
  }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 6} {
  utl::error FLW 953 "clk reaches [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins, expected 8 and 6."
}
foreach iterm [concat $tile_pins $sram_pins $strip_sinks] {
  $iterm disconnect
}

# TRUNK GEOMETRY
# The trunk runs through the middle of the feeder band, between the SRAM tops and the tile row. Each
# node lies midway between its two children, from the sorted tile pins up to the root.
set tile_pins [lsort -command {apply {{a b} {expr {[lindex [centre [$a getBBox]] 0] - [lindex [centre [$b getBBox]] 0]}}}} $tile_pins]
set row_bottom [tcl::mathfunc::min {*}[lmap iterm $tile_pins {[[$iterm getInst] getBBox] yMin}]]
set band_bottom [tcl::mathfunc::max {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] yMax}]]
set trunk_y [expr {($band_bottom + $row_bottom - [$clock_master getHeight]) / 2}]

set levels [list [lmap iterm $tile_pins {lindex [centre [$iterm getBBox]] 0}]]
while {[llength [lindex $levels 0]] > 1} {
  set parents {}
  foreach {left right} [lindex $levels 0] {
    lappend parents [expr {($left + $right) / 2}]
  }
  set levels [linsert $levels 0 $parents]
}
for {set level 1} {$level < [llength $levels]} {incr level} {
  foreach parent [lindex $levels [expr {$level - 1}]] {left right} [lindex $levels $level] {
    if {$left + $right != 2 * $parent} {
      utl::error FLW 954 "Trunk level $level is not symmetric about [microns $parent] um."
    }
  }
}

# PORT BUFFER
# clk enters in the logic channel nearest the middle of the SRAM group, and its buffer stands at the
# channel's foot. Its net rises through the channel on M5 and above to the trunk's root.
set pin_x [lindex [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 0]
set rise_net [make_clock_net clk_rise]
set port_buffer [make_buffer clk_port_buffer $clock_net $rise_net]
place_level $port_buffer $pin_x [[$block getCoreArea] yMin]

# TRUNK
# Level 0 is the root. Level L has 2^L buffers in the trunk's row, except the last, whose buffers stand
# in the top row of the band, each right under its tile's clock pin.
set parent_nets [list $rise_net]
set last [expr {[llength $levels] - 1}]
for {set level 0} {$level <= $last} {incr level} {
  set insts {}
  set nets {}
  foreach x [lindex $levels $level] {
    set index [llength $insts]
    set net [make_clock_net clk_trunk_${level}_$index]
    lappend insts [make_buffer clk_trunk_buffer_${level}_$index [lindex $parent_nets [expr {$index / 2}]] $net]
    lappend nets $net
  }
  set y [expr {$level == $last ? $row_bottom - [$clock_master getHeight] : $trunk_y}]
  place_level $insts [lindex $levels $level] $y
  set parent_nets $nets
}
foreach iterm $tile_pins net $parent_nets {
  $iterm connect $net
}

# STRIP FEEDS
# One feed buffer beside each tile's last trunk buffer takes the strip's clock for the tile's column,
# so that every trunk leaf drives the same load, its tile pin and one feed buffer. Flops behind a clock
# gate sit a gate and a second tree deeper than the others, so the clock gates take their clock from a
# feed beside the root instead, which is earlier by the three lower trunk levels.
set feed_nets {}
set feed_buffers {}
foreach net $parent_nets {
  set index [llength $feed_nets]
  set feed [make_clock_net clk_feed_$index]
  lappend feed_buffers [make_buffer clk_feed_buffer_$index $net $feed]
  lappend feed_nets $feed
}
place_level $feed_buffers [lindex $levels $last] [expr {$row_bottom - 2 * [$clock_master getHeight]}]

set root_feed [make_clock_net clk_feed_root]
set root_feed_buffer [make_buffer clk_feed_buffer_root [[[$block findInst clk_trunk_buffer_0_0] findITerm Y] getNet] $root_feed]
place_level $root_feed_buffer [lindex $levels 0] [expr {$trunk_y - [$clock_master getHeight]}]

# STRIP TAPS
# Each free-running strip flop joins the column of the tile pin nearest to it in x, and the column's
# flops share a tap. Every clock gate gets a tap of its own on the root's feed, so that the registers
# behind each gate can be balanced on their own after the tree is built.
set columns [lindex $levels $last]
set groups [dict create]
foreach iterm $strip_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set groups "gate [$inst getName]" [list $iterm]
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set distances [lmap column $columns {expr {abs($column - $x)}}]
  dict lappend groups "column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]" $iterm
}

set tree_nets {}
set gate_index 0
foreach key [lsort [dict keys $groups]] {
  lassign $key kind where
  set sinks [dict get $groups $key]
  if {$kind eq "column"} {
    set name clk_tap_${where}_flops
    set feed [lindex $feed_nets $where]
  } else {
    set name clk_tap_gate_$gate_index
    set feed $root_feed
    incr gate_index
  }
  set tap [make_clock_net $name]
  set buffer [make_buffer [regsub {^clk_tap_} $name clk_tap_buffer_] $feed $tap]
  foreach iterm $sinks {
    $iterm connect $tap
  }
  set xs [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 1}]
  place_near $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[llength $sinks] > 1} {
    lappend tree_nets $name
  }
  utl::info FLW 955 "$name: [llength $sinks] sinks ([expr {$kind eq "gate" ? $where : "column $where"}]), fed by [$feed getName]."
}

# GATED TREES
# With a list of nets the tree builder builds below a clock gate only if its output is listed too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# BUS CLOCK
# s_axi_aclk gets a port buffer at its pin on the east edge and one tap over the register file. Its
# delay is matched to the strip's after the tree.
set bus_net [[$block findBTerm s_axi_aclk] getNet]
set bus_sinks [$bus_net getITerms]
foreach iterm $bus_sinks {
  $iterm disconnect
}
set bus_buffered [make_clock_net s_axi_aclk_buffered]
set bus_port_buffer [make_buffer s_axi_aclk_port_buffer $bus_net $bus_buffered]
lassign [centre [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]] pin_x pin_y
place_near $bus_port_buffer $pin_x $pin_y
set bus_tap [make_clock_net s_axi_aclk_tap]
set bus_tap_buffer [make_buffer s_axi_aclk_tap_buffer $bus_buffered $bus_tap]
foreach iterm $bus_sinks {
  $iterm connect $bus_tap
}
set xs [lmap iterm $bus_sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
set ys [lmap iterm $bus_sinks {lindex [centre [[$iterm getInst] getBBox]] 1}]
place_near $bus_tap_buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
lappend tree_nets [$bus_tap getName]

# TREE BUILDER
# Only the listed nets get a tree, so the trunk above them stays as placed. The flags are those that
# the flow passes when CTS_ARGS is unset, and level balancing, without which the gated trees ended with
# leaves at two and three levels.
global_connect
set_dont_touch [get_cells {clk_port_buffer clk_trunk_buffer_* s_axi_aclk_port_buffer}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list [$clock_master getName] -clk_nets $tree_nets]
utl::info FLW 956 "Trunk of [llength $levels] levels at y [microns $trunk_y] um, [llength $tree_nets] nets left to the tree builder."

# SPARE CELLS
# Procedures that create a level's spare clusters after scan stitching and global placement, fixed on legal
# sites, and write the record that the own spare check compares with the final database. The level's
# script (flow/dcf_tile/spares.tcl, flow/recorder_dcf/spares.tcl) chooses the cluster centres.
#
# A cluster is 17 cells: two scan flops of the level's register type, two each of NAND2, NOR2, INV, BUF and
# HB1 delay cells, one each of AOI22, OAI22, XOR2 and AO22 (a mux with one of the inverters), and the
# cluster's own TIELO. Every input pin is tied to that TIELO and every output is left open, so a spare has no
# clock load, does not switch and is on no scan chain. Gates and the tie cell are dont_touch; the flops are
# not, because a dont_touch flop stops the tree builder (ODB-0370). All cells and the tie net are FIRM, so
# detailed placement and the repairs place the logic around them.

# The cells of one cluster in two rows, each entry {kind master_base}. The first row holds the flops.
proc spare_cluster_rows {} {
  return [list \
    {{flop1 SDFHx1} {flop2 SDFHx1} {xor2 XOR2x1} {aoi22 AOI22x1}} \
    {{oai22 OAI22x1} {ao22 AO22x1} {nand2_1 NAND2x1} {nand2_2 NAND2x1} {nor2_1 NOR2x1} {nor2_2 NOR2x1} \
       {inv_1 INVx1} {inv_2 INVx1} {buf_1 BUFx2} {buf_2 BUFx2} {hb_1 HB1xp67} {hb_2 HB1xp67} {tielo TIELOx1}}]
}

proc spare_master {base vt} {
  set name ${base}_ASAP7_75t_$vt
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 1201 "spare cells: master $name is not loaded"
  }
  return $master
}

proc spare_dbu {microns} {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc spare_um {dbu} {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# OCCUPANCY
# For each row, the x intervals that fixed objects take: blocks with their halos, fixed standard cells (taps,
# earlier spares, the revision ties) and placement blockages. Movable cells are still overlapping at global
# placement, and detailed placement moves them around what is fixed.
proc spare_rows_init {} {
  global spare_rows spare_busy
  set block [ord::get_db_block]
  # Rows cut by blocks come as several segments at one height: one entry for each height, with its segments.
  array set segments {}
  array set shape {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend segments($y) [list [$box xMin] [$box xMax]]
    set shape($y) [list [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set spare_rows {}
  foreach y [lsort -integer [array names segments]] {
    lassign $shape($y) y1 orient site
    lappend spare_rows [list $y $y1 [lsort -integer -index 0 $segments($y)] $orient $site]
  }
  array unset spare_busy
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if { ![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED COVER} } {
      continue
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      set xl [expr { $xl - [$halo xMin] }]
      set yl [expr { $yl - [$halo yMin] }]
      set xh [expr { $xh + [$halo xMax] }]
      set yh [expr { $yh + [$halo yMax] }]
    }
    spare_mark $xl $yl $xh $yh
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spare_mark {xl yl xh yh} {
  global spare_rows spare_busy
  set index 0
  foreach row $spare_rows {
    lassign $row ry0 ry1
    if { $ry1 > $yl && $ry0 < $yh } {
      lappend spare_busy($index) [list $xl $xh]
    }
    incr index
  }
}

# The free intervals of a row, as {xl xh} pairs on its sites.
proc spare_free {index} {
  global spare_rows spare_busy
  lassign [lindex $spare_rows $index] ry0 ry1 segments orient site
  set busy {}
  if { [info exists spare_busy($index)] } {
    set busy [lsort -integer -index 0 $spare_busy($index)]
  }
  set snapped {}
  foreach segment $segments {
    lassign $segment sx0 sx1
    set x $sx0
    set free {}
    foreach interval $busy {
      lassign $interval bl bh
      if { $bh <= $x || $bl >= $sx1 } continue
      if { $bl > $x } {
        lappend free [list $x $bl]
      }
      set x $bh
    }
    if { $x < $sx1 } {
      lappend free [list $x $sx1]
    }
    # Snap each interval inwards to the segment's sites.
    foreach interval $free {
      lassign $interval fl fh
      set fl [expr { $sx0 + int(ceil(double($fl - $sx0) / $site)) * $site }]
      set fh [expr { $sx0 + int(floor(double($fh - $sx0) / $site)) * $site }]
      if { $fh > $fl } {
        lappend snapped [list $fl $fh]
      }
    }
  }
  return $snapped
}

# The x on the row's sites nearest to want at which width fits in one free interval, or "".
proc spare_fit {index want width} {
  set best ""
  foreach interval [spare_free $index] {
    lassign $interval fl fh
    if { $fh - $fl < $width } continue
    set x $want
    if { $x < $fl } { set x $fl }
    if { $x + $width > $fh } { set x [expr { $fh - $width }] }
    # Back onto a site, counted from the interval's start, which is on one.
    set site [lindex [lindex $::spare_rows $index] 4]
    set x [expr { $fl + (($x - $fl) / $site) * $site }]
    if { $best eq "" || abs($x - $want) < abs($best - $want) } {
      set best $x
    }
  }
  return $best
}

# Places a group of rows of cells (widths in dbu) whose centre is nearest to (cx, cy), on adjacent rows, and
# returns {first_row_index x_left_of_each_row...} or stops the flow if nothing fits within the search window.
proc spare_find_spot {cx cy widths {window_um 40}} {
  global spare_rows
  set nrows [llength $widths]
  set window [spare_dbu $window_um]
  set best ""
  set best_distance ""
  set count [llength $spare_rows]
  for { set index 0 } { $index + $nrows <= $count } { incr index } {
    set y0 [lindex [lindex $spare_rows $index] 0]
    set y1 [lindex [lindex $spare_rows [expr { $index + $nrows - 1 }]] 1]
    # The rows must touch.
    set touching 1
    for { set k 1 } { $k < $nrows } { incr k } {
      if { [lindex [lindex $spare_rows [expr { $index + $k }]] 0] \
             != [lindex [lindex $spare_rows [expr { $index + $k - 1 }]] 1] } {
        set touching 0
      }
    }
    if { !$touching } continue
    set dy [expr { ($y0 + $y1) / 2.0 - $cy }]
    if { abs($dy) > $window } continue
    set xs {}
    set worst 0
    set ok 1
    for { set k 0 } { $k < $nrows } { incr k } {
      set width [lindex $widths $k]
      set want [expr { round($cx - $width / 2.0) }]
      set x [spare_fit [expr { $index + $k }] $want $width]
      if { $x eq "" || abs($x - $want) > $window } {
        set ok 0
        break
      }
      lappend xs $x
      set worst [expr { max($worst, abs($x - $want)) }]
    }
    if { !$ok } continue
    set distance [expr { hypot($worst, $dy) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [concat $index $xs]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 1202 [format "spare cells: no free spot within %.0f um of (%.3f, %.3f)" $window_um \
      [spare_um $cx] [spare_um $cy]]
  }
  return $best
}

proc spare_place {inst index x} {
  global spare_rows
  lassign [lindex $spare_rows $index] ry0 ry1 segments orient
  $inst setOrient $orient
  $inst setLocation $x $ry0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_signal_mterms {master io_type} {
  set found {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type } {
      lappend found $mterm
    }
  }
  return $found
}

# Creates cluster NAME with its centre near (x_um, y_um). Returns its record lines.
proc spare_cluster {name x_um y_um vt} {
  set block [ord::get_db_block]
  set rows [spare_cluster_rows]
  set widths {}
  foreach row $rows {
    set width 0
    foreach cell $row {
      set width [expr { $width + [[spare_master [lindex $cell 1] $vt] getWidth] }]
    }
    lappend widths $width
  }
  set spot [spare_find_spot [spare_dbu $x_um] [spare_dbu $y_um] $widths]
  set first [lindex $spot 0]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  $tie_net setSigType SIGNAL
  set records {}
  set insts {}
  set k 0
  foreach row $rows {
    set x [lindex $spot [expr { $k + 1 }]]
    foreach cell $row {
      lassign $cell kind base
      set master [spare_master $base $vt]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      spare_place $inst [expr { $first + $k }] $x
      set x [expr { $x + [$master getWidth] }]
      lappend insts [list $inst $kind]
    }
    incr k
  }
  foreach entry $insts {
    lassign $entry inst kind
    set master [$inst getMaster]
    if { $kind eq "tielo" } {
      set pin [lindex [spare_signal_mterms $master OUTPUT] 0]
      [$inst findITerm [$pin getName]] connect $tie_net
    } else {
      # The flops' CLK is a CLOCK pin, so every input but the supplies is taken.
      foreach pin [$master getMTerms] {
        if { [$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND} } {
          [$inst findITerm [$pin getName]] connect $tie_net
        }
      }
    }
    if { ![string match "flop*" $kind] } {
      lappend ::spare_untouchable $inst
    }
    set location [$inst getLocation]
    lappend records [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name [$inst getName] [$master getName] \
      [spare_um [lindex $location 0]] [spare_um [lindex $location 1]] [$inst getOrient]]
  }
  lappend ::spare_untouchable_nets $tie_net
  return $records
}

# Creates every cluster of CENTRES, a list of {name x_um y_um}, and writes the record to RECORD. KEEP
# names other dont_touch cells that need their supplies too.
proc spare_create {centres vt record {keep {}}} {
  foreach inst $keep {
    $inst setDoNotTouch 0
  }
  set ::spare_untouchable $keep
  set ::spare_untouchable_nets {}
  spare_rows_init
  set lines [list "cluster\tinstance\tmaster\tx_um\ty_um\torient"]
  foreach centre $centres {
    lassign $centre name x y
    lappend lines {*}[spare_cluster $name $x $y $vt]
  }
  # Supplies first: global_connect skips a dont_touch cell.
  global_connect
  foreach inst $::spare_untouchable {
    $inst setDoNotTouch 1
  }
  foreach net $::spare_untouchable_nets {
    $net setDoNotTouch 1
  }
  set out [open $record w]
  puts $out [join $lines "\n"]
  close $out
  utl::info FLW 1203 [format "spare cells: %d clusters, %d cells, record %s" [llength $centres] \
    [expr { [llength $lines] - 1 }] $record]
}

# PICTURE MARKS
# Lines "kind x0 y0 x1 y1" in microns for the layout pictures: each spare cluster's box and the revision
# ties' box, each grown by 1 um so that they show at the picture's scale.
proc spare_picture_lines {} {
  set block [ord::get_db_block]
  array set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^(spare_[a-z0-9]+)_} $name -> cluster] } {
      set key "spare $cluster"
    } elseif { [string match u_register_file.u_revision.* $name] } {
      set key "revision ties"
    } else {
      continue
    }
    set box [$inst getBBox]
    set new [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [info exists boxes($key)] } {
      lassign $boxes($key) xl yl xh yh
      set new [list [expr { min($xl, [$box xMin]) }] [expr { min($yl, [$box yMin]) }] \
        [expr { max($xh, [$box xMax]) }] [expr { max($yh, [$box yMax]) }]]
    }
    set boxes($key) $new
  }
  set lines {}
  foreach key [lsort [array names boxes]] {
    lassign $boxes($key) xl yl xh yh
    set kind [expr { [string match spare* $key] ? "spare" : "revision" }]
    lappend lines [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [spare_um $xl] - 1.0 }] \
      [expr { [spare_um $yl] - 1.0 }] [expr { [spare_um $xh] + 1.0 }] [expr { [spare_um $yh] + 1.0 }]]
  }
  return $lines
}

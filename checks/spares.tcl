set check spares
source [file join [file dirname [info script]] common.tcl]

# A metal change near the register file reaches 30 um, and the field it is sized for needs about 16 flops,
# 50 gates and 35 buffers or delay cells.
set limits [dict create dcf_tile 15.0 recorder_dcf 30.0]
set reach 30.0
set field_plan [dict create flops 16 gates 50 "buffers and delay cells" 35]
set revision [setting REVISION 0x02]

set tile_results [path_setting TILE_RESULTS build/dcf_tile/results/asap7/dcf_tile/base]
set tile_database [require_file [path_setting TILE_DB $tile_results/6_final.odb] "tile database"]
set tile_record [require_file [path_setting TILE_SPARES $tile_results/spares.tsv] "tile spare record"]
set tile_chains [require_file [path_setting TILE_CHAINS $tile_results/scan_chains.txt] "tile chain listing"]
set top_results [path_setting TOP_RESULTS build/recorder_dcf/results/asap7/recorder_dcf/base]
set top_database [require_file [path_setting TOP_DB $top_results/6_final.odb] "top database"]
set top_record [require_file [path_setting TOP_SPARES $top_results/spares.tsv] "top spare record"]
set top_chains [require_file [path_setting TOP_CHAINS $top_results/scan_chains.txt] "top chain listing"]
set top_ties [require_file [path_setting TOP_TIES $top_results/revision_ties.tsv] "revision tie record"]
open_report [path_setting REPORT [path_setting CHECKS_OUT build/checks]/$check.rpt]

# PLANNED CLUSTER
# Each kind with its master, without the Vt suffix, and the group that the field plan counts it in.
set cluster_plan [dict create \
  flop1 {SDFHx1 flops} flop2 {SDFHx1 flops} \
  xor2 {XOR2x1 gates} aoi22 {AOI22x1 gates} oai22 {OAI22x1 gates} ao22 {AO22x1 gates} \
  nand2_1 {NAND2x1 gates} nand2_2 {NAND2x1 gates} nor2_1 {NOR2x1 gates} nor2_2 {NOR2x1 gates} \
  inv_1 {INVx1 gates} inv_2 {INVx1 gates} \
  buf_1 {BUFx2 "buffers and delay cells"} buf_2 {BUFx2 "buffers and delay cells"} \
  hb_1 {HB1xp67 "buffers and delay cells"} hb_2 {HB1xp67 "buffers and delay cells"} \
  tielo {TIELOx1 tie}]
set kind_pattern "^(spare_.+)_([join [dict keys $cluster_plan] |])\$"

proc load_block {path design} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    stop "$path holds [$block getName], not $design"
  }
  return $block
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc centre {block inst} {
  set box [$inst getBBox]
  return [list [um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc cell_area {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Taps, fillers and decaps are left out, and so are the macros and tiles.
proc is_standard_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  return [expr {[$net getITermCount] + [$net getBTermCount]}]
}

proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port [plain [$bterm getName]]"
    }
  }
  return $found
}

# global_connect skips a dont_touch cell, so a cell made dont_touch before it ran keeps open supply pins.
proc check_supplies {level inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$level: supply pin [pin_name $iterm] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "$level: supply pin [pin_name $iterm] is on [$net getSigType] net [plain [$net getName]]"
    }
  }
}

# Distance from a point to a box, 0 inside.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# RECORDS
proc read_table {path columns} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines 0] ne [join $columns "\t"]} {
    stop "[shown_path $path] does not begin with the columns [join $columns {, }]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
      stop "line $number of [shown_path $path] is not parsed: $line"
    }
    set row [dict create]
    foreach column $columns field $fields {
      if {$column in {x_um y_um} && ![string is double -strict $field]} {
        stop "line $number of [shown_path $path] is not parsed: $line"
      }
      dict set row $column $field
    }
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    stop "[shown_path $path] lists no cells"
  }
  return $rows
}

# Location in the database against the record: master, lower-left corner, orientation and status.
proc compare_with_record {level block inst row} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row master]} {
    fail "$level: $name is a $master, recorded as [dict get $row master]"
  }
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  set recorded_x [expr {round([dict get $row x_um] * $units)}]
  set recorded_y [expr {round([dict get $row y_um] * $units)}]
  if {$x != $recorded_x || $y != $recorded_y || [$inst getOrient] ne [dict get $row orient]} {
    fail [format "%s: %s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $level $name [dict get $row x_um] \
      [dict get $row y_um] [dict get $row orient] [um $block $x] [um $block $y] [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$level: $name is [$inst getPlacementStatus], not FIRM"
  }
}

# SCAN AND CLOCK NETS
# Chain nets are those on the SI, SE and output pins of every flop in the chain listing, and those of the
# scan ports. An unknown flop name means that the listing is stale, which fails.
proc chain_nets {level block path} {
  set nets [dict create]
  set channel [open $path]
  set number 0
  set flops 0
  set unknown {}
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^[0-9]+ [0-9]+ (\S+)$} $line -> name]} {
      close $channel
      stop "line $number of [shown_path $path] is not parsed: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend unknown [plain $name]
      continue
    }
    incr flops
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getName] in {SI SE} || [$mterm getIoType] eq "OUTPUT"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  close $channel
  if {[llength $unknown]} {
    fail "$level: the chain listing names [llength $unknown] flops that are not in the database, the first\
      [lindex $unknown 0]"
  }
  if {$flops == 0} {
    stop "[shown_path $path] lists no flop of $level"
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out|en)\M} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set nets [$bterm getNet] 1
    }
  }
  return [list $nets $flops]
}

# Clock nets are the nets of type CLOCK that the tree builder marks, the nets on clock pins (LEF USE CLOCK)
# of every cell, macro and tile that is not a spare, and the nets behind those through cells with one
# signal input (buffers and inverters), back to the port.
proc clock_nets {block} {
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set nets [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
      set inputs [signal_pins [$iterm getInst] INPUT]
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        lappend queue [[lindex $inputs 0] getNet]
      }
    }
  }
  if {[dict size $nets] == 0} {
    stop "[$block getName] has no clock net"
  }
  return $nets
}

# SPARES OF ONE LEVEL
# Returns the spares as a dict by instance name, each with cluster, kind, master, area and centre, and the
# cluster boxes as a dict by cluster.
proc check_level {level block vt record_path chain_path} {
  global cluster_plan kind_pattern
  report ""
  report "[string toupper $level]"

  # Cells of the level
  set spares [dict create]
  set level_cells 0
  set level_area 0.0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    set name [$inst getName]
    incr level_cells
    set area [cell_area $block $master]
    set level_area [expr {$level_area + $area}]
    if {![string match spare_* $name]} {
      if {![string match u_register_file.u_revision.* $name]} {
        lappend others [concat [list [plain $name]] [centre $block $inst]]
      }
      continue
    }
    if {![regexp $kind_pattern $name -> cluster kind]} {
      fail "$level: [plain $name] ([$master getName]) is named as a spare but is no planned cell of a cluster"
      continue
    }
    dict set spares $name [dict create inst $inst cluster $cluster kind $kind master [$master getName] \
      area $area centre [centre $block $inst]]
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![is_standard_cell [$inst getMaster]]} {
      fail "$level: [plain [$inst getName]] is a [[$inst getMaster] getName], not a standard cell"
    }
  }

  # Against the record
  set rows [read_table $record_path {cluster instance master x_um y_um orient}]
  set recorded [dict create]
  set missing [dict create]
  foreach row $rows {
    set name [dict get $row instance]
    dict set recorded $name 1
    if {![dict exists $spares $name]} {
      dict lappend missing [dict get $row cluster] [plain $name]
      continue
    }
    if {[dict get $spares $name cluster] ne [dict get $row cluster]} {
      fail "$level: [plain $name] is recorded in cluster [dict get $row cluster]"
    }
    compare_with_record $level $block [dict get $spares $name inst] $row
  }
  dict for {cluster names} $missing {
    fail "$level: [llength $names] recorded cells of $cluster are not in the database: [join $names {, }]"
  }
  dict for {name spare} $spares {
    if {![dict exists $recorded $name]} {
      fail "$level: [plain $name] is in the database but not in the record"
    }
  }
  report [format "record %s: %d cells, database: %d spare cells" [shown_path $record_path] [llength $rows] \
    [dict size $spares]]

  # Planned cells of each cluster
  set clusters [dict create]
  dict for {name spare} $spares {
    dict lappend clusters [dict get $spare cluster] $name
  }
  dict for {cluster names} $clusters {
    set kinds {}
    foreach name $names {
      set kind [dict get $spares $name kind]
      lappend kinds $kind
      set planned [lindex [dict get $cluster_plan $kind] 0]_ASAP7_75t_$vt
      if {[dict get $spares $name master] ne $planned} {
        fail "$level: [plain $name] is a [dict get $spares $name master], planned $planned"
      }
    }
    set missing {}
    foreach kind [dict keys $cluster_plan] {
      if {$kind ni $kinds} {
        lappend missing $kind
      }
    }
    if {[llength $missing]} {
      fail "$level: cluster $cluster holds [llength $names] of the 17 planned cells, without [join $missing {, }]"
    }
  }

  # Tie nets
  dict for {cluster names} $clusters {
    set tie [$block findNet ${cluster}_tie]
    if {$tie eq "NULL"} {
      fail "$level: cluster $cluster has no net ${cluster}_tie"
      continue
    }
    set drivers [drivers_of $tie]
    if {$drivers ne [list "${cluster}_tielo/L"]} {
      fail "$level: ${cluster}_tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}],\
        not by ${cluster}_tielo alone"
    }
    foreach iterm [$tie getITerms] {
      if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
        fail "$level: ${cluster}_tie also reaches [pin_name $iterm], outside the cluster"
      }
    }
  }

  # Supplies
  dict for {name spare} $spares {
    check_supplies $level [dict get $spare inst]
  }

  # Pins of every spare
  lassign [chain_nets $level $block $chain_path] chain_nets chain_flops
  set clock_nets [clock_nets $block]
  set checked 0
  dict for {name spare} $spares {
    set inst [dict get $spare inst]
    set tie_name [dict get $spare cluster]_tie
    if {[dict get $spare kind] ne "tielo"} {
      foreach iterm [signal_pins $inst INPUT] {
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "$level: [pin_name $iterm] is not connected, not on $tie_name"
        } elseif {[$net getName] ne $tie_name} {
          fail "$level: [pin_name $iterm] is on net [plain [$net getName]], not on $tie_name"
        }
      }
      foreach iterm [signal_pins $inst OUTPUT] {
        incr checked
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_pins $net] > 1} {
          fail "$level: [pin_name $iterm] drives net [plain [$net getName]] with [expr {[net_pins $net] - 1}]\
            other pins, not left open"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[dict exists $chain_nets $net]} {
        fail "$level: [pin_name $iterm] is on scan chain net [plain [$net getName]]"
      }
      if {[dict exists $clock_nets $net]} {
        fail "$level: [pin_name $iterm] is on clock net [plain [$net getName]]"
      }
    }
  }
  report [format "%d spare input and output pins checked against their tie nets and the supply pins against\
    VDD and VSS, %d chain nets of %d listed flops, %d clock nets" $checked [dict size $chain_nets] $chain_flops \
    [dict size $clock_nets]]

  # dont_touch is reported and not failed: the location and connection tests above are what matter.
  set touch [dict create flops {0 0} others {0 0}]
  dict for {name spare} $spares {
    set group [expr {[string match flop* [dict get $spare kind]] ? "flops" : "others"}]
    lassign [dict get $touch $group] marked all
    dict set touch $group [list [expr {$marked + [[dict get $spare inst] isDoNotTouch]}] [incr all]]
  }
  report [format "dont_touch: %d of %d gates and ties, %d of %d flops" {*}[dict get $touch others] \
    {*}[dict get $touch flops]]

  # By type
  report ""
  report [format "%-22s %6s %10s" master cells "area um2"]
  set by_master [dict create]
  set total_area 0.0
  dict for {name spare} $spares {
    set master [dict get $spare master]
    if {![dict exists $by_master $master]} {
      dict set by_master $master {0 0.0}
    }
    lassign [dict get $by_master $master] count area
    dict set by_master $master [list [incr count] [expr {$area + [dict get $spare area]}]]
    set total_area [expr {$total_area + [dict get $spare area]}]
  }
  foreach master [lsort [dict keys $by_master]] {
    report [format "%-22s %6d %10.3f" $master {*}[dict get $by_master $master]]
  }
  report [format "%-22s %6d %10.3f" total [dict size $spares] $total_area]
  report [format "spares are %d of %d standard cells (%.2f%%) and %.1f of %.1f um2 of cell area (%.2f%%)" \
    [dict size $spares] $level_cells [expr {100.0 * [dict size $spares] / $level_cells}] $total_area \
    $level_area [expr {100.0 * $total_area / $level_area}]]

  # By cluster
  report ""
  report [format "%-12s %6s %9s %9s %9s %9s" cluster cells "x0 um" "y0 um" "x1 um" "y1 um"]
  set boxes [dict create]
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set box ""
    foreach name [dict get $clusters $cluster] {
      set cell [[dict get $spares $name inst] getBBox]
      set corners [list [um $block [$cell xMin]] [um $block [$cell yMin]] [um $block [$cell xMax]] \
        [um $block [$cell yMax]]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
    dict set boxes $cluster $box
    report [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f" $cluster [llength [dict get $clusters $cluster]] {*}$box]
  }
  if {[dict size $boxes] == 0} {
    stop "$level has no spare cluster"
  }

  # Distance to the nearest cluster
  set limit [dict get $::limits $level]
  set bins {10.0 20.0 30.0}
  set within [dict create 10.0 0 20.0 0 30.0 0]
  set worst {"" -1.0 ""}
  set beyond 0
  foreach cell $others {
    lassign $cell name x y
    set nearest ""
    set distance 1e9
    dict for {cluster box} $boxes {
      set d [box_distance $x $y $box]
      if {$d < $distance} {
        set distance $d
        set nearest $cluster
      }
    }
    foreach bin $bins {
      if {$distance <= $bin} {
        dict incr within $bin
      }
    }
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > [lindex $worst 1]} {
      set worst [list $name $distance $nearest]
    }
  }
  set count [llength $others]
  if {$count == 0} {
    stop "$level has no standard cell besides its spares"
  }
  report ""
  report [format "distance from the centre of each of %d standard cells (spares, taps, fillers, decaps and\
    revision ties left out) to the nearest cluster box" $count]
  foreach bin $bins {
    report [format "  within %2.0f um: %6d cells (%.2f%%)" $bin [dict get $within $bin] \
      [expr {100.0 * [dict get $within $bin] / $count}]]
  }
  report [format "  worst: %s at %.2f um from %s, limit %.0f um" [lindex $worst 0] [lindex $worst 1] \
    [lindex $worst 2] $limit]
  if {$beyond} {
    fail [format "%s: %d cells are more than %.0f um from a cluster, worst %s at %.2f um from %s" $level \
      $beyond $limit {*}$worst]
  }
  return [list $spares $boxes]
}

# NEAREST POINTS
# Points are put in square bins of the reach, so a point within the reach lies in the bin of the query
# or one of its eight neighbours.
proc bin_points {points} {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $::reach))}] [expr {int(floor($y / $::reach))}]" $point
  }
  return $bins
}

proc within_reach {bins x y} {
  set i [expr {int(floor($x / $::reach))}]
  set j [expr {int(floor($y / $::reach))}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# TILE
set tile [load_block $tile_database dcf_tile]
report "tile database [shown_path $tile_database]"
check_level dcf_tile $tile L $tile_record $tile_chains

# TOP
set top [load_block $top_database recorder_dcf]
report ""
report "top database [shown_path $top_database]"
lassign [check_level recorder_dcf $top R $top_record $top_chains] top_spares top_boxes

# Register file and calibration engine
set register_file {}
set calibration {}
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![is_standard_cell [$inst getMaster]]} continue
  if {[string match u_register_file.* $name] && ![string match u_register_file.u_revision.* $name]} {
    lappend register_file [centre $top $inst]
  } elseif {[string match u_calibration.* $name]} {
    lappend calibration [centre $top $inst]
  }
}
if {[llength $register_file] == 0 || [llength $calibration] == 0} {
  stop "the top holds [llength $register_file] register file cells and [llength $calibration] calibration cells"
}
set register_bins [bin_points $register_file]
set calibration_bins [bin_points $calibration]
set near [dict create]
dict for {name spare} $top_spares {
  lassign [dict get $spare centre] x y
  set group [lindex [dict get $cluster_plan [dict get $spare kind]] 1]
  set master [dict get $spare master]
  set register [within_reach $register_bins $x $y]
  set engine [within_reach $calibration_bins $x $y]
  foreach {area inside} [list register $register calibration $engine either [expr {$register || $engine}]] {
    if {$inside} {
      dict incr near "$area master $master"
      dict incr near "$area group $group"
    }
  }
}
proc near_count {area key} {
  if {[dict exists $::near "$area $key"]} {
    return [dict get $::near "$area $key"]
  }
  return 0
}
report ""
report [format "spare cells within %.0f um of the register file (%d cells, revision ties left out) and of the\
  calibration engine (%d cells), from each spare's centre to the nearest cell's centre" $reach \
  [llength $register_file] [llength $calibration]]
report [format "%-22s %14s %12s %8s" master "register file" calibration either]
set masters {}
dict for {name spare} $top_spares {
  lappend masters [dict get $spare master]
}
foreach master [lsort -unique $masters] {
  report [format "%-22s %14d %12d %8d" $master [near_count register "master $master"] \
    [near_count calibration "master $master"] [near_count either "master $master"]]
}
report ""
report "one new 16-bit field against the spares within reach of the register file (reported, not failed)"
report [format "%-24s %6s %10s" group plan "in reach"]
dict for {group planned} $field_plan {
  report [format "%-24s %6d %10d" $group $planned [near_count register "group $group"]]
}

# Bank clusters
report ""
report [format "%-12s %6s %22s" cluster cells "to register file um"]
set bank 0
foreach cluster [lsort -dictionary [dict keys $top_boxes]] {
  if {![string match spare_b* $cluster]} continue
  incr bank
  set distance 1e9
  foreach point $register_file {
    set distance [expr {min($distance, [box_distance {*}$point [dict get $top_boxes $cluster]])}]
  }
  set cells 0
  dict for {name spare} $top_spares {
    if {[dict get $spare cluster] eq $cluster} {
      incr cells
    }
  }
  report [format "%-12s %6d %22.2f" $cluster $cells $distance]
  if {$distance > $reach} {
    fail [format "recorder_dcf: bank cluster %s is %.2f um from the register file, beyond %.0f um" $cluster \
      $distance $reach]
  }
}
if {$bank != 8} {
  fail "recorder_dcf: $bank bank clusters spare_b*, not 8"
}

# REVISION TIES
# A bit reads 1 when its net is driven by the TIEHIGH cell of its pair. The other cell's output must be open.
report ""
report "revision ties against [shown_path $top_ties]"
set rows [read_table $top_ties {instance master x_um y_um orient}]
set recorded [dict create]
set pairs [dict create]
foreach row $rows {
  set name [dict get $row instance]
  dict set recorded $name 1
  if {![regexp {^u_register_file\.u_revision\.g_bit\\?\[([0-7])\\?\]\.u_tie_(hi|lo)$} $name -> bit side]} {
    fail "recorder_dcf: [plain $name] in the tie record is no revision tie"
    continue
  }
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    fail "recorder_dcf: [plain $name] is in the tie record but not in the database"
    continue
  }
  compare_with_record recorder_dcf $top $inst $row
  check_supplies recorder_dcf $inst
  dict set pairs $bit $side $inst
}
if {[llength $rows] != 16} {
  fail "recorder_dcf: the tie record lists [llength $rows] cells, not 16"
}
foreach inst [$top getInsts] {
  if {[string match u_register_file.u_revision.* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
    fail "recorder_dcf: [plain [$inst getName]] is in the database but not in the tie record"
  }
}

set value 0
set known 1
report [format "%-4s %-18s %-18s %s" bit "TIEHI output" "TIELO output" "bit net"]
for {set bit 7} {$bit >= 0} {incr bit -1} {
  if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
    fail "recorder_dcf: revision bit $bit has no complete tie pair"
    set known 0
    continue
  }
  set used {}
  set shown {}
  foreach side {hi lo} {
    set inst [dict get $pairs $bit $side]
    set pins [signal_pins $inst OUTPUT]
    if {[llength $pins] != 1} {
      fail "recorder_dcf: [plain [$inst getName]] has [llength $pins] outputs, not one"
      lappend shown ?
      set known 0
      continue
    }
    set net [[lindex $pins 0] getNet]
    if {$net eq "NULL" || [net_pins $net] == 1} {
      lappend shown open
    } else {
      lappend shown "drives [expr {[net_pins $net] - 1}]"
      lappend used [list $side $inst $net]
    }
  }
  set hi [[dict get $pairs $bit hi] getBBox]
  set lo [[dict get $pairs $bit lo] getBBox]
  if {[$hi yMin] != [$lo yMin] || ([$hi xMax] != [$lo xMin] && [$lo xMax] != [$hi xMin])} {
    fail "recorder_dcf: the ties of revision bit $bit are not side by side in one row"
  }
  if {[llength $used] != 1} {
    fail "recorder_dcf: revision bit $bit is driven by [llength $used] cells of its pair, not one"
    report [format "%-4d %-18s %-18s" $bit {*}$shown]
    set known 0
    continue
  }
  lassign [lindex $used 0] side inst net
  set type [[$inst getMaster] getType]
  if {$type ni {CORE_TIEHIGH CORE_TIELOW}} {
    fail "recorder_dcf: [plain [$inst getName]] is a [[$inst getMaster] getName], not a tie cell"
    set known 0
    continue
  }
  set drivers [drivers_of $net]
  if {[llength $drivers] != 1} {
    fail "recorder_dcf: revision bit $bit net [plain [$net getName]] is driven by [join $drivers {, }]"
    set known 0
  }
  if {$type eq "CORE_TIEHIGH"} {
    set value [expr {$value | (1 << $bit)}]
  }
  report [format "%-4d %-18s %-18s %s" $bit {*}$shown [plain [$net getName]]]
}
if {!$known} {
  fail "recorder_dcf: the revision cannot be read from the tie wiring"
} else {
  report [format "revision from the tie wiring: 0x%02X, expected 0x%02X" $value $revision]
  if {$value != $revision} {
    fail [format "recorder_dcf: the tie wiring gives revision 0x%02X, not 0x%02X" $value $revision]
  }
}
report ""
finish

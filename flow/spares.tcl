# ===========================================================================
# spares.tcl : spare-cell groups for metal-only changes
# ===========================================================================

# Runs on the placed database after the scan stitch, which therefore never sees the spares. Each group's
# inputs hang on tie cells of its own, so that a change in metal cuts the tie net and wires the gate in.

read_db $::env(STAGE_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report_file $::env(SPARE_REPORT)

# Spare area as a share of the standard-cell area, and the farthest any row site may lie from a group (um)
set area_share   0.01
set distance_max 30.0

# Distance that group planning aims for, below the bound, since packing moves each group off its point
set distance_plan 27.0

# ---------------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------------

# Kind, cell, count. RVT is the kit's lowest-leakage flavour. Every input is tied low but the asynchronous
# set and reset of the reset flop, which are active low and tied high.
set flavour _ASAP7_75t_R
set mix {
  inverter   INVx1        2
  buffer     BUFx2        2
  nand       NAND2xp5     2
  nor        NOR2xp33     2
  and_or     AO21x1       1
  or_and     OA21x2       1
  xor        XOR2xp5      1
  flop       DFFHQNx1     2
  reset_flop DFFASRHQNx1  1
}
set tie_high_pins {RESETN SETN}
set tie_low_master  [$db findMaster TIELOx1$flavour]
set tie_high_master [$db findMaster TIEHIx1$flavour]

set group_width 0
set group_cells {}
foreach {kind cell count} $mix {
  set master [$db findMaster $cell$flavour]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$flavour in the kit"
  }
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count > 1 ? "${kind}_$index" : $kind}]
    lappend group_cells [list $name $master]
    incr group_width [$master getWidth]
  }
}
foreach master [list $tie_low_master $tie_high_master] {
  if {$master eq "NULL"} {
    error "spares: tie cells TIELOx1$flavour or TIEHIx1$flavour missing"
  }
  incr group_width [$master getWidth]
}
foreach pin $tie_high_pins {
  if {[[$db findMaster DFFASRHQNx1$flavour] findMTerm $pin] eq "NULL"} {
    error "spares: DFFASRHQNx1$flavour has no pin $pin"
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_area [expr {double($group_width) * $row_height / $dbu / $dbu}]

# ---------------------------------------------------------------------------
# Flow position
# ---------------------------------------------------------------------------

# The chains must be stitched already, and no spare may exist yet. The RTL ties scan_out low; once stitched,
# each port traces back through buffers and inverters to a chain's last register.
proc chain_end {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set stitched 0
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  incr scan_ports
  set end [chain_end [$bterm getNet]]
  if {$end ne "NULL" && [[$end getMaster] isSequential]} {
    incr stitched
  }
}
if {!$scan_ports || $stitched != $scan_ports} {
  error "spares: $stitched of $scan_ports scan_out ports end a chain; run after the scan stitch"
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] exists already"
  }
}

# ---------------------------------------------------------------------------
# Standard-cell area
# ---------------------------------------------------------------------------

# Taps, fill and decap do not count, nor row sites under a macro or its halo. The halo is the floorplan's.
set stream [open $::env(SPARE_FLOORPLAN)]
set floorplan [read $stream]
close $stream
if {![regexp {"halo":\s*([0-9.]+)} $floorplan -> halo]} {
  error "spares: no halo in $::env(SPARE_FLOORPLAN)"
}
set halo [expr {round($halo * $dbu)}]

set keepouts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
            ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Row pieces by row index, each {x_min site_count site_width y orient}
set core [$block getCoreArea]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - [$core yMin]) / $row_height}]
  dict lappend rows $index [list $x [$row getSiteCount] [$row getSpacing] $y [$row getOrient]]
}
set row_indices [lsort -integer [dict keys $rows]]

# Sites that a box covers in a row piece, first and end
proc overlap_sites {piece x0 x1} {
  lassign $piece row_x count width
  set first [expr {max(0, ($x0 - $row_x) / $width)}]
  set end   [expr {min($count, ($x1 - $row_x + $width - 1) / $width)}]
  return [list $first $end]
}

set taken [dict create]
set halo_sites 0
proc take_sites {x0 y0 x1 y1} {
  global rows taken core row_height
  set count 0
  set low  [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
  set high [expr {($y1 - [$core yMin] - 1) / $row_height}]
  for {set index $low} {$index <= $high} {incr index} {
    if {![dict exists $rows $index]} continue
    set position 0
    foreach piece [dict get $rows $index] {
      lassign [overlap_sites $piece $x0 $x1] first end
      if {$first < $end} {
        dict lappend taken "$index,$position" [list $first $end]
        incr count [expr {$end - $first}]
      }
      incr position
    }
  }
  return $count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach keepout $keepouts {
  incr halo_sites [take_sites {*}$keepout]
}

# Free site runs of each row piece, keyed by row index and piece
set free [dict create]
set site_count 0
foreach index $row_indices {
  set position 0
  foreach piece [dict get $rows $index] {
    lassign $piece row_x count width y
    set runs {}
    set start 0
    set key "$index,$position"
    set used [expr {[dict exists $taken $key] ? [lsort -integer -index 0 [dict get $taken $key]] : {}}]
    foreach span $used {
      lassign $span first end
      if {$first > $start} {
        lappend runs [list $start $first]
      }
      set start [expr {max($start, $end)}]
    }
    if {$start < $count} {
      lappend runs [list $start $count]
    }
    dict set free $key $runs
    incr position
    incr site_count $count
  }
}

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Only registers and their scan muxes keep hierarchical names after synthesis, so they stand for their unit.
# The unit is the name's first u_ scope. The lane is split into its own units, the rotator, FFT and estimator,
# each as large as a unit of the top, and with more than one lane the lane's number leads the name.
set lane_numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] && $lane ni $lane_numbers} {
    lappend lane_numbers $lane
  }
}

proc unit_of {name lane_count} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  set prefix ""
  if {[regexp {^g_lane\[(\d+)\]$} [lindex $parts 0] -> lane]} {
    set parts [lrange $parts 1 end]
    if {$lane_count > 1} {
      set prefix "lane${lane}_"
    }
  }
  if {![regexp {^u_([a-z]+(_[a-z]+)*)$} [lindex $parts 0] -> unit]} {
    return ""
  }
  if {$unit eq "lane" && [llength $parts] > 2 && [regexp {^u_([a-z]+(_[a-z]+)*)$} [lindex $parts 1] -> inner]} {
    set unit $inner
  }
  return $prefix$unit
}

set unit_cells [dict create]
set unit_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of [$inst getName] [llength $lane_numbers]]
  if {$unit eq ""} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend unit_cells $unit [list $x $y]
  if {![dict exists $unit_boxes $unit]} {
    dict set unit_boxes $unit [list $x $y $x $y]
  }
  lassign [dict get $unit_boxes $unit] x0 y0 x1 y1
  dict set unit_boxes $unit [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
if {[dict size $unit_cells] == 0} {
  error "spares: no unit found among the instance names"
}
set named_count 0
dict for {unit cells} $unit_cells {
  incr named_count [llength $cells]
}

# ---------------------------------------------------------------------------
# Group plan
# ---------------------------------------------------------------------------

# Row points on a grid of sites and rows, each at its site's centre
proc grid_points {row_step site_step} {
  global rows row_indices row_height
  set found {}
  foreach index $row_indices {
    if {$index % $row_step} continue
    foreach piece [dict get $rows $index] {
      lassign $piece row_x count width y
      for {set site 0} {$site < $count} {incr site $site_step} {
        lappend found [list [expr {$row_x + ($site + 0.5) * $width}] [expr {$y + $row_height / 2.0}]]
      }
    }
  }
  return $found
}

# Demand points: one site in twenty of every fourth row
set points [grid_points 4 20]

proc nearest_unit {x y unit_cells} {
  set best ""
  set best_distance inf
  dict for {unit cells} $unit_cells {
    foreach cell $cells {
      lassign $cell cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $unit
      }
    }
  }
  return $best
}

# Lowers each point's distance to the nearest group, and returns the farthest point and its distance.
proc cover {points distances x y} {
  upvar $distances distance_list
  set far_index -1
  set far -1
  set index 0
  set updated {}
  foreach point $points distance $distance_list {
    lassign $point px py
    set distance [expr {min($distance, hypot($px - $x, $py - $y))}]
    lappend updated $distance
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  set distance_list $updated
  return [list $far_index $far]
}

set plan {}
set point_distances [lrepeat [llength $points] inf]
set unit_distances [dict create]
dict for {unit cells} $unit_cells {
  dict set unit_distances $unit [lrepeat [llength $cells] inf]
}
set unit_groups [dict create]

proc add_group {unit x y} {
  global plan points point_distances unit_cells unit_distances unit_groups
  lappend plan [list $unit $x $y]
  dict incr unit_groups $unit
  dict for {name cells} $unit_cells {
    set distances [dict get $unit_distances $name]
    cover $cells distances $x $y
    dict set unit_distances $name $distances
  }
  return [cover $points point_distances $x $y]
}

# Every unit first gets a group at its register nearest the median of its registers.
dict for {unit cells} $unit_cells {
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  set best [lindex $cells 0]
  foreach cell $cells {
    if {hypot([lindex $cell 0] - $mx, [lindex $cell 1] - $my) < hypot([lindex $best 0] - $mx, [lindex $best 1] - $my)} {
      set best $cell
    }
  }
  lassign [add_group $unit {*}$best] far_index far
}

# Then a greedy cover: on a coarse grid of row points, the candidate that brings the most points still
# uncovered within the planned distance takes the next group, owned by the unit of the nearest register.
set reach   [expr {$distance_plan * $dbu}]
set targets [grid_points 8 40]
set uncovered [dict create]
set buckets [dict create]
set index 0
foreach target $targets {
  lassign $target x y
  set covered 0
  foreach entry $plan {
    if {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    dict set uncovered $index 1
  }
  dict lappend buckets "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" $index
  incr index
}

set candidates [grid_points 24 120]
set reached {}
foreach candidate $candidates {
  lassign $candidate x y
  set bx [expr {int($x / $reach)}]
  set by [expr {int($y / $reach)}]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach index [dict get $buckets $key] {
        lassign [lindex $targets $index] tx ty
        if {hypot($tx - $x, $ty - $y) <= $reach} {
          lappend near $index
        }
      }
    }
  }
  lappend reached $near
}

proc gain {near} {
  global uncovered
  set count 0
  foreach index $near {
    if {[dict exists $uncovered $index]} {
      incr count
    }
  }
  return $count
}

# Lazy greedy: a candidate's gain only falls, so the head of the queue is taken once its fresh gain still leads.
set queue {}
set index 0
foreach near $reached {
  lappend queue [list $index [gain $near]]
  incr index
}
set queue [lsort -integer -decreasing -index 1 $queue]
while {[dict size $uncovered] && [llength $queue]} {
  set candidate [lindex $queue 0 0]
  set queue [lrange $queue 1 end]
  set current [gain [lindex $reached $candidate]]
  if {$current == 0} continue
  if {[llength $queue] && $current < [lindex $queue 0 1]} {
    lappend queue [list $candidate $current]
    set queue [lsort -integer -decreasing -index 1 $queue]
    continue
  }
  foreach index [lindex $reached $candidate] {
    dict unset uncovered $index
  }
  lassign [lindex $candidates $candidate] x y
  lassign [add_group [nearest_unit $x $y $unit_cells] $x $y] far_index far
}

# Last, any finer row point still beyond the planned distance gets a group of its own.
while {$far > $distance_plan * $dbu} {
  lassign [lindex $points $far_index] x y
  lassign [add_group [nearest_unit $x $y $unit_cells] $x $y] far_index far
}
set coverage_groups [llength $plan]

# The rest of the area goes to the units by their share of registers, each new group at the unit's register
# farthest from any group.
set group_count [expr {max($coverage_groups, round($area_share * $cell_area / $group_area))}]
while {[llength $plan] < $group_count} {
  set best ""
  set best_deficit -inf
  dict for {unit cells} $unit_cells {
    set deficit [expr {double([llength $cells]) / $named_count * $group_count - [dict get $unit_groups $unit]}]
    if {$deficit > $best_deficit} {
      set best_deficit $deficit
      set best $unit
    }
  }
  set distances [dict get $unit_distances $best]
  set far_cell [lsearch -real -exact $distances [tcl::mathfunc::max {*}$distances]]
  lassign [add_group $best {*}[lindex [dict get $unit_cells $best] $far_cell]] far_index far
}

# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------

# Each cell takes the free run position whose centre lies nearest the group's point, in rows up to a window
# above and below it; the tie cells go first, so that they stand in the middle of the group.
proc place_cell {width x y} {
  global rows free row_height core dbu
  foreach window {4 10 30 80} {
    set reach [expr {$window * $dbu / $row_height}]
    set centre_index [expr {int(($y - [$core yMin]) / $row_height)}]
    set best ""
    set best_distance inf
    for {set index [expr {$centre_index - $reach}]} {$index <= $centre_index + $reach} {incr index} {
      if {![dict exists $rows $index]} continue
      set position 0
      foreach piece [dict get $rows $index] {
        lassign $piece row_x count site_width row_y
        set sites [expr {($width + $site_width - 1) / $site_width}]
        set run_index 0
        foreach run [dict get $free "$index,$position"] {
          lassign $run first end
          if {$end - $first >= $sites} {
            set wanted [expr {round(($x - $row_x - $width / 2.0) / $site_width)}]
            set site [expr {min(max($wanted, $first), $end - $sites)}]
            set cx [expr {$row_x + $site * $site_width + $width / 2.0}]
            set cy [expr {$row_y + $row_height / 2.0}]
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $index $position $run_index $site $sites]
            }
          }
          incr run_index
        }
        incr position
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "spares: no free room near ($x, $y)"
  }
  lassign $best index position run_index site sites
  set key "$index,$position"
  lassign [lindex [dict get $free $key] $run_index] first end
  set runs [lreplace [dict get $free $key] $run_index $run_index]
  if {$site + $sites < $end} {
    set runs [linsert $runs $run_index [list [expr {$site + $sites}] $end]]
  }
  if {$first < $site} {
    set runs [linsert $runs $run_index [list $first $site]]
  }
  dict set free $key $runs
  lassign [lindex [dict get $rows $index] $position] row_x count site_width row_y orient
  return [list [expr {$row_x + $site * $site_width}] $row_y $orient]
}

# Supply nets
set power_net  ""
set ground_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" && $power_net eq ""} {
    set power_net $net
  } elseif {[$net getSigType] eq "GROUND" && $ground_net eq ""} {
    set ground_net $net
  }
}
if {$power_net eq "" || $ground_net eq ""} {
  error "spares: no supply nets"
}

# Supplies by pin type, as the grid's global connection does
proc new_cell {name master x y orient} {
  global block power_net ground_net
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect $power_net }
      GROUND { $iterm connect $ground_net }
    }
  }
  return $inst
}

set groups {}
set counter [dict create]
foreach entry $plan {
  lassign $entry unit x y
  set number [expr {[dict exists $counter $unit] ? [dict get $counter $unit] : 0}]
  dict set counter $unit [expr {$number + 1}]
  set stem "spare_${unit}_$number"

  set low  [odb::dbNet_create $block "${stem}_low"]
  set high [odb::dbNet_create $block "${stem}_high"]
  set members {}
  foreach {kind master} [list tie_low $tie_low_master tie_high $tie_high_master] {
    set inst [new_cell "${stem}_$kind" $master {*}[place_cell [$master getWidth] $x $y]]
    [$inst findITerm [expr {$kind eq "tie_low" ? "L" : "H"}]] connect [expr {$kind eq "tie_low" ? $low : $high}]
    lappend members $inst
  }
  foreach cell $group_cells {
    lassign $cell kind master
    set inst [new_cell "${stem}_$kind" $master {*}[place_cell [$master getWidth] $x $y]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {[[$iterm getMTerm] getName] in $tie_high_pins ? $high : $low}]
    }
    lappend members $inst
  }

  # The flops stay free of dont_touch, or the tree builder stops at them; their firm placement and tied
  # clock keep them where they are and off every tree.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend groups [dict create name $stem unit $unit x [expr {($x0 + $x1) / 2.0}] y [expr {($y0 + $y1) / 2.0}] \
                    box [list $x0 $y0 $x1 $y1] members $members]
}

# ---------------------------------------------------------------------------
# Placement test
# ---------------------------------------------------------------------------

# A later detailed placement must leave every spare where it stands and find the layout legal.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set moved_spares 0
set moved_others 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    if {[string match spare_* [$inst getName]]} {
      incr moved_spares
    } else {
      incr moved_others
    }
  }
}

# ---------------------------------------------------------------------------
# Distance check
# ---------------------------------------------------------------------------

# Exact along each row's centre line: the squared distance to the nearest group centre is the lower envelope
# of one parabola a group, and its largest value on a row piece lies at a piece end or where two parabolas meet.
set centres [lsort -real -index 0 [lmap group $groups {list [dict get $group x] [dict get $group y]}]]
set worst 0.0
set worst_at {}
foreach index $row_indices {
  set pieces [dict get $rows $index]
  set y [expr {[lindex $pieces 0 3] + $row_height / 2.0}]

  # envelope: vertices v, heights h, piece starts z
  set v {}
  set h {}
  set z {}
  foreach centre $centres {
    lassign $centre gx gy
    set gh [expr {($gy - $y) * ($gy - $y)}]
    if {[llength $v] && [lindex $v end] == $gx} {
      if {$gh >= [lindex $h end]} continue
      set v [lrange $v 0 end-1]
      set h [lrange $h 0 end-1]
      set z [lrange $z 0 end-1]
    }
    while {[llength $v]} {
      set qx [lindex $v end]
      set qh [lindex $h end]
      set s [expr {(($gh + $gx * $gx) - ($qh + $qx * $qx)) / (2.0 * ($gx - $qx))}]
      if {$s <= [lindex $z end]} {
        set v [lrange $v 0 end-1]
        set h [lrange $h 0 end-1]
        set z [lrange $z 0 end-1]
      } else {
        break
      }
    }
    if {[llength $v]} {
      lappend z $s
    } else {
      lappend z -inf
    }
    lappend v $gx
    lappend h $gh
  }
  lappend z inf

  foreach piece $pieces {
    lassign $piece row_x count width
    set a [expr {$row_x + 0.5 * $width}]
    set b [expr {$row_x + ($count - 0.5) * $width}]
    for {set k 0} {$k < [llength $v]} {incr k} {
      set lo [expr {max($a, [lindex $z $k])}]
      set hi [expr {min($b, [lindex $z [expr {$k + 1}]])}]
      if {$lo > $hi} continue
      foreach px [list $lo $hi] {
        set distance [expr {sqrt(($px - [lindex $v $k]) ** 2 + [lindex $h $k])}]
        if {$distance > $worst} {
          set worst $distance
          set worst_at [list $px $y]
        }
      }
    }
  }
}
set worst_um [expr {$worst / $dbu}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set masters [dict create]
set spare_area 0.0
set spare_cells 0
foreach group $groups {
  foreach inst [dict get $group members] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]

proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

set report [open $report_file w]
puts $report "Spare-cell groups of [$block getName]"
puts $report ""
puts $report [format "%-40s %d" "groups" [llength $groups]]
puts $report [format "%-40s %d" "groups seeded, one a unit" [dict size $unit_cells]]
puts $report [format "%-40s %d" "groups added for distance" [expr {$coverage_groups - [dict size $unit_cells]}]]
puts $report [format "%-40s %d" "groups added by register share" [expr {[llength $groups] - $coverage_groups}]]
puts $report [format "%-40s %d" "cells" $spare_cells]
puts $report [format "%-40s %.3f" "cells per group, area um2" $group_area]
puts $report [format "%-40s %.1f" "spare area um2" $spare_area]
puts $report [format "%-40s %.1f" "standard-cell area um2" $cell_area]
puts $report [format "%-40s %.2f %%" "spare share of standard-cell area" $share]
puts $report [format "%-40s %.2f um at (%s, %s)" "largest site distance to a group centre" $worst_um \
  [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
puts $report [format "%-40s %.1f um" "bound" $distance_max]
puts $report [format "%-40s %d" "row sites" $site_count]
puts $report [format "%-40s %d" "row sites under a macro or halo" $halo_sites]
puts $report [format "%-40s %d" "spares moved by detailed placement" $moved_spares]
puts $report [format "%-40s %d" "other cells moved by it" $moved_others]
puts $report ""
puts $report "Mix of each group:"
puts $report ""
foreach {kind cell count} $mix {
  puts $report [format "  %-12s %-24s %d" $kind $cell$flavour $count]
}
puts $report [format "  %-12s %-24s %d" tie_low TIELOx1$flavour 1]
puts $report [format "  %-12s %-24s %d" tie_high TIEHIx1$flavour 1]
puts $report ""
puts $report "Cells by master:"
puts $report ""
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  %-24s %5d" $master [dict get $masters $master]]
}
puts $report ""
puts $report "Units, from their registers' names (um):"
puts $report ""
puts $report [format "  %-12s %9s %8s %8s %8s %8s %7s" unit registers x_min y_min x_max y_max groups]
foreach unit [lsort [dict keys $unit_cells]] {
  lassign [dict get $unit_boxes $unit] x0 y0 x1 y1
  puts $report [format "  %-12s %9d %8s %8s %8s %8s %7d" $unit [llength [dict get $unit_cells $unit]] \
    [um $x0] [um $y0] [um $x1] [um $y1] [dict get $unit_groups $unit]]
}
puts $report ""
puts $report "Groups, centre and extent (um):"
puts $report ""
puts $report [format "  %-22s %-12s %8s %8s %8s %8s %8s %8s" group unit x y x_min y_min x_max y_max]
foreach group $groups {
  lassign [dict get $group box] x0 y0 x1 y1
  puts $report [format "  %-22s %-12s %8s %8s %8s %8s %8s %8s" [dict get $group name] [dict get $group unit] \
    [um [dict get $group x]] [um [dict get $group y]] [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $report

puts [format "spares: %d groups, %d cells, %.1f um2, %.2f %% of %.1f um2, largest distance %.2f um" \
  [llength $groups] $spare_cells $spare_area $share $cell_area $worst_um]

set problems {}
if {$worst_um > $distance_max} {
  lappend problems [format "a row site lies %.2f um from the nearest group, over %.1f um" $worst_um $distance_max]
}
if {$moved_spares} {
  lappend problems "detailed placement moved $moved_spares spares"
}
if {[llength $problems]} {
  error "spares: [join $problems {; }]"
}

write_db $::env(STAGE_DB)

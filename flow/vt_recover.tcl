# ===========================================================================
# vt_recover.tcl : threshold recovery on the routed database
# ===========================================================================

# Each session runs one step of the stage, named by VT_STEP: extract, time, mend, swap, hold or report. A step that
# times loads one corner, with a scene for each mode, because with several corners in one session the divided
# clock takes the slow corner's latency at the fast one too.

set ladder {SL L R}

proc require {args} {
  foreach path $args {
    if {![file readable $path]} {
      error "vt_recover: $path is missing"
    }
  }
}

proc untimed {slack} {
  return [expr {![string is double -strict $slack] || abs($slack) > 1e6}]
}

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------

proc load_design {} {
  require $::env(STAGE_DB) {*}$::env(VT_LIBS)
  foreach lib $::env(VT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(STAGE_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(VT_RC)
}

# The wires are read for the default scene too before the constraints, so that the port budgets take their
# reference registers by extracted clock arrivals, as sign-off's do. Named wires alone reach the timer only
# with the scenes, and took other registers, with hold at FF 0.5 ps under sign-off's on run 50.
proc load_timing {} {
  require $::env(VT_SPEF) $::env(VT_FUNC_SDC) $::env(VT_SHIFT_SDC)
  read_spef $::env(VT_SPEF)
  read_spef -name wires $::env(VT_SPEF)
  set ::clock_tree_built 1
  read_sdc -mode func  $::env(VT_FUNC_SDC)
  read_sdc -mode shift $::env(VT_SHIFT_SDC)
  foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty $::env(VT_LIBS) -spef wires
    foreach side {max min} {
      if {[untimed [worst_slack -$side -scene $mode]]} {
        error "vt_recover: no $side path is timed in mode $mode at $::env(VT_CORNER)"
      }
    }
  }
}

# The worst slack of every path through a cell, over both modes: its output pins carry them all.
proc cell_slack {name side} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {![untimed $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flavour {master} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc read_swaps {} {
  set swaps [dict create]
  set stream [open $::env(VT_SWAPS)]
  while {[gets $stream line] >= 0} {
    lassign $line name from to
    dict set swaps $name $from
  }
  close $stream
  return $swaps
}

proc write_swaps {swaps} {
  set block  [ord::get_db_block]
  set stream [open $::env(VT_SWAPS) w]
  dict for {name from} $swaps {
    puts $stream "$name $from [[[$block findInst $name] getMaster] getName]"
  }
  close $stream
}

# Pins and obstructions of a cell on routing and cut layers, which must match between flavours. The
# flavours differ on purpose in their implant layers (SLVTN, LVTN, RVTN and the P ones), which the router
# never sees.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The next flavour up, if its footprint is the same and the timer has it.
set next    [dict create]
set refused [dict create]

proc next_master {master} {
  global next refused ladder
  set db [ord::get_db]
  if {[dict exists $next $master]} {
    return [dict get $next $master]
  }
  set target ""
  lassign [flavour $master] base vt
  set index [lsearch $ladder $vt]
  if {$index >= 0 && $index < [llength $ladder] - 1} {
    set name ${base}_ASAP7_75t_[lindex $ladder [expr {$index + 1}]]
    set from [$db findMaster $master]
    set to   [$db findMaster $name]
    if {$to ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
      if {[footprint $from] eq [footprint $to]} {
        set target $name
      } else {
        dict set refused $master $name
        puts "vt_recover: $name differs from $master in pins or obstructions, refused"
      }
    }
  }
  dict set next $master $target
  return $target
}

# The worst slew, in ps, over the pins of the nets that a cell drives.
proc net_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [get_property $other slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Members of a batch, each {name master_before master_now}, on paths below the margin go back, the worst
# half at a time, so that a long path keeps some of its swaps.
proc settle {members margin} {
  global swaps
  set undone 0
  while {[llength $members]} {
    set failing {}
    set passing {}
    foreach member $members {
      set slack [cell_slack [lindex $member 0] max]
      if {$slack < $margin} {
        lappend failing [list $slack $member]
      } else {
        lappend passing $member
      }
    }
    if {![llength $failing]} break
    set failing [lsort -real -index 0 $failing]
    set count [expr {([llength $failing] + 1) / 2}]
    foreach item [lrange $failing 0 [expr {$count - 1}]] {
      lassign [lindex $item 1] name before
      replace_cell $name $before
      if {[dict get $swaps $name] eq $before} {
        dict unset swaps $name
      }
      incr undone
    }
    set members [concat $passing [lmap item [lrange $failing $count end] {lindex $item 1}]]
  }
  return $undone
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads this file. No swap moves a wire. The wires
# are extracted from the DEF by VT_EXTRACT (flow/extract_rc.tcl), as sign-off extracts them.
proc step_extract {} {
  load_design
  write_def $::env(VT_DEF)
  set ::env(EXTRACT_DEF)  $::env(VT_DEF)
  set ::env(EXTRACT_SPEF) $::env(VT_SPEF)
  file delete $::env(VT_SPEF)
  exec {*}$::env(VT_EXTRACT) >@ stdout 2>@ stderr
  require $::env(VT_SPEF)
}

# ---------------------------------------------------------------------------
# Timing and power of one corner
# ---------------------------------------------------------------------------

proc step_time {} {
  load_design
  load_timing
  set corner $::env(VT_CORNER)
  set table  [open $::env(VT_TABLE) w]
  foreach mode {func shift} {
    puts $table [format "slack %-5s %-3s setup %9.2f" $mode $corner [worst_slack -max -scene $mode]]
    puts $table [format "slack %-5s %-3s hold  %9.2f" $mode $corner [worst_slack -min -scene $mode]]
  }

  # Power of functional mode at the default activity, read from the report's group lines (W)
  set listing [file rootname $::env(VT_TABLE)]_power.rpt
  report_power -scene func -digits 4 > $listing
  set groups [dict create]
  set stream [open $listing]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      dict set groups $group [list $leakage $total]
    }
  }
  close $stream
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      error "vt_recover: report_power has no $group line in $listing"
    }
  }
  set cell_leakage 0.0
  set cell_total   0.0
  foreach group {Sequential Combinational Clock} {
    lassign [dict get $groups $group] leakage total
    set cell_leakage [expr {$cell_leakage + $leakage}]
    set cell_total   [expr {$cell_total + $total}]
  }
  lassign [dict get $groups Total] leakage total
  puts $table [format "power %-3s cell_leakage %.4e" $corner $cell_leakage]
  puts $table [format "power %-3s cell_total   %.4e" $corner $cell_total]
  puts $table [format "power %-3s leakage      %.4e" $corner $leakage]
  puts $table [format "power %-3s total        %.4e" $corner $total]

  # Cells per flavour
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [flavour [[$inst getMaster] getName]]
    if {[llength $parts] && ![string match {FILLER*} [lindex $parts 0]] &&
        ![string match {DECAP*} [lindex $parts 0]] && ![string match {TAPCELL*} [lindex $parts 0]]} {
      dict incr counts [lindex $parts 1]
    }
  }
  dict for {vt count} $counts {
    puts $table [format "cells %-3s %s %d" $corner $vt $count]
  }
  close $table
}

# ---------------------------------------------------------------------------
# Setup mend at the slow corner
# ---------------------------------------------------------------------------

# The repair rounds on the routed database time with the router's estimates while they edit, and can leave
# setup at SS under the margin on extracted wires (run 41: 8.9 ps where the repair round read 22.5). The
# combinational cells of each such path take the next lower threshold flavour of the same footprint, which
# moves no wire, a round at a time, until every path meets the margin or a round gains nothing.

proc lower_master {master} {
  global ladder
  set db [ord::get_db]
  lassign [flavour $master] base vt
  set index [lsearch $ladder $vt]
  if {$index <= 0} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $ladder [expr {$index - 1}]]
  set from [$db findMaster $master]
  set to   [$db findMaster $name]
  if {$to eq "NULL" || ![llength [get_lib_cells -quiet */$name]] || [footprint $from] ne [footprint $to]} {
    return ""
  }
  return $name
}

proc read_mends {} {
  set mends [dict create]
  if {[file exists $::env(VT_MENDS)]} {
    set stream [open $::env(VT_MENDS)]
    while {[gets $stream line] >= 0} {
      lassign $line name from to
      dict set mends $name $from
    }
    close $stream
  }
  return $mends
}

proc write_mends {mends} {
  set block  [ord::get_db_block]
  set stream [open $::env(VT_MENDS) w]
  dict for {name from} $mends {
    puts $stream "$name $from [[[$block findInst $name] getMaster] getName]"
  }
  close $stream
}

proc step_mend {} {
  load_design
  load_timing
  set block  [ord::get_db_block]
  set margin $::env(VT_SETUP_MARGIN)
  set log    [open $::env(VT_MEND_LOG) w]
  set mends  [dict create]
  foreach mode {func shift} {
    puts $log [format "%-28s %8.2f" "setup slack $mode before ps" [worst_slack -max -scene $mode]]
  }
  puts $log [format "%-6s %7s %9s %9s" round paths changed setup_ps]

  set last [expr {min([worst_slack -max -scene func], [worst_slack -max -scene shift])}]
  for {set round 1} {$round <= 8 && $last < $margin} {incr round} {
    set paths 0
    set batch [dict create]
    foreach mode {func shift} {
      foreach end [find_timing_paths -path_delay max -scene $mode -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $margin] {
        incr paths
        foreach pin [[$end path] pins] {
          if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
          set name [get_full_name $cell]
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match u_clkctl.* $name]} continue
          set master [[$inst getMaster] getName]
          set target [lower_master $master]
          if {$target ne "" && ![dict exists $batch $name]} {
            dict set batch $name [list $master $target]
          }
        }
      }
    }
    if {![dict size $batch]} break
    dict for {name pair} $batch {
      lassign $pair from to
      replace_cell $name $to
      if {![dict exists $mends $name]} {
        dict set mends $name $from
      }
    }
    set now [expr {min([worst_slack -max -scene func], [worst_slack -max -scene shift])}]
    puts $log [format "%-6d %7d %9d %9.2f" $round $paths [dict size $batch] $now]
    flush $log
    if {$now <= $last + 0.01} {
      break
    }
    set last $now
  }
  foreach mode {func shift} {
    puts $log [format "%-28s %8.2f" "setup slack $mode after ps" [worst_slack -max -scene $mode]]
  }
  puts $log [format "%-28s %8d" "cells mended" [dict size $mends]]
  close $log
  write_mends $mends
  write_db $::env(STAGE_DB)
}

# ---------------------------------------------------------------------------
# Swaps at the slow corner
# ---------------------------------------------------------------------------

proc step_swap {} {
  load_design
  load_timing
  global refused ladder
  set block  [ord::get_db_block]
  set margin $::env(VT_SETUP_MARGIN)
  set log    [open $::env(VT_SWAP_LOG) w]
  set mended [read_mends]

  # Candidates: combinational cells of a lower flavour, clear of every clock, and not mended for setup
  # Flip-flops and latches stay as they are. Their clock pins load the tree's leaf nets, and the load changes
  # with the flavour (0.56, 0.54 and 0.52 fF on SDFHx1), and the hold time of SDFHx1's scan input at FF rises
  # by up to 9 ps from SL to R, on chain hops that have 7 ps of hold slack.
  set kept [dict create]
  set candidates {}
  set class [dict create]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set parts  [flavour $master]
    if {![llength $parts]} continue
    lassign $parts base vt
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    if {$vt eq "R"} continue
    set reason ""
    if {[dict exists $mended $name]} {
      set reason mended
    } elseif {[$inst isDoNotTouch]} {
      set reason dont_touch
    } elseif {[string match u_clkctl.* $name]} {
      set reason clock_control
    } else {
      if {![dict exists $class $master]} {
        set cell [get_cells $name]
        dict set class $master [expr {[get_property $cell is_sequential] ? "sequential" :
                                      [get_property $cell is_clock_gate] ? "clock_gate" : ""}]
      }
      set reason [dict get $class $master]
    }
    if {$reason eq ""} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set reason clock_net
          break
        }
      }
    }
    if {$reason eq ""} {
      foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
          set reason clock_net
          break
        }
      }
    }
    # A cell whose output the case analysis holds constant, on the scan_mode and scan_en trees, has no slew
    # in this timer, but sign-off checks its slew with the mode pins free: it keeps its flavour.
    if {$reason eq ""} {
      foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        if {[get_property $pin slew_max] == 0} {
          set reason constant
          break
        }
      }
    }
    if {$reason eq "" && [next_master $master] eq ""} {
      set reason no_flavour
    }
    if {$reason ne ""} {
      dict incr kept $reason
      continue
    }
    lappend candidates $name
  }
  puts $log [format "%-28s %8d" "candidates" [llength $candidates]]
  dict for {reason count} $kept {
    puts $log [format "%-28s %8d" "kept out $reason" $count]
  }
  puts $log [format "%-28s %8d" "masters refused" [dict size $refused]]

  # Passes: each round moves a cell one flavour at most, widest slack first, and each batch is settled
  # before the next is chosen.
  global swaps
  set swaps [dict create]
  set thresholds [lmap extra {300 150 80 40 20 10 0} {expr {$margin + $extra}}]
  set start [worst_slack -max -scene func]
  puts $log [format "%-28s %8.2f" "setup slack before ps" $start]
  puts $log [format "%-6s %9s %7s %7s %9s %9s" round threshold batch undone setup_ps seconds]
  foreach round {1 2 3} {
    set tried [dict create]
    foreach threshold $thresholds {
      set clock_start [clock milliseconds]
      set batch {}
      foreach name $candidates {
        if {[dict exists $tried $name]} continue
        set master [[[$block findInst $name] getMaster] getName]
        set target [next_master $master]
        if {$target eq ""} continue
        if {[cell_slack $name max] >= $threshold} {
          lappend batch [list $name $master $target]
        }
      }
      foreach member $batch {
        lassign $member name from to
        replace_cell $name $to
        dict set tried $name 1
        if {![dict exists $swaps $name]} {
          dict set swaps $name $from
        }
      }

      set undone [settle $batch $margin]
      puts $log [format "%-6d %9.1f %7d %7d %9.2f %9.1f" $round $threshold [llength $batch] $undone \
                   [worst_slack -max -scene func] [expr {([clock milliseconds] - $clock_start) / 1000.0}]]
      flush $log
    }
  }

  # A swap or an undo changes the load on the cell's driver, which can slow a path that the cell is not on.
  # Every swapped cell on a path below the margin steps back a flavour, until none is left.
  set undone 0
  while 1 {
    set failing {}
    dict for {name from} $swaps {
      if {[cell_slack $name max] < $margin} {
        set master [[[$block findInst $name] getMaster] getName]
        lassign [flavour $master] base vt
        lappend failing [list $name ${base}_ASAP7_75t_[lindex $ladder [expr {[lsearch $ladder $vt] - 1}]] $master]
      }
    }
    if {![llength $failing]} break
    set count [settle $failing $margin]
    if {!$count} {
      error "vt_recover: [llength $failing] swapped cells below the margin, and none could go back"
    }
    incr undone $count
  }
  puts $log [format "%-28s %8d" "undone in the last sweep" $undone]

  # A higher flavour drives its net more slowly. Every swapped cell with a pin of its output nets over the
  # slew bound (VT_SLEW_MAX, ps) goes back to its own flavour.
  set slow 0
  dict for {name from} $swaps {
    if {[net_slew $name] > $::env(VT_SLEW_MAX)} {
      replace_cell $name $from
      dict unset swaps $name
      incr slow
    }
  }
  puts $log [format "%-28s %8d" "undone for slew" $slow]
  puts $log [format "%-28s %8.2f" "setup slack after ps" [worst_slack -max -scene func]]
  puts $log [format "%-28s %8d" "cells swapped" [dict size $swaps]]
  close $log
  write_swaps $swaps
  write_db $::env(STAGE_DB)
}

# ---------------------------------------------------------------------------
# Hold at one corner
# ---------------------------------------------------------------------------

proc step_hold {} {
  require $::env(VT_SWAPS)
  load_design
  load_timing
  set block  [ord::get_db_block]
  set margin $::env(VT_HOLD_MARGIN)
  set swaps  [read_swaps]
  set log    [open $::env(VT_HOLD_LOG) w]
  puts $log [format "%-28s %8.2f" "hold slack func ps" [worst_slack -min -scene func]]
  puts $log [format "%-28s %8.2f" "hold slack shift ps" [worst_slack -min -scene shift]]

  # A swapped cell on any path short of the hold margin goes back to its own flavour.
  set undone 0
  while 1 {
    set failing {}
    dict for {name from} $swaps {
      if {[cell_slack $name min] < $margin} {
        lappend failing $name
      }
    }
    if {![llength $failing]} break
    foreach name $failing {
      replace_cell $name [dict get $swaps $name]
      dict unset swaps $name
      incr undone
    }
  }
  puts $log [format "%-28s %8d" "swaps undone" $undone]

  # A mended cell on a path short of the hold margin goes back too.
  set mends  [read_mends]
  set undone 0
  dict for {name from} $mends {
    if {[cell_slack $name min] < $margin} {
      replace_cell $name $from
      dict unset mends $name
      incr undone
    }
  }
  write_mends $mends
  puts $log [format "%-28s %8d" "mends undone" $undone]
  puts $log [format "%-28s %8.2f" "hold slack func after ps" [worst_slack -min -scene func]]
  puts $log [format "%-28s %8.2f" "hold slack shift after ps" [worst_slack -min -scene shift]]
  close $log
  write_swaps $swaps
  write_db $::env(STAGE_DB)
}

# ---------------------------------------------------------------------------
# Report and verdict
# ---------------------------------------------------------------------------

proc step_report {} {
  set corners $::env(VT_CORNERS)
  proc read_table {path} {
    require $path
    set values [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      switch [lindex $line 0] {
        slack   { dict set values [lrange $line 1 3] [lindex $line 4] }
        power   -
        cells   { dict set values [lrange $line 1 2] [lindex $line 3] }
      }
    }
    close $stream
    return $values
  }
  set before [dict create]
  set after  [dict create]
  foreach corner $corners {
    set before [dict merge $before [read_table $::env(VT_DIR)/before_$corner.txt]]
    set after  [dict merge $after  [read_table $::env(VT_DIR)/after_$corner.txt]]
  }
  require $::env(VT_SWAPS) $::env(VT_SWAP_LOG)

  set out [open $::env(VT_REPORT) w]
  set faults {}
  puts $out "Threshold recovery: setup margin $::env(VT_SETUP_MARGIN) ps at SS, hold margin $::env(VT_HOLD_MARGIN) ps"
  puts $out ""
  puts $out [format "%-6s %-3s %-6s %9s %9s %9s" mode corner check before_ps after_ps change]
  foreach mode {func shift} {
    foreach corner $corners {
      foreach check {setup hold} {
        set key [list $mode $corner $check]
        foreach table {before after} {
          if {![dict exists [set $table] $key]} {
            error "vt_recover: no $check slack of $mode at $corner in the $table table"
          }
        }
        set old [dict get $before $key]
        set new [dict get $after $key]
        set allowed [expr {$check eq "setup" ? $::env(VT_SETUP_MARGIN) : $::env(VT_HOLD_MARGIN)}]
        # A slack that falls by more than the margin is a fault where it ends below the margin. A fall that
        # leaves more than the margin, such as setup at TT or FF, which the swap does not judge, costs nothing.
        set flag ""
        if {$new < $old - $allowed && $new < $allowed} {
          set flag "  worse by more than $allowed, under $allowed"
          lappend faults "$check slack of $mode at $corner fell from $old to $new ps, under the $allowed ps margin"
        }
        puts $out [format "%-6s %-3s %-6s %9.2f %9.2f %9.2f%s" $mode $corner $check $old $new \
                     [expr {$new - $old}] $flag]
      }
    }
  }

  puts $out ""
  puts $out [format "%-3s %-13s %11s %11s %8s" corner power_uW before after change]
  foreach corner $corners {
    foreach item {cell_leakage cell_total leakage total} {
      set key [list $corner $item]
      if {![dict exists $before $key] || ![dict exists $after $key]} continue
      set old [expr {[dict get $before $key] * 1e6}]
      set new [expr {[dict get $after $key] * 1e6}]
      puts $out [format "%-3s %-13s %11.3f %11.3f %7.1f%%" $corner $item $old $new \
                   [expr {$old > 0 ? 100.0 * ($new - $old) / $old : 0.0}]]
    }
  }

  puts $out ""
  set corner [lindex $corners 0]
  puts $out [format "%-8s %8s %8s" flavour before after]
  foreach vt {SL L R} {
    puts $out [format "%-8s %8d %8d" $vt [dict get $before [list $corner $vt]] [dict get $after [list $corner $vt]]]
  }

  set moves [dict create]
  set stream [open $::env(VT_SWAPS)]
  while {[gets $stream line] >= 0} {
    lassign $line name from to
    dict incr moves "[lindex [flavour $from] 1] to [lindex [flavour $to] 1]"
  }
  close $stream
  puts $out ""
  puts $out [format "%-10s %8s" swap cells]
  foreach move {{SL to L} {SL to R} {L to R}} {
    puts $out [format "%-10s %8d" $move [expr {[dict exists $moves $move] ? [dict get $moves $move] : 0}]]
  }

  puts $out ""
  set stream [open $::env(VT_SWAP_LOG)]
  puts -nonewline $out [read $stream]
  close $stream
  foreach path $::env(VT_HOLD_LOGS) {
    require $path
    set stream [open $path]
    puts $out ""
    puts $out "[file tail $path]:"
    puts -nonewline $out [read $stream]
    close $stream
  }

  puts $out ""
  if {[llength $faults]} {
    foreach fault $faults {
      puts $out "FAIL $fault"
    }
  } else {
    puts $out "PASS"
  }
  close $out
  if {[llength $faults]} {
    puts "vt_recover: [join $faults {; }]"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Step
# ---------------------------------------------------------------------------

set step $::env(VT_STEP)
if {[info procs step_$step] eq ""} {
  error "vt_recover: unknown VT_STEP $step"
}
step_$step

# ===========================================================================
# idle_power.tcl : standard-cell power in capture against replay
# ===========================================================================

package require json

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner       [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set sdc_file     [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
set scope        [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "pwe_tb/dut"}]
set report_file  [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "build/pwe/reports/idle_power.txt"}]
set work_dir     [file rootname $report_file]

set memories        {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set ratio_limit_pct 15.0
set annotated_min   95.0

proc fail {text} {
  puts "POWER FAIL: $text"
  exit 1
}

proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc need_file {file} {
  if {$file eq "" || ![file readable $file]} {
    fail "missing file '$file'"
  }
}

# ---------------------------------------------------------------------------
# One window
# ---------------------------------------------------------------------------

# The simulator writes the activity of each net in the design's scope, not of each cell pin, which read_saif
# would need. The activity of every net is therefore set on the pins that the net joins.
proc annotate_nets {saif_file scope} {
  set scope_path [split $scope /]
  set stream [open $saif_file]
  set path {}
  set in_net 0
  set duration 0
  set timescale_ps 0
  set activity [dict create]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {$line eq ")"} {
      if {$in_net} {
        set in_net 0
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$} $line \
                 -> name t0 t1 tx tc]} {
      if {$in_net && $path eq $scope_path} {
        dict set activity [string map {\\ ""} $name] [list $t1 $tc]
      }
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(ps|ns)\)$} $line -> count unit]} {
      set timescale_ps [expr {$count * ($unit eq "ns" ? 1000 : 1)}]
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\M} $line]} {
    } elseif {$line ne ""} {
      fail "unparsed line $line_number of $saif_file: $line"
    }
  }
  close $stream
  if {$duration <= 0 || $timescale_ps <= 0} { fail "no duration or time scale in $saif_file" }
  if {[dict size $activity] == 0} { fail "no nets under scope $scope in $saif_file" }

  set duration_ps [expr {double($duration) * $timescale_ps}]
  set nets 0
  set annotated 0
  foreach net [get_nets *] {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    incr nets
    lassign [dict get $activity $name] t1 tc
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set_power_activity -pins $pins -density [expr {$tc / $duration_ps}] -duty [expr {double($t1) / $duration}]
    incr annotated [llength $pins]
  }
  return [list [expr {$duration_ps / 1000.0}] [dict size $activity] $nets $annotated]
}

proc measure_window {window saif_file out_file} {
  global platform_dir corner sdc_file scope memories

  set lib_dir $platform_dir/lib/NLDM
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
      need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach memory $memories {
    need_file $lib_dir/$memory.lib
    read_liberty $lib_dir/$memory.lib
  }

  set lef_dir $platform_dir/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory $memories {
    lappend lefs $lef_dir/$memory.lef
  }
  foreach lef $lefs {
    need_file $lef
    read_lef $lef
  }

  set netlist [env_or_empty POWER_NETLIST]
  need_file $netlist
  read_verilog $netlist
  link_design pwe

  need_file $sdc_file
  read_sdc $sdc_file

  set spef [env_or_empty POWER_SPEF]
  if {$spef ne ""} {
    need_file $spef
    read_spef $spef
    set parasitics SPEF
  } else {
    set parasitics none
  }

  need_file $saif_file
  lassign [annotate_nets $saif_file $scope] window_ns saif_nets nets pins

  # Pins of standard cells and macros, supply pins aside
  set total_pins 0
  foreach cell [get_cells *] {
    incr total_pins [llength [get_pins -of_objects $cell]]
  }

  report_power -format json -digits 6 > $out_file.json
  set stream [open $out_file.json]
  set power [json::json2dict [read $stream]]
  close $stream
  set macro [dict get $power Macro total]
  set pad   [dict get $power Pad total]
  set total [dict get $power Total total]
  set stream [open $out_file w]
  puts $stream [list $window $window_ns $parasitics $saif_nets $nets $pins $total_pins \
                  [dict get $power Sequential total] [dict get $power Combinational total] \
                  [dict get $power Clock total] $macro [expr {$total - $macro - $pad}]]
  close $stream
}

if {[env_or_empty POWER_WINDOW] ne ""} {
  measure_window $::env(POWER_WINDOW) $::env(POWER_ACTIVITY) $::env(POWER_OUT)
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions, one a window
# ---------------------------------------------------------------------------

set tool [info nameofexecutable]
if {[string match *.bin $tool] && [file executable [file rootname $tool]]} {
  set tool [file rootname $tool]
}
set script [file normalize [info script]]
file mkdir $work_dir

set results [dict create]
foreach window {capture replay} {
  set activity_file [env_or_empty POWER_[string toupper $window]]
  need_file $activity_file
  set ::env(POWER_WINDOW)   $window
  set ::env(POWER_ACTIVITY) $activity_file
  set ::env(POWER_OUT)      $work_dir/$window.txt
  file delete -force $::env(POWER_OUT)
  set log $work_dir/$window.log
  if {[catch {exec $tool -exit -no_splash -threads 1 $script >& $log}]} {
    puts [exec tail -5 $log]
    fail "the $window session failed, see $log"
  }
  set stream [open $::env(POWER_OUT)]
  set row [gets $stream]
  close $stream
  if {[llength $row] != 12} { fail "unreadable result of the $window session: $row" }
  dict set results $window $row
}
unset ::env(POWER_WINDOW)

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set misses {}
set rows {}
set cell_power [dict create]
foreach window {capture replay} {
  lassign [dict get $results $window] - window_ns parasitics saif_nets nets pins total_pins sequential \
    combinational clock macro cells
  set annotated_pct [expr {100.0 * $pins / $total_pins}]
  if {$annotated_pct < $annotated_min} {
    lappend misses [format "%s activity on %.1f %% of the pins < %.0f %%" $window $annotated_pct $annotated_min]
  }
  lappend rows [list $window [format %.1f $window_ns] [format %.1f $annotated_pct] $parasitics \
                  [format %.4f [expr {$sequential * 1e3}]] [format %.4f [expr {$combinational * 1e3}]] \
                  [format %.4f [expr {$clock * 1e3}]] [format %.4f [expr {$cells * 1e3}]] \
                  [format %.4f [expr {$macro * 1e3}]]]
  dict set cell_power $window $cells
}
set replay_power [dict get $cell_power replay]
if {$replay_power <= 0.0} {
  fail "no standard-cell power in the replay window"
}
set ratio_pct [expr {100.0 * [dict get $cell_power capture] / $replay_power}]
if {$ratio_pct > $ratio_limit_pct} {
  lappend misses [format "capture at %.2f %% of replay > %.0f %%" $ratio_pct $ratio_limit_pct]
}

# DRX capture bounds of the release, from the sign-off configuration
foreach name {POWER_CAPTURE_CELLS_MAX_MW POWER_CAPTURE_BLOCK_MAX_MW} {
  if {![string is double -strict [env_or_empty $name]]} {
    fail "no capture bound $name"
  }
}
lassign [dict get $results capture] - - - - - - - - - - capture_macro capture_cells
set capture_cells_mw [expr {$capture_cells * 1e3}]
set capture_block_mw [expr {($capture_cells + $capture_macro) * 1e3}]
if {$capture_cells_mw > $::env(POWER_CAPTURE_CELLS_MAX_MW)} {
  lappend misses [format "capture standard cells %.4f mW > %s mW" $capture_cells_mw $::env(POWER_CAPTURE_CELLS_MAX_MW)]
}
if {$capture_block_mw > $::env(POWER_CAPTURE_BLOCK_MAX_MW)} {
  lappend misses [format "capture block %.4f mW > %s mW" $capture_block_mw $::env(POWER_CAPTURE_BLOCK_MAX_MW)]
}

set format "%-8s %11s %9s %10s %10s %10s %10s %10s %10s"
set stream [open $report_file w]
foreach target [list stdout $stream] {
  puts $target [format $format window window_ns active_% parasitics seq_mw comb_mw clock_mw cells_mw macro_mw]
  foreach row $rows {
    puts $target [format $format {*}$row]
  }
  puts $target ""
  puts $target [format "capture/replay standard-cell power %.2f %% (limit %.0f %%), corner %s" $ratio_pct \
                  $ratio_limit_pct $corner]
  puts $target [format "capture standard cells %.4f mW (bound %s mW), cells and memories %.4f mW (bound %s mW)" \
                  $capture_cells_mw $::env(POWER_CAPTURE_CELLS_MAX_MW) $capture_block_mw \
                  $::env(POWER_CAPTURE_BLOCK_MAX_MW)]
  foreach miss $misses {
    puts $target "miss: $miss"
  }
}
close $stream

if {[llength $misses]} {
  puts "POWER FAIL: [llength $misses] limits missed"
  exit 1
}
puts "POWER PASS"

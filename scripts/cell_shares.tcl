# ===========================================================================
# cell_shares.tcl : SLVT share and hold-buffer area share
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set slvt_limit_pct 32.0
set hold_limit_pct 7.0
set report_file [expr {[info exists ::env(SHARES_REPORT)] ? $::env(SHARES_REPORT) : "build/pwe/reports/cell_shares.txt"}]

# The hold repair names every buffer that it inserts hold1, hold2 and so on.
set hold_pattern {^hold[0-9]+$}

proc fail {text} {
  puts "SHARES FAIL: $text"
  exit 1
}

proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Databases are given as LABEL=FILE, one for each corner's repair where the flow keeps them apart.
set databases [env_or_empty SHARES_DBS]
set def_mode 0
if {$databases eq ""} {
  set databases [env_or_empty SHARES_DEFS]
  set def_mode 1
}
if {$databases eq ""} {
  fail "neither SHARES_DBS nor SHARES_DEFS is set"
}

# ---------------------------------------------------------------------------
# One database
# ---------------------------------------------------------------------------

# Each database is read in a session of its own, so that one session never holds two designs.
if {[env_or_empty SHARES_ONE] ne ""} {
  set file $::env(SHARES_ONE)
  if {![file readable $file]} { fail "missing $file" }
  if {$def_mode} {
    foreach lef [env_or_empty SHARES_LEFS] {
      if {![file readable $lef]} { fail "missing LEF $lef" }
      read_lef $lef
    }
    read_def $file
  } else {
    read_db $file
  }

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]]
        || [string match ENDCAP* [$master getType]]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp $hold_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  if {$cells == 0} { fail "no standard cells in $file" }
  set stream [open $::env(SHARES_OUT) w]
  puts $stream "$cells $slvt $area $hold_cells $hold_area"
  close $stream
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

set tool [info nameofexecutable]
if {[string match *.bin $tool] && [file executable [file rootname $tool]]} {
  set tool [file rootname $tool]
}
set script [file normalize [info script]]
set work_dir [file rootname $report_file]
file mkdir $work_dir

set rows {}
set misses {}
foreach entry $databases {
  if {[regexp {^([^=]+)=(.+)$} $entry -> label file]} {
  } else {
    set file $entry
    set label [file tail [file dirname $file]]
    if {$label eq "" || $label eq "/"} {
      set label [file rootname [file tail $file]]
    }
  }
  set ::env(SHARES_ONE) $file
  set ::env(SHARES_OUT) $work_dir/$label.txt
  file delete -force $::env(SHARES_OUT)
  set log $work_dir/$label.log
  if {[catch {exec $tool -exit -no_splash -threads 1 $script >& $log}]} {
    puts [exec tail -3 $log]
    fail "the session on $file failed, see $log"
  }
  set stream [open $::env(SHARES_OUT)]
  set line [gets $stream]
  close $stream
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
    fail "unreadable result for $file: $line"
  }
  lassign $line cells slvt area hold_cells hold_area
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  set hold_pct [expr {100.0 * $hold_area / $area}]
  set verdict "met"
  if {$slvt_pct > $slvt_limit_pct} {
    set verdict "missed"
    lappend misses [format "%s SLVT %.2f %% of cells > %.0f %%" $label $slvt_pct $slvt_limit_pct]
  }
  if {$hold_pct > $hold_limit_pct} {
    set verdict "missed"
    lappend misses [format "%s hold buffers %.2f %% of area > %.0f %%" $label $hold_pct $hold_limit_pct]
  }
  lappend rows [list $label $cells $slvt [format %.2f $slvt_pct] [format %.1f $area] $hold_cells \
                  [format %.2f $hold_area] [format %.2f $hold_pct] $verdict]
}
unset ::env(SHARES_ONE)

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set format "%-12s %8s %7s %7s %11s %6s %10s %7s %s"
set stream [open $report_file w]
foreach target [list stdout $stream] {
  puts $target [format $format database cells slvt slvt_pct area_um2 hold hold_um2 hold_pct limits]
  foreach row $rows {
    puts $target [format $format {*}$row]
  }
  puts $target ""
  puts $target "Standard cells exclude taps, fill and decap. Hold buffers are the instances named hold<N>."
  foreach miss $misses {
    puts $target "miss: $miss"
  }
}
close $stream

if {[llength $misses]} {
  puts "SHARES FAIL: [llength $misses] limits missed"
  exit 1
}
puts "SHARES PASS"

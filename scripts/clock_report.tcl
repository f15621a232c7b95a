# ===========================================================================
# clock_report.tcl : insertion delay and skew per clock domain
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set corners      [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "SS TT FF"}]
set sdc_file     [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set report_file  [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/pwe/reports/clock_report.txt"}]
set work_dir     [file rootname $report_file]

set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# Limits in ps. Every functional domain is held to the skew limit, and the two core clocks to an insertion limit.
# At the slow corner the memories lead their registers' mean by at most the planned lead, and the clk_cfg
# registers' mean lies within the offset limit of clk_core's, since the crossings are one-cycle paths.
set domains          {clk_core clk_cfg clk_rx clk_dmd}
set insertion_limit  [dict create clk_core 380.0 clk_cfg 450.0]
set skew_limit       60.0
set lead_limit       25.0
set offset_limit     5.0
set plan_corner      SS
set core_branches    {aon ring replay}

proc fail {text} {
  puts "CLOCK FAIL: $text"
  exit 1
}

proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# ---------------------------------------------------------------------------
# Measurement at one corner
# ---------------------------------------------------------------------------

# Each corner is measured in a session of its own, because the arrivals that the timer gives for a pin are its
# worst over every loaded corner.
proc corner_libraries {corner} {
  global lib_dir memories
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach memory $memories {
    lappend files $lib_dir/$memory.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "missing Liberty file $file"
    }
  }
  return $files
}

proc read_design {} {
  set db  [env_or_empty CLOCK_DB]
  set def [env_or_empty CLOCK_DEF]
  if {$db ne ""} {
    if {![file readable $db]} { fail "missing database $db" }
    read_db $db
  } elseif {$def ne ""} {
    if {![file readable $def]} { fail "missing DEF $def" }
    foreach lef [env_or_empty CLOCK_LEFS] {
      if {![file readable $lef]} { fail "missing LEF $lef" }
      read_lef $lef
    }
    read_def $def
  } else {
    fail "neither CLOCK_DB nor CLOCK_DEF is set"
  }
}

proc is_macro {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# A clock defined on a port is traced from the port's net, which the timer does not give for a port.
proc source_net {source} {
  set name [get_full_name $source]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    return [get_nets [[$bterm getNet] getName]]
  }
  return [get_nets -of_objects $source]
}

proc has_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

# Walk the clock network forward from a net. The ring and replay root gates name the branch below them, other
# gates stay in their branch, buffers, inverters and muxes pass the clock on, and register and macro clock pins
# end the walk as sinks.
proc walk_net {net branch} {
  global visited sinks other_loads gates
  if {[info exists visited($net)]} return
  set visited($net) 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    if {[is_macro $cell]} {
      if {[get_property $pin is_clock]} {
        lappend sinks [list $branch macro $pin]
      }
    } elseif {[string match ICG* $ref]} {
      # A gate whose output is a generated clock's source starts that clock's domain.
      set starts_clock 0
      foreach out [get_pins -of_objects $cell -filter "direction==output"] {
        if {[dict exists $::clock_sources [get_full_name $out]]} {
          set starts_clock 1
        }
      }
      if {$starts_clock} continue
      if {[get_property $pin is_clock]} {
        set name [get_full_name $cell]
        set gate_branch $branch
        foreach known {ring replay} {
          if {[string match "*u_clkctl?u_gate_$known*" $name]} {
            set gate_branch $known
          }
        }
        incr gates
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
          walk_net [get_nets -of_objects $out] $gate_branch
        }
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks [list $branch flop $pin]
    } else {
      set passed 0
      foreach out [get_pins -of_objects $cell -filter "direction==output"] {
        if {[has_clock $out]} {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ne ""} {
            walk_net $out_net $branch
          }
          set passed 1
        }
      }
      if {!$passed} {
        incr other_loads
      }
    }
  }
}

proc measure_corner {corner out_file} {
  global sdc_file domains platform_dir visited sinks other_loads gates

  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_design

  if {![file readable $sdc_file]} { fail "missing SDC $sdc_file" }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Insertion delay is a property of the built tree, so the derates of the timing checks are taken off.
  unset_timing_derate

  set spef [env_or_empty CLOCK_SPEF]
  if {$spef ne ""} {
    if {![file readable $spef]} { fail "missing SPEF $spef" }
    read_spef $spef
    set parasitics "SPEF"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated"
  }

  set ::clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set ::clock_sources [get_full_name $source] 1
    }
  }

  set stream [open $out_file w]
  puts $stream "parasitics $parasitics"
  foreach domain $domains {
    set clock [get_clocks -quiet $domain]
    if {$clock eq ""} { fail "clock $domain is not defined by $sdc_file" }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { fail "clock $domain has [llength $sources] sources" }

    array unset visited
    set sinks {}
    set other_loads 0
    set gates 0
    walk_net [source_net $sources] [expr {$domain eq "clk_core" ? "aon" : "tree"}]

    foreach sink $sinks {
      lassign $sink branch kind pin
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin] of $domain at $corner"
      }
      puts $stream [format "sink %s %s %s %.2f %s" $domain $branch $kind [expr {$arrival - $edge}] \
                      [get_full_name $pin]]
    }
    puts $stream "other $domain $other_loads"
    puts $stream "gates $domain $gates"

    # Every register that the timer clocks from this domain must have been reached by the walk.
    set reached [dict create]
    foreach sink $sinks {
      dict set reached [get_full_name [lindex $sink 2]] 1
    }
    set missed 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {![dict exists $reached [get_full_name $pin]]} {
        incr missed
        puts "unreached [get_full_name $pin]"
      }
    }
    if {$missed} { fail "$missed register clock pins of $domain were not reached through the tree at $corner" }
  }
  close $stream
}

if {[env_or_empty CLOCK_CORNER] ne ""} {
  measure_corner $::env(CLOCK_CORNER) $::env(CLOCK_SINKS)
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions, one a corner
# ---------------------------------------------------------------------------

# The wrapper of a tool that runs a binary of the same name with .bin appended is started again, not the binary.
set tool [info nameofexecutable]
if {[string match *.bin $tool] && [file executable [file rootname $tool]]} {
  set tool [file rootname $tool]
}
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 2}]
set script [file normalize [info script]]
file mkdir $work_dir

foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_SINKS)  $work_dir/sinks_$corner.txt
  file delete -force $::env(CLOCK_SINKS)
  set log $work_dir/session_$corner.log
  if {[catch {exec $tool -exit -no_splash -threads $threads $script >& $log}]} {
    puts [exec tail -5 $log]
    fail "the $corner session failed, see $log"
  }
}
unset ::env(CLOCK_CORNER)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set rows {}
set misses {}
set notes {}
foreach corner $corners {
  array unset insertion
  array unset flop_means
  set parasitics ""
  set stream [open $work_dir/sinks_$corner.txt]
  set branches [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      parasitics { set parasitics [lindex $fields 1] }
      sink {
        lassign $fields - domain branch kind value
        lappend insertion($domain,all,$kind) $value
        lappend insertion($domain,$branch,$kind) $value
        lappend insertion($domain,all,any) $value
        lappend insertion($domain,$branch,any) $value
        dict set branches $domain $branch 1
      }
      other {}
      gates { lappend notes [format "%s %s: %s clock gates passed" $corner [lindex $fields 1] [lindex $fields 2]] }
      default { fail "unreadable line in sinks_$corner.txt: $line" }
    }
  }
  close $stream

  foreach domain $domains {
    if {![info exists insertion($domain,all,any)]} {
      fail "no sinks found for $domain at $corner"
    }
    set names [list all]
    if {$domain eq "clk_core"} {
      foreach branch $core_branches {
        if {![info exists insertion($domain,$branch,any)]} {
          fail "no sinks found on the $branch branch of clk_core at $corner"
        }
      }
      lappend names {*}[lsort [dict keys [dict get $branches $domain]]]
    }
    foreach branch $names {
      set all    $insertion($domain,$branch,any)
      set flops  [expr {[info exists insertion($domain,$branch,flop)] ? $insertion($domain,$branch,flop) : {}}]
      set macros [expr {[info exists insertion($domain,$branch,macro)] ? $insertion($domain,$branch,macro) : {}}]
      set maximum [tcl::mathfunc::max {*}$all]
      set skew    [spread $all]
      set flop_mean   [expr {[llength $flops] ? [format %.1f [mean $flops]] : "-"}]
      set flop_spread [expr {[llength $flops] ? [format %.1f [spread $flops]] : "-"}]
      set lead "-"
      if {[llength $macros] && [llength $flops]} {
        set lead [format "%.1f/%.1f" [expr {[mean $flops] - [tcl::mathfunc::max {*}$macros]}] \
                    [expr {[mean $flops] - [tcl::mathfunc::min {*}$macros]}]]
      }
      set verdict ""
      if {$branch eq "all"} {
        set verdict "met"
        if {[dict exists $insertion_limit $domain] && $maximum > [dict get $insertion_limit $domain]} {
          set verdict "missed"
          lappend misses [format "%s %s insertion %.1f ps > %.0f ps" $corner $domain $maximum \
                            [dict get $insertion_limit $domain]]
        }
        if {$skew > $skew_limit} {
          set verdict "missed"
          lappend misses [format "%s %s skew %.1f ps > %.0f ps" $corner $domain $skew $skew_limit]
        }
      }
      if {$branch eq "all" && $corner eq $plan_corner && $lead ne "-"} {
        set earliest [expr {[mean $flops] - [tcl::mathfunc::min {*}$macros]}]
        if {$earliest > $lead_limit} {
          set verdict "missed"
          lappend misses [format "%s %s memory lead %.1f ps > %.0f ps" $corner $domain $earliest $lead_limit]
        }
      }
      if {$branch eq "all" && [llength $flops]} {
        set flop_means($domain) [mean $flops]
      }
      lappend rows [list $corner $domain $branch [llength $flops] [llength $macros] \
                      [format %.1f [tcl::mathfunc::min {*}$all]] [format %.1f $maximum] [format %.1f $skew] \
                      $flop_mean $flop_spread $lead $parasitics $verdict]
    }
  }

  set offset [expr {$flop_means(clk_cfg) - $flop_means(clk_core)}]
  lappend notes [format "%s clk_cfg flop mean %.1f ps after clk_core's" $corner $offset]
  if {$corner eq $plan_corner && abs($offset) > $offset_limit} {
    lappend misses [format "%s clk_cfg flop mean %.1f ps from clk_core's, over %.0f ps" $corner $offset $offset_limit]
  }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set header {corner domain branch flops macros min_ps max_ps skew_ps flop_mean flop_spread macro_lead parasitics limits}
set format "%-6s %-9s %-24s %6s %6s %7s %7s %7s %9s %11s %11s %10s %s"
set stream [open $report_file w]
foreach target [list stdout $stream] {
  puts $target [format $format {*}$header]
  foreach row $rows {
    puts $target [format $format {*}$row]
  }
  puts $target ""
  puts $target "Insertion counts from the clock's source port, root mux and gates included (clk_cfg from clk_core)."
  puts $target "macro_lead is the flops' mean less the latest and the earliest macro clock pin."
  foreach note $notes {
    puts $target $note
  }
  foreach miss $misses {
    puts $target "miss: $miss"
  }
}
close $stream

if {[llength $misses]} {
  puts "CLOCK FAIL: [llength $misses] limits missed"
  exit 1
}
puts "CLOCK PASS"

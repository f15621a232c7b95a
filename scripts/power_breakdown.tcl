# ===========================================================================
# power_breakdown.tcl : idle-power windows split by class and branch
# ===========================================================================

package require json

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set sdc_file     [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
set scope        [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "pwe_tb/dut"}]
set report_file  [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "build/pwe/reports/power_breakdown.txt"}]
set corners      [expr {[info exists ::env(POWER_CORNERS)] ? $::env(POWER_CORNERS) : "TT SS"}]
set work_dir     [file rootname $report_file]

set memories      {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set ring_pattern  {u_ring.g_macro\[*}
set annotated_min 95.0

# Cells of the clock controller that start a branch, and the class of the cell itself
set branch_cells {
  u_clkctl.u_mux_core.u_cell    {aon    root}
  u_clkctl.u_gate_ring.u_cell   {ring   ring}
  u_clkctl.u_gate_replay.u_cell {replay replay}
  u_clkctl.u_gate_cfg.u_cell    {cfg    cfg}
  u_clkctl.u_mux_rx.u_cell      {rx     rx}
  u_clkctl.u_mux_dmd.u_cell     {dmd    dmd}
}
set clock_ports {clk_core root clk_rx rx clk_dmd dmd clk_scan scan}
set branches    {root aon ring replay cfg rx dmd scan}

# Banks of the configuration registers, by register name
set register_banks {
  port   {axi_bresp axi_bvalid axi_rdata axi_rresp axi_rvalid cmd_arm port_open read_address read_ready
          write_address write_data write_ready write_strobe}
  event  {event_q irq}
  config {guard_q ho_shift_q irq_en_q mu_q n_id_q nco_inc_q prod_shift_q refmap_q seed_q win_q}
}

# The clock pins of the registers are measured by scaling their activity by this factor and taking the change in
# the registers' internal power, because the timer reports an instance's internal power only as a whole.
set clock_scale 0.5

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

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# The simulator writes the activity of each net in the design's scope, not of each cell pin, which read_saif
# would need. The activity of every net is therefore set on the pins that the net joins. This is the annotation
# of the idle-power check, which also keeps the toggle counts for the clock-pin figures.
proc annotate_nets {saif_file scope} {
  global net_activity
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
        dict set activity [plain $name] [list $t1 $tc]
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
  set net_activity [dict create]
  foreach net [get_nets *] {
    set name [plain [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    incr nets
    lassign [dict get $activity $name] t1 tc
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set density [expr {$tc / $duration_ps}]
    set duty [expr {double($t1) / $duration}]
    set_power_activity -pins $pins -density $density -duty $duty
    dict set net_activity $name [list $density $duty]
    incr annotated [llength $pins]
  }
  return [list [expr {$duration_ps / 1000.0}] [dict size $activity] $nets $annotated]
}

# ---------------------------------------------------------------------------
# Liberty clock-pin energy of the memories
# ---------------------------------------------------------------------------

# Energy per clock edge in pJ, the mean of rise and fall. The models give one value for every slew, and a table
# that varies is refused, since no slew is looked up here.
proc clock_pin_energy {lib_file} {
  set stream [open $lib_file]
  set bodies [dict create]
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^    pin\s*\((\w+)\)} $line -> pin]} {
      dict set bodies $pin ""
    } elseif {$pin ne "" && [regexp {^    \}} $line]} {
      set pin ""
    } elseif {$pin ne ""} {
      dict append bodies $pin "$line\n"
    }
  }
  close $stream
  set energy [dict create]
  dict for {pin body} $bodies {
    if {![regexp {clock\s*:\s*true} $body]} continue
    set values {}
    foreach {- table} [regexp -all -inline {values\s*\(\s*"([^"]*)"} $body] {
      lappend values {*}[split [string map {" " ""} $table] ,]
    }
    if {[llength $values] == 0} { fail "no clock-pin energy for $pin in $lib_file" }
    if {[tcl::mathfunc::min {*}$values] != [tcl::mathfunc::max {*}$values]} {
      fail "clock-pin energy of $pin in $lib_file depends on slew: $values"
    }
    dict set energy $pin [lindex $values 0]
  }
  if {[dict size $energy] == 0} { fail "no clock pin in $lib_file" }
  return $energy
}

# ---------------------------------------------------------------------------
# One window at one corner
# ---------------------------------------------------------------------------

proc read_design {corner} {
  global platform_dir sdc_file memories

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
  need_file $spef
  read_spef $spef
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] ne $direction} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend iterms $iterm
  }
  return $iterms
}

proc measure_window {window corner saif_file out_file} {
  global scope memories ring_pattern branch_cells clock_ports register_banks clock_scale platform_dir net_activity
  global annotated_min

  read_design $corner

  # Memory clock-pin energy from Liberty
  set energy [dict create]
  foreach memory $memories {
    dict set energy $memory [clock_pin_energy $platform_dir/lib/NLDM/$memory.lib]
  }

  need_file $saif_file
  lassign [annotate_nets $saif_file $scope] window_ns saif_nets nets pins

  set total_pins 0
  foreach cell [get_cells *] {
    incr total_pins [llength [get_pins -of_objects $cell]]
  }
  set annotated_pct [expr {100.0 * $pins / $total_pins}]
  if {$annotated_pct < $annotated_min} {
    fail [format "%s activity on %.1f %% of the pins < %.0f %%" $window $annotated_pct $annotated_min]
  }

  report_power -format json -digits 6 > $out_file.json
  set stream [open $out_file.json]
  set design_power [json::json2dict [read $stream]]
  close $stream

  # Masters
  set block [ord::get_db_block]
  set master [dict create]
  foreach inst [$block getInsts] {
    dict set master [plain [$inst getName]] [[$inst getMaster] getName]
  }

  # Clock network, traced from the ports through buffers, inverters and the controller's muxes and gates
  set branch_of_net [dict create]
  set cell_branch [dict create]
  set sinks [dict create]
  set queue {}
  dict for {port branch} $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on clock port $port" }
    set net [$bterm getNet]
    dict set branch_of_net [plain [$net getName]] $branch
    lappend queue $net
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set branch [dict get $branch_of_net [plain [$net getName]]]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set cell [dict get $master $name]
        if {[dict exists $branch_cells $name]} {
          lassign [dict get $branch_cells $name] out_branch own_branch
          dict set cell_branch $name $own_branch
          if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK A1 B1}} continue
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
          set out_branch $branch
          dict set cell_branch $name $branch
        } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
          # a gate below the controller keeps the branch of its clock
          set out_branch $branch
          dict set cell_branch $name $branch
        } else {
          dict lappend sinks $name [list [[$iterm getMTerm] getName] $branch [plain [$net getName]]]
          continue
        }
        foreach out [signal_iterms $inst OUTPUT] {
          set out_net [$out getNet]
          set out_name [plain [$out_net getName]]
          if {[dict exists $branch_of_net $out_name]} continue
          dict set branch_of_net $out_name $out_branch
          lappend next $out_net
        }
      }
    }
    set queue $next
  }
  foreach name [dict keys $branch_cells] {
    if {![dict exists $cell_branch $name]} { fail "clock cell $name not reached from the clock ports" }
  }

  # Registers and the branch of their clock pin
  set register_kind [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    dict set register_kind [plain [get_full_name $cell]] flop
  }
  foreach cell [all_registers -cells -level_sensitive] {
    set name [plain [get_full_name $cell]]
    if {![dict exists $register_kind $name] && ![dict exists $cell_branch $name]} {
      dict set register_kind $name latch
    }
  }
  set register_branch [dict create]
  set register_clock_net [dict create]
  dict for {name kind} $register_kind {
    if {[dict exists $cell_branch $name]} continue
    if {[string match {*ICG*} [dict get $master $name]]} { fail "clock gate $name outside the controller" }
    if {![dict exists $sinks $name]} {
      dict set register_branch $name none
      continue
    }
    lassign [lindex [dict get $sinks $name] 0] pin branch net
    dict set register_branch $name $branch
    dict set register_clock_net $name $net
  }

  # Combinational cells take the branch of the nearest register or memory that drives them
  set logic_branch [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $register_branch $name]} {
      dict set logic_branch $name [dict get $register_branch $name]
      lappend frontier $inst
    } elseif {[dict get $master $name] in $memories && [dict exists $sinks $name]} {
      dict set logic_branch $name [lindex [dict get $sinks $name] 0 1]
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set branch [dict get $logic_branch [plain [$inst getName]]]
      foreach out [signal_iterms $inst OUTPUT] {
        foreach load [[$out getNet] getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set load_inst [$load getInst]
          set load_name [plain [$load_inst getName]]
          if {[dict exists $logic_branch $load_name] || [dict exists $cell_branch $load_name]} continue
          if {[dict get $master $load_name] in $memories} continue
          dict set logic_branch $load_name $branch
          lappend next $load_inst
        }
      }
    }
    set frontier $next
  }

  # Power of every instance
  set scene [sta::cmd_scene]
  set instance_power [dict create]
  set instance_object [dict create]
  foreach cell [get_cells *] {
    set name [plain [get_full_name $cell]]
    dict set instance_power $name [sta::instance_power $cell $scene]
    dict set instance_object $name $cell
  }

  # Register clock pins at a scaled activity
  set clock_pin_power [dict create]
  if {[env_or_empty POWER_CLOCK_PINS] ne "off"} {
    set scaled 0
    foreach net [get_nets *] {
      set net_name [plain [get_full_name $net]]
      if {![dict exists $branch_of_net $net_name]} continue
      if {![dict exists $net_activity $net_name]} { fail "no activity on clock net $net_name" }
      lassign [dict get $net_activity $net_name] density duty
      set register_pins {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set owner [plain [get_full_name [get_cells -of_objects $pin]]]
        if {[dict exists $register_branch $owner]} {
          lappend register_pins $pin
        }
      }
      if {[llength $register_pins] == 0} continue
      set_power_activity -pins $register_pins -density [expr {$clock_scale * $density}] -duty $duty
      incr scaled [llength $register_pins]
    }
    if {$scaled < [dict size $register_clock_net]} {
      fail "clock pins of $scaled registers scaled, [dict size $register_clock_net] have one"
    }
    dict for {name branch} $register_branch {
      set before [lindex [dict get $instance_power $name] 0]
      set after [lindex [sta::instance_power [dict get $instance_object $name] $scene] 0]
      dict set clock_pin_power $name [expr {($before - $after) / (1.0 - $clock_scale)}]
    }
  }

  # Classes
  set rows [dict create]
  set counts [dict create]
  set flops_by_module [dict create]
  set flavour_leakage [dict create]
  set memory_clock [dict create]
  dict for {name power} $instance_power {
    lassign $power internal switching leakage total
    set cell [dict get $master $name]
    if {$cell in $memories} {
      set group [expr {[string match $ring_pattern $name] ? "ring" : "other"}]
      set clock_power 0.0
      if {![dict exists $sinks $name]} { fail "memory $name has no clock pin on a clock net" }
      foreach sink [dict get $sinks $name] {
        lassign $sink pin branch net
        if {![dict exists $energy $cell $pin]} { fail "memory $name clocked on pin $pin, no energy for it" }
        if {![dict exists $net_activity $net]} { fail "no activity on memory clock net $net" }
        lassign [dict get $net_activity $net] density
        # pJ per edge times edges per ps gives W
        set clock_power [expr {$clock_power + [dict get $energy $cell $pin] * $density}]
      }
      set key [list memory $cell $group]
      set access [expr {$total - $leakage - $clock_power}]
      set parts [list $leakage $clock_power $access $total]
      set flavour memory
    } elseif {[dict exists $cell_branch $name]} {
      set branch [dict get $cell_branch $name]
      if {[dict exists $branch_cells $name] || [string match ICG* $cell]} {
        set kind gate
      } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
        set kind inverter
      } else {
        set kind buffer
      }
      if {[string match memory_clock_buffer_* $name]} {
        set kind memory_buffer
      }
      set key [list clock $branch $kind]
      set parts [list $internal $switching $leakage $total]
    } elseif {[dict exists $register_branch $name]} {
      set branch [dict get $register_branch $name]
      set clock_power [expr {[dict size $clock_pin_power] ? [dict get $clock_pin_power $name] : 0.0}]
      set module [lindex [split $name .] 0]
      if {[llength [split $name .]] == 1} { set module top }
      set kind [dict get $register_kind $name]
      dict incr flops_by_module [list $branch $module $kind]
      set key [list register $branch $kind]
      if {$module eq "u_regs"} {
        regexp {^u_regs\.([A-Za-z0-9_]+)} $name -> register
        set bank unbanked
        dict for {bank_name members} $register_banks {
          if {$register in $members} { set bank $bank_name }
        }
        set bank_key [list bank $branch $bank]
        dict incr counts $bank_key
        set bank_parts [list $clock_power [expr {$total - $clock_power}] $leakage $total]
        if {[dict exists $rows $bank_key]} {
          dict set rows $bank_key [lmap a [dict get $rows $bank_key] b $bank_parts {expr {$a + $b}}]
        } else {
          dict set rows $bank_key $bank_parts
        }
      }
      set parts [list $clock_power [expr {$total - $clock_power}] $leakage $total]
    } else {
      set branch [expr {[dict exists $logic_branch $name] ? [dict get $logic_branch $name] : "ports"}]
      set key [list logic $branch]
      set parts [list $internal $switching $leakage $total]
    }
    if {$cell ni $memories} {
      if {![regexp {_(R|L|SL)$} $cell -> flavour]} { fail "no threshold flavour in cell name $cell" }
    }
    dict set flavour_leakage $flavour [expr {([dict exists $flavour_leakage $flavour] ? \
                                              [dict get $flavour_leakage $flavour] : 0.0) + $leakage}]
    dict incr counts [list flavour $flavour]
    dict incr counts $key
    if {[dict exists $rows $key]} {
      dict set rows $key [lmap a [dict get $rows $key] b $parts {expr {$a + $b}}]
    } else {
      dict set rows $key $parts
    }
  }

  set stream [open $out_file w]
  puts $stream [list window $window corner $corner window_ns $window_ns saif_nets $saif_nets nets $nets \
                  pins $pins total_pins $total_pins design $design_power rows $rows counts $counts \
                  flops $flops_by_module leakage $flavour_leakage energy $energy]
  close $stream
}

if {[env_or_empty POWER_WINDOW] ne ""} {
  measure_window $::env(POWER_WINDOW) $::env(POWER_CORNER) $::env(POWER_ACTIVITY) $::env(POWER_OUT)
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions, one a window and corner
# ---------------------------------------------------------------------------

set tool [info nameofexecutable]
if {[string match *.bin $tool] && [file executable [file rootname $tool]]} {
  set tool [file rootname $tool]
}
set script [file normalize [info script]]
file mkdir $work_dir
need_file [env_or_empty POWER_NETLIST]
need_file [env_or_empty POWER_SPEF]

# Both windows of a corner run side by side on half the threads each.
set results [dict create]
foreach corner $corners {
  set jobs [dict create]
  foreach window {capture replay} {
    set activity_file [env_or_empty POWER_[string toupper $window]]
    need_file $activity_file
    set out $work_dir/${window}_$corner.txt
    # Tables can be written again from the last sessions' results.
    if {[env_or_empty POWER_SESSIONS] eq "reuse" && [file exists $out]} {
      dict set jobs $window [list "" $out ""]
      continue
    }
    file delete -force $out
    set log $work_dir/${window}_$corner.log
    set ::env(POWER_WINDOW)   $window
    set ::env(POWER_CORNER)   $corner
    set ::env(POWER_ACTIVITY) $activity_file
    set ::env(POWER_OUT)      $out
    set ::env(POWER_CLOCK_PINS) [expr {$corner eq [lindex $corners 0] ? "on" : "off"}]
    set channel [open |[list $tool -exit -no_splash -threads 2 $script >& $log] w]
    dict set jobs $window [list $channel $out $log]
  }
  set failed {}
  dict for {window job} $jobs {
    lassign $job channel out log
    if {($channel ne "" && [catch {close $channel}]) || ![file exists $out]} {
      puts [exec tail -5 $log]
      lappend failed "$window at $corner ($log)"
      continue
    }
    set stream [open $out]
    dict set results $window $corner [read $stream]
    close $stream
  }
  if {[llength $failed]} {
    fail "sessions failed: [join $failed {, }]"
  }
}
foreach name {POWER_WINDOW POWER_CORNER POWER_ACTIVITY POWER_OUT POWER_CLOCK_PINS} {
  unset -nocomplain ::env($name)
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc uw {watts} {
  return [format %.2f [expr {$watts * 1e6}]]
}

proc row_or_zero {rows key} {
  return [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0.0 0.0 0.0 0.0}}]
}

proc count_or_zero {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set idle_report [env_or_empty POWER_IDLE_REPORT]
set idle [dict create]
if {$idle_report ne ""} {
  need_file $idle_report
  set stream [open $idle_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(capture|replay)\s+[0-9]} $line -> window]} {
      if {[llength $line] != 9} { fail "unparsed line of $idle_report: $line" }
      dict set idle $window [list [lindex $line 7] [lindex $line 8]]
    }
  }
  close $stream
  foreach window {capture replay} {
    if {![dict exists $idle $window]} { fail "no $window row in $idle_report" }
  }
}

set main_corner [lindex $corners 0]
set misses {}
set lines {}
foreach window {capture replay} {
  set result [dict get $results $window $main_corner]
  set rows   [dict get $result rows]
  set counts [dict get $result counts]
  set annotated_pct [expr {100.0 * [dict get $result pins] / [dict get $result total_pins]}]
  if {$annotated_pct < $annotated_min} {
    fail [format "%s activity on %.1f %% of the pins < %.0f %%" $window $annotated_pct $annotated_min]
  }
  lappend lines [format "window %s at %s, %.1f ns, activity on %.1f %% of the pins (%d of %d)" $window \
                   $main_corner [dict get $result window_ns] $annotated_pct [dict get $result pins] \
                   [dict get $result total_pins]] ""

  # Memories
  lappend lines "memories (uW)"
  set format "  %-20s %-6s %6s %11s %11s %11s %11s"
  lappend lines [format $format type group count leakage clock_pins accesses total]
  set memory_sum 0.0
  foreach memory $memories {
    foreach group {ring other} {
      set key [list memory $memory $group]
      if {![dict exists $rows $key]} continue
      lassign [dict get $rows $key] leakage clock access total
      set memory_sum [expr {$memory_sum + $total}]
      lappend lines [format $format $memory $group [dict get $counts $key] [uw $leakage] [uw $clock] \
                       [uw $access] [uw $total]]
    }
  }
  lappend lines ""

  # Clock trees
  lappend lines "clock trees by branch (uW, cells)"
  set format "  %-8s %8s %11s %8s %11s %8s %11s %8s %11s %11s"
  lappend lines [format $format branch buffers buffer_uw inverters inverter_uw gates gate_uw mem_bufs \
                   mem_buf_uw total_uw]
  set clock_sum 0.0
  foreach branch $branches {
    set cells {}
    set branch_total 0.0
    foreach kind {buffer inverter gate memory_buffer} {
      set key [list clock $branch $kind]
      set total [lindex [row_or_zero $rows $key] 3]
      set branch_total [expr {$branch_total + $total}]
      lappend cells [count_or_zero $counts $key] [uw $total]
    }
    set clock_sum [expr {$clock_sum + $branch_total}]
    lappend lines [format $format $branch {*}$cells [uw $branch_total]]
  }
  lappend lines ""

  # Registers
  lappend lines "registers by clock branch (uW)"
  set format "  %-8s %7s %7s %13s %11s %11s %11s"
  lappend lines [format $format branch flops latches clock_pins_uw rest_uw leakage_uw total_uw]
  set register_sum 0.0
  foreach branch [concat $branches none] {
    set flop_row [row_or_zero $rows [list register $branch flop]]
    set latch_row [row_or_zero $rows [list register $branch latch]]
    set flops [count_or_zero $counts [list register $branch flop]]
    set latches [count_or_zero $counts [list register $branch latch]]
    if {$flops + $latches == 0} continue
    set sums [lmap a $flop_row b $latch_row {expr {$a + $b}}]
    lassign $sums clock rest leakage total
    set register_sum [expr {$register_sum + $total}]
    lappend lines [format $format $branch $flops $latches [uw $clock] [uw $rest] [uw $leakage] [uw $total]]
  }
  lappend lines ""

  lappend lines "configuration registers by bank (uW)"
  set format "  %-8s %-8s %7s %13s %11s %11s"
  lappend lines [format $format branch bank flops clock_pins_uw rest_uw total_uw]
  foreach key [lsort [lmap key [dict keys $rows] {expr {[lindex $key 0] eq "bank" ? $key : [continue]}}]] {
    lassign [dict get $rows $key] clock rest leakage total
    lappend lines [format $format [lindex $key 1] [lindex $key 2] [dict get $counts $key] [uw $clock] [uw $rest] \
                     [uw $total]]
  }
  lappend lines ""

  # Other logic
  lappend lines "other logic by the branch of its nearest driving register (uW)"
  set format "  %-8s %7s %11s %11s %11s %11s"
  lappend lines [format $format branch cells internal switching leakage total]
  set logic_sum 0.0
  foreach branch [concat $branches none ports] {
    set key [list logic $branch]
    if {![dict exists $rows $key]} continue
    lassign [dict get $rows $key] internal switching leakage total
    set logic_sum [expr {$logic_sum + $total}]
    lappend lines [format $format $branch [dict get $counts $key] [uw $internal] [uw $switching] [uw $leakage] \
                     [uw $total]]
  }
  lappend lines ""

  # Leakage by flavour
  lappend lines "leakage by threshold flavour (uW)"
  set format "  %-8s %7s[string repeat " %11s" [llength $corners]]"
  lappend lines [format $format flavour cells {*}[lmap corner $corners {format leak_%s $corner}]]
  foreach {flavour label} {R RVT L LVT SL SLVT memory memory} {
    set values {}
    foreach corner $corners {
      set leakage [dict get [dict get $results $window $corner] leakage]
      lappend values [uw [expr {[dict exists $leakage $flavour] ? [dict get $leakage $flavour] : 0.0}]]
    }
    lappend lines [format $format $label [count_or_zero $counts [list flavour $flavour]] {*}$values]
  }
  lappend lines ""

  # Totals
  set design [dict get $result design]
  set total [dict get $design Total total]
  set macro [dict get $design Macro total]
  set group_sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad} {
    set group_sum [expr {$group_sum + [dict get $design $group total]}]
  }
  # The timer's total also holds the switching power of the nets that the input ports drive, which is in none of
  # its groups and in no instance.
  set port_nets [expr {$total - $group_sum}]
  set class_sum [expr {$memory_sum + $clock_sum + $register_sum + $logic_sum}]
  set cells_sum [expr {$class_sum - $memory_sum + $port_nets}]
  lappend lines [format "  classes %.4f mW, input port nets %.4f mW, memories %.4f mW, cells and port nets %.4f mW" \
                   [expr {$class_sum * 1e3}] [expr {$port_nets * 1e3}] [expr {$memory_sum * 1e3}] \
                   [expr {$cells_sum * 1e3}]]
  lappend lines [format "  design total %.4f mW, macro %.4f mW, cells %.4f mW" [expr {$total * 1e3}] \
                   [expr {$macro * 1e3}] [expr {($total - $macro) * 1e3}]]
  lappend lines [format "  classes against the timer's groups %+.2f uW" [expr {($class_sum - $group_sum) * 1e6}]]
  if {abs($class_sum - $group_sum) > 1e-4 * $total || $port_nets < 0.0} {
    lappend misses [format "%s classes add to %.6f mW, the timer's groups to %.6f mW" $window \
                      [expr {$class_sum * 1e3}] [expr {$group_sum * 1e3}]]
  }
  if {[dict exists $idle $window]} {
    lassign [dict get $idle $window] idle_cells idle_macro
    lappend lines [format "  idle-power report cells %.4f mW, macro %.4f mW, differences %+.4f and %+.4f mW" \
                     $idle_cells $idle_macro [expr {$cells_sum * 1e3 - $idle_cells}] \
                     [expr {$memory_sum * 1e3 - $idle_macro}]]
  }
  lappend lines ""

  # Register counts
  lappend lines "registers by branch and module"
  set format "  %-8s %-14s %7s %7s"
  lappend lines [format $format branch module flops latches]
  set modules [dict create]
  dict for {key count} [dict get $result flops] {
    lassign $key branch module kind
    dict set modules [list $branch $module] $kind $count
  }
  foreach key [lsort -index 1 [lsort -index 0 [dict keys $modules]]] {
    set entry [dict get $modules $key]
    lappend lines [format $format {*}$key [expr {[dict exists $entry flop] ? [dict get $entry flop] : 0}] \
                     [expr {[dict exists $entry latch] ? [dict get $entry latch] : 0}]]
  }
  lappend lines "" ""
}

set stream [open $report_file w]
foreach line $lines {
  puts $stream $line
}
foreach miss $misses {
  puts $stream "miss: $miss"
}
close $stream
puts [join $lines \n]

if {[llength $misses]} {
  foreach miss $misses {
    puts "miss: $miss"
  }
  fail "[llength $misses] sums do not add up"
}
puts "POWER BREAKDOWN PASS"

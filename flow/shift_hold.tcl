# ===========================================================================
# shift_hold.tcl : scan clock delays and shift-mode hold after the tree
# ===========================================================================

# Shift mode clocks every tree from clk_scan. The clk_rx and clk_dmd trees are far shorter than the clk_core
# tree, which also carries clk_cfg behind its gate, so chains and crossings that pass between them would need
# hold buffers by the thousand. Each of the two gets a chain of delay buffers on its scan branch, ahead of its
# root mux, so that its registers are clocked with the clk_core registers in shift mode and the functional
# insertion stays as it is. What is left is repaired here and again on the routed database. The session reads
# the shift constraints alone, so the functional constraints that the later stages read stay as they are.

define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Sinks of each root mux
# ---------------------------------------------------------------------------

# Register and memory clock pins below a mux, through the clock gates
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match CLK [[$iterm getMTerm] getName]]} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $sinks
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < [llength $pins] / 2} {
    error "shift_hold: [llength $arrivals] of [llength $pins] sinks have a clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set sinks [dict create]
foreach tree {core rx dmd} {
  set mux [$block findInst u_clkctl.u_mux_$tree.u_cell]
  set out [$mux findITerm Y]
  dict set sinks $tree [tree_sinks [$out getNet]]
  if {![llength [dict get $sinks $tree]]} {
    error "shift_hold: no sinks below u_clkctl.u_mux_$tree"
  }
}

# ---------------------------------------------------------------------------
# Scan clock delays
# ---------------------------------------------------------------------------

# Buffers are added one at a time at the mux's scan input for as long as each one lowers the total hold miss of
# shift mode. Data runs both ways between the trees, so the best delay is where the misses into and out of the
# tree weigh least. The memories' inputs and the synchronizers' first stages carry no test data and are left out
# of shift mode's timing, so a tree is no longer lengthened to the core tree's arrival for them. A buffer that
# gains nothing is taken out again. The chain stands beside the mux and is kept from repair.
set delay_cell    BUFx2_ASAP7_75t_R
set max_delays    30
set delay_buffers {}

proc hold_tns {} {
  estimate_parasitics -placement
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc add_delay {tree count location} {
  set name scan_clock_delay_${tree}_$count
  # the mux is kept from repair, which also bars a buffer at its pin
  unset_dont_touch [get_cells u_clkctl.u_mux_$tree.u_cell]
  set buffer [insert_buffer -load_pins [get_pins u_clkctl.u_mux_$tree.u_cell/A1] -buffer_cell $::delay_cell \
                -buffer_name $name -net_name ${name}_net -location $location]
  set_dont_touch [get_cells u_clkctl.u_mux_$tree.u_cell]
  # the tool numbers the name that it is given
  return [$buffer getName]
}

proc take_out_delay {tree name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set feed   [[$buffer findITerm A] getNet]
  set out    [[$buffer findITerm Y] getNet]
  set pin    [[$block findInst u_clkctl.u_mux_$tree.u_cell] findITerm A1]
  unset_dont_touch [get_cells u_clkctl.u_mux_$tree.u_cell]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  $pin connect $feed
  set_dont_touch [get_cells u_clkctl.u_mux_$tree.u_cell]
}

set core_median [median_arrival [dict get $sinks core]]
puts [format "shift_hold: core tree median %.1f ps, hold TNS %.1f ps" $core_median [hold_tns]]

foreach tree {rx dmd} {
  set mux [$block findInst u_clkctl.u_mux_$tree.u_cell]
  set location [lmap value [$mux getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  set start_median [median_arrival [dict get $sinks $tree]]
  set tns   [hold_tns]
  set added 0
  while {$added < $max_delays} {
    set name [add_delay $tree [expr {$added + 1}] $location]
    set next_tns [hold_tns]
    puts [format "shift_hold: %-4s delay %2d median %.1f ps, hold TNS %.1f ps" $tree [expr {$added + 1}] \
            [median_arrival [dict get $sinks $tree]] $next_tns]
    if {$next_tns <= $tns} {
      take_out_delay $tree $name
      set next_tns [hold_tns]
      break
    }
    incr added
    lappend delay_buffers $name
    set tns $next_tns
  }
  puts [format "shift_hold: %-4s tree median %.1f -> %.1f ps with %d delay buffers, hold TNS %.1f ps" \
          $tree $start_median [median_arrival [dict get $sinks $tree]] $added $tns]
}
if {[llength $delay_buffers]} {
  set_dont_touch [get_cells $delay_buffers]
}

# ---------------------------------------------------------------------------
# Chain inputs
# ---------------------------------------------------------------------------

# A chain's first flip-flop takes its scan input from a scan_in port. Where that path misses hold, the repair
# would put its buffers on the flip-flop's D net, which the functional data shares behind the scan mux of a
# set or reset flip-flop, and lengthen the functional path: run 43 put 460 ps at SS on rx_data[104]. Delay
# buffers go on the port's own branch instead, just ahead of the mux or scan pin, one at a time, until the
# port's paths meet the hold margin at both corners.
set chain_delay_cell HB4xp67_ASAP7_75t_R
set chain_delays {}
foreach port [get_ports scan_in*] {
  set port_name [get_full_name $port]
  for {set count 1} {$count <= 20} {incr count} {
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $ends]} break
    set end [lindex $ends 0]
    if {[$end slack] >= $::env(HOLD_MARGIN) * 1e-12} break
    # the pin where the port's branch meets the flip-flop: a scan mux input or a scan pin
    set join ""
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "input"} continue
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      set pin_name  [get_property $pin lib_pin_name]
      if {[string match *_scan_mux $cell_name] || $pin_name eq "SI"} {
        set join $pin
        break
      }
    }
    if {$join eq ""} {
      error "shift_hold: no scan mux or scan pin on the hold path from $port_name"
    }
    set name scan_in_delay_[string map {[ _ ] {}} $port_name]_$count
    set buffer [insert_buffer -load_pins $join -buffer_cell $chain_delay_cell -buffer_name $name -net_name ${name}_net]
    lappend chain_delays [$buffer getName]
    estimate_parasitics -placement
  }
}
puts "shift_hold: [llength $chain_delays] delay buffers on the chain inputs"
if {[llength $chain_delays]} {
  set_dont_touch [get_cells $chain_delays]
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
puts "shift_hold: [expr {[llength [$block getInsts]] - $before - [llength $delay_buffers] - [llength $chain_delays]}] hold buffers added"

write_db $::env(STAGE_DB)

# ===========================================================================
# eco_clock.tcl : clk_cfg from a clock gate on the routed database
# ===========================================================================

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS_TCL)

set db     [ord::get_db]
set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clock: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_clock: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco_clock: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc target_value {name} {
  set value [exec awk -v name=$name {$1 == name {print $2}} $::env(ECO_TARGET)]
  if {![string is double -strict $value]} {
    error "eco_clock: no $name in $::env(ECO_TARGET)"
  }
  return $value
}
set target_lead [expr {[target_value clk_cfg_root_late_ps] - [target_value clk_core_root_late_ps]}]

# ---------------------------------------------------------------------------
# Cells of the divider path
# ---------------------------------------------------------------------------

# The cfg root mux, its select inverter, the divider buffer, the inverters between it and the divider, and the
# shift-mode delay chain into the mux's clk_scan input. The divider flip-flop and its next-state gate stay: the
# next state becomes the clock gate's enable.
set mux_core     [find_inst u_clkctl.u_mux_core.u_cell]
set mux_cfg      [find_inst u_clkctl.u_mux_cfg.u_cell]
set select_inv   [find_inst u_clkctl.u_mux_cfg.u_select_inv]
set divider_buf  [find_inst u_clkctl.u_div_buf]

set core_root_net [pin_net $mux_core Y]
set cfg_root_net  [pin_net $mux_cfg Y]
set scan_mode_net [pin_net $mux_cfg A2]
if {[driver_of [pin_net $select_inv A]] ne [driver_of $scan_mode_net]} {
  error "eco_clock: the cfg mux select and its inverter are not on one scan_mode net"
}

set removed [list $mux_cfg $select_inv $divider_buf]

set stage [driver_of [pin_net $divider_buf A]]
while {[string match INV* [[$stage getMaster] getName]]} {
  if {[load_count [pin_net $stage Y]] != 1} {
    error "eco_clock: inverter [$stage getName] has other loads"
  }
  lappend removed $stage
  set stage [driver_of [pin_net $stage A]]
}
set divider $stage
if {![string match *cfg_divider* [$divider getName]]} {
  error "eco_clock: the divider buffer is driven by [$divider getName], not the divider"
}
if {[pin_net $divider CLK] ne $core_root_net} {
  error "eco_clock: the divider is not clocked from the clk_core root"
}

# The divider's next state, from one gate that the divider's output feeds back into.
set enable_net [pin_net $divider D]
set next_state [driver_of $enable_net]
set feedback 0
foreach iterm [$next_state getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net $divider QN]} {
    set feedback 1
  }
}
if {!$feedback || [load_count $enable_net] != 1} {
  error "eco_clock: the divider's next state is not one gate on its own output"
}

set stage [driver_of [pin_net $mux_cfg A1]]
set chain 0
while {[string match scan_clock_delay_cfg_* [$stage getName]]} {
  if {[load_count [pin_net $stage Y]] != 1} {
    error "eco_clock: delay buffer [$stage getName] has other loads"
  }
  lappend removed $stage
  incr chain
  set stage [driver_of [pin_net $stage A]]
}
if {$chain == 0} {
  error "eco_clock: no shift-mode delay chain ahead of the cfg mux"
}

puts $report [format "%-32s %d" "cells removed" [llength $removed]]
foreach inst $removed {
  puts $report [format "  %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Removal
# ---------------------------------------------------------------------------

set center_x [[$mux_cfg getBBox] xMin]
set center_y [[$mux_cfg getBBox] yMin]

global_route -start_incremental

set touched [dict create]
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# The root cells were kept from the tree builder and repair by dont_touch, which is lifted for their removal.
foreach inst $removed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Nets left with no pin are deleted. A net that keeps its driver but loses every load would be a fault.
set deleted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    incr deleted
  } elseif {[load_count $net] == 0} {
    error "eco_clock: net $name keeps a driver and no load"
  }
}
puts $report [format "%-32s %d" "nets deleted" $deleted]

# ---------------------------------------------------------------------------
# Clock gate
# ---------------------------------------------------------------------------

proc new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_clock: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The gate drives the clk_cfg tree's root net at first; delay buffers go in between below.
set gate [new_inst $::env(ECO_GATE_CELL) u_clkctl.u_gate_cfg.u_cell $center_x $center_y]
[$gate findITerm CLK]  connect $core_root_net
[$gate findITerm ENA]  connect $enable_net
[$gate findITerm SE]   connect $scan_mode_net
[$gate findITerm GCLK] connect $cfg_root_net
foreach net [list $core_root_net $enable_net $scan_mode_net $cfg_root_net] {
  dict set touched [$net getName] 1
}
set added [list $gate]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_timing_derate

# The gate loads the clk_core root net, which makes every clk_core branch later. The clk_cfg tree root is
# therefore held to its 1.0 delay behind the clk_core root, so that the two trees keep their relation.
proc root_arrival {} {
  estimate_parasitics -placement
  set driver [driver_of $::cfg_root_net]
  set pin ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    }
  }
  set value [get_property $pin arrival_max_rise]
  set core [get_property [get_pins u_clkctl.u_mux_core.u_cell/Y] arrival_max_rise]
  if {![string is double -strict $value] || ![string is double -strict $core]} {
    error "eco_clock: no clock arrival at the clk_core or clk_cfg tree root"
  }
  return [expr {$value - $core}]
}

# ---------------------------------------------------------------------------
# Delay buffers
# ---------------------------------------------------------------------------

# Buffers go in right behind the gate, one at a time, as long as the next one brings the tree root's delay
# behind the clk_core root closer to that of the released layout. The buffer behind the gate is then sized for
# the last few picoseconds.
set arrival [root_arrival]
puts $report [format "%-32s %8.2f" "target delay ps" $target_lead]
puts $report [format "%-32s %8.2f" "gate alone ps" $arrival]

set buffers {}
while {1} {
  set index [expr {[llength $buffers] + 1}]
  set net [odb::dbNet_create $block u_clkctl.clk_cfg_delay_net_$index]
  $net setSigType CLOCK
  set first_load_net [[$gate findITerm GCLK] getNet]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  set buffer [new_inst $::env(ECO_DELAY_CELL) u_clkctl.clk_cfg_delay_$index $center_x $center_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $first_load_net
  set next [root_arrival]
  if {abs($next - $target_lead) >= abs($arrival - $target_lead)} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $first_load_net
    odb::dbNet_destroy $net
    break
  }
  lappend buffers $buffer
  set arrival $next
  puts $report [format "%-32s %8.2f" "with $index delay buffers ps" $arrival]
  if {$index >= 12} {
    error "eco_clock: twelve delay buffers do not reach the target"
  }
}

if {[llength $buffers]} {
  set first [lindex $buffers end]
  set best_master [[$first getMaster] getName]
  set best_error [expr {abs($arrival - $target_lead)}]
  foreach master_name $::env(ECO_TRIM_CELLS) {
    $first swapMaster [$db findMaster $master_name]
    set value [root_arrival]
    if {abs($value - $target_lead) < $best_error} {
      set best_error [expr {abs($value - $target_lead)}]
      set best_master $master_name
    }
  }
  $first swapMaster [$db findMaster $best_master]
  set arrival [root_arrival]
  puts $report [format "%-32s %8.2f (%s behind the gate)" "trimmed ps" $arrival $best_master]
}
lappend added {*}$buffers
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts $report [format "%-32s %8.2f" "arrival miss ps" [expr {$arrival - $target_lead}]]

# ---------------------------------------------------------------------------
# Hand-off isolation
# ---------------------------------------------------------------------------

set window  [expr {int($::env(ECO_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set windows [list [list $center_x $center_y $window]]
source $::env(ECO_RESET_TCL)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Filler cells are taken out only in windows around the old cfg mux and the cells that the new ones join, and
# every cell that was placed before stays where it stands, so the new cells are legalised into freed sites.
set fillers_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  foreach area $windows {
    lassign $area x y size
    if {[$box xMax] < $x - $size || [$box xMin] > $x + $size} continue
    if {[$box yMax] < $y - $size || [$box yMin] > $y + $size} continue
    odb::dbInst_destroy $inst
    incr fillers_removed
    break
  }
}
puts $report [format "%-32s %d" "fillers removed" $fillers_removed]

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts $report [format "  %-40s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}] \
                  [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]]
}
puts $report [format "%-32s %8.2f" "arrival after placement ps" [root_arrival]]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every net that gained or lost a pin loses its wires and is routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "%-32s %d" "nets routed again" [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

close $report
write_db $::env(ECO_OUT)

# The final report reads the constraints as the layout tool wrote them with the tree in place. The derates were
# lifted above for the tree root match, so the constraints are read again first, or the report would time
# every path without them.
read_sdc $::env(ECO_SDC)
estimate_parasitics -placement
write_sdc $::env(ECO_OUT_SDC)

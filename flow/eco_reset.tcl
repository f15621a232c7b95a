# ===========================================================================
# eco_reset.tcl : hand-off isolation ahead of the core reset
# ===========================================================================

# Sourced by eco_clock.tcl after the clock edit, before placement. Adds the core reset's delay stages in front of
# core_lead_n, and the synchronizer of core_ready on clk_dmd that blocks the hand-off's loads. New cells join
# $added and their nets $touched; each gets a window of freed filler sites.

set stages $::env(ECO_RESET_STAGES)
set reset_window [expr {int($::env(ECO_RESET_WINDOW_UM) * [$block getDbUnitsPerMicron])}]

proc add_cell {master_name name near} {
  set inst [new_inst $master_name $name [[$near getBBox] xMin] [[$near getBBox] yMin]]
  lappend ::added $inst
  lappend ::windows [list [[$near getBBox] xMin] [[$near getBBox] yMin] $::reset_window]
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_reset: net $name exists"
  }
  dict set ::touched $name 1
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# ---------------------------------------------------------------------------
# Cells of the core reset and the hand-off read side
# ---------------------------------------------------------------------------

set lead  [find_inst {u_clkctl.core_lead_n$_SDFF_PP1_}]
set ready [find_inst {u_clkctl.core_ready$_SDFF_PP1_}]
set valid [find_inst {u_handoff.ho_valid$_DFFE_PP0P_}]

set request_net   [pin_net $lead D]
set lead_clock    [pin_net $lead CLK]
set ready_out     [pin_net $ready QN]
set dmd_clock     [pin_net $valid CLK]
set dmd_reset     [pin_net $valid RESETN]

# core_lead_n and core_ready both take the synchronized request, core_ready through its AND with the released
# core reset.
set ready_gate [driver_of [pin_net $ready D]]
set shared 0
foreach iterm [$ready_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $request_net} {
    set shared 1
  }
}
if {!$shared} {
  error "eco_reset: core_ready and core_lead_n do not share the request net [$request_net getName]"
}

# The load enable of the output register is the OR of the FIFO's empty compare, inverted here, with the held
# word's stall. The inverted compare gains an OR with the synchronized isolation.
set empty_inv [find_inst $::env(ECO_EMPTY_INV)]
set empty_net [pin_net $empty_inv Y]
if {![string match INV* [[$empty_inv getMaster] getName]] || [load_count $empty_net] != 1} {
  error "eco_reset: $::env(ECO_EMPTY_INV) is not an inverter with one load"
}
set stall_or ""
foreach iterm [$empty_net getITerms] {
  if {[$iterm isInputSignal]} {
    set stall_or [$iterm getInst]
  }
}
if {![string match OR2* [[$stall_or getMaster] getName]]} {
  error "eco_reset: the compare inverter drives [$stall_or getName], not the load enable's OR"
}
set fetch_seen 0
set compare [driver_of [pin_net $empty_inv A]]
foreach iterm [$compare getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [driver_of [$iterm getNet]]
  while {[string match BUF* [[$source getMaster] getName]]} {
    set source [driver_of [pin_net $source A]]
  }
  if {[string match {u_handoff.fetch_ptr*} [$source getName]]} {
    set fetch_seen 1
  }
}
if {!$fetch_seen} {
  error "eco_reset: the gate ahead of $::env(ECO_EMPTY_INV) does not read fetch_ptr"
}

# ---------------------------------------------------------------------------
# Delay stages of the core reset
# ---------------------------------------------------------------------------

# Each stage is a flip-flop with an inverter on its output, as synthesis maps the RTL's register, so that every
# stage holds the RTL's value. The first takes the request, the last inverter drives core_lead_n.
[$lead findITerm D] disconnect
touch $request_net
set stage_in $request_net
set stage_outputs {}
for {set index 0} {$index < $stages} {incr index} {
  set type [expr {$index == 0 ? {SDFF_PP1} : {DFF_P}}]
  set flop [add_cell $::env(ECO_FLOP_CELL) "u_clkctl.core_delay_n\\\[$index\\\]\$_${type}_" $lead]
  set inverter [add_cell $::env(ECO_INV_CELL) u_clkctl.core_delay_inv_$index $lead]
  set flop_out [add_net u_clkctl.core_delay_qn_$index]
  set stage_out [add_net u_clkctl.core_delay_d_[expr {$index + 1}]]
  [$flop findITerm CLK] connect $lead_clock
  [$flop findITerm D] connect $stage_in
  [$flop findITerm QN] connect $flop_out
  [$inverter findITerm A] connect $flop_out
  [$inverter findITerm Y] connect $stage_out
  lappend stage_outputs $flop_out
  set stage_in $stage_out
}
[$lead findITerm D] connect $stage_in
touch $lead_clock

# core_ready also waits for every stage and core_lead_n to be high, so that a short reset pulse still in the line
# keeps the isolations. core_lead_n is taken from the inverter that drives the core reset synchronizer.
set lead_high [pin_net [find_inst {u_clkctl.u_rst_core.release_stage1$_DFF_PN0_}] RESETN]
set lead_inv  [driver_of $lead_high]
if {![string match INV* [[$lead_inv getMaster] getName]] || [pin_net $lead_inv A] ne [pin_net $lead QN]} {
  error "eco_reset: the core reset synchronizer is not reset by core_lead_n through one inverter"
}
set ready_next [pin_net $ready D]
[$ready findITerm D] disconnect
touch $ready_next
touch $lead_high
set line_gates {}
foreach part {0 1} {
  set gate [add_cell $::env(ECO_LINE_NOR_CELL) u_clkctl.core_ready_line_$part $ready]
  set net [add_net u_clkctl.core_ready_line_out_$part]
  foreach pin {A B C} net_in [lrange $stage_outputs [expr {3 * $part}] [expr {3 * $part + 2}]] {
    [$gate findITerm $pin] connect $net_in
  }
  [$gate findITerm Y] connect $net
  lappend line_gates $net
}
set ready_gate_new [add_cell $::env(ECO_LINE_AND_CELL) u_clkctl.core_ready_line $ready]
set ready_d [add_net u_clkctl.core_ready_d]
[$ready_gate_new findITerm A] connect $ready_next
[$ready_gate_new findITerm B] connect [lindex $line_gates 0]
[$ready_gate_new findITerm C] connect [lindex $line_gates 1]
[$ready_gate_new findITerm D] connect $lead_high
[$ready_gate_new findITerm Y] connect $ready_d
[$ready findITerm D] connect $ready_d

# ---------------------------------------------------------------------------
# Isolation of the clk_dmd side
# ---------------------------------------------------------------------------

# core_ready is inverted beside its flip-flop, which drives the wire to the hand-off; the synchronizer sits by
# the output register, on its clock and demodulator reset.
set drive [add_cell $::env(ECO_DRIVE_CELL) u_handoff.core_ready_drive $ready]
set ready_wire [add_net u_handoff.core_ready_wire]
[$drive findITerm A] connect $ready_out
[$drive findITerm Y] connect $ready_wire
touch $ready_out

set tie [add_cell $::env(ECO_TIE_CELL) u_handoff.u_core_ready_sync.tie_set $valid]
set tie_net [add_net u_handoff.u_core_ready_sync.set_n]
[$tie findITerm H] connect $tie_net

set sync_in $ready_wire
foreach index {1 2} {
  set flop [add_cell $::env(ECO_SYNC_CELL) "u_handoff.u_core_ready_sync.sync_stage$index\$_DFF_PP0_" $valid]
  set flop_out [add_net u_handoff.u_core_ready_sync.stage${index}_qn]
  [$flop findITerm CLK] connect $dmd_clock
  [$flop findITerm RESETN] connect $dmd_reset
  [$flop findITerm SETN] connect $tie_net
  [$flop findITerm D] connect $sync_in
  [$flop findITerm QN] connect $flop_out
  if {$index == 1} {
    set inverter [add_cell $::env(ECO_INV_CELL) u_handoff.u_core_ready_sync.stage_inv $valid]
    set sync_in [add_net u_handoff.u_core_ready_sync.stage2_d]
    [$inverter findITerm A] connect $flop_out
    [$inverter findITerm Y] connect $sync_in
  }
}
touch $dmd_clock
touch $dmd_reset

# The second stage's QN is high while the core is isolated, and with the inverted compare blocks the load.
set block_or [add_cell $::env(ECO_OR_CELL) u_handoff.load_isolate $stall_or]
set compare_net [add_net u_handoff.fifo_empty]
[$empty_inv findITerm Y] disconnect
[$empty_inv findITerm Y] connect $compare_net
[$block_or findITerm A] connect $compare_net
[$block_or findITerm B] connect $flop_out
[$block_or findITerm Y] connect $empty_net
touch $empty_net

puts $report [format "%-32s %d" "reset delay stages" $stages]
puts $report [format "%-32s %s" "load enable gated after" $::env(ECO_EMPTY_INV)]

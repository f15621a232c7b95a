# ===========================================================================
# cts_prepare.tcl : clock wires, root cells and memory pins before the tree
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock wire estimate
# ---------------------------------------------------------------------------

# The tree is routed on M4 to M7. The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Root cells
# ---------------------------------------------------------------------------

# The scan muxes, the root clock gates and the divider's buffer carry the clock structure and the generated
# clock, so neither the tree builder nor timing repair may resize, copy or remove them.
set block [ord::get_db_block]
set root_patterns {
  u_clkctl.u_mux_*.u_cell
  u_clkctl.u_mux_*.u_select_inv
  u_clkctl.u_gate_*.u_cell
  u_clkctl.u_div_buf
}
set root_cells {}
foreach inst [$block getInsts] {
  foreach pattern $root_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend root_cells [$inst getName]
    }
  }
}
if {[llength $root_cells] != 11} {
  error "cts_prepare: expected 4 muxes, 4 select inverters, 2 gates and the divider buffer, found $root_cells"
}

# ---------------------------------------------------------------------------
# Divider path
# ---------------------------------------------------------------------------

# clk_cfg starts at the divider flip-flop's clock pin and passes its clock-to-output delay, an inverter, the
# divider buffer and the mux before its tree begins. The tree builder balances the clk_core branches to
# clk_cfg, so this path sets the insertion of both clocks. The flip-flop and the inverter are taken to
# SLVT and the inverter to a size that drives the buffer quickly.
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getFirstOutput]
    }
  }
  return NULL
}

set db [ord::get_db]
set stage [input_driver [$block findInst u_clkctl.u_div_buf]]
set divider_cells {}
while {$stage ne "NULL"} {
  set inst [$stage getInst]
  set master [[$inst getMaster] getName]
  lappend divider_cells $inst
  if {[string match DFF* $master]} break
  if {![string match INV* $master]} {
    error "cts_prepare: unexpected cell $master between the divider and its buffer"
  }
  set stage [input_driver $inst]
}
foreach inst $divider_cells {
  set master [[$inst getMaster] getName]
  regsub {^INVx[0-9p]+_} $master {INVx3_} sized
  regsub {_ASAP7_75t_[A-Z]+$} $sized {_ASAP7_75t_SL} sized
  $inst swapMaster [$db findMaster $sized]
  puts "cts_prepare: [$inst getName] $master -> $sized"
  if {[string match INV* $sized]} {
    lappend root_cells [$inst getName]
  }
}

# The divider flip-flop stays free: the tree builder stops on a flip-flop under dont_touch.
set_dont_touch [get_cells $root_cells]
puts "cts_prepare: [llength $root_cells] root cells kept"

# ---------------------------------------------------------------------------
# Memory clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, which arrives far from the registers' tree.
# Their clock pins are taken off here and joined to the register tree once it is built (cts_repair.tcl).
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *clk $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::memory_clock_pins] memory clock pins taken off the clock nets"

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

# The scan muxes with their select inverters and the three root clock gates carry the clock structure and the
# generated clock clk_cfg, so neither the tree builder nor timing repair may resize, copy or remove them.
set block [ord::get_db_block]
set root_patterns {
  u_clkctl.u_mux_*.u_cell
  u_clkctl.u_mux_*.u_select_inv
  u_clkctl.u_gate_*.u_cell
}
set root_cells {}
foreach inst [$block getInsts] {
  foreach pattern $root_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend root_cells [$inst getName]
    }
  }
}
if {[llength $root_cells] != 9} {
  error "cts_prepare: expected 3 muxes, 3 select inverters and 3 gates, found $root_cells"
}
set_dont_touch [get_cells $root_cells]
puts "cts_prepare: [llength $root_cells] root cells kept"

# ---------------------------------------------------------------------------
# Memory clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, which arrives far from the registers' tree.
# Their clocks are taken off here and joined to the register tree once it is built (cts_repair.tcl). A memory
# whose clock net is driven by a clock gate of its own keeps that net: the gate's clock pin is taken off
# instead, and the gate later takes the place of the memory's buffer.
proc own_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? [$driver getInst] : "NULL"}]
}

set ::memory_clock_pins {}
set gated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *clk $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate [own_gate $net]
    if {$gate ne "NULL"} {
      set clock_pin [$gate findITerm CLK]
      lappend ::memory_clock_pins [list [$gate getName] CLK [[$clock_pin getNet] getName] [$inst getName]/$pin]
      $clock_pin disconnect
      incr gated
    } else {
      lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName] [$inst getName]/$pin]
      $iterm disconnect
    }
  }
}
puts "cts_prepare: [llength $::memory_clock_pins] memory clocks taken off the clock nets, $gated of them at their gate"

# ---------------------------------------------------------------------------
# clk_cfg as a gated branch
# ---------------------------------------------------------------------------

# The tree builder takes the clk_cfg gate for a sink of clk_core, since the generated clock stops clk_core at
# its output, and clocks it at the leaf level, about 100 ps late. For the tree the generated clock is removed
# and clk_core passes the gate, so that its registers are balanced like those of the other gated branches.
# The constraints are read again after the tree (cts_repair.tcl).
set cfg_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clkctl.u_gate_cfg.u_cell/GCLK]] \
                 -filter "direction==input"]
delete_generated_clock [get_clocks clk_cfg]
set_sense -type clock -positive -clocks [get_clocks clk_core] $cfg_loads

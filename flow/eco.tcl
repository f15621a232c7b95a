# ===========================================================================
# eco.tcl : repair on the routed database with incremental routing
# ===========================================================================

# One round of repair on the routed and extracted design, for one mode and set of corners: ECO_ACTION design
# mends slew and capacitance, hold and setup mend timing. Only new and resized cells move, and only their nets are
# routed again. ECO_ACTION clock gives the clk_cfg gate the threshold flavour that brings its registers' mean
# clock arrival nearest clk_core's on extracted wires; the flavours share a footprint, so nothing is routed.

# Functional hold is judged at the fast corner alone, where the divided clock's latency is not mixed with the
# slow corner's (see func_hold.tcl).
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set libs [dict get [dict create slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS)] $corner]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS_TCL)

set block  [ord::get_db_block]
set action $::env(ECO_ACTION)
set report [open $::env(ECO_REPORT) w]

# The timer sees extracted wires only once they are read back from a SPEF file, for each corner. Without that,
# the figures before the edits were timed with no wires at all, and the repair with the router's estimates.
# The wires are extracted from the DEF by ECO_EXTRACT (flow/extract_rc.tcl), as sign-off extracts them.
proc extract {} {
  global corners
  write_def $::env(ECO_DEF)
  set ::env(EXTRACT_DEF)  $::env(ECO_DEF)
  set ::env(EXTRACT_SPEF) $::env(ECO_SPEF)
  file delete $::env(ECO_SPEF)
  exec {*}$::env(ECO_EXTRACT) >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# ---------------------------------------------------------------------------
# Timing before
# ---------------------------------------------------------------------------

# The constraints come after the wires, so that the port budgets take their reference registers by the
# extracted clock arrivals, as sign-off's do. Read first, they took other registers and put hold at FF
# 0.5 ps under sign-off's on run 50.
extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
report_check_types -max_slew -max_capacitance -violators
set hold_before  [worst_slack -min]
set setup_before [worst_slack -max]
puts $report [format "%-28s %8.1f" "before hold slack ps" $hold_before]
puts $report [format "%-28s %8.1f" "before setup slack ps" $setup_before]
puts $report [format "%-28s %8d" "before slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-28s %8d" "before cap violations" [sta::max_capacitance_violation_count]]

# ---------------------------------------------------------------------------
# clk_cfg against clk_core
# ---------------------------------------------------------------------------

# The tree stage balances clk_cfg against clk_core on estimated wires, and the routed tree came out 9.6 ps later
# at SS than the estimate's -0.1 (run 46). The clk_cfg gate's flavours move its registers by about 6 to 10 ps
# each at SS, so the round takes the flavour whose extracted offset is smallest.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_round {report} {
  set cfg_pins  [flop_clock_pins clk_cfg]
  set core_pins {}
  foreach pin [flop_clock_pins clk_core] {
    if {$pin ni $cfg_pins} {
      lappend core_pins $pin
    }
  }
  if {![llength $cfg_pins] || ![llength $core_pins]} {
    error "eco: [llength $cfg_pins] clk_cfg and [llength $core_pins] clk_core registers"
  }
  set gate   [[ord::get_db_block] findInst $::env(ECO_CFG_GATE)]
  set first  [[$gate getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $first -> stem flavor]} {
    error "eco: clk_cfg gate $first has no flavour"
  }
  set best_master $first
  set best_offset [expr {[mean_clock_arrival $cfg_pins] - [mean_clock_arrival $core_pins]}]
  set first_offset $best_offset
  $gate setDoNotTouch 0
  foreach flavor {R L SL} {
    $gate swapMaster [[ord::get_db] findMaster $stem$flavor]
    set offset [expr {[mean_clock_arrival $cfg_pins] - [mean_clock_arrival $core_pins]}]
    puts [format "eco: clk_cfg gate %s, registers %.1f ps after clk_core's" $stem$flavor $offset]
    if {abs($offset) < abs($best_offset)} {
      set best_master $stem$flavor
      set best_offset $offset
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $best_master]
  $gate setDoNotTouch 1
  puts $report [format "%-28s %8d" "clk_core registers" [llength $core_pins]]
  puts $report [format "%-28s %8d" "clk_cfg registers" [llength $cfg_pins]]
  puts $report [format "%-28s %8s" "clk_cfg gate before" $first]
  puts $report [format "%-28s %8.1f" "clk_cfg offset before ps" $first_offset]
  puts $report [format "%-28s %8s" "clk_cfg gate after" $best_master]
  puts $report [format "%-28s %8.1f" "clk_cfg offset after ps" $best_offset]
  return [expr {$best_master ne $first}]
}

if {$action eq "clock"} {
  set added 0
  set resized [clock_round $report]
  set rerouted [dict create]
} else {
  # ---------------------------------------------------------------------------
  # Edits
  # ---------------------------------------------------------------------------

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # Fixed cells stay where they stand; new and resized cells are legalised around them.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }

  switch $action {
    design {
      # scan_mode and scan_en are constant in functional mode, so repair passes over their nets, but their
      # slew is still checked. The case analysis is lifted for the repair alone.
      unset_case_analysis [get_ports scan_mode]
      unset_case_analysis [get_ports scan_en]
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
      set_case_analysis 0 [get_ports scan_mode]
      set_case_analysis 0 [get_ports scan_en]
    }
    hold {
      # A round whose extracted hold slack already meets the margin edits nothing: the repair's own estimate of
      # the wires found misses there and put 182 buffers on shift paths in run 44's first pass, some of them on
      # D nets that functional data shares behind a scan mux.
      if {$hold_before < $::env(ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap
      }
    }
    setup {
      # Hold buffers stay, the clock trees are left as they are and only cells of failing paths change, so that
      # the rounds before hold. As for hold, a round that meets the margin edits nothing.
      if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp -few_cells \
          -skip_vt_swap -skip_crit_vt_swap
      }
    }
    default {
      error "eco: unknown ECO_ACTION $action"
    }
  }

  set added 0
  set resized 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
    }
  }
  foreach inst $locked {
    if {$inst ni $changed} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # The nets of every new or resized cell lose their wires and are routed again.
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[dict exists $rerouted [$net getName]]} continue
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# ---------------------------------------------------------------------------
# Timing after
# ---------------------------------------------------------------------------

extract
report_check_types -max_slew -max_capacitance -violators
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "nets routed again" [dict size $rerouted]]
puts $report [format "%-28s %8.1f" "after hold slack ps" [worst_slack -min]]
puts $report [format "%-28s %8.1f" "after setup slack ps" [worst_slack -max]]
puts $report [format "%-28s %8d" "after slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-28s %8d" "after cap violations" [sta::max_capacitance_violation_count]]
close $report

write_db $::env(STAGE_DB)

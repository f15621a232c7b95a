# ===========================================================================
# cts_repair.tcl : memory clocks, propagated constraints and setup repair
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Register tree below each memory clock net
# ---------------------------------------------------------------------------

# A repeater of the tree has one signal input and one signal output.
# Buffers and inverters only: a scan lockup latch on a leaf net also has one signal input and one output.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# The leaf repeaters below a net: those that drive a register or any other sink.
proc leaf_repeaters {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[::is_repeater $inst]} {
        set next [[::output_iterm $inst] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      } else {
        set drives_sink 1
      }
    }
    if {$drives_sink && $driver ne "NULL" && [::is_repeater [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# ---------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ---------------------------------------------------------------------------

# Each memory clock pin gets a repeater of its own beside the nearest leaf repeater. It is fed from the
# input of the repeater that stands MEMORY_CLOCK_LEVELS levels above the registers on the way to that leaf.
# With two levels the memory skips one repeater delay of its registers' path, less its own long wire, which
# is the lead that the clock plan schedules at the slow corner. The buffer stands beside the repeater that
# it parallels, so that the long wire to the memory hangs on its own output and does not slow the
# registers' branch.
set leaves_of [dict create]
set count 0
set direct 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root  [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y

  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [leaf_repeaters $root]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} {
    $iterm connect $root
    incr direct
    continue
  }

  set nearest [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  set beside $nearest
  set inversions [string match INV* [[$nearest getMaster] getName]]
  for {set level 1} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
    set upper [[[input_iterm $beside] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![is_repeater [$upper getInst]]} break
    set beside [$upper getInst]
    incr inversions [string match INV* [[$beside getMaster] getName]]
  }
  set feed [[input_iterm $beside] getNet]

  incr count
  # The new cell keeps the polarity of the repeaters that it parallels: a buffer over an even number of
  # inverters, an inverter over an odd one.
  if {$inversions % 2} {
    set master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
  } else {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  }
  set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$count"]
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "memory_clock_$count"]
  $net setSigType CLOCK
  [input_iterm $buffer] connect $feed
  [output_iterm $buffer] connect $net
  $iterm connect $net
}
global_connect
set_dont_touch [get_cells memory_clock_buffer_*]
puts "cts_repair: $count memory clock pins on buffers of their own, $direct on their branch net"

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists only now, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $::env(PWE_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------

# The tree builder balances the two gated branches of clk_core against each other only coarsely, and the ring
# branch, which spans the ring memories, comes out about a repeater later than the replay branch. The earlier
# branch gets buffers between its gate and its tree until the mean arrivals at their registers lie within
# half a buffer, which takes that offset out of the domain's skew.
proc branch_flops {gate} {
  set block [ord::get_db_block]
  set pins  {}
  set queue [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[::is_repeater $inst]} {
        lappend queue [[::output_iterm $inst] getNet]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count < [llength $pins] / 2} {
    error "cts_repair: $count of [llength $pins] registers have a clock arrival"
  }
  return [expr {$total / $count}]
}

set gates       {u_clkctl.u_gate_ring.u_cell u_clkctl.u_gate_replay.u_cell}
set branch_pins [dict create]
foreach gate $gates {
  dict set branch_pins $gate [branch_flops $gate]
}
# A BUFx12f on a branch root delays it by about 12 ps at the slow corner; the measured step replaces that.
set branch_buffers 0
set step 12.0
while {$branch_buffers < 6} {
  set ring   [mean_arrival [dict get $branch_pins u_clkctl.u_gate_ring.u_cell]]
  set replay [mean_arrival [dict get $branch_pins u_clkctl.u_gate_replay.u_cell]]
  puts [format "cts_repair: ring branch %.1f ps, replay branch %.1f ps" $ring $replay]
  if {abs($ring - $replay) < 0.5 * $step} break
  set early [expr {$ring < $replay ? "u_clkctl.u_gate_ring.u_cell" : "u_clkctl.u_gate_replay.u_cell"}]
  set before [expr {min($ring, $replay)}]
  set gate [$block findInst $early]
  set location [lmap value [$gate getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  unset_dont_touch [get_cells $early]
  set buffer [insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
                -buffer_name branch_delay -net_name branch_delay_net -location $location]
  set_dont_touch [get_cells $early]
  set_dont_touch [get_cells [$buffer getName]]
  incr branch_buffers
  estimate_parasitics -placement
  set step [expr {[mean_arrival [dict get $branch_pins $early]] - $before}]
}
puts "cts_repair: $branch_buffers branch buffers added"

# Port delays count from the arrivals that the buffers moved.
read_sdc $::env(PWE_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing_helper -setup

# Every switching input port meets a buffer first; repair may have taken the port buffer of a net that
# feeds only a few pins.
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [string match clk_* [$port getName]]} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
  }
}
puts "cts_repair: $port_buffers input port buffers added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

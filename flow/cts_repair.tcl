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

# Register clock pins below a net, through repeaters and clock gates but those named in skip.
proc clock_flops {net skip} {
  set pins  {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst getName] in $skip} continue
      if {[::is_repeater $inst]} {
        lappend queue [[::output_iterm $inst] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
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
# registers' branch. A memory with a clock gate of its own keeps the buffer, fed MEMORY_GATE_LEVELS levels
# above the registers, and the gate stands in the channel beside the memory's clock pin, so that the long
# wire lies between the buffer and the gate's light clock input. Standing beside the repeater, the gates had
# driven up to 115 um of wire into the memories' 25 fF clock pins, 41 ps at SS on routed wires, and put a
# ring memory 49.8 ps after the registers' mean (runs 45 and 46).
set leaves_of [dict create]
set ::memory_feeds {}
set count 0
set direct 0
set gates {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name sink
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root  [$block findNet $net_name]
  set gated [string match ICG* [[$inst getMaster] getName]]
  lassign [split $sink /] sink_inst sink_pin
  lassign [[[$block findInst $sink_inst] findITerm $sink_pin] getAvgXY] found x y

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
  set levels [expr {$gated ? $::env(MEMORY_GATE_LEVELS) : $::env(MEMORY_CLOCK_LEVELS)}]
  set chain [list $nearest]
  while {[llength $chain] < 5} {
    set upper [[[input_iterm [lindex $chain end]] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![is_repeater [$upper getInst]]} break
    lappend chain [$upper getInst]
  }
  set levels [expr {min($levels, [llength $chain])}]
  set beside [lindex $chain [expr {$levels - 1}]]
  set inversions 0
  foreach repeater [lrange $chain 0 [expr {$levels - 1}]] {
    incr inversions [string match INV* [[$repeater getMaster] getName]]
  }
  set feed [[input_iterm $beside] getNet]

  if {$gated} {
    # The gate stands in the channel that the clock pin faces, one halo away from the memory, and is
    # legalised with the rest at the end of this stage.
    $inst swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
    set box    [[$block findInst $sink_inst] getBBox]
    set halo   [expr {int($::env(MEMORY_GATE_HALO) * [$block getDbUnitsPerMicron])}]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {abs($x - [$box xMin]) <= abs($x - [$box xMax])} {
      set gate_x [expr {[$box xMin] - $halo - $width}]
    } else {
      set gate_x [expr {[$box xMax] + $halo}]
    }
    $inst setLocation $gate_x [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend gates $inst_name
  }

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
  lappend ::memory_feeds [list [$buffer getName] $sink $chain $levels]
}
global_connect
set_dont_touch [get_cells memory_clock_buffer_*]
if {[llength $gates]} {
  set_dont_touch [get_cells $gates]
}
puts "cts_repair: $count memory clock pins on buffers of their own, [llength $gates] of them behind their own\
  gates beside the memory, $direct on their branch net"

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists only now, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $::env(PWE_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Memory lead
# ---------------------------------------------------------------------------

# The lead of a memory over the mean of the clk_core registers depends on how far its repeater lies from its
# registers and how long its own wire is, so the fixed level leaves some memories far ahead and others late.
# Each memory's cell is moved to the level whose input, by the arrivals there, brings its lead nearest
# MEMORY_LEAD_TARGET within the window from MEMORY_LAG_LIMIT after the mean to MEMORY_LEAD_LIMIT before it;
# where no level falls in the window, to the one nearest it. Levels with an odd number of inverters below
# them are passed over, so that no cell changes polarity. A level is a repeater delay, up to 50 ps at SS,
# so a buffer then takes the size among MEMORY_BUFFER_SIZES that brings the lead nearest the target within
# the window. Earlier flows bounded only the lead, and left a gated ring memory 49.8 ps late (run 46).
proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "cts_repair: no clock arrival at $pin"
  }
  return $arrival
}

proc input_pin {inst} {
  return [$inst getName]/[[[::input_iterm $inst] getMTerm] getName]
}

# How far a lead lies outside the window, zero inside it.
proc window_miss {lead} {
  return [expr {max(0.0, $lead - $::env(MEMORY_LEAD_LIMIT), -$::env(MEMORY_LAG_LIMIT) - $lead)}]
}

# Whether lead a is better than lead b: nearer the window, then nearer the target.
proc better_lead {a b} {
  set miss_a [window_miss $a]
  set miss_b [window_miss $b]
  if {$miss_a != $miss_b} { return [expr {$miss_a < $miss_b}] }
  return [expr {abs($a - $::env(MEMORY_LEAD_TARGET)) < abs($b - $::env(MEMORY_LEAD_TARGET))}]
}

set core_mean [mean_arrival [clock_flops [[[$block findInst u_clkctl.u_mux_core.u_cell] findITerm Y] getNet] \
                               [list u_clkctl.u_gate_cfg.u_cell]]]
set moved 0
foreach entry $::memory_feeds {
  lassign $entry driver_name sink chain levels
  set driver [$block findInst $driver_name]
  set lead [expr {$core_mean - [pin_arrival $sink]}]
  set base [pin_arrival [input_pin [lindex $chain [expr {$levels - 1}]]]]
  set best $levels
  set best_lead $lead
  set inversions 0
  for {set level 1} {$level <= [llength $chain]} {incr level} {
    set repeater [lindex $chain [expr {$level - 1}]]
    incr inversions [string match INV* [[$repeater getMaster] getName]]
    if {$inversions % 2} continue
    set value [expr {$lead + $base - [pin_arrival [input_pin $repeater]]}]
    if {[better_lead $value $best_lead]} {
      set best $level
      set best_lead $value
    }
  }
  if {$best == $levels} continue
  set repeater [lindex $chain [expr {$best - 1}]]
  set input [input_iterm $driver]
  $driver setDoNotTouch 0
  $input disconnect
  $input connect [[input_iterm $repeater] getNet]
  $driver setLocation {*}[$repeater getLocation]
  $driver setDoNotTouch 1
  incr moved
}
estimate_parasitics -placement

proc resize_memory_buffers {core_mean} {
  set block [ord::get_db_block]
  set resized 0
  set leads {}
  foreach entry $::memory_feeds {
    lassign $entry driver_name sink
    set driver [$block findInst $driver_name]
    set best_master [[$driver getMaster] getName]
    set best_lead [expr {$core_mean - [pin_arrival $sink]}]
    if {[string match BUF* $best_master]} {
      set first $best_master
      $driver setDoNotTouch 0
      foreach size $::env(MEMORY_BUFFER_SIZES) {
        $driver swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        set value [expr {$core_mean - [pin_arrival $sink]}]
        if {[better_lead $value $best_lead]} {
          set best_master ${size}_ASAP7_75t_SL
          set best_lead $value
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $best_master]
      $driver setDoNotTouch 1
      if {$best_master ne $first} { incr resized }
    }
    lappend leads $best_lead
  }
  estimate_parasitics -placement
  return [list $resized [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

lassign [resize_memory_buffers $core_mean] resized lead_min lead_max
puts [format "cts_repair: %d memory clock cells moved to another level, %d resized, estimated leads %.1f to %.1f ps" \
        $moved $resized $lead_min $lead_max]

# Memory trunks
# A net that feeds many memory clock buffers carries their inputs and their wire to the memories' side of
# the branch, which slows the registers' repeaters on that net: on run 53 the ring branch's first net fed
# 18 of them over 83 um, and the ring registers came 18 ps late at SS and 41 ps at FF. Such buffers move to a
# trunk buffer of their own, in parallel with the repeater that drives their net, so that they keep their
# depth and the registers' net keeps only its repeaters. Each of them then stands halfway between the trunk
# and its gate or memory, since the repeater that it paralleled may lie far from its memory: on run 55 two ring
# memories hung 98 um behind the trunk and 100 um before their gates, 35 ps after the registers' mean at SS.
# Their sizes are then chosen again.
set feeds_of [dict create]
foreach entry $::memory_feeds {
  set driver [$block findInst [lindex $entry 0]]
  dict lappend feeds_of [[[input_iterm $driver] getNet] getName] $driver
}
set trunks 0
dict for {net_name drivers} $feeds_of {
  if {[llength $drivers] < $::env(MEMORY_TRUNK_MIN)} continue
  set source [[$block findNet $net_name] getFirstOutput]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  set repeater [$source getInst]
  incr trunks
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_TRUNK_CELL)] "memory_trunk_$trunks"]
  $trunk setLocation {*}[$repeater getLocation]
  $trunk setPlacementStatus PLACED
  set net [odb::dbNet_create $block "memory_trunk_net_$trunks"]
  $net setSigType CLOCK
  [input_iterm $trunk] connect [[input_iterm $repeater] getNet]
  [output_iterm $trunk] connect $net
  lassign [$repeater getLocation] trunk_x trunk_y
  foreach driver $drivers {
    $driver setDoNotTouch 0
    [input_iterm $driver] disconnect
    [input_iterm $driver] connect $net
    set load [lindex [lmap iterm [[[output_iterm $driver] getNet] getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
    lassign [$load getAvgXY] found load_x load_y
    $driver setLocation [expr {($trunk_x + $load_x) / 2}] [expr {($trunk_y + $load_y) / 2}]
    $driver setDoNotTouch 1
  }
  puts "cts_repair: [llength $drivers] memory clock buffers of $net_name on trunk [$trunk getName] beside [$repeater getName]"
}
global_connect
if {$trunks} {
  set_dont_touch [get_cells memory_trunk_*]
  estimate_parasitics -placement
  lassign [resize_memory_buffers $core_mean] resized lead_min lead_max
  puts [format "cts_repair: %d memory trunks, %d memory clock buffers resized, estimated leads %.1f to %.1f ps" \
          $trunks $resized $lead_min $lead_max]
}

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------

# The tree builder balances the gated branches of clk_core against each other only coarsely, and the ring
# branch, which spans the ring memories, comes out about a repeater later than the replay branch. The earlier
# branch gets buffers between its gate and its tree for as long as each brings the mean arrivals at the two
# branches' registers closer, which takes that offset out of the domain's skew. The buffer is an RVT BUFx8:
# a BUFx12f SLVT behind the gate sped the gate up by as much as it added on run 52's tree, and moved nothing. The clk_cfg branch is then
# brought to the mean of all clk_core registers in the same way, since the crossings between the two are timed
# as one-cycle paths, and last by the size and flavour of its gate, which moves it by a few picoseconds. It is
# aimed CFG_BRANCH_LEAD ps ahead, because routed wires put it 8 to 9 ps later than the estimate (run 53), and
# the routed clock round has only the gate's flavour left to move it.
# Mean arrival of the late group less that of the early one
proc offset {late early} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $late] - [mean_arrival $early]}]
}

proc gate_output {gate} {
  return [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

proc delay_branch {gate} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  unset_dont_touch [get_cells $gate]
  set buffer [insert_buffer -net [[gate_output $gate] getName] -buffer_cell BUFx8_ASAP7_75t_R \
                -buffer_name branch_delay -net_name branch_delay_net -location $location]
  set_dont_touch [get_cells $gate]
  set_dont_touch [get_cells [$buffer getName]]
  incr ::branch_buffers
  return [$buffer getName]
}

# The gate takes over the net that the buffer drove, and the buffer and its input net go.
proc undo_delay {gate name} {
  set inst   [[ord::get_db_block] findInst $gate]
  set buffer [[ord::get_db_block] findInst $name]
  set inner [[$buffer findITerm A] getNet]
  set outer [[$buffer findITerm Y] getNet]
  unset_dont_touch [get_cells [list $gate $name]]
  [$inst findITerm GCLK] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  [$inst findITerm GCLK] connect $outer
  set_dont_touch [get_cells $gate]
  incr ::branch_buffers -1
}

# Buffers behind the gate while each one brings its registers closer to lead ps ahead of the reference registers.
proc balance_branch {gate pins reference {lead 0.0}} {
  for {set round 0} {$round < 8} {incr round} {
    set before [expr {[offset $reference $pins] - $lead}]
    puts [format "cts_repair: %s registers %.1f ps ahead" $gate [expr {$before + $lead}]]
    if {$before <= 0} break
    set buffer [delay_branch $gate]
    if {abs([offset $reference $pins] - $lead) >= abs($before)} {
      undo_delay $gate $buffer
      break
    }
  }
}

set ring_gate   u_clkctl.u_gate_ring.u_cell
set replay_gate u_clkctl.u_gate_replay.u_cell
set cfg_gate    u_clkctl.u_gate_cfg.u_cell
set ring_pins   [clock_flops [gate_output $ring_gate] {}]
set replay_pins [clock_flops [gate_output $replay_gate] {}]
set cfg_pins    [clock_flops [gate_output $cfg_gate] {}]
set core_pins   [clock_flops [[[[ord::get_db_block] findInst u_clkctl.u_mux_core.u_cell] findITerm Y] getNet] \
                   [list $cfg_gate]]
puts "cts_repair: [llength $ring_pins] ring, [llength $replay_pins] replay, [llength $core_pins] clk_core and\
  [llength $cfg_pins] clk_cfg registers"

set ::branch_buffers 0
if {[offset $ring_pins $replay_pins] > 0} {
  balance_branch $replay_gate $replay_pins $ring_pins
} else {
  balance_branch $ring_gate $ring_pins $replay_pins
}
balance_branch $cfg_gate $cfg_pins $core_pins $::env(CFG_BRANCH_LEAD)

set db   [ord::get_db]
set gate [[ord::get_db_block] findInst $cfg_gate]
set best_master [[$gate getMaster] getName]
set best_offset [offset $cfg_pins $core_pins]
unset_dont_touch [get_cells $cfg_gate]
foreach size {1 2 3 4 5} {
  foreach flavor {R L SL} {
    $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavor]
    set value [offset $cfg_pins $core_pins]
    if {abs($value + $::env(CFG_BRANCH_LEAD)) < abs($best_offset + $::env(CFG_BRANCH_LEAD))} {
      set best_offset $value
      set best_master ICGx${size}_ASAP7_75t_$flavor
    }
  }
}
$gate swapMaster [$db findMaster $best_master]
set_dont_touch [get_cells $cfg_gate]
puts [format "cts_repair: %d branch buffers, ring registers %.1f ps after replay, clk_cfg gate %s,\
  clk_cfg registers %.1f ps after clk_core" $::branch_buffers [offset $ring_pins $replay_pins] $best_master \
  $best_offset]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival of a domain's registers, so a register on a port path that the tree
# clocks early takes that lead out of the port's budget, and sign-off bounds it. A register that comes more than
# PORT_REGISTER_LIMIT ps ahead of its domain's mean gets delay buffers at its clock pin while each one brings it
# nearer the mean. One that comes late is only reported.
proc domain_pins {mux} {
  return [clock_flops [[[[ord::get_db_block] findInst u_clkctl.u_mux_$mux.u_cell] findITerm Y] getNet] {}]
}

set domains [dict create core $core_pins cfg $cfg_pins rx [domain_pins rx] dmd [domain_pins dmd]]
set port_registers {}
foreach port [get_ports *] {
  if {[regexp {^(clk_|rst_|scan_en|scan_mode)} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "output"} {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_property $cell is_sequential] && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend port_registers [get_full_name $cell]/CLK
    }
  }
}
set port_registers [lsort -unique $port_registers]

set port_buffers 0
set late_registers 0
estimate_parasitics -placement
foreach name [dict keys $domains] {
  set pins [dict get $domains $name]
  set mean [mean_arrival $pins]
  foreach pin $port_registers {
    if {$pin ni $pins} continue
    set lead [expr {$mean - [pin_arrival $pin]}]
    if {$lead < -$::env(PORT_REGISTER_LIMIT)} {
      puts [format "cts_repair: port register %s %.1f ps after the %s mean" $pin [expr {-$lead}] $name]
      incr late_registers
      continue
    }
    set count 0
    while {$lead > $::env(PORT_REGISTER_LIMIT) && $count < 4} {
      incr count
      set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
                    -buffer_name port_clock_delay -net_name port_clock_delay_net]
      estimate_parasitics -placement
      set next [expr {$mean - [pin_arrival $pin]}]
      puts [format "cts_repair: port register %s %.1f -> %.1f ps ahead of the %s mean" $pin $lead $next $name]
      if {abs($next) >= abs($lead)} {
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -placement
        break
      }
      set_dont_touch [get_cells [$buffer getName]]
      incr port_buffers
      set lead $next
    }
  }
}
puts "cts_repair: [llength $port_registers] port registers, $port_buffers clock delay buffers, $late_registers late"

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

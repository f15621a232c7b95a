# ===========================================================================
# scan_stitch.tcl : stitch twelve scan chains by placement
# ===========================================================================

# Runs inside the flow on the loaded design, or on its own when SCAN_STITCH_DB names a placed database; the
# stitched database, its DEF and the chain report are then written next to SCAN_STITCH_OUT.

if {[info exists ::env(SCAN_STITCH_DB)]} {
  foreach library $::env(SCAN_STITCH_LIBS) {
    read_liberty $library
  }
  read_db $::env(SCAN_STITCH_DB)
  read_sdc $::env(SCAN_STITCH_SDC)
  if {[info exists ::env(SCAN_STITCH_RC)]} {
    source $::env(SCAN_STITCH_RC)
  }
  set standalone 1
  set report_file "[file rootname $::env(SCAN_STITCH_OUT)]_chains.rpt"
} else {
  set standalone 0
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count   12
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Net helpers
# ---------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Follows a net back through buffers and inverters; returns the first other driver and the inversions passed.
proc trace_back {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $net $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $net $inversions]
    }
    if {$net eq "NULL"} {
      return [list NULL NULL $inversions]
    }
  }
}

# Removes a net left without loads, with the buffers, inverters and tie cells that only fed it.
proc drop_dead_net {block net} {
  while {$net ne "NULL" && [net_load_count $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|TIE)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------

# A flop belongs to the tree whose root mux its clock pin reaches through buffers, inverters and clock gates.
# The clk_cfg registers hang on the cfg gate below the core mux and share the core tree in shift mode.
set roots [dict create \
  u_clkctl.u_mux_core.u_cell core \
  u_clkctl.u_mux_rx.u_cell   rx \
  u_clkctl.u_mux_dmd.u_cell  dmd]

proc clock_root {net roots} {
  set inversions 0
  set gate ""
  for {set hops 0} {$hops < 200 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [list "port_[$bterm getName]" $gate $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots $name]} {
      return [list [dict get $roots $name] $gate $inversions]
    }
    if {[regexp {^ICG} $master]} {
      if {$gate eq ""} {
        set gate $name
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown $gate $inversions]
}

# ---------------------------------------------------------------------------
# Scan elements
# ---------------------------------------------------------------------------

# Stages of the synchronizer and reset synchronizer wrappers stay off the chains.
proc is_synchronizer {name} {
  return [expr {[string match *sync_stage* $name] || [string match *release_stage* $name]}]
}

# Two kinds come from the swap after the floorplan: scan flops with SI and SE, and flops with an asynchronous
# set or reset whose D is fed by an AO22 named after them (B1 is the scan input, B2 the enable).
set elements   {}
set unscanned  {}
set synchronizers 0
set clock_memo [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set name [$inst getName]
  set mux  [$block findInst "${name}_scan_mux"]
  if {[$inst findITerm SI] ne "NULL"} {
    set scan_input  [$inst findITerm SI]
    set scan_enable [$inst findITerm SE]
  } elseif {$mux ne "NULL"} {
    set scan_input  [$mux findITerm B1]
    set scan_enable [$mux findITerm B2]
    if {[lindex [trace_back [[$inst findITerm D] getNet]] 0] ne [$mux findITerm Y]} {
      error "scan_stitch: ${name}_scan_mux does not feed D of $name"
    }
  } else {
    if {[is_synchronizer $name]} {
      incr synchronizers
    } else {
      lappend unscanned $name
    }
    continue
  }
  if {[is_synchronizer $name]} {
    error "scan_stitch: synchronizer flop $name has a scan input"
  }

  set output [$inst findITerm QN]
  set inverts 1
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
    set inverts 0
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_memo [$clock_net getName]]} {
    dict set clock_memo [$clock_net getName] [clock_root $clock_net $roots]
  }
  lassign [dict get $clock_memo [$clock_net getName]] root gate clock_inversions
  set domain $root
  if {$clock_inversions % 2} {
    set domain "${root}_inverted"
  }

  lassign [$inst getLocation] x y
  lappend elements [dict create name $name inst $inst scan_input $scan_input scan_enable $scan_enable \
                      output $output inverts $inverts clock_net $clock_net domain $domain gate $gate x $x y $y]
}

set element_count [llength $elements]
if {$element_count < $chain_count} {
  error "scan_stitch: only $element_count scan flops found"
}
foreach element $elements {
  if {[string match unknown* [dict get $element domain]] || [string match port_* [dict get $element domain]]} {
    error "scan_stitch: [dict get $element name] is clocked from no root mux"
  }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# Every enable pin must reach the scan_en port through buffers and an even number of inverters. A pin that
# does not is moved onto the port's net, which the repair below buffers. The muxes' inverted enable (A2) is
# only checked.
proc reaches_scan_enable {pin parity} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [trace_back $net] driver source inversions
  if {$driver ne "NULL" || $source eq "NULL" || $inversions % 2 != $parity} {
    return 0
  }
  foreach bterm [$source getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  return 0
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_moved 0
set problems {}
foreach element $elements {
  set pin [dict get $element scan_enable]
  if {![reaches_scan_enable $pin 0]} {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      $pin disconnect
      drop_dead_net $block $net
    }
    $pin connect $enable_net
    incr enable_moved
  }
  if {[[$pin getMTerm] getName] eq "B2" && ![reaches_scan_enable [[$pin getInst] findITerm A2] 1]} {
    lappend problems "[[$pin getInst] getName]/A2 is not the inverted scan_en"
  }
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Domains follow each other west to east by their mean x, so that a chain changes tree at most where one
# domain ends. Inside a domain the flops are taken along a serpentine of upright strips, two strips to a
# chain, and the sequence is cut into twelve equal parts.
set core  [$block getCoreArea]
set strip [expr {max(1, [$core dx] / (2 * $chain_count))}]

set domain_x [dict create]
foreach element $elements {
  dict lappend domain_x [dict get $element domain] [dict get $element x]
}
set domain_order {}
dict for {domain xs} $domain_x {
  lappend domain_order [list $domain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set domain_order [lmap entry [lsort -real -index 1 $domain_order] {lindex $entry 0}]

set sequence {}
foreach domain $domain_order {
  set keys {}
  set index 0
  foreach element $elements {
    if {[dict get $element domain] eq $domain} {
      set column [expr {([dict get $element x] - [$core xMin]) / $strip}]
      set along  [expr {$column % 2 ? -[dict get $element y] : [dict get $element y]}]
      lappend keys [list $index $column $along]
    }
    incr index
  }
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  foreach key $keys {
    lappend sequence [lindex $key 0]
  }
}

# Chains take the scan_in pins in order of their x, west first. A pin that is not placed yet counts as the
# middle of the south edge.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [$core yMin]
  }
  lappend ports [list $index $x $y]
}
set ports [lsort -integer -index 1 $ports]

# Greedy nearest neighbour from a start point, Manhattan distance.
proc nearest_order {points x y} {
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance inf
    set position 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    lassign [lindex $points $best] index x y
    lappend order $index
    set points [lreplace $points $best $best]
  }
  return [list $order $x $y]
}

set chains [dict create]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$element_count / $chain_count + ($chain < $element_count % $chain_count)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length

  lassign [lindex $ports $chain] port x y
  set order {}
  foreach domain $domain_order {
    set points {}
    foreach index $members {
      set element [lindex $elements $index]
      if {[dict get $element domain] eq $domain} {
        lappend points [list $index [dict get $element x] [dict get $element y]]
      }
    }
    if {[llength $points]} {
      lassign [nearest_order $points $x $y] part x y
      lappend order {*}$part
    }
  }
  dict set chains $port $order
}

# ---------------------------------------------------------------------------
# Earlier stitch
# ---------------------------------------------------------------------------

# A database stitched before keeps its lockup latches and output buffers: take them out so that a second
# run starts clean.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
    set upstream [[$inst findITerm [expr {[$inst findITerm D] ne "NULL" ? "D" : "A"}]] getNet]
    set output [[$inst findITerm [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Y"}]] getNet]
    odb::dbInst_destroy $inst
    foreach net [list $output $upstream] {
      if {$net ne "NULL" && [net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------

# The RTL ties scan_out low: free each port and drop the tie cell and any buffers behind it.
for {set port 0} {$port < $chain_count} {incr port} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    drop_dead_net $block $net
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# A lockup latch, open while the launching clock is low, sits wherever the next flop hangs on another tree. It
# takes the launching flop's own clock net, so that the tree builder puts it on the same leaves.
set lockups {}
set summary {}

dict for {port order} $chains {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    [$block findBTerm "scan_in\[$port\]"] connect $net
  }
  set previous ""
  set inversions 0
  set domains {}
  set gates {}
  set position 0

  foreach index $order {
    set element [lindex $elements $index]
    set domain  [dict get $element domain]
    if {$previous ne "" && [dict get $previous domain] ne $domain} {
      set name "scan_lockup_${port}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[[dict get $previous inst] getLocation]
      $latch setPlacementStatus PLACED
      set latched [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $previous clock_net]
      [$latch findITerm Q] connect $latched
      set net $latched
      lappend lockups [list $name $port [dict get $previous name] [dict get $previous domain] $domain]
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {[dict get $element gate] ni $gates} {
      lappend gates [dict get $element gate]
    }

    set pin [dict get $element scan_input]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      drop_dead_net $block $old
    }
    $pin connect $net

    set output [dict get $element output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[dict get $element name]_scan_q"]
      $output connect $net
    }
    incr inversions [dict get $element inverts]
    set previous $element
    incr position
  }

  set bterm [$block findBTerm "scan_out\[$port\]"]
  set port_net [odb::dbNet_create $block "scan_out\[$port\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_$port"]
  }
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  $buffer setLocation {*}[[dict get $previous inst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  dict set summary $port [dict create length [llength $order] inversions $inversions domains $domains \
                            branches [llength $gates] first [dict get [lindex $elements [lindex $order 0]] name] \
                            last [dict get $previous name]]
}

# ---------------------------------------------------------------------------
# Buffering and legalization
# ---------------------------------------------------------------------------

# scan_en is under case analysis in the flow's constraints, so the repair must be told to buffer it.
estimate_parasitics -placement
repair_design -case_ports
if {$standalone} {
  detailed_placement
  check_placement
}

# ---------------------------------------------------------------------------
# Walk each chain back from its output
# ---------------------------------------------------------------------------

# The walk passes repair buffers and inverters, so the parity it finds is that of the final netlist.
dict for {port expected} $summary {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  while {1} {
    lassign [trace_back $net] driver source passed
    incr inversions $passed
    if {$driver eq "NULL"} {
      set reached ""
      if {$source ne "NULL"} {
        foreach bterm [$source getBTerms] {
          set reached [$bterm getName]
        }
      }
      if {$reached ne "scan_in\[$port\]"} {
        lappend problems "chain $port ends at '$reached' after $flops flops"
      }
      break
    }
    set inst [$driver getInst]
    set pin  [[$driver getMTerm] getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set net [[$inst findITerm D] getNet]
      continue
    }
    incr flops
    if {$pin eq "QN"} {
      incr inversions
    }
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {[$inst findITerm SI] ne "NULL"} {
      set net [[$inst findITerm SI] getNet]
    } elseif {$mux ne "NULL"} {
      set net [[$mux findITerm B1] getNet]
    } else {
      lappend problems "chain $port reaches [$inst getName], which has no scan input"
      break
    }
    if {$flops > $element_count} {
      lappend problems "chain $port loops"
      break
    }
  }
  if {$flops != [dict get $expected length]} {
    lappend problems "chain $port walks $flops flops, [dict get $expected length] stitched"
  }
  dict set summary $port walked $flops
  dict set summary $port walked_inversions $inversions
  dict set summary $port latches $latches
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set lengths [lmap port [dict keys $summary] {dict get $summary $port length}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set mean     [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]

set report [open $report_file w]
puts $report "Scan chains of [$block getName]: $element_count scan flops in $chain_count chains"
puts $report ""
puts $report [format "%-5s  %-6s  %-7s  %-10s  %-8s  %-8s  %-18s  %s" \
  chain length lockups inversions inverted branches domains "first .. last"]
foreach port [lsort -integer [dict keys $summary]] {
  set entry [dict get $summary $port]
  set inverted [expr {[dict get $entry walked_inversions] % 2 ? "yes" : "no"}]
  puts $report [format "%-5d  %-6d  %-7d  %-10d  %-8s  %-8d  %-18s  %s .. %s" \
    $port [dict get $entry walked] [dict get $entry latches] [dict get $entry walked_inversions] $inverted \
    [dict get $entry branches] [join [dict get $entry domains] ,] [dict get $entry first] [dict get $entry last]]
}
puts $report ""
puts $report [format "%-32s %d" "shortest chain" $shortest]
puts $report [format "%-32s %d" "longest chain" $longest]
puts $report [format "%-32s %.2f %%" "spread over mean length" [expr {100.0 * ($longest - $shortest) / $mean}]]
puts $report [format "%-32s %d" "lockup latches" [llength $lockups]]
puts $report [format "%-32s %s" "domain order" [join $domain_order ", "]]
puts $report [format "%-32s %d" "enable pins moved to scan_en" $enable_moved]
puts $report [format "%-32s %d" "synchronizer flops left out" $synchronizers]
puts $report [format "%-32s %d" "other flops without scan" [llength $unscanned]]
foreach name $unscanned {
  puts $report "  $name"
}
puts $report ""
foreach lockup $lockups {
  lassign $lockup name port after from to
  puts $report [format "lockup %-24s chain %-3d %-5s to %-5s after %s" $name $port $from $to $after]
}
foreach problem $problems {
  puts $report "ERROR $problem"
}
close $report

puts "scan_stitch: $element_count flops, chains $shortest to $longest, [llength $lockups] lockups, report $report_file"
if {[llength $problems]} {
  error "scan_stitch: [join $problems {; }]"
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

if {$standalone} {
  write_db $::env(SCAN_STITCH_OUT)
  write_def "[file rootname $::env(SCAN_STITCH_OUT)].def"
  write_verilog "[file rootname $::env(SCAN_STITCH_OUT)].v"
}

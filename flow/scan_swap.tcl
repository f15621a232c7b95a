# ===========================================================================
# scan_swap.tcl : replace flip-flops by scan flip-flops after the floorplan
# ===========================================================================

# Plain flops become the kit's scan twin (DFFHQN to SDFH, DFFLQN to SDFL). The kit has no scan flop with an
# asynchronous set or reset, so such a flop keeps its cell and gets a mux in front of D. The stages of the
# synchronizer and reset synchronizer wrappers are left alone, since no chain may pass through them. Until the
# chains are stitched, each scan input reads the flop's own output.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set skipped  0
set swapped  0
set muxed    0
set counts   [dict create]

# ---------------------------------------------------------------------------
# Scan enable, inverted once for the muxes
# ---------------------------------------------------------------------------

set enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $enable_low

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFLQN|DFFASRHQN)x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_loop"]
    $iterm connect $net
  }
  return $net
}

foreach inst $flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  if {[string match *sync_stage* $name] || [string match *release_stage* $name]} {
    incr skipped
    continue
  }

  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
    set loop [output_net $block $inst QN]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $loop
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr counts "$master -> [$twin getName]"
    incr swapped
    continue
  }

  # Asynchronous set or reset: D = scan_en ? SI : D, built from one AO22.
  regexp {_ASAP7_75t_(\w+)$} $master -> flavor
  set loop [output_net $block $inst QN]
  set data [[$inst findITerm D] getNet]
  set muxed_data [odb::dbNet_create $block "${name}_scan_d"]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] "${name}_scan_mux"]
  [$inst findITerm D] disconnect
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B1] connect $loop
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_data
  [$inst findITerm D] connect $muxed_data
  dict incr counts "$master + AO22x1_ASAP7_75t_$flavor"
  incr muxed
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "scan flops swapped      $swapped"
puts $report "reset flops given a mux $muxed"
puts $report "synchronizer flops kept $skipped"
dict for {kind count} $counts {
  puts $report [format "  %-50s %6d" $kind $count]
}
close $report
puts "scan_swap: $swapped swapped, $muxed muxed, $skipped synchronizer flops kept"

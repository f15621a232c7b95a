# ===========================================================================
# spare_eco.tcl : metal-only change that wires spare cells in
# ===========================================================================

# The change delays one register's functional next state by a clock cycle: a spare flip-flop samples the net
# that fed the register's scan mux, and a spare inverter turns its inverted output back into the mux's data
# input. The scan input and the register itself stay as they are, so shift mode is unchanged. No cell is added,
# moved or removed; only the nets whose pins change are routed again.

read_db $::env(STAGE_DB)
source $::env(ECO_LAYERS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set register [$block findInst $::env(SPARE_REGISTER)]
if {$register eq "NULL"} {
  error "spare_eco: no register $::env(SPARE_REGISTER)"
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

# ---------------------------------------------------------------------------
# Functional input of the scan mux
# ---------------------------------------------------------------------------

# The mux is AO22 with the scan pair enabled by scan_en and the data pair by its complement. The enable of
# each pair is traced back through buffers and inverters to the port, and its inversions counted.
proc enable_polarity {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2}]
      }
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return -1
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

set mux [driver_of [[$register findITerm D] getNet]]
if {$mux eq "NULL" || ![string match AO22* [[$mux getMaster] getName]]} {
  error "spare_eco: $::env(SPARE_REGISTER) has no scan mux on D"
}
set data_pin NULL
foreach {data enable} {A1 A2 B1 B2} {
  if {[enable_polarity [[$mux findITerm $enable] getNet]] == 1} {
    set data_pin [$mux findITerm $data]
  }
}
if {$data_pin eq "NULL"} {
  error "spare_eco: no pair of [$mux getName] is enabled by the complement of scan_en"
}
set next_state [$data_pin getNet]

# ---------------------------------------------------------------------------
# Spare group
# ---------------------------------------------------------------------------

# The nearest group whose flop and inverter still hang on their tie net
lassign [$register getLocation] register_x register_y
set group ""
set group_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+_\d+)_flop_0$} [$inst getName] -> stem]} continue
  set inverter [$block findInst ${stem}_inverter_0]
  set tie [$block findNet ${stem}_low]
  if {$inverter eq "NULL" || $tie eq "NULL"} continue
  if {[[$inst findITerm D] getNet] ne $tie || [[$inverter findITerm A] getNet] ne $tie} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $register_x, $y - $register_y)}]
  if {$distance < $group_distance} {
    set group $stem
    set group_distance $distance
  }
}
if {$group eq ""} {
  error "spare_eco: no free spare group"
}
set flop     [$block findInst ${group}_flop_0]
set inverter [$block findInst ${group}_inverter_0]
set tie      [$block findNet ${group}_low]
lassign [$flop getLocation] flop_x flop_y

# ---------------------------------------------------------------------------
# Clock leaf
# ---------------------------------------------------------------------------

# The register's clock is traced up through gates and buffers to the first leaf buffer of its tree; the
# spare flop takes the leaf of that tree whose driver stands nearest to it.
set net [[$register findITerm CLK] getNet]
set tree ""
while {$tree eq ""} {
  set inst [driver_of $net]
  if {$inst eq "NULL"} {
    error "spare_eco: no clock tree above $::env(SPARE_REGISTER)"
  }
  if {[regexp {^clkbuf_leaf_\d+_(_.+)$} [$inst getName] -> tree]} break
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
}
set leaf NULL
set leaf_distance inf
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_$tree" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
  if {$distance < $leaf_distance} {
    set leaf [[$inst findITerm Y] getNet]
    set leaf_distance $distance
  }
}

puts [format "spare_eco: register %s, mux pin %s/%s, net %s" [$register getName] [$mux getName] \
  [[$data_pin getMTerm] getName] [$next_state getName]]
puts [format "spare_eco: group %s at %.1f um, clock leaf %s at %.1f um" $group [expr {$group_distance / $dbu}] \
  [$leaf getName] [expr {$leaf_distance / $dbu}]]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

global_route -start_incremental

set delayed_inverted [odb::dbNet_create $block spare_eco_next_state_delayed_n]
set delayed          [odb::dbNet_create $block spare_eco_next_state_delayed]

# Spare gates are dont_touch, which bars their pins from changing; the mark is lifted for the edit alone.
set held {}
foreach inst [list $flop $inverter $mux] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

foreach pin {CLK D} {
  [$flop findITerm $pin] disconnect
}
[$inverter findITerm A] disconnect
$data_pin disconnect

[$flop findITerm CLK] connect $leaf
[$flop findITerm D] connect $next_state
[$flop findITerm QN] connect $delayed_inverted
[$inverter findITerm A] connect $delayed_inverted
[$inverter findITerm Y] connect $delayed
$data_pin connect $delayed
foreach inst $held {
  $inst setDoNotTouch 1
}

# Every net whose pins changed loses its wires and is routed again.
set touched [list $next_state $leaf $tie $delayed_inverted $delayed]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(SPARE_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-24s %s" register [$register getName]]
puts $report [format "%-24s %s/%s" "mux data pin" [$mux getName] [[$data_pin getMTerm] getName]]
puts $report [format "%-24s %s" "spare flip-flop" [$flop getName]]
puts $report [format "%-24s %s" "spare inverter" [$inverter getName]]
puts $report [format "%-24s %s" "clock leaf" [$leaf getName]]
puts $report [format "%-24s %.1f" "group distance um" [expr {$group_distance / $dbu}]]
puts $report [format "%-24s %.1f" "leaf distance um" [expr {$leaf_distance / $dbu}]]
foreach net $touched {
  puts $report [format "%-24s %s" "net routed again" [$net getName]]
}
close $report

# The database and DEF are written ahead of any extraction, which drops the router's patches.
write_db $::env(SPARE_DB)
write_def $::env(SPARE_DEF)

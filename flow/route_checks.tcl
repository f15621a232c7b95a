# ===========================================================================
# route_checks.tcl : constraint, macro, supply, wiring and slack checks
# ===========================================================================

set out [open $::env(CHECK_REPORT) w]

proc record {name value} {
  puts $::out [format "%-26s %s" $name $value]
  puts [format "route_checks: %-26s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints, with every query that finds nothing counted
# ---------------------------------------------------------------------------

# Queries with -quiet may find nothing on purpose; the constraints check those themselves.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}

# The scan input's setup check holds only while the shift enable is high, which functional mode holds low.
# The layout tool's timer does not read that condition, so this session drops the check, as sign-off's timer
# does; shift mode keeps it.
if {[string match *func* $::env(CHECK_SDC)]} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
  set_false_path -setup -to [get_pins -quiet -of_objects $scan_flops -filter "name == SI"]
}
foreach query $::empty_queries {
  puts "route_checks: matches nothing: $query"
}
record unmatched_constraints [llength $::empty_queries]

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

set listing [file rootname $::env(CHECK_REPORT)]_unconstrained.rpt
set clean [check_setup -unconstrained_endpoints -verbose > $listing]
set pins 0
set stream [open $listing]
while {[gets $stream line] >= 0} {
  if {[string match "  *" $line]} {
    incr pins
  }
}
close $stream
if {!$clean && !$pins} {
  set pins 1
}
record unconstrained_endpoints $pins

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Each macro must be fixed, inside the core, on the manufacturing grid and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    incr illegal
    puts "route_checks: macro [$inst getName]: [join $faults {, }]"
  }
}
record macros [llength $macros]
record illegal_macros $illegal

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "route_checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
record unconnected_supply_pins $unconnected

set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr grid_faults
    puts "route_checks: power grid of $net: $message"
  }
}
record power_grid_faults $grid_faults

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "route_checks: net [$net getName] has no wires"
    }
  }
}
record unrouted_nets $unrouted

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CHECK_RC)

# The wires are those that flow/extract_rc.tcl extracted from the DEF as sign-off does. Extraction refuses a
# layout with shorts, and the slack lines are then left out of the report.
set spef $::env(CHECK_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
  puts "route_checks: extraction failed: no wires in $spef"
  record extraction_failures 1
  close $out
  exit 0
}
record extraction_failures 0
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

foreach corner {slow fast} {
  record setup_slack_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
  record hold_slack_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_tns

close $out

# ===========================================================================
# read_constraints.tcl : constraints read back on the final netlist
# ===========================================================================

set report [open $::env(CHECK_REPORT) w]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design pwe
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Unused cell outputs have no net and so no parasitics; a driver counts only where its net has a load.
set listing [file rootname $::env(CHECK_REPORT)]_annotation.txt
sta::redirect_file_begin $listing
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

set unannotated 0
set partial -1
set stream [open $listing]
while {[gets $stream line] >= 0} {
  if {[regexp {Found ([0-9]+) partially unannotated} $line -> count]} {
    set partial $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net]]} {
    incr unannotated
  }
}
close $stream
puts $report "unannotated_loaded_drivers $unannotated"
puts $report "partially_annotated_drivers $partial"

# ---------------------------------------------------------------------------
# Constraints, with every query that finds nothing counted
# ---------------------------------------------------------------------------

set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::counted_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::counted_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set ::clock_tree_built 1
set failed [catch {read_sdc $::env(CHECK_SDC)} message]

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::counted_$query $query
}

foreach query $::unmatched {
  puts $report "unmatched $query"
}
puts $report "unmatched_count [llength $::unmatched]"
if {$failed} {
  puts $report "read_error [string map {"\n" " "} $message]"
}
puts $report "read_errors $failed"

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

set listing [file rootname $::env(CHECK_REPORT)]_unconstrained.txt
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
puts $report "unconstrained_endpoints $pins"

# ---------------------------------------------------------------------------
# Worst slack at each group of ports
# ---------------------------------------------------------------------------

foreach prefix {rx_ ho_ axi_ cfg_ scan_in scan_out rst_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
    if {![llength $ports]} continue
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
      }
      set worst none
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      puts $report "slack $prefix $direction $delay $worst"
    }
  }
}
# The longest clock arrival at a register, which bounds the credit for a shared clock path that an output
# written as a number loses.
set longest none
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ($longest eq "none" || $arrival > $longest)} {
    set longest $arrival
  }
}
if {$longest eq "none"} {
  error "read_constraints: no register clock pin has an arrival"
}
puts $report "longest_clock_arrival [format %.2f $longest]"
puts $report "worst_setup [format %.2f [worst_slack -max]]"
puts $report "worst_hold [format %.2f [worst_slack -min]]"

# ---------------------------------------------------------------------------
# Port timing of the block
# ---------------------------------------------------------------------------

if {[info exists ::env(CHECK_PORT_TIMING)]} {
  source [file join [file dirname [info script]] port_timing.tcl]
  write_port_timing $::env(CHECK_PORT_TIMING).txt
}

close $report
puts "read_constraints: $::env(CHECK_SDC) read"

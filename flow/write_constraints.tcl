# ===========================================================================
# write_constraints.tcl : one mode's constraints for the top
# ===========================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

set raw $::env(VIEW_OUT_SDC).raw
write_sdc -digits 4 $raw

# ---------------------------------------------------------------------------
# Port delays as numbers
# ---------------------------------------------------------------------------

# The block's constraints count a port delay from the clock's arrival at a register inside, which the top
# cannot see. Each is written as a number against the clock edge at the block's port instead: this corner's
# arrival at that register is added to an input (late for -max, early for -min) and taken from an output
# (early for -max, late for -min), as the timer takes them. A generated clock starts at its own pin, so its
# source latency comes off, for an input at the other extreme, which cancels a common-path credit that the
# reference form never gave. An output loses its common-path credit as a number and is pessimistic by it.
# The change of each output's latest delay, by port, for the port-to-port bounds below.
set ::output_shift [dict create]

proc clock_arrival {pin timing edge} {
  return [get_property [get_pins $pin] arrival_${timing}_$edge]
}

proc resolved_delays {line} {
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$}
  if {![regexp $pattern $line -> command value options pin ports]} {
    error "write_constraints: cannot resolve: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock_name]} {
    error "write_constraints: no clock in: $line"
  }
  set clock [get_clocks $clock_name]
  set edge [expr {[regexp {(^| )-clock_fall( |$)} $options] ? "fall" : "rise"}]
  if {[regexp {(^| )-min( |$)} $options]} {
    set kinds min
  } elseif {[regexp {(^| )-max( |$)} $options]} {
    set kinds max
  } else {
    set kinds {min max}
  }

  set lines {}
  foreach kind $kinds {
    set other [dict get {max min min max} $kind]
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + [clock_arrival $pin $kind $edge]}]
    } else {
      set delay [expr {$value - [clock_arrival $pin $other $edge]}]
    }
    if {[get_property $clock is_generated]} {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      set latency [clock_arrival $source $other $edge]
      set delay [expr {$command eq "set_input_delay" ? $delay - $latency : $delay + $latency}]
    }
    if {$command eq "set_output_delay" && $kind eq "max"} {
      foreach port [regexp -all -inline {[^\s\{\}\[\]]+} [string map {get_ports ""} $ports]] {
        dict set ::output_shift $port [expr {$delay - $value}]
      }
    }
    set kind_options $options
    if {[llength $kinds] > 1} {
      append kind_options " -$kind"
    }
    lappend lines [format "%s %.4f %s %s" $command $delay $kind_options $ports]
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Reasons for the exceptions
# ---------------------------------------------------------------------------

# The writer drops comments; each exception gets its reason back above it.
proc exception_reason {command} {
  switch -regexp -- $command {
    {^set_case_analysis} {
      return "# Mode pins held by case analysis for this mode"
    }
    {^set_max_delay.*-from \[get_ports \{rst_dmd_n\}\] *-to \[get_ports \{ho_valid\}\]} {
      return "# rst_dmd_n gates ho_valid: the bound counts over the output's delay and leaves 300 ps from port to port"
    }
    {^set_max_delay.*scan_in} {
      return "# A chain that starts in the receive domain takes its scan input there: functional mode holds it out; bounded to one clk_rx period"
    }
    {^set_max_delay.*get_ports} {
      return "# Reset inputs reach only the reset synchronizers; the wire is bounded to one clk_core period"
    }
    {^set_max_delay} {
      return "# Asynchronous crossing, synchronized on the receiving side; bounded to one clk_core period"
    }
    {^set_false_path -hold.*scan_in} {
      return "# No hold check into the receive domain from a scan input, which functional mode holds out"
    }
    {^set_false_path -hold.*get_ports} {
      return "# No hold check on the reset inputs: their release is synchronized"
    }
    {^set_false_path\s+-to.*(addr_in|wd_in|wdata_in)} {
      return "# The memory wrappers hold every enable low in shift mode, so no memory samples its address or data pins"
    }
    {^set_false_path\s+-to.*sync_stage1} {
      return "# Synchronizer first stages are on no chain, and no scan flop reads them in shift mode"
    }
    {^set_false_path -hold} {
      return "# No hold check on the asynchronous crossing: the receiver synchronizes it"
    }
    default {
      error "write_constraints: no reason known for: [string range $command 0 60]"
    }
  }
}

# ---------------------------------------------------------------------------
# Standalone file
# ---------------------------------------------------------------------------

set stream [open $raw]
set text [read $stream]
close $stream

set mode   [file rootname [file tail $::env(VIEW_MODE_SDC)]]
set corner $::env(VIEW_CORNER)
set output [list \
  "# pwe, $mode mode, corner $corner: constraints for the top, written from the final layout (ps, fF)" \
  "# Port delays count from the clock edge at the block's clock port and include the block's own" \
  "# insertion delay at this corner. A generated clock's delays count from its edge at its own pin." \
  "# Driving cells and loads are those of the block's sign-off."]

# Commands that run over several lines end each line but the last with a backslash.
set command ""
set reason ""
set resolved 0
foreach line [split $text "\n"] {
  if {$command ne ""} {
    append command "\n" $line
  } else {
    set command $line
  }
  if {[string index $line end] eq "\\"} continue
  if {[regexp {^(set_case_analysis|set_max_delay|set_false_path|set_multicycle_path|set_disable_timing)} $command]} {
    set next [exception_reason [string map {"\\\n" " "} $command]]
    if {$next ne $reason} {
      lappend output $next
    }
    set reason $next
  } else {
    set reason ""
  }
  if {[string match "*-reference_pin*" $command]} {
    lappend output {*}[resolved_delays $command]
    incr resolved
  } else {
    lappend output $command
  }
  set command ""
}

# A bound from an input port to an output port counts over the output's delay, so it moves with that delay
# when the delay is written as a number, and the bound from port to port stays what the block's constraints
# give.
set shifted 0
set adjusted {}
foreach entry $output {
  set flat [string map {"\\\n" " "} $entry]
  if {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\] *-to \[get_ports \{([^\}]+)\}\] +([-0-9.]+)$} \
         $flat -> from to value]} {
    if {![dict exists $::output_shift $to]} {
      error "write_constraints: no written output delay for $to, bound from $from"
    }
    set entry [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
                 $from $to [expr {$value + [dict get $::output_shift $to]}]]
    if {![string match "*-ignore_clock_latency*" $flat]} {
      error "write_constraints: port bound without -ignore_clock_latency: $flat"
    }
    incr shifted
  }
  lappend adjusted $entry
}
set output $adjusted

set stream [open $::env(VIEW_OUT_SDC) w]
puts -nonewline $stream [join $output "\n"]
close $stream
file delete $raw
puts "write_constraints: $mode at $corner, $resolved port delays resolved, $shifted port-to-port bounds moved"

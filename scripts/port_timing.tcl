# ===========================================================================
# port_timing.tcl : setup and clock-to-output at the block's ports
# ===========================================================================

# Interfaces, the port clock that their delays count from, and the clocks that capture or launch inside.
set ::port_interfaces {
  rx_  clk_rx   {clk_rx}
  ho_  clk_dmd  {clk_dmd}
  axi_ clk_core {clk_core clk_cfg}
  cfg_ clk_core {clk_core clk_cfg}
}

# Worst slack of the paths that a clock of the interface captures or launches.
proc interface_slack {direction delay ports clocks} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    set side endpoint_clock
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    set side startpoint_clock
  }
  set worst ""
  foreach end $ends {
    set clock [get_property $end $side]
    if {$clock eq "" || [get_name $clock] ni $clocks} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# With every port delay at zero against the port clock and no uncertainty, an input's setup and an output's
# clock-to-output are the clock period less the worst late slack, an input's hold is the negated early slack
# and an output's shortest clock-to-output is that slack itself. Both sessions of a comparison call this
# after their own constraints, so that the block and its model are timed alike.
proc write_port_timing {path} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set stream [open $path w]
  foreach {prefix port_clock clocks} $::port_interfaces {
    set period [get_property [get_clocks $port_clock] period]
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
      if {![llength $ports]} continue
      foreach clock [all_clocks] {
        if {$direction eq "input"} {
          unset_input_delay -clock $clock $ports
        } else {
          unset_output_delay -clock $clock $ports
        }
      }
      if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $port_clock] $ports
        set figures {setup max hold min}
      } else {
        set_output_delay 0 -clock [get_clocks $port_clock] $ports
        set figures {clock_to_output max min_clock_to_output min}
      }
      foreach {figure delay} $figures {
        set slack [interface_slack $direction $delay $ports $clocks]
        if {$slack eq ""} {
          set value none
        } elseif {$delay eq "max"} {
          set value [format %.1f [expr {$period - $slack}]]
        } elseif {$direction eq "input"} {
          set value [format %.1f [expr {-$slack}]]
        } else {
          set value [format %.1f $slack]
        }
        puts $stream [format "%-20s %-6s %9s" $figure $prefix $value]
      }
    }
  }
  close $stream
}

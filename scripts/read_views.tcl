# ===========================================================================
# read_views.tcl : abstract and one timing view read back
# ===========================================================================

set report [open $::env(CHECK_REPORT) w]

# ---------------------------------------------------------------------------
# Stub top
# ---------------------------------------------------------------------------

# The stub takes the block's port declarations from the final netlist and joins every port to a top port of
# the same name.
set stream [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[llength $names]} {
    break
  }
}
close $stream

set stub [file rootname $::env(CHECK_REPORT)]_stub.v
set stream [open $stub w]
puts $stream "module pwe_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $stream "  $declaration"
}
puts $stream "  pwe u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

# ---------------------------------------------------------------------------
# Abstract, timing view and stub
# ---------------------------------------------------------------------------

read_lef -tech $::env(CHECK_TECH_LEF)
read_lef -library $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $stub
link_design pwe_top

set master [[ord::get_db] findMaster pwe]
if {$master eq "NULL"} {
  error "read_views: the abstract holds no cell pwe"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts $report [format "lef_cell pwe %s %.3f %.3f" [$master getType] $width $height]

# Each shape of a pin: its layer and the edge that it touches, or inside.
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x0 <= 0.0} {
        set side west
      } elseif {$x1 >= $width} {
        set side east
      } elseif {$y0 <= 0.0} {
        set side south
      } elseif {$y1 >= $height} {
        set side north
      } else {
        set side inside
      }
      puts $report [format "lef_pin %s %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] \
        [$mterm getIoType] $layer $side $x0 $y0 $x1 $y1]
    }
  }
}

set libraries [get_libs *]
if {[llength $libraries] != 1} {
  error "read_views: [llength $libraries] Liberty libraries read, expected one"
}
set library [get_name [lindex $libraries 0]]
set cell [get_lib_cells $library/pwe]
puts $report "lib_cell $library [get_name $cell]"
foreach pin [get_lib_pins -of_objects $cell] {
  puts $report "lib_pin [get_name $pin] [get_property $pin direction]"
}

set instance [get_cells u_block]
puts $report "stub_instance [get_name $instance] [get_property $instance ref_name] [llength [get_pins -of_objects $instance]]"
report_instance u_block

# ---------------------------------------------------------------------------
# Port timing of the model
# ---------------------------------------------------------------------------

# The model's clocks are the written constraints' port clocks; the generated clock inside has no pin here.
if {[info exists ::env(CHECK_PORT_TIMING)]} {
  source [file join [file dirname [info script]] port_timing.tcl]
  set stream [open $::env(CHECK_SDC)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(create_clock|set_load) } $line]} {
      eval $line
    }
  }
  close $stream
  set_propagated_clock [all_clocks]
  write_port_timing $::env(CHECK_PORT_TIMING).txt

  # The model's delay arcs carry no derate; a top derates the block's instance as it does every cell.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  write_port_timing $::env(CHECK_PORT_TIMING)_derated.txt
}

close $report
puts "read_views: $::env(CHECK_LIB) read"

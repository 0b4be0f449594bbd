# Clock insertion delay of the flat design at one corner

set corner $::env(CORNER)
set ::env(SDC) constraints/cobh_rtm/func.sdc
source scripts/read_flat.tcl
puts "insertion: $corner corner"

# Clock arrival at a pin, midway between early and late so that the derates cancel
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, with the clock pins of the SRAMs
proc sink_pins {clock} {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_64x64"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Measure each clock from its pin
set lines {}
foreach clock [concat core_clk [lmap lane $lanes {string cat rx_clk_ $lane}] [lmap lane $lanes {string cat tx_clk_ $lane}]] {
  set start [arrival [get_ports $clock]]
  set values {}
  foreach pin [lsort -unique [sink_pins $clock]] {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend values [expr {$time - $start}]
    }
  }
  if {![llength $values]} {
    puts "insertion: FAIL, $clock reaches no sink"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "%s %d %.1f %.1f %.1f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Measure the gates from the core_clk pin
set start [arrival [get_ports core_clk]]
foreach pin [get_pins -quiet u_gate_*.u_icg/CLK] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend lines [format "gate %s %.1f" [string map {/CLK ""} [get_full_name $pin]] [expr {$time - $start}]]
  }
}

set file [open $::env(RESULT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Port timing of the block, flat or through its timing model

set side $::env(SIDE)
set corner $::env(CORNER)
set lanes {0 1 2 3 4 5 6 7}

# Read the design
# The flat side reads both routed levels with their parasitics. The model side wraps the block's
# Liberty cell in a netlist with the top's own ports, so that both sides time the same ports.
if {$side eq "flat"} {
  source scripts/read_flat.tcl
} else {
  foreach input {TOP_NETLIST BLOCK_LIB} {
    if {![file isfile $::env($input)]} {
      puts "liberty model: FAIL, $input names no file ($::env($input))"
      exit 1
    }
  }
  set channel [open $::env(TOP_NETLIST)]
  set header {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      append header $line \n
    } elseif {$header ne ""} {
      break
    }
  }
  close $channel
  set connections {}
  foreach line [split [string trim $header] \n] {
    set name [string trimright [lindex $line end] ";"]
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(REPORT_DIR)/liberty_model_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module cobh_rtm_model ([join [lmap line [split [string trim $header] \n] {string trimright [lindex $line end] ";"}] {, }]);"
  puts $channel $header
  puts $channel " cobh_rtm u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $::env(BLOCK_LIB)
  read_verilog $wrapper
  link_design cobh_rtm_model
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "liberty model: [llength [get_ports *]] ports of $::env(BLOCK_LIB)"
}

# Measure the worst setup and hold slack at every port
# An unread input has no path on either side, and is written as none.
set results {}
set patterns {rx_data_* tx_data_* tx_idle_* peer_in_* peer_out* mgmt_req mgmt_write mgmt_addr* mgmt_wdata* mgmt_ack mgmt_rdata*}
foreach port [get_ports $patterns] {
  set name [get_full_name $port]
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend results "$name $check none"
    } else {
      lappend results "$name $check [format %.2f $slack]"
    }
  }
}

# Measure the clock insertion of the rising edge
# The model has no registers, so its insertion is read from the clock tree tables of its clock
# pins at zero input slew, which is the slew that the flat side gives the clock ports.
proc model_insertion {lib_file clock} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return {}
  }
  set stop [string first "\n    pin(" $text $start+1]
  set text [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set found {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      return {}
    }
    lappend found $value
  }
  return $found
}

# Measure the flat insertion without derates, as the model's clock tree tables hold it
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set clocks [list core_clk reg_clk]
foreach lane $lanes {
  lappend clocks rx_clk_$lane tx_clk_$lane
}
foreach clock $clocks {
  if {$side eq "flat"} {
    set pins [all_registers -rise_clock $clock -clock_pins]
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  } else {
    set insertion [model_insertion $::env(BLOCK_LIB) $clock]
    if {[llength $insertion] != 2} {
      puts "liberty $side $corner: FAIL, no clock tree tables for $clock"
      exit 1
    }
    lassign $insertion early late
  }
  lappend results "$clock insertion_min [format %.2f $early]"
  lappend results "$clock insertion_max [format %.2f $late]"
}

# Write the figures
set file [open $::env(REPORT_DIR)/liberty_${side}_$corner.txt w]
puts $file [join $results \n]
close $file
puts "liberty $side $corner: [llength $results] figures"

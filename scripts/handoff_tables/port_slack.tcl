# Worst slack of each port group at one level, mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set lane_inputs {rx_pop tx_word[*] tx_valid skp_cmd[*] rate[*] lane_number[*] lane_flush}
set lane_outputs {rx_word[*] rx_level[*] tx_credit status[*]}
puts "port slack: $level, $mode mode, $corner corner"

# Read the level
if {$level eq "flat"} {
  set ::env(SDC) constraints/cobh_rtm/$mode.sdc
  source scripts/read_flat.tcl
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  if {$level eq "cobh_rtm"} {
    read_lef $kit/lef/fakeregfile_64x64.lef
    read_lef $::env(BUILD)/rtm_lane/rtm_lane.lef
    read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $::env(BUILD)/rtm_lane/rtm_lane_$corner.lib
  }
  read_verilog $::env(BUILD)/$level/final.v
  link_design $level
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BUILD)/$level/final.spef
}

# Worst slack of the paths that a filter selects, or none
proc worst {group filter delay} {
  set slacks {}
  foreach path_end [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1] {
    lappend slacks [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  if {![llength $slacks]} {
    return none
  }
  lassign [lindex [lsort -real -index 0 $slacks] 0] slack from to
  puts [format "port slack: %s %s %.1f ps, from %s to %s" $group $delay $slack $from $to]
  return [format %.1f $slack]
}

# Select each group's paths
if {$level eq "rtm_lane"} {
  set groups [list \
    rx_in [list -from [get_ports {rx_data[*]}]] \
    tx_out [list -to [get_ports {tx_data[*] tx_idle}]] \
    boundary_in [list -from [get_ports $lane_inputs]] \
    boundary_out [list -to [get_ports $lane_outputs]]]
} else {
  set groups [list \
    rx_in [list -from [get_ports {rx_data_*}]] \
    tx_out [list -to [get_ports {tx_data_* tx_idle_*}]] \
    peer_in [list -from [get_ports {peer_in_*}]] \
    peer_out [list -to [get_ports {peer_out[*]}]] \
    register_in [list -from [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*]}]] \
    register_out [list -to [get_ports {mgmt_ack mgmt_rdata[*]}]]]

  # Take the boundary at the partition pins, which are leaf pins only when the lane is a block
  set inputs [get_pins [lmap name $lane_inputs {string cat u_lane*/ $name}]]
  set outputs [get_pins [lmap name $lane_outputs {string cat u_lane*/ $name}]]
  if {$level eq "cobh_rtm"} {
    lappend groups boundary_in [list -to $inputs] boundary_out [list -from $outputs]
  } else {
    lappend groups boundary_in [list -through $inputs] boundary_out [list -through $outputs]
  }
}

# Write the result
set lines {}
foreach {group filter} $groups {
  lappend lines "$group [worst $group $filter max] [worst $group $filter min]"
}
lappend lines [format "all %.1f %.1f" [worst_slack -max] [worst_slack -min]]
set file [open $::env(RESULT) w]
puts $file [join $lines \n]
close $file
puts "port slack: $level $mode $corner"
puts [join $lines \n]
